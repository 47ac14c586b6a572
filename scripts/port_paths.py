#!/usr/bin/env python3
"""Slack of the paths across the lane ports, flat against the top with the lane's Liberty view."""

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
    rows, view_pins, load_pins = {}, {}, {}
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
            elif fact[0] not in ("lanes", "holes", "unannotated", "unclocked", "session", "end"):
                raise ValueError
        except ValueError:
            problems.append(f"{name} unparsed line '{' '.join(fact)}' in {session['folder']}/facts.tsv")
    return rows, view_pins, load_pins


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
    for corner in args.corners:
        kind = CHECKS[corner]
        alone = found[("top", corner)][0]
        joined_rows = found[("flat", corner)][0]
        keys = sorted(set(alone) | set(joined_rows), key=lambda key: (lanes.index(key[0]) if key[0] in lanes
                                                                      else len(lanes), key[1], key[2]))
        width = max([16] + [len(key[0]) for key in keys])
        print(f"{kind} func {corner}, worst slack of the paths through each group of lane pins, ps")
        print(f"{'lane':{width}} {'group':14} {'dir':3} {'pins':>4} {'top':>8} {'flat':>8} {'flat-top':>8}")
        rows = []
        for key in keys:
            lane, group, direction = key
            before, after = alone.get(key), joined_rows.get(key)
            difference = None
            if before and after and before["slack"] is not None and after["slack"] is not None:
                difference = after["slack"] - before["slack"]
            pins = (before or after)["pins"]
            shown = f"{difference:8.1f}" if difference is not None else f"{'-':>8}"
            print(f"{lane:{width}} {group:14} {direction:3} {pins:4d} {slack_text(before):>8} "
                  f"{slack_text(after):>8} {shown}")
            rows.append([lane, f"``{group}``", direction, str(pins), slack_text(before), slack_text(after),
                         f"{difference:.1f}" if difference is not None else "-"])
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
            check(results, difference >= -MARGIN, label,
                  f"flat {after['slack']:.1f} ps ({after['from']} to {after['to']}), top alone "
                  f"{before['slack']:.1f} ps, {difference:+.1f} ps, limit -{MARGIN:.0f}")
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

    passed = bool(results) and all(results)
    rst = [".. generated by scripts/port_paths.py, not edited by hand", "",
           f"Paths across the lane ports of {args.top_level}, timed on the top's final netlist and SPEF with the "
           f"lane as its Liberty view (top) and flat with the lane's own netlist and SPEF (flat), in func mode.",
           "Setup is read at SS and hold at FF, and a lane pin group fails where the flat slack is more than "
           f"{MARGIN:.0f} ps below the slack of the top alone.", ""]
    for corner, kind, rows in tables:
        rst += rst_table(f"{kind.capitalize()} at {corner}, worst slack (ps)",
                         ["lane", "group", "direction", "pins", "top", "flat", "flat - top"], rows)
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
