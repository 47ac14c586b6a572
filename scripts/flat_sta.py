#!/usr/bin/env python3
"""Flat timing and clock-tree figures of the top with its lanes, in OpenSTA."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
LANE_PIN_SKEW_LIMIT = 30.0
# core_clk budgets at SS by lane count: port to any lane pin, and lane pin to its registers
TREE_BUDGETS = {2: (120.0, 210.0), 3: (145.0, 185.0)}
SKEW_CLOCKS = {"core_clk": "func", "hclk": "func", "scan_clk_0": "shift", "scan_clk_1": "shift", "scan_clk_2": "shift"}
LANE_CLOCK_PORTS = ("core_clk", "array_clk")


def escaped_names(netlist):
    with open(netlist) as file:
        return set(re.findall(r"\\(\S+)", file.read()))


def module_names(netlist):
    with open(netlist) as file:
        return [name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\S+?)\s*\(", file.read(), re.M)]


# The flow writes flat netlists whose hierarchy lives in escaped names, and SPEF files in which
# the same names keep a bare divider. OpenSTA would read that divider as hierarchy and annotate
# nothing, so each name that the netlist escapes gets its divider escaped in a copy.
def escape_spef(source, target, names):
    def escape(match):
        name = match.group(0)
        if re.sub(r"\\(.)", r"\1", name) not in names:
            return name
        return re.sub(r"(?<!\\)/", r"\\/", name)

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if "/" in line and not line.startswith("*DIVIDER"):
                line = re.sub(r"[^\s:*]*/[^\s:]*", escape, line)
            writer.write(line)


SCALES = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    header, order, blocks, names, units = [], [], {}, {}, {}
    block = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if block is not None:
                if words and words[0] == "*END":
                    block = None
                elif words and words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif words:
                    block[section].append(words)
            elif words and words[0] == "*D_NET":
                block = {"name": words[1], "cap": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
                blocks[words[1]] = block
                order.append(words[1])
            else:
                header.append(line)
                if words and words[0] in ("*C_UNIT", "*R_UNIT"):
                    units[words[0]] = float(words[1]) * SCALES[words[2].upper()]
                elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
    return {"header": header, "order": order, "blocks": blocks, "names": names, "units": units}


def resolve(spef, token):
    match = re.match(r"(\*\d+)(.*)", token)
    return spef["names"].get(match.group(1), match.group(1)) + match.group(2) if match else token


def bare(name):
    return re.sub(r"\\(.)", r"\1", name)


# OpenSTA looks up a driver's parasitics by its net at the top, so the lane's own wire from each
# pin to its cells, read under the lane instance, would never be used. Each lane pin net is
# therefore joined into the top net at that pin, in a copy of the top SPEF.
def join_boundaries(top_path, lane_path, lanes, target):
    top = read_spef(top_path)
    lane = read_spef(lane_path)
    capacitance = lane["units"]["*C_UNIT"] / top["units"]["*C_UNIT"]
    resistance = lane["units"]["*R_UNIT"] / top["units"]["*R_UNIT"]
    at_pin = {}
    for block in top["blocks"].values():
        for words in block["*CONN"]:
            if words[0] == "*I":
                at_pin[bare(resolve(top, words[1]))] = block
    pins = {resolve(lane, words[1]) for net in lane["blocks"].values() for words in net["*CONN"] if words[0] == "*P"}
    joined = missing = 0
    for net in lane["blocks"].values():
        ports = [resolve(lane, words[1]) for words in net["*CONN"] if words[0] == "*P"]
        if not ports:
            continue
        for instance in lanes:
            path = re.sub(r"([\[\]/])", r"\\\1", instance)

            def node(token):
                name = resolve(lane, token)
                return f"{path}:{name}" if name in pins else f"{path}/{name}"

            outer = [at_pin.get(f"{instance}:{bare(port)}") for port in ports]
            if None in outer or len({id(block) for block in outer}) != 1:
                missing += 1
                continue
            block = outer[0]
            block["cap"] += net["cap"] * capacitance
            block["*CONN"] += [[words[0], node(words[1])] + words[2:] for words in net["*CONN"] if words[0] == "*I"]
            for section, scale in (("*CAP", capacitance), ("*RES", resistance)):
                for words in net[section]:
                    block[section].append([str(len(block[section]) + 1)] + [node(word) for word in words[1:-1]]
                                          + [f"{float(words[-1]) * scale:.6g}"])
            joined += 1
    with open(target, "w") as file:
        file.writelines(top["header"])
        for name in top["order"]:
            block = top["blocks"][name]
            file.write(f"*D_NET {name} {block['cap']:.6g}\n")
            for section in ("*CONN", "*CAP", "*RES"):
                if block[section]:
                    file.write(section + "\n" + "".join(" ".join(words) + "\n" for words in block[section]))
            file.write("*END\n\n")
    return joined, missing


# The kit's clock gates carry their CLK to GCLK fall arc under a condition that holds whenever
# scan_en is 1. OpenSTA then drops the gate's unconditional rise arc as the default, and no rising
# clock edge passes a gate in shift. Copies without that condition restore the rise arc.
def gate_libraries(out, corners):
    folder = os.path.join(out, "lib")
    os.makedirs(folder, exist_ok=True)
    for corner in corners:
        for vt in ("L", "R", "SL"):
            name = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
            with open(os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", name)) as reader:
                text = reader.read()
            text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";',
                                  r"\1", text)
            if not count:
                raise RuntimeError(f"no conditional clock gate arc in {name}")
            with open(os.path.join(folder, name), "w") as writer:
                writer.write(text)
    return folder


def run_session(script, mode, corner, inputs, out):
    folder = os.path.join(out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=ROOT, FLAT_OUT=folder, **inputs)
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", script)],
                                env=env, stdout=log, stderr=subprocess.STDOUT)
    facts = []
    path = os.path.join(folder, "facts.tsv")
    if os.path.exists(path):
        with open(path) as file:
            facts = [line.rstrip("\n").split("\t") for line in file]
    return {"mode": mode, "corner": corner, "status": result.returncode, "seconds": time.time() - start,
            "facts": facts, "folder": folder}


def session_problems(session):
    name = f"{session['mode']} {session['corner']}"
    keys = [fact[0] for fact in session["facts"]]
    if session["status"] != 0 or "end" not in keys:
        error = ""
        log = os.path.join(session["folder"], "sta.log")
        with open(log) as file:
            errors = [line.strip() for line in file if line.startswith("Error")]
        if errors:
            error = f": {errors[-1]}"
        return [f"{name} session did not finish (exit {session['status']}){error}, see {log}"]
    problems = []
    for fact in session["facts"]:
        if fact[0] == "unannotated" and int(fact[1]):
            problems.append(f"{name} {fact[1]} loaded drivers have no parasitics")
        if fact[0] == "unclocked" and int(fact[1]):
            problems.append(f"{name} {fact[1]} registers have no clock, first {' '.join(fact[2:4])}")
    return problems


def check(results, passed, label, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")


def group_of(scope):
    levels = set(scope.split(">"))
    if levels - {"top", "port"}:
        return "boundary" if len(levels) > 1 else "lanes"
    return "ports" if "port" in levels else "top"


def timing(sessions):
    groups = ("lanes", "top", "boundary", "ports")
    figures = {}
    for session in sessions:
        for fact in session["facts"]:
            key = (session["mode"], session["corner"], fact[0].split("-")[0])
            if fact[0] in ("setup", "hold"):
                entry = figures.setdefault(key, {"ends": 0, "tns": 0.0, "fail": 0})
                worst = float(fact[3])
                entry["ends"] += int(fact[2])
                entry["tns"] += float(fact[4])
                group = group_of(fact[1])
                entry[group] = min(entry.get(group, worst), worst)
            elif fact[0] in ("setup-violations", "hold-violations"):
                figures.setdefault(key, {"ends": 0, "tns": 0.0})["fail"] = int(fact[1])

    def cell(value):
        return f"{value:8.1f}" if value is not None else f"{'-':>8}"

    print(f"{'mode':8} {'corner':6} {'check':5} {'ends':>6} {'wns':>8} {'tns':>9} {'fail':>5} "
          + " ".join(f"{group:>8}" for group in groups) + "  ps")
    for (mode, corner, kind), entry in sorted(figures.items()):
        entry["worst"] = min([entry[group] for group in groups if group in entry], default=None)
        print(f"{mode:8} {corner:6} {kind:5} {entry['ends']:6d} {cell(entry['worst'])} {entry['tns']:9.1f} "
              f"{entry['fail']:5d} " + " ".join(cell(entry.get(group)) for group in groups))
    print()

    results = []
    for session in sessions:
        for problem in session_problems(session):
            check(results, False, "session", problem)
    for session in sessions:
        for kind in ("setup", "hold"):
            entry = figures.get((session["mode"], session["corner"], kind))
            label = f"{kind} {session['mode']} {session['corner']}"
            if not entry or not entry["ends"] or entry.get("worst") is None:
                check(results, False, label, "no timed endpoint")
                continue
            check(results, entry["worst"] >= 0, label,
                  f"worst {entry['worst']:.1f} ps over {entry['ends']} endpoints, {entry['fail']} failing")
    return results


def clocks(sessions):
    found = {}
    pins = []
    for session in sessions:
        for fact in session["facts"]:
            if fact[0] == "clock":
                clock, level, count = fact[1], fact[2], int(fact[3])
                low, mean, high = map(float, fact[4:7])
                found.setdefault((session["corner"], clock, session["mode"]), {})[level] = (count, low, mean, high)
            elif fact[0] == "pin":
                deepest = None if fact[5] == "none" else float(fact[5])
                pins.append((session["corner"], session["mode"], fact[1], fact[2], float(fact[3]), int(fact[4]), deepest))

    levels = sorted({level for entry in found.values() for level in entry if level not in ("all", "top")})
    column = max([17] + [len(level) for level in levels])
    print(f"{'corner':6} {'mode':5} {'clock':10} {'sinks':>5} {'min':>6} {'mean':>6} {'max':>6} {'skew':>5} "
          f"{'top':>6} " + " ".join(f"{level:>{column}}" for level in levels) + "  mean by level, ps")
    for (corner, clock, mode), entry in sorted(found.items()):
        count, low, mean, high = entry["all"]
        means = " ".join(f"{entry[level][2]:{column}.1f}" if level in entry else f"{'-':>{column}}" for level in levels)
        top = f"{entry['top'][2]:6.1f}" if "top" in entry else f"{'-':>6}"
        print(f"{corner:6} {mode:5} {clock:10} {count:5d} {low:6.1f} {mean:6.1f} {high:6.1f} {high - low:5.1f} {top} {means}")
    print()
    column = max([28] + [len(row[3]) for row in pins])
    print(f"{'corner':6} {'mode':5} {'clock':10} {'lane pin':{column}} {'arrival':>7} {'sinks':>5} {'inside':>6}  ps")
    for corner, mode, clock, pin, arrival, count, deepest in sorted(pins):
        inside = f"{deepest:6.1f}" if deepest is not None else f"{'-':>6}"
        print(f"{corner:6} {mode:5} {clock:10} {pin:{column}} {arrival:7.1f} {count:5d} {inside}")
    print()

    results = []
    for session in sessions:
        for problem in session_problems(session):
            check(results, False, "session", problem)
    lanes = sorted({lane for session in sessions for fact in session["facts"] if fact[0] == "lanes"
                    for lane in fact[1:]})
    trunk_limit, tree_limit = TREE_BUDGETS.get(len(lanes), (None, None))
    for corner in sorted({session["corner"] for session in sessions}):
        for clock, mode in SKEW_CLOCKS.items():
            if mode not in {session["mode"] for session in sessions}:
                continue
            entry = found.get((corner, clock, mode))
            label = f"{clock} {mode} {corner}"
            if not entry:
                check(results, False, f"skew {label}", "the clock reaches no register")
                continue
            count, low, mean, high = entry["all"]
            check(results, high - low <= SKEW_LIMIT, f"skew {label}",
                  f"{high - low:.1f} ps over {count} sinks, limit {SKEW_LIMIT:.0f}")
            if clock == "core_clk":
                check(results, high <= INSERTION_LIMIT, f"insertion {label}",
                      f"{high:.1f} ps, limit {INSERTION_LIMIT:.0f}")
        if "func" not in {session["mode"] for session in sessions}:
            continue

        # The nearer lanes are delayed to the far one by cells, whose delay scales across corners
        # unlike the far lane's wire, so the spread between lane pins is held at every corner.
        arrivals = {row[3]: row[4] for row in pins if row[0] == corner and row[1] == "func" and row[2] == "core_clk"}
        expected = [f"{lane}/{port}" for lane in lanes for port in LANE_CLOCK_PORTS]
        absent = [pin for pin in expected if pin not in arrivals]
        label = f"lane pins core_clk func {corner}"
        if absent:
            check(results, False, label, f"core_clk does not reach {', '.join(absent)}")
        elif expected:
            earliest = min(expected, key=lambda pin: arrivals[pin])
            latest = max(expected, key=lambda pin: arrivals[pin])
            spread = arrivals[latest] - arrivals[earliest]
            check(results, spread <= LANE_PIN_SKEW_LIMIT, label,
                  f"{spread:.1f} ps over {len(expected)} pins, {earliest} first, {latest} last, "
                  f"limit {LANE_PIN_SKEW_LIMIT:.0f}")

        if corner != "SS":
            continue
        if trunk_limit is None:
            check(results, False, "budgets core_clk SS", f"no tree budgets for {len(lanes)} lanes")
            continue
        for lane in lanes:
            for port in LANE_CLOCK_PORTS:
                pin = f"{lane}/{port}"
                rows = [row for row in pins if row[0] == corner and row[1] == "func" and row[2] == "core_clk"
                        and row[3] == pin]
                if not rows:
                    check(results, False, f"trunk core_clk {pin} SS", "core_clk does not reach the pin")
                    continue
                _, _, _, _, arrival, count, deepest = rows[0]
                check(results, arrival <= trunk_limit, f"trunk core_clk {pin} SS",
                      f"{arrival:.1f} ps, limit {trunk_limit:.0f}")
                if deepest is None:
                    check(results, False, f"lane tree core_clk {pin} SS", "the pin reaches no register")
                    continue
                check(results, deepest <= tree_limit, f"lane tree core_clk {pin} SS",
                      f"{deepest:.1f} ps over {count} sinks, limit {tree_limit:.0f}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("task", choices=["timing", "clocks"])
    parser.add_argument("top_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("lane_netlist")
    parser.add_argument("lane_spef")
    parser.add_argument("--out", required=True, help="folder for the SPEF copies and the sessions")
    parser.add_argument("--top-level", help="level whose constraints the modes read, by default the top module")
    parser.add_argument("--corners", nargs="+", help="default: SS FF for timing, SS TT FF for clocks")
    parser.add_argument("--modes", nargs="+", help="default: func shift capture for timing, func shift for clocks")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    verdict = "FLAT TIMING" if args.task == "timing" else "CLOCK REPORT"
    inputs = {"top_netlist": args.top_netlist, "top_spef": args.top_spef,
              "lane_netlist": args.lane_netlist, "lane_spef": args.lane_spef}
    missing = [f"{key} {path}" for key, path in inputs.items() if not os.path.isfile(path)]
    if missing:
        for item in missing:
            print(f"FAIL input: {item} not found")
        print(f"{verdict} FAIL")
        return 1

    if args.task == "timing":
        corners = args.corners or ["SS", "FF"]
        modes = args.modes or ["func", "shift", "capture"]
        script = "flat_timing.tcl"
    else:
        corners = args.corners or ["SS", "TT", "FF"]
        modes = args.modes or ["func", "shift"]
        script = "clock_report.tcl"
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    top_spef = os.path.join(out, "top.spef")
    lane_spef = os.path.join(out, "lane.spef")
    joined_spef = os.path.join(out, "top_joined.spef")
    try:
        lane_modules = module_names(args.lane_netlist)
        top_modules = [name for name in module_names(args.top_netlist) if name not in lane_modules]
        if len(lane_modules) != 1 or len(top_modules) != 1:
            raise RuntimeError(f"one module each expected, {args.lane_netlist} has {lane_modules} and "
                               f"{args.top_netlist} {top_modules}")
        lane_module, top_module = lane_modules[0], top_modules[0]
        top_level = args.top_level or top_module
        if not os.path.isdir(os.path.join(ROOT, "constraints", top_level)):
            raise RuntimeError(f"no constraints folder for {top_level}")
        escape_spef(args.top_spef, top_spef, escaped_names(args.top_netlist))
        escape_spef(args.lane_spef, lane_spef, escaped_names(args.lane_netlist))
        with open(args.top_netlist) as file:
            lanes = [name.lstrip("\\") for name in
                     re.findall(rf"^\s*{re.escape(lane_module)}\s+(\S+)", file.read(), re.M)]
        if not lanes:
            raise RuntimeError(f"no instance of {lane_module} in {args.top_netlist}")
        joined, missing = join_boundaries(top_spef, lane_spef, lanes, joined_spef)
        libraries = gate_libraries(out, corners)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FAIL input: {error!r}")
        print(f"{verdict} FAIL")
        return 1
    print(f"lane pin nets joined into the top SPEF: {joined}, left out (no top net at the pin): {missing}")
    environment = {"FLAT_LIBS": libraries, "FLAT_TOP": top_module, "FLAT_TOP_LEVEL": top_level,
                   "FLAT_LANE": lane_module, "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
                   "FLAT_TOP_SPEF": joined_spef, "FLAT_LANE_NETLIST": os.path.abspath(args.lane_netlist),
                   "FLAT_LANE_SPEF": lane_spef}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_session, script, mode, corner, environment, os.path.join(out, args.task))
                for corner in corners for mode in modes]
        sessions = [job.result() for job in jobs]

    for session in sessions:
        print(f"session {session['mode']} {session['corner']}: {session['seconds']:.0f} s")
    print()
    results = timing(sessions) if args.task == "timing" else clocks(sessions)
    passed = bool(results) and all(results)
    print(f"{verdict} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
