#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# The lane's result that each top group adds. In the two-lane block a lane shifting as group 0
# or 1 is at its "own" figure and group 2 is the lanes' array_clk pins. Where both lane pins
# shift on one clock, the lane has one group, so a lane shifting is at its "all" figure. An idle
# lane's drop is below either.
LANE_STATE = {
    True: {"-": "-", "0": "own", "1": "own", "2": "array", "all": "all"},
    False: {"-": "-", "0": "all", "1": "all", "2": "all", "all": "all"},
}

# each level's share of the limit, at 1.25 times the load
SHARES = {"lane": 0.5, "top": 2.5}


def run_step(step, env, out):
    log = out / f"{step}.log"
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_splash", "-threads", "2", "-exit",
               str(HERE / "ir_drop.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=dict(env, IR_STEP=step), cwd=out,
                                stdout=stream, stderr=subprocess.STDOUT)
    for line in log.read_text().splitlines():
        if line.startswith("IR ") or "ERROR" in line or line.startswith("Error"):
            print(line)
    if result.returncode != 0:
        print(f"IR FAIL {step} step stopped (exit {result.returncode}), see {log}")
        sys.exit(1)


def read_results(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def chain_clocks(path):
    with open(path) as stream:
        return {line.split()[line.split().index("clock") + 1] for line in stream if line.startswith("chain ")}


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times both workloads")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="none at a placed top: wires estimated")
    parser.add_argument("--activity", default="", help="measured functional activity per pin")
    parser.add_argument("--toggle", type=float, default=0.2,
                        help="functional transitions a cycle where no activity is measured")
    parser.add_argument("--lane", default="", help="the lane run's folder, for the top")
    parser.add_argument("--chains", default="",
                        help="the lane's chain definition: array_clk is a shift group of its own where it names it")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-origin", type=float, nargs=2,
                        help="first bump in core coordinates, um; by default the grid is centred on the core")
    parser.add_argument("--bump-pad", type=float, default=16.0)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--share", type=float, help="the level's share of the limit in percent, by default "
                        + " and ".join(f"{share}% for the {level}" for level, share in SHARES.items()))
    parser.add_argument("--hold-share", action="store_true", help="fail where the level's own drop is over its share")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.level == "lane" and not (args.spef and args.activity):
        parser.error("the lane needs its SPEF and the workload's activity")
    if args.level == "top" and not args.lane:
        parser.error("the top needs the lane run's folder")
    if args.level == "top" and args.chains:
        parser.error("the top takes the lane's groups from the lane run")

    # whether the lane's array_clk pin shifts as a group of its own
    if args.level == "lane":
        split = not args.chains or "array_clk" in chain_clocks(args.chains)
    else:
        lane_groups = {row["group"] for row in read_results(Path(args.lane) / "results.tsv")}
        split = "own" in lane_groups
    share = args.share if args.share is not None else SHARES[args.level]

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("power.tsv", "results.tsv"):
        (out / name).unlink(missing_ok=True)

    env = dict(os.environ,
               IR_LEVEL=args.level,
               IR_OUT=str(out),
               IR_ODB=str(Path(args.odb).resolve()),
               IR_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
               IR_ACTIVITY=str(Path(args.activity).resolve()) if args.activity else "",
               IR_TOGGLE=str(args.toggle),
               IR_LANE_DIR=str(Path(args.lane).resolve()) if args.lane else "",
               IR_LANE_SPLIT="1" if split else "0",
               IR_BUMP_PITCH=str(args.bump_pitch),
               IR_BUMP_ORIGIN=" ".join(str(value) for value in args.bump_origin) if args.bump_origin else "",
               IR_BUMP_PAD=str(args.bump_pad),
               PLATFORM_DIR=args.platform)
    start = time.time()
    run_step("power", env, out)
    run_step("grid", env, out)

    rows = read_results(out / "results.tsv")
    if args.level == "lane":
        groups = ["-", "own", "array", "all"] if split else ["-", "all"]
    else:
        groups = ["-", "0", "1", "2", "all"]
    found = {(row["rail"], row["group"]) for row in rows}
    missing = [(rail, group) for rail in ("VDD", "VSS") for group in groups if (rail, group) not in found]
    if missing:
        print(f"IR FAIL no result for {missing}")
        sys.exit(1)

    # At the top a lane's cells see the drop at its M6 pins plus the lane's own drop from those
    # pins, so the two worst figures add to a bound on the drop at any lane cell.
    lane_drop = {}
    if args.level == "top":
        for row in read_results(Path(args.lane) / "results.tsv"):
            lane_drop[(row["rail"], row["group"])] = float(row["drop_pct"])

    failed = False
    worst_group = {}
    worst_case = {}
    print(f"{'level':6} {'workload':8} {'group':6} {'rail':4} {'power mW':>9} {'drop mV':>8} "
          f"{'drop %':>7} {'lane %':>7} {'total %':>8}  verdict  worst at")
    for row in rows:
        drop = float(row["drop_pct"])
        lane = 0.0
        if args.level == "top":
            key = (row["rail"], LANE_STATE[split][row["group"]])
            if key not in lane_drop:
                print(f"IR FAIL lane run has no result for {key}")
                sys.exit(1)
            lane = lane_drop[key]
        total = drop + lane
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        case = worst_case.setdefault((row["rail"], row["workload"]), {"drop": (-1.0, ""), "total": -1.0})
        case["drop"] = max(case["drop"], (drop, row["group"]))
        case["total"] = max(case["total"], total)
        if row["workload"] == "shift" and row["group"] != "all":
            if total > worst_group.get(row["rail"], ("", -1.0))[1]:
                worst_group[row["rail"]] = (row["group"], total)
        lane_text = f"{lane:7.3f}" if args.level == "top" else f"{'':7}"
        print(f"{row['level']:6} {row['workload']:8} {row['group']:6} {row['rail']:4} "
              f"{float(row['power_w']) * 1e3:9.2f} {float(row['drop_v']) * 1e3:8.2f} {drop:7.3f} "
              f"{lane_text} {total:8.3f}  {verdict:7}  {row['instance']} ({row['x_um']}, {row['y_um']})")
    if args.level == "lane" and split:
        print("IR lane groups: own is shift group 0 or 1 (core_clk), array is group 2 (array_clk)")
    elif args.level == "lane":
        print("IR lane groups: all, both clock pins shifting at once")
    for rail, (group, total) in worst_group.items():
        print(f"IR worst shift group on {rail}: {group} at {total:.3f}%")

    # the level's own drop against its share, and with the lane's added against the limit
    for (rail, workload), case in sorted(worst_case.items()):
        drop, group = case["drop"]
        within = drop <= share
        if not within and args.hold_share:
            failed = True
        verdict = "PASS" if within else "FAIL" if args.hold_share else "OVER, not held"
        where = "" if group == "-" else f" (group {group})"
        added = f", at most {case['total']:.3f}% with the lane against {args.limit}%" if args.level == "top" else ""
        print(f"IR share {args.level} {rail} {workload}: {drop:.3f}%{where} against {share}%{added}  {verdict}")
    print(f"IR limit {args.limit}% of 0.7 V at 1.25 times the load, {time.time() - start:.0f} s")
    print("IR FAIL" if failed else "IR PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
