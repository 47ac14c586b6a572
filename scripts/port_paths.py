#!/usr/bin/env python3
"""Paths across the lane ports, flat against the top with the lane's Liberty view.

Each group of lane pins is judged by the view's error at its pins: for an input, the required
time at the top's pin that drives the lane pin, and for an output, the arrival at the first top
pin that the lane pin reaches, each on the worst path through the lane pin. The worst slack of
each group in both views is listed beside it; that difference also holds the port budgets of
the top, which count from the mean clock arrival over the registers that each view sees.
"""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta  # noqa: E402

VIEWS = {"SS": "oce_lane_slow.lib", "FF": "oce_lane_fast.lib"}
CHECKS = {"SS": "setup", "FF": "hold"}
# the specification's hold margin at FF, held at both corners
MARGIN = 5.0
LARGEST = 8


def port_nets(spef):
    """Wire capacitance (fF) and input load pins of every lane net with a port."""
    scale = spef["units"]["*C_UNIT"] / 1e-15
    nets = {}
    for block in spef["blocks"].values():
        ports = [flat_sta.bare(flat_sta.resolve(spef, words[1])) for words in block["*CONN"] if words[0] == "*P"]
        if not ports:
            continue
        loads = []
        for words in block["*CONN"]:
            if words[0] != "*I" or words[2] != "I":
                continue
            if "*D" not in words:
                raise ValueError(f"load {words[1]} of port net {ports[0]} names no cell")
            pin = flat_sta.resolve(spef, words[1]).rsplit(":", 1)[1]
            loads.append((words[words.index("*D") + 1], pin))
        for port in ports:
            nets[port] = {"wire": block["cap"] * scale, "loads": loads}
    return nets


# OpenSTA takes no SPEF without a net, so the top alone reads one net that no lane holds.
def empty_spef(source, target):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            writer.write(line)
        writer.write("*D_NET no_lane_net 0\n*END\n")


def read_facts(session, problems):
    name = f"{session['view']} {session['corner']}"
    rows, view_pins, load_pins, pins, slews = {}, {}, {}, {}, {}
    derate = None
    for fact in session["facts"]:
        try:
            if fact[0] == "slack" and len(fact) == 9:
                lane, group, direction, check, count, slack, start, end = fact[1:]
                rows[(lane, group, direction)] = {"check": check, "pins": int(count), "slack": float(slack),
                                                  "from": start, "to": end}
            elif fact[0] == "nopath" and len(fact) == 5:
                rows[(fact[1], fact[2], fact[3])] = {"pins": int(fact[4]), "slack": None}
            elif fact[0] == "view_pin" and len(fact) == 3:
                view_pins[fact[1]] = float(fact[2])
            elif fact[0] == "load_pin" and len(fact) == 4:
                load_pins[(fact[1], fact[2])] = float(fact[3])
            elif fact[0] == "pin" and len(fact) == 8 and fact[4] in ("required", "arrival"):
                pins[(fact[1], fact[2], fact[3])] = {"kind": fact[4], "at": fact[5], "time": float(fact[6]),
                                                     "slack": float(fact[7])}
            elif fact[0] == "pin_nopath" and len(fact) == 4:
                pins[(fact[1], fact[2], fact[3])] = None
            elif fact[0] == "pin_slew" and len(fact) == 5:
                slews[(fact[1], fact[2])] = (float(fact[3]), float(fact[4]))
            elif fact[0] == "derate" and len(fact) == 2 and fact[1] in ("on", "off"):
                derate = fact[1]
            elif fact[0] not in ("lanes", "holes", "unannotated", "unclocked", "session", "end"):
                raise ValueError
        except ValueError:
            problems.append(f"{name} unparsed line '{' '.join(fact)}' in {session['folder']}/facts.tsv")
    if derate is None:
        problems.append(f"{name} states no derate setting in {session['folder']}/facts.tsv")
    return rows, view_pins, load_pins, pins, derate, slews


def view_error(kind, before, after):
    """The view's error at a pin in ps, negative where flat timing is the stricter."""
    difference = after["time"] - before["time"]
    if before["kind"] == "required":
        return difference if kind == "setup" else -difference
    return -difference if kind == "setup" else difference


def view_ranges(config):
    """Slew ranges of the lane's views from its flow settings, or None where they are not set."""
    with open(config) as file:
        text = file.read()
    clock = re.search(r"^export LANE_VIEW_CLOCK_SLEW = (.+)$", text, re.M)
    data = re.search(r"^export LANE_VIEW_INPUT_SLEW = (\S+) (\S+)\s*$", text, re.M)
    if not clock and not data:
        return None
    if not clock or not data:
        raise ValueError(f"{config} sets one of LANE_VIEW_CLOCK_SLEW and LANE_VIEW_INPUT_SLEW only")
    corners = {name: (float(low), float(high))
               for name, low, high in re.findall(r"(\w+) \{(\S+) (\S+)\}", clock.group(1))}
    if set(corners) != {"slow", "typical", "fast"}:
        raise ValueError(f"cannot read LANE_VIEW_CLOCK_SLEW in {config}")
    return {"clock": corners, "data": (float(data.group(2)), float(data.group(1)))}


def pin_groups(port, extra):
    bus = re.sub(r"\[\d+\]$", "", port)
    word = bus.split("_")[0]
    groups = [f"{word}_*" if word in ("node", "code", "cfg", "sts") else bus]
    if port in extra:
        groups.append(port)
    return groups


def check(results, passed, label, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")


def slack_text(row):
    return f"{row['slack']:.1f}" if row and row["slack"] is not None else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("lane_netlist")
    parser.add_argument("lane_spef")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's Liberty views")
    parser.add_argument("--top-level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(VIEWS))
    parser.add_argument("--port", action="append", default=[], help="a lane port timed as a group of its own")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--view-config", help="the lane's flow settings, read for the views' slew ranges")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    inputs = {"top netlist": args.top_netlist, "top SPEF": args.top_spef, "lane netlist": args.lane_netlist,
              "lane SPEF": args.lane_spef}
    inputs.update({f"lane view {corner}": os.path.join(args.lane_views, VIEWS[corner]) for corner in args.corners})
    missing = [f"{key} {path}" for key, path in inputs.items() if not os.path.isfile(path)]
    if missing:
        for item in missing:
            print(f"FAIL input: {item} not found")
        print("PORT PATHS FAIL")
        return 1

    # SPEF copies and libraries as make flat-timing builds them
    top_spef = os.path.join(out, "top.spef")
    lane_spef = os.path.join(out, "lane.spef")
    joined_spef = os.path.join(out, "top_joined.spef")
    empty_netlist = os.path.join(out, "no_lane.v")
    stub_spef = os.path.join(out, "no_lane.spef")
    load_list = os.path.join(out, "load_pins.txt")
    try:
        lane_modules = flat_sta.module_names(args.lane_netlist)
        top_modules = [name for name in flat_sta.module_names(args.top_netlist) if name not in lane_modules]
        if len(lane_modules) != 1 or len(top_modules) != 1:
            raise RuntimeError(f"one module each expected, {args.lane_netlist} has {lane_modules} and "
                               f"{args.top_netlist} {top_modules}")
        lane_module, top_module = lane_modules[0], top_modules[0]
        flat_sta.escape_spef(args.top_spef, top_spef, flat_sta.escaped_names(args.top_netlist))
        flat_sta.escape_spef(args.lane_spef, lane_spef, flat_sta.escaped_names(args.lane_netlist))
        with open(args.top_netlist) as file:
            lanes = [name.lstrip("\\") for name in
                     re.findall(rf"^\s*{re.escape(lane_module)}\s+(\S+)", file.read(), re.M)]
        if not lanes:
            raise RuntimeError(f"no instance of {lane_module} in {args.top_netlist}")
        joined, left_out = flat_sta.join_boundaries(top_spef, lane_spef, lanes, joined_spef)
        libraries = flat_sta.gate_libraries(out, args.corners)
        nets = port_nets(flat_sta.read_spef(args.lane_spef))
        with open(load_list, "w") as file:
            file.writelines(f"{cell} {pin}\n" for cell, pin in sorted({load for net in nets.values()
                                                                          for load in net["loads"]}))
        open(empty_netlist, "w").close()
        empty_spef(lane_spef, stub_spef)
    except (OSError, KeyError, IndexError, ValueError, RuntimeError) as error:
        print(f"FAIL input: {error!r}")
        print("PORT PATHS FAIL")
        return 1
    print(f"lane pin nets joined into the top SPEF: {joined}, left out (no top net at the pin): {left_out}")
    ranges = None
    if args.view_config:
        try:
            ranges = view_ranges(args.view_config)
        except (OSError, ValueError) as error:
            print(f"FAIL input: {error}")
            print("PORT PATHS FAIL")
            return 1

    common = {"FLAT_LIBS": libraries, "FLAT_TOP": top_module, "FLAT_TOP_LEVEL": args.top_level,
              "FLAT_LANE": lane_module, "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
              "PORT_EXTRA": " ".join(args.port)}
    flat = dict(common, PORT_VIEW="flat", FLAT_TOP_SPEF=joined_spef,
                FLAT_LANE_NETLIST=os.path.abspath(args.lane_netlist), FLAT_LANE_SPEF=lane_spef,
                PORT_LOAD_PINS=load_list)
    top = dict(common, PORT_VIEW="top", FLAT_TOP_SPEF=top_spef, FLAT_LANE_NETLIST=empty_netlist,
               FLAT_LANE_SPEF=stub_spef)

    # One corner a session, and two sessions at a time at most.
    plan = [(view, corner, environment) for corner in args.corners
            for view, environment in (("top", top), ("flat", flat))]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        jobs = []
        for view, corner, environment in plan:
            environment = dict(environment, PORT_LANE_LIBERTY=os.path.abspath(
                os.path.join(args.lane_views, VIEWS[corner])))
            jobs.append((view, pool.submit(flat_sta.run_session, "port_paths.tcl", "func", corner, environment,
                                           os.path.join(out, view))))
        sessions = [dict(job.result(), view=view) for view, job in jobs]

    for session in sessions:
        print(f"session {session['view']} func {session['corner']}: {session['seconds']:.0f} s")
    print()

    results = []
    problems = []
    found = {}
    for session in sessions:
        problems += [f"{session['view']}: {problem}" for problem in flat_sta.session_problems(session)]
        found[(session["view"], session["corner"])] = read_facts(session, problems)
    for problem in problems:
        check(results, False, "session", problem)

    tables = []
    no_paths = {}
    for corner in args.corners:
        kind = CHECKS[corner]
        alone = found[("top", corner)][0]
        joined_rows = found[("flat", corner)][0]
        alone_pins = found[("top", corner)][3]
        joined_pins = found[("flat", corner)][3]
        errors, unmatched, pathless = {}, [], []
        for key in sorted(set(alone_pins) | set(joined_pins)):
            lane, port, direction = key
            before, after = alone_pins.get(key), joined_pins.get(key)
            if key in alone_pins and key in joined_pins and before is None and after is None:
                pathless.append(f"{lane}/{port}")
                continue
            if not before or not after:
                unmatched.append(f"{lane}/{port} (a path in one view only)")
                continue
            if before["at"] != after["at"]:
                unmatched.append(f"{lane}/{port} (read at {before['at']} and {after['at']})")
                continue
            error = view_error(kind, before, after)
            for group in pin_groups(port, args.port):
                worst = errors.get((lane, group, direction))
                if worst is None or error < worst[0]:
                    errors[(lane, group, direction)] = (error, port, before["at"])
        for item in unmatched:
            check(results, False, f"{kind} {corner} pin", item)
        print(f"{kind} {corner}: {len(pathless)} lane pins without a path in either view"
              + (f": {' '.join(pathless)}" if pathless else ""))
        no_paths[corner] = len(pathless)
        if not errors:
            check(results, False, f"{kind} {corner}", "no lane pin read in both views")
        keys = sorted(set(alone) | set(joined_rows), key=lambda key: (lanes.index(key[0]) if key[0] in lanes
                                                                      else len(lanes), key[1], key[2]))
        width = max([16] + [len(key[0]) for key in keys])
        print(f"{kind} func {corner}, worst slack of the paths through each group of lane pins, ps")
        print(f"{'lane':{width}} {'group':14} {'dir':3} {'pins':>4} {'top':>8} {'flat':>8} {'flat-top':>8} "
              f"{'view':>8} at pin")
        rows = []
        for key in keys:
            lane, group, direction = key
            before, after = alone.get(key), joined_rows.get(key)
            difference = None
            if before and after and before["slack"] is not None and after["slack"] is not None:
                difference = after["slack"] - before["slack"]
            pins = (before or after)["pins"]
            shown = f"{difference:8.1f}" if difference is not None else f"{'-':>8}"
            error = errors.get(key)
            error_text = f"{error[0]:.1f}" if error else "-"
            print(f"{lane:{width}} {group:14} {direction:3} {pins:4d} {slack_text(before):>8} "
                  f"{slack_text(after):>8} {shown} {error_text:>8} {error[1] if error else '-'}")
            rows.append([lane, f"``{group}``", direction, str(pins), slack_text(before), slack_text(after),
                         f"{difference:.1f}" if difference is not None else "-", error_text,
                         f"``{error[1]}``" if error else "-"])
        print()
        tables.append((corner, kind, rows))

        if not keys:
            check(results, False, f"{kind} {corner}", "no lane port group timed")
        for key in keys:
            label = f"{kind} {corner} {' '.join(key)}"
            before, after = alone.get(key), joined_rows.get(key)
            absent = [view for view, row in (("top alone", before), ("flat", after))
                      if not row or row["slack"] is None]
            if absent:
                check(results, False, label, f"no path in {' and '.join(absent)}")
                continue
            difference = after["slack"] - before["slack"]
            error = errors.get(key)
            if error is None:
                check(results, False, label, "no pin of the group read in both views")
                continue
            check(results, error[0] >= -MARGIN, label,
                  f"flat {after['slack']:.1f} ps ({after['from']} to {after['to']}), top alone "
                  f"{before['slack']:.1f} ps, {difference:+.1f} ps; view error {error[0]:+.1f} ps at "
                  f"{error[1]} (read at {error[2]}), limit -{MARGIN:.0f}")
        print()

    # The views' checks hold for slews at the lane pins within the ranges that they were found at.
    slew_lines = []
    if ranges is None:
        print("slews at the lane pins: the views assume no ranges, none checked")
        slew_lines.append("The lane's views assume no slew ranges at its pins, and none is checked.")
    for corner in args.corners if ranges else []:
        scene = {"SS": "slow", "FF": "fast", "TT": "typical"}[corner]
        slews = found[("top", corner)][5]
        pins = found[("top", corner)][3]
        low, high = ranges["clock"][scene]
        data_low, data_high = ranges["data"]
        clocks = {key: value for key, value in slews.items() if key[1] in ("core_clk", "array_clk")}
        data = {key: value for key, value in slews.items() if key not in clocks}
        timed = {key: value for key, value in data.items()
                 if any(pins.get((key[0], key[1], direction)) for direction in ("in",))}
        if not clocks or not data:
            check(results, False, f"slews {corner}", "no lane pin slew read")
            continue
        clock_min = min(value[1] for value in clocks.values())
        clock_max = max(value[0] for value in clocks.values())
        check(results, low <= clock_min and clock_max <= high, f"slews {corner} clock pins",
              f"{clock_min:.1f} to {clock_max:.1f} ps, view range {low:g} to {high:g} ps")
        # Only pins with a path carry checks in the view, and its slew limit.
        if not timed:
            check(results, False, f"slews {corner} timed data pins", "no timed data pin")
            continue
        worst_key = max(timed, key=lambda key: timed[key][0])
        check(results, timed[worst_key][0] <= data_high, f"slews {corner} timed data pins, largest",
              f"{timed[worst_key][0]:.1f} ps at {'/'.join(worst_key)}, view's largest {data_high:g} ps")
        least_key = min(timed, key=lambda key: timed[key][1])
        least = timed[least_key][1]
        check(results, least >= data_low, f"slews {corner} timed data pins, smallest",
              f"{least:.1f} ps at {'/'.join(least_key)}, view's smallest {data_low:g} ps")
        slew_lines.append(f"Slews at {corner}: clock pins {clock_min:.1f} to {clock_max:.1f} ps against the view's "
                          f"{low:g} to {high:g} ps; timed data pins {least:.1f} to {timed[worst_key][0]:.1f} ps "
                          f"against {data_low:g} to {data_high:g} ps.")
    print()

    # Port nets of the lane, largest first. The wire comes from the lane SPEF and the loads from
    # the first corner's Liberty, next to the pin capacitance that the view gives the top.
    corner = args.corners[0]
    view_pins = found[("top", corner)][1]
    load_pins = found[("flat", corner)][2]
    data_nets = {port: net for port, net in nets.items()
                 if port not in ("core_clk", "array_clk") and not port.startswith("scan_")}
    totals = {}
    for port, net in data_nets.items():
        loads = [load_pins.get(load) for load in net["loads"]]
        if None in loads:
            check(results, False, "port nets", f"{port} has a load pin without a capacitance")
            continue
        totals[port] = (net["wire"], sum(loads), view_pins.get(port))
    if not totals:
        check(results, False, "port nets", "no lane data port net read")
    print(f"lane data port nets in {args.lane_spef}, {len(totals)} nets, the largest {LARGEST}, fF at {corner}")
    print(f"{'port':16} {'wire':>7} {'pins':>7} {'total':>7} {'view':>7}")
    largest = sorted(totals.items(), key=lambda item: -(item[1][0] + item[1][1]))[:LARGEST]
    capacitance_rows = []
    for port, (wire, pins, view) in largest:
        shown = f"{view:.2f}" if view is not None else "-"
        print(f"{port:16} {wire:7.2f} {pins:7.2f} {wire + pins:7.2f} {shown:>7}")
        capacitance_rows.append([f"``{port}``", f"{wire:.2f}", f"{pins:.2f}", f"{wire + pins:.2f}", shown])
    print()

    derates = {found[key][4] for key in found}
    if len(derates) != 1:
        check(results, False, "derates", f"sessions differ in their derate setting: {sorted(map(str, derates))}")
    derate = derates.pop() if len(derates) == 1 else "mixed"
    passed = bool(results) and all(results)
    rst = [".. generated by scripts/port_paths.py, not edited by hand", "",
           f"Paths across the lane ports of {args.top_level}, timed on the top's final netlist and SPEF with the "
           f"lane as its Liberty view (top) and flat with the lane's own netlist and SPEF (flat), in func mode.",
           f"On-chip variation derates: {derate}.",
           "Setup is read at SS and hold at FF. On the worst path through each lane pin, an input is read at the "
           "required time of the top's pin that drives it, and an output at the arrival at the first top pin that "
           "it reaches; the view's error is flat timing's figure less the top's, signed so that a negative error "
           "is time that the view gives away, and a group fails where an error is below "
           f"-{MARGIN:.0f} ps. The worst slack of each group in both views is listed beside it: its difference "
           "also holds the top's port budgets, which count from the mean clock arrival over the registers that "
           "each view sees.",
           "Lane pins without a path in either view: "
           + ", ".join(f"{count} at {corner}" for corner, count in no_paths.items()) + ".", ""] \
        + [line for item in slew_lines for line in (item, "")]
    for corner, kind, rows in tables:
        rst += rst_table(f"{kind.capitalize()} at {corner}, worst slack and the view's worst error at a pin (ps)",
                         ["lane", "group", "direction", "pins", "top", "flat", "flat - top", "view error", "pin"],
                         rows)
    rst += rst_table(f"Largest lane data port nets at {corner} (fF)", ["port", "wire", "pins", "total", "view"],
                     capacitance_rows)
    rst.append(f"Verdict: {'PASS' if passed else 'FAIL'}.")
    with open(os.path.join(out, "port_paths.rst"), "w") as file:
        file.write("\n".join(rst) + "\n")
    print(f"PORT PATHS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def rst_table(title, headings, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0] or '-'}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


if __name__ == "__main__":
    sys.exit(main())
