#!/usr/bin/env python3
"""The worst setup and hold paths of each mode from a level's sign-off timing, and what limits each."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODES = ("func", "shift", "capture")
CHECKS = {"setup": ("SS", "max"), "hold": ("FF", "min")}
SHIFT_CORNERS = ("SS", "TT", "FF")
SESSION_VARIABLES = ("libs", "odb", "spef", "sdc", "vars", "root", "helper")

# OpenSTA's check roles on each side of the analysis
ROLES = {
    "max": {"setup", "output setup", "latch setup", "recovery", "gated clock setup", "data setup",
            "non-sequential setup"},
    "min": {"hold", "output hold", "latch hold", "removal", "gated clock hold", "data hold",
            "non-sequential hold"},
}

# the kinds of row that the sign-off session writes to sta.tsv
KINDS = {"sdc", "call", "pin_latency", "cell_arc", "cell", "no_view", "unannotated", "loaded", "slack", "worst",
         "sink", "register", "width", "nearest", "reference", "origin", "derived", "clock", "port", "macro_pin",
         "pad", "diode", "warning", "included", "end"}

# What the session here repeats of sign-off's own session. If sta.tcl no longer holds one of
# these, the two would time differently.
MIRRORED = ("source $::so::helper", "set ::clock_tree_built 1", "real_clock_latency_cmd", "port_ext_pin_cap",
            "set_propagated_clock $clock", "set_analysis_type_cmd on_chip_variation",
            "set_recovery_removal_checks_enabled 1", "set_gated_clk_checks_enabled 1", "read_spef $::so::spef",
            "uplevel #0 [list source $file]")

SLACK_TOLERANCE_PS = 0.05


class Failure(Exception):
    pass


def read_facts(path):
    """Worst slack of each endpoint on each side, in ps, from the slack rows of sta.tsv."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    ends = {"max": {}, "min": {}}
    worst = {}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if finished:
                raise Failure(f"{where}: a row after the end row")
            if fields[0] not in KINDS:
                raise Failure(f"{where}: unknown row kind {fields[0]!r}")
            if fields[0] == "end":
                finished = True
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ends or not re.fullmatch(r"-?\d+\.\d+", fields[2]):
                    raise Failure(f"{where}: unparsed worst row {line.strip()!r}")
                worst[fields[1]] = float(fields[2]) * 1e3
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise Failure(f"{where}: slack row with {len(fields)} fields, 7 expected")
                _, side, role, port, slack, endpoint, startpoint = fields
                if side not in ROLES or role not in ROLES[side] or port not in ("0", "1") or not endpoint:
                    raise Failure(f"{where}: unparsed slack row {line.strip()!r}")
                try:
                    value = float(slack) * 1e3
                except ValueError:
                    raise Failure(f"{where}: slack {slack!r} is no number") from None
                held = ends[side].get(endpoint)
                if held is None or value < held["slack"]:
                    ends[side][endpoint] = {"slack": value, "role": role, "startpoint": startpoint,
                                            "port": port == "1"}
    if not finished:
        raise Failure(f"{path} has no end row: the sign-off session did not finish")
    for side, found in ends.items():
        if not found:
            raise Failure(f"{path} has no {side} slack rows")
        least = min(end["slack"] for end in found.values())
        if side not in worst or abs(worst[side] - least) > 1e-3:
            raise Failure(f"{path}: worst {side} row does not match its slack rows")
    return ends


def read_session(path):
    """The variables of sign-off's session script that name its inputs."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    values = {}
    for name in SESSION_VARIABLES:
        lines = re.findall(rf"^set ::so::{name} (.*)$", text, re.M)
        if len(lines) != 1:
            raise Failure(f"{path}: {len(lines)} lines set ::so::{name}, 1 expected")
        match = re.fullmatch(r'"([^"\\$\[]*)"|\[list((?: "[^"\\$\[]*")*)\]', lines[0])
        if not match:
            raise Failure(f"{path}: cannot read ::so::{name} from {lines[0]!r}")
        values[name] = match.group(1) if match.group(1) is not None else re.findall(r'"([^"]*)"', match.group(2))
        values[f"{name}_line"] = f"set ::so::{name} {lines[0]}"
    for statement in MIRRORED:
        if statement not in text:
            raise Failure(f"{path} no longer holds '{statement}', so a session here would time differently")
    return values


def read_chains(path):
    """The design and its lockup latches, each with its chain and the pin of the stage after it."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    design = None
    chains = {}
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "design" and len(words) == 2 and design is None:
                design = words[1]
            elif words[0] == "inversion":
                continue
            elif words[0] == "chain" and len(words) % 2 == 0 and words[1].isdigit() and chain is None:
                fields = dict(zip(words[2::2], words[3::2]))
                if "out" not in fields or int(words[1]) in chains:
                    raise Failure(f"{path}:{number}: unparsed chain line {line.strip()!r}")
                chain = {"index": int(words[1]), "out": fields["out"], "stages": []}
            elif words[0] in ("cell", "latch") and len(words) == 2 and chain is not None:
                chain["stages"].append((words[0], words[1].replace("\\", "")))
            elif words[0] == "end" and len(words) == 1 and chain is not None:
                chains[chain["index"]] = chain
                chain = None
            else:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    if design is None or chain is not None or not chains:
        raise Failure(f"{path} is no complete chain definition")

    latches = {}
    for chain in chains.values():
        for at, (kind, name) in enumerate(chain["stages"]):
            if kind != "latch":
                continue
            if name in latches:
                raise Failure(f"{path}: latch {name} stands in two places")
            following = chain["stages"][at + 1:at + 2]
            if not following:
                stage = chain["out"]
            else:
                stage = following[0][1] + ("/SI" if following[0][0] == "cell" else "/D")
            latches[name] = {"chain": chain["index"], "next": stage}
    if not latches:
        raise Failure(f"{path} names no lockup latch")
    return design, dict(sorted(latches.items(), key=lambda item: item[1]["chain"]))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(session, recorded, sources, where):
    """Files that sign-off recorded must be as they were when it ran."""
    root = Path(session["root"])
    files = list(session["libs"]) + [session["odb"], session["spef"], session["helper"]]
    files += [str(Path(sources) / Path(file).relative_to(root)) if sources else file for file in session["sdc"]]
    for file in files:
        if not Path(file).is_file():
            raise Failure(f"{where}: missing input {file}")
    for file in list(session["libs"]) + [session["odb"]] + list(session["sdc"]):
        try:
            key = str(Path(file).relative_to(root))
        except ValueError:
            continue
        if key not in recorded:
            continue
        used = Path(sources) / key if sources and file in session["sdc"] else Path(file)
        if sha256(used) != recorded[key]:
            raise Failure(f"{where}: {used} differs from the file that sign-off timed; run sign-off again, or name a "
                          "checkout of the signed-off constraints with --sources (SIGNOFF_SOURCES in make)")


def run_session(job):
    folder = job["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    session_file = folder / f"{job['name']}.session.tcl"
    lines = [job["session"][f"{name}_line"] for name in SESSION_VARIABLES]
    if job["sources"]:
        # constraint files from another checkout, which the SDC's relative paths then follow too
        lines.append("set ::so::sdc [lmap file $::so::sdc { string map [list $::so::root/ {%s/}] $file }]"
                     % job["sources"])
        lines.append("set ::so::root {%s}" % job["sources"])
    session_file.write_text("\n".join(lines) + "\n")
    report = folder / f"{job['name']}.rpt"
    report.unlink(missing_ok=True)
    log = folder / f"{job['name']}.log"
    env = dict(os.environ, WORST_SESSION=str(session_file), WORST_REPORT=str(report), WORST_OUT=str(folder))
    env.pop("WORST_ENDS", None)
    env.pop("WORST_LATCHES", None)
    if "latches" in job:
        listing = folder / f"{job['name']}.list"
        listing.write_text("".join(f"{name}\t{latch['next']}\n" for name, latch in job["latches"].items()))
        env["WORST_LATCHES"] = str(listing)
    else:
        listing = folder / f"{job['name']}.ends"
        listing.write_text("".join(f"{job['side']}\t{end}\n" for end in job["ends"]))
        env["WORST_ENDS"] = str(listing)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(HERE / "worst_paths.tcl")]
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=env, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=job["timeout"])
    except subprocess.TimeoutExpired:
        return dict(job, error=f"session timed out after {job['timeout']} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "WORST PATHS DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        return dict(job, error=f"session stopped (exit {result.returncode}){': ' + errors[-1] if errors else ''}, "
                               f"see {log}")
    return dict(job, report=report, seconds=time.time() - start)


NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
FIGURES = ["Fanout", "Cap", "Slew", "Delay", "Time"]
LABELS = (r"clock \S+ \((rise|fall) edge\)", r"clock source latency", r"clock network delay \((propagated|ideal)\)",
          r"clock uncertainty", r"clock reconvergence pessimism", r"library (setup|hold|recovery|removal) time",
          r"output external delay", r"(max|min)_delay", r"time borrowed from endpoint", r"time given to startpoint",
          r"data arrival time", r"data required time", r"data check (setup|hold) time",
          r"clock gating (setup|hold) time",
          r"slack \((MET|VIOLATED)\)", r"input external delay")
LABEL = re.compile("|".join(f"(?:{label})" for label in LABELS))


def split_blocks(report):
    """{(side, name): [path text, ...]} from a session's report file, and the latches that it lists."""
    if not report.is_file():
        raise Failure(f"missing {report}")
    blocks = {}
    found = []
    current = None
    count = None
    for line in report.read_text().splitlines():
        if line.startswith(("ENDPOINT\t", "LATCH\t")):
            current = tuple(line.split("\t", 2)[1:])
            blocks[current] = [[]]
        elif line.startswith("FOUND\t"):
            found.append(line.split("\t", 1)[1])
        elif line.startswith("END\t"):
            count = int(line.split("\t")[1])
            current = None
        elif current is not None:
            if line.startswith("Startpoint:") and any(text.startswith("Startpoint:") for text in blocks[current][-1]):
                blocks[current].append([])
            blocks[current][-1].append(line)
    if count is None or count != len(blocks):
        raise Failure(f"{report} is incomplete")
    return blocks, found


def parse_columns(header):
    ends = {}
    for match in re.finditer(r"\S+", header):
        ends[match.group(0)] = match.end()
    if list(ends) != ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
        raise Failure(f"unknown report header {header.strip()!r}")
    return ends


def parse_line(line, columns, where):
    """(values by column, edge mark, text) of one line of a path."""
    match = re.match(r"^((?:\s*-?\d+(?:\.\d+)?)*)\s*(?:([\^v])\s+)?(.*)$", line)
    numbers = list(NUMBER.finditer(match.group(1)))
    names = FIGURES[len(FIGURES) - len(numbers):] if len(numbers) <= len(FIGURES) else None
    values = {}
    # Figures are right-aligned under their heading, and a wide one only pushes its end right.
    for name, number in zip(names or [], numbers):
        if not columns[name] - 1 <= number.end() <= columns[name] + 4:
            names = None
            break
        values[name] = float(number.group(0))
    if names is None:
        raise Failure(f"{where}: cannot place the figures of {line.strip()!r} in columns")
    return values, match.group(2), match.group(3).strip()


def parse_path(lines, where):
    """One path of report_checks -format full_clock_expanded, as the figures of the table."""
    path = {"startpoint": None, "endpoint": None, "group": None}
    body = []
    header = None
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.startswith(("Startpoint:", "Endpoint:")):
            key, text = line.split(":", 1)
            text = text.strip()
            while at + 1 < len(lines) and lines[at + 1].startswith(" ") and lines[at + 1].strip().startswith("("):
                at += 1
                text += " " + lines[at].strip()
            match = re.fullmatch(r"(\S+)(?: \((.*)\))?", text)
            if not match:
                raise Failure(f"{where}: unparsed {key} line {line!r}")
            path[key.lower()] = match.group(1)
            path[f"{key.lower()}_kind"] = match.group(2) or ""
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif line.startswith("Fanout"):
            header = parse_columns(line)
        elif header and line.strip() and not line.startswith("---"):
            if line.startswith("Time Borrowing Information"):
                break
            body.append(line)
        at += 1
    if header is None or path["startpoint"] is None or path["endpoint"] is None:
        raise Failure(f"{where}: a path without its header")

    # arrival, then required, then the slack summary
    sections = [[]]
    for line in body:
        values, edge, text = parse_line(line, header, where)
        pin = re.fullmatch(r"(\S+) \((\S+)\)", text)
        if pin and edge:
            kind = "port" if pin.group(2) in ("in", "out") else "pin"
            sections[-1].append({"kind": kind, "name": pin.group(1), "cell": pin.group(2), "edge": edge, **values})
        elif LABEL.fullmatch(text):
            sections[-1].append({"kind": "label", "name": text, **values})
            if text in ("data arrival time", "data required time") or text.startswith("slack"):
                sections.append([])
        else:
            raise Failure(f"{where}: unparsed path line {line.strip()!r}")
    arrival = sections[0]
    required = sections[1] if len(sections) > 1 else []
    summary = [item for section in sections[2:] for item in section]
    slack = [item for item in summary if item["name"].startswith("slack")]
    if not arrival or arrival[-1]["name"] != "data arrival time" or not required or \
            required[-1]["name"] != "data required time" or len(slack) != 1:
        raise Failure(f"{where}: a path without arrival, required time or slack")
    path["slack"] = slack[0]["Time"]
    path["end_pin"] = arrival[-2]["name"] if len(arrival) > 1 and arrival[-2]["kind"] != "label" else None

    # launch: the clock edge and the arrival at the startpoint's clock pin, or at the pin that
    # an input delay refers to
    start = path["startpoint"]
    launch_edge = next((item for item in arrival if item["name"].startswith("clock ") and "edge)" in item["name"]),
                       None)
    path["launch_clock"] = launch_edge["name"].split()[1] if launch_edge else "-"
    data_from = None
    for index, item in enumerate(arrival):
        if item["kind"] == "pin" and item["name"].startswith(start + "/") or item["name"] == "input external delay":
            data_from = index
            break
    if data_from is None:
        raise Failure(f"{where}: cannot find where the data path of {start} begins")
    launch_latency = None
    if launch_edge:
        clock_end = arrival[data_from] if arrival[data_from]["kind"] == "pin" else arrival[data_from - 1]
        launch_latency = clock_end["Time"] - launch_edge["Time"]
    data = arrival[data_from:-1]
    path["data_delay"] = arrival[-1]["Time"] - data[0]["Time"]

    # capture: the arrival at the end of the capture clock path
    capture_latency = None
    path["capture_clock"] = "-"
    for index, item in enumerate(required):
        if item["name"].startswith("clock ") and item["name"].endswith("edge)"):
            path["capture_clock"] = item["name"].split()[1]
            clock_end = item
            for later in required[index + 1:]:
                if later["kind"] == "label" and not later["name"].startswith(("clock source", "clock network")):
                    break
                clock_end = later
            capture_latency = clock_end["Time"] - item["Time"]
            break
    path["launch_latency"] = launch_latency
    path["capture_latency"] = capture_latency
    path["skew"] = None if launch_latency is None or capture_latency is None else capture_latency - launch_latency
    path["borrowed"] = next((item["Delay"] for item in required if item["name"] == "time borrowed from endpoint"), None)
    for label, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr")):
        path[key] = next((item["Delay"] for item in required if item["name"] == label), 0.0)
    path["check_time"] = next((-item["Delay"] if "setup" in item["name"] or "recovery" in item["name"] else
                               item["Delay"] for item in required if item["name"].startswith(("library", "data check",
                                                                                              "clock gating"))), None)

    # stages and the largest single delay: cells by their output pin, wires by the pin they reach
    steps = []
    for item in data[1:] if data[0]["kind"] == "pin" else data:
        if item["kind"] == "label":
            continue
        driving = "Fanout" in item or "Cap" in item
        if item["kind"] == "port" and item["cell"] == "in":
            continue
        steps.append({"what": "cell" if driving else "wire", **item})
    launch_cell = [step for step in steps if step["what"] == "cell" and step["name"].startswith(start + "/")]
    path["stages"] = sum(1 for step in steps if step["what"] == "cell") - len(launch_cell[:1])
    if not steps:
        raise Failure(f"{where}: a data path with no cell or wire")
    largest = max(steps, key=lambda step: step.get("Delay", 0.0))
    path["limiter"] = largest
    return path


BORROWING = re.compile(r"\S+ (?:nominal )?pulse width|clock latency difference|library setup time|CRPR difference|"
                       r"(?:user )?max time borrow|actual time borrow|open edge uncertainty|open edge CRPR|"
                       r"time given to startpoint")


def parse_borrowing(lines, where):
    """The borrow limit and the borrow itself, from the time borrowing information of a path to a latch."""
    text = [line.strip() for line in lines]
    if "Time Borrowing Information" not in text:
        raise Failure(f"{where}: a latch path without its time borrowing information")
    figures = {}
    for line in text[text.index("Time Borrowing Information") + 1:]:
        if not line or re.fullmatch(r"-+", line):
            continue
        match = re.fullmatch(r"(.*\S)\s+(-?\d+\.\d+)", line)
        if not match or not BORROWING.fullmatch(match.group(1)):
            raise Failure(f"{where}: unparsed time borrowing line {line!r}")
        figures[match.group(1)] = float(match.group(2))
    limits = [figures[label] for label in ("max time borrow", "user max time borrow") if label in figures]
    if len(limits) != 1 or "actual time borrow" not in figures:
        raise Failure(f"{where}: time borrowing information without its max and actual borrow")
    return limits[0], figures["actual time borrow"]


def latch_rows(job, blocks, found):
    """The borrow at each lockup latch and the slack of the path that it launches."""
    report = job["report"]
    strange = sorted(set(found) - set(job["latches"]))
    if strange:
        raise Failure(f"{report}: the level-sensitive latches {', '.join(strange)} are lockup latches of no chain in "
                      f"{job['chains']}")
    rows = []
    for name, latch in job["latches"].items():
        where = f"{report} ({name} of chain {latch['chain']})"
        if name not in found:
            raise Failure(f"{where}: the session finds no level-sensitive latch {name}")
        paths = {}
        for side, missing in (("into", "no path into"), ("launched", "no path launched by")):
            texts = [lines for lines in blocks.get((side, name), []) if
                     any(line.startswith("Startpoint:") for line in lines)]
            if not texts:
                raise Failure(f"{where}: the session reports {missing} the latch")
            parsed = [(parse_path(lines, where), lines) for lines in texts]
            paths[side] = min(parsed, key=lambda item: item[0]["slack"])
            expected = job["facts"][name][side]["slack"]
            if abs(paths[side][0]["slack"] - expected) > SLACK_TOLERANCE_PS:
                raise Failure(f"{where}: slack {paths[side][0]['slack']:.3f} ps of the path {side} here against "
                              f"{expected:.3f} ps in sign-off, so the session does not time what sign-off timed")

        into, into_lines = paths["into"]
        if "level-sensitive latch" not in into["endpoint_kind"]:
            raise Failure(f"{where}: the path into the latch ends at a {into['endpoint_kind'] or 'pin'}")
        if into["borrowed"] is None:
            raise Failure(f"{where}: the path into the latch has no borrow line")
        limit, borrowed = parse_borrowing(into_lines, where)
        if abs(borrowed - into["borrowed"]) > 1e-3:
            raise Failure(f"{where}: {into['borrowed']:.3f} ps borrowed on the path and {borrowed:.3f} ps in its time "
                          "borrowing information")
        launched = paths["launched"][0]
        if launched["startpoint"] != name:
            raise Failure(f"{where}: the worst path to {latch['next']} starts at {launched['startpoint']}, so the "
                          "session finds no path that the latch launches")
        if launched["end_pin"] != latch["next"]:
            raise Failure(f"{where}: the launched path ends at {launched['end_pin']}, not at {latch['next']}")
        rows.append({"level": job["level"], "corner": job["corner"], "chain": latch["chain"], "latch": name,
                     "from": into["launch_clock"], "to": launched["capture_clock"], "latch_slack": into["slack"],
                     "borrowed": borrowed, "limit": limit, "window": limit - borrowed, "next": latch["next"],
                     "slack": launched["slack"]})
    return rows


def describe(step):
    if step["what"] == "cell":
        return (f"cell {step['cell']} ``{step['name']}`` {step['Delay']:.1f} ps, fanout {step.get('Fanout', 0):.0f}, "
                f"{step.get('Cap', 0.0):.1f} fF, slew {step.get('Slew', 0.0):.1f} ps")
    return f"wire to ``{step['name']}`` {step['Delay']:.1f} ps, slew {step.get('Slew', 0.0):.1f} ps"


def timing_session(timing, mode, recorded, sources):
    session = read_session(timing / "sta.tcl")
    if dict(zip(session["vars"][::2], session["vars"][1::2])).get("SIGNOFF_MODE") != mode:
        raise Failure(f"{timing}/sta.tcl is not a session of mode {mode}")
    check_inputs(session, recorded, sources, timing / "sta.tcl")
    return session


def level_jobs(folder, sources, count, out, timeout, definitions):
    report_json = folder / "report.json"
    if not report_json.is_file():
        raise Failure(f"missing {report_json}")
    report = json.loads(report_json.read_text())
    recorded = report.get("inputs")
    if not isinstance(recorded, dict) or not recorded:
        raise Failure(f"{report_json} lists no inputs")
    design = report.get("name", folder.name)
    # A sign-off configuration may be named apart from its top module (oce_lane_3l holds
    # oce_lane), and chain definitions name the module.
    if design not in definitions and report.get("top") in definitions:
        design = report["top"]
    jobs = []
    for mode in MODES:
        for check, (corner, side) in CHECKS.items():
            timing = folder / "timing" / mode / corner
            ends = read_facts(timing / "sta.tsv")[side]
            worst = sorted(ends.items(), key=lambda item: (item[1]["slack"], item[0]))[:count]
            if len(worst) < count:
                raise Failure(f"{timing}/sta.tsv has {len(worst)} {side} endpoints, {count} wanted")
            session = timing_session(timing, mode, recorded, sources)
            jobs.append({"name": f"{mode}_{corner}", "design": design, "level": folder.name, "mode": mode,
                         "check": check, "corner": corner, "side": side, "session": session, "sources": sources,
                         "ends": [name for name, _ in worst], "facts": dict(worst), "timeout": timeout,
                         "folder": out / "worst_paths" / folder.name})
    return jobs + latch_jobs(folder, design, definitions.get(design), recorded, sources, out, timeout)


def latch_jobs(folder, design, definition, recorded, sources, out, timeout):
    """A session at each corner of the shift mode for the lockup latches that the chains name."""
    shift = folder / "timing" / "shift"
    corners = [corner for corner in SHIFT_CORNERS if (shift / corner).is_dir()]
    if "SS" not in corners:
        raise Failure(f"missing {shift / 'SS'}")
    jobs = []
    for corner in corners:
        timing = shift / corner
        ends = read_facts(timing / "sta.tsv")["max"]
        timed = {}
        for name, end in ends.items():
            if end["role"] == "latch setup":
                timed.setdefault(name.rsplit("/", 1)[0], []).append(name)
        if definition is None:
            if timed:
                raise Failure(f"{timing}/sta.tsv has latch setup checks at {len(timed)} latches ({min(timed)} and "
                              f"more), and no chain definitions of {design} name them (--chains)")
            continue
        chains, latches = definition
        unnamed = sorted(set(timed) - set(latches))
        if unnamed:
            raise Failure(f"{timing}/sta.tsv has latch setup checks at {', '.join(unnamed)}, which {chains} does not "
                          "name as a lockup latch")
        missing = [f"{name} (chain {latch['chain']})" for name, latch in latches.items() if name not in timed]
        if missing:
            raise Failure(f"{timing}/sta.tsv shows no latch setup check at {', '.join(missing)}, so sign-off's shift "
                          "timing does not hold the latches of the chains")

        facts = {}
        for name, latch in latches.items():
            into = min((ends[pin] for pin in timed[name]), key=lambda end: end["slack"])
            launched = sorted(end for end, fact in ends.items() if fact["startpoint"].startswith(name + "/"))
            if not launched:
                raise Failure(f"{timing}/sta.tsv: {name} (chain {latch['chain']}) launches no path")
            if latch["next"] not in launched:
                raise Failure(f"{timing}/sta.tsv: {name} (chain {latch['chain']}) launches paths to "
                              f"{', '.join(launched)}, and {chains} continues the chain at {latch['next']}")
            facts[name] = {"into": into, "launched": ends[latch["next"]]}
        jobs.append({"name": f"shift_{corner}_latches", "design": design, "level": folder.name, "mode": "shift",
                     "corner": corner, "session": timing_session(timing, "shift", recorded, sources),
                     "sources": sources, "latches": latches, "facts": facts, "chains": chains, "timeout": timeout,
                     "folder": out / "worst_paths" / folder.name})
    return jobs


def snapshot(folder):
    return {str(path): (path.stat().st_size, path.stat().st_mtime_ns) for path in folder.rglob("*") if path.is_file()}


def table_rows(job, paths):
    rows = []
    for rank, name in enumerate(job["ends"], 1):
        fact = job["facts"][name]
        path = dict(paths[name], endpoint=name)
        # the pins that sign-off names, where they are those of the path timed here
        if fact["startpoint"] == path["startpoint"] or fact["startpoint"].startswith(path["startpoint"] + "/"):
            path["startpoint"] = fact["startpoint"]
        rows.append({"level": job["level"], "design": job["design"], "mode": job["mode"], "check": job["check"],
                     "corner": job["corner"], "rank": rank, "role": fact["role"], **path})
    return rows


def figure(value):
    return "n/a" if value is None else f"{value:.1f}"


def write_rst(target, design, folder, rows, latches):
    lines = [f".. generated by scripts/worst_paths.py from the sign-off timing in {folder}, not edited by hand", "",
             f"The worst endpoints of {design} in each mode, setup at SS and hold at FF, as sign-off timed them "
             "and as a session on the same inputs reports their worst paths.",
             "Skew is the capture clock's latency less the launch clock's, each taken at a register's clock pin or, "
             "for a port, at the pin that its budget refers to.",
             "Data delay runs from the launch clock pin, or from a port after its external delay, to the endpoint.",
             "Stages count the cells after the launching one, and the limiter is the largest single cell or wire "
             "delay on the data path, the launching cell's included.", ""]
    columns = ["rank", "slack (ps)", "startpoint", "endpoint", "check", "launch / capture clock", "skew (ps)",
               "data (ps)", "stages", "limiter"]
    for mode in MODES:
        for check, (corner, _) in CHECKS.items():
            chosen = [row for row in rows if row["mode"] == mode and row["check"] == check]
            lines += [f".. list-table:: {design}, {mode}, {check} at {corner}", "   :header-rows: 1",
                      "   :widths: 4 7 20 20 8 10 7 7 6 25", ""]
            lines.append("   * - " + "\n     - ".join(columns))
            for row in chosen:
                cells = [str(row["rank"]), f"{row['slack']:.1f}", f"``{row['startpoint']}``", f"``{row['endpoint']}``",
                         row["role"] + (f", {row['borrowed']:.1f} ps borrowed" if row["borrowed"] else ""),
                         f"{row['launch_clock']} / {row['capture_clock']}", figure(row["skew"]),
                         f"{row['data_delay']:.1f}", str(row["stages"]), describe(row["limiter"])]
                lines.append("   * - " + "\n     - ".join(cells))
            lines.append("")
    if latches:
        lines += latch_section(design, latches)
    target.write_text("\n".join(lines))


def latch_section(design, latches):
    heading = "Lockup latches in the shift mode"
    lines = [heading, "=" * len(heading), "",
             "A lockup latch stands where a chain passes from one shift group to the next, and a group is named by its "
             "shift clock.",
             "Borrowed and max borrow are OpenSTA's actual and max time borrow on the path into the latch, the max "
             "being the pulse width less the clock latency difference and the latch's setup time.",
             "The slack at D reads zero wherever the latch borrows.",
             "The window left is max borrow less borrowed, and the launched slack is that of the path from the latch "
             "to the next stage of its chain at the same corner.", ""]
    columns = ["chain", "latch", "groups", "slack at D (ps)", "borrowed (ps)", "max borrow (ps)", "window left (ps)",
               "next stage", "launched slack (ps)"]
    corners = [corner for corner in SHIFT_CORNERS if any(row["corner"] == corner for row in latches)]
    for corner in corners:
        lines += [f".. list-table:: {design}, shift, lockup latches at {corner}", "   :header-rows: 1",
                  "   :widths: 5 12 16 8 8 8 8 25 8", ""]
        lines.append("   * - " + "\n     - ".join(columns))
        for row in latches:
            if row["corner"] != corner:
                continue
            cells = [str(row["chain"]), f"``{row['latch']}``", f"{row['from']} to {row['to']}",
                     f"{row['latch_slack']:.1f}", f"{row['borrowed']:.1f}", f"{row['limit']:.1f}",
                     f"{row['window']:.1f}", f"``{row['next']}``", f"{row['slack']:.1f}"]
            lines.append("   * - " + "\n     - ".join(cells))
        lines.append("")
    return lines


TSV_COLUMNS = ["level", "mode", "check", "corner", "rank", "slack_ps", "role", "group", "startpoint", "endpoint",
               "launch_clock", "capture_clock", "launch_latency_ps", "capture_latency_ps", "skew_ps", "data_delay_ps",
               "stages", "check_time_ps", "borrowed_ps", "uncertainty_ps", "crpr_ps", "limiter", "limiter_name",
               "limiter_cell", "limiter_delay_ps", "limiter_fanout", "limiter_cap_ff", "limiter_slew_ps"]


def write_tsv(target, rows):
    def value(number):
        return "" if number is None else f"{number:.3f}"

    lines = ["\t".join(TSV_COLUMNS)]
    for row in rows:
        step = row["limiter"]
        fields = [row["level"], row["mode"], row["check"], row["corner"], str(row["rank"]), value(row["slack"]),
                  row["role"], row["group"] or "", row["startpoint"], row["endpoint"], row["launch_clock"],
                  row["capture_clock"], value(row["launch_latency"]), value(row["capture_latency"]), value(row["skew"]),
                  value(row["data_delay"]), str(row["stages"]), value(row["check_time"]), value(row["borrowed"]),
                  value(row["uncertainty"]), value(row["crpr"]), step["what"], step["name"], step.get("cell", ""),
                  value(step.get("Delay")), value(step.get("Fanout")), value(step.get("Cap")), value(step.get("Slew"))]
        lines.append("\t".join(fields))
    target.write_text("\n".join(lines) + "\n")


LATCH_COLUMNS = ["level", "corner", "chain", "latch", "launch_clock", "capture_clock", "latch_slack_ps", "borrowed_ps",
                 "max_borrow_ps", "window_ps", "next_stage", "slack_ps"]


def write_latch_tsv(target, rows):
    lines = ["\t".join(LATCH_COLUMNS)]
    for row in rows:
        lines.append("\t".join([row["level"], row["corner"], str(row["chain"]), row["latch"], row["from"], row["to"]] +
                               [f"{row[key]:.3f}" for key in ("latch_slack", "borrowed", "limit", "window")] +
                               [row["next"], f"{row['slack']:.3f}"]))
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", type=Path, help="sign-off folders, such as build/signoff/lane")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--sources", default="",
                        help="a checkout whose constraints stand in for those of the root that sta.tcl names")
    parser.add_argument("--chains", type=Path, action="append", default=[],
                        help="scan chain definitions of a level with lockup latches")
    args = parser.parse_args()

    sources = str(Path(args.sources).resolve()) if args.sources else ""
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    try:
        levels = [folder.resolve() for folder in args.levels]
        named = dict(zip(levels, args.levels))
        for folder in levels:
            if not folder.is_dir():
                raise Failure(f"missing sign-off folder {folder}")
        definitions = {}
        for path in args.chains:
            design, latches = read_chains(path)
            if design in definitions:
                raise Failure(f"{path} and {definitions[design][0]} both define the chains of {design}")
            definitions[design] = (path, latches)
        before = {folder: snapshot(folder) for folder in levels}
        jobs = [job for folder in levels
                for job in level_jobs(folder, sources, args.count, out, args.timeout, definitions)]
        for design, (path, _) in definitions.items():
            if not any(job["design"] == design for job in jobs):
                raise Failure(f"{path} defines the chains of {design}, which none of the levels is")
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            finished = list(pool.map(run_session, jobs))
        errors = [f"{job['level']} {job['name']}: {job['error']}" for job in finished if "error" in job]
        if errors:
            raise Failure("\n".join(errors))

        rows = {folder.name: [] for folder in levels}
        latches = {folder.name: [] for folder in levels}
        for job in finished:
            blocks, found = split_blocks(job["report"])
            if "latches" in job:
                corner_rows = latch_rows(job, blocks, found)
                latches[job["level"]] += corner_rows
                widest = max(row["borrowed"] for row in corner_rows)
                narrowest = min(corner_rows, key=lambda row: row["window"])
                least = min(corner_rows, key=lambda row: row["slack"])
                print(f"WORST {job['level']} shift latches {job['corner']}: {len(corner_rows)} latches re-timed in "
                      f"{job['seconds']:.0f} s, at most {widest:.1f} ps borrowed, window left "
                      f"{narrowest['window']:.1f} ps at {narrowest['latch']}, launched slack {least['slack']:.1f} ps "
                      f"from {least['latch']}")
                continue
            paths = {}
            for name in job["ends"]:
                where = f"{job['report']} ({name})"
                if (job["side"], name) not in blocks:
                    raise Failure(f"{where}: no path reported")
                found = [parse_path(lines, where) for lines in blocks[(job["side"], name)]]
                path = min(found, key=lambda item: item["slack"])
                expected = job["facts"][name]["slack"]
                if abs(path["slack"] - expected) > SLACK_TOLERANCE_PS:
                    raise Failure(f"{where}: slack {path['slack']:.3f} ps here against {expected:.3f} ps in sign-off, "
                                  "so the session does not time what sign-off timed")
                paths[name] = path
            rows[job["level"]] += table_rows(job, paths)
            print(f"WORST {job['level']} {job['mode']} {job['check']} {job['corner']}: "
                  f"{len(job['ends'])} paths re-timed in {job['seconds']:.0f} s")

        for folder in levels:
            if snapshot(folder) != before[folder]:
                raise Failure(f"{folder} changed while the report was made")
            level_rows = rows[folder.name]
            if not level_rows:
                raise Failure(f"no paths for {folder}")
            design = level_rows[0]["design"]
            write_rst(out / f"worst_paths_{folder.name}.rst", design, named[folder], level_rows, latches[folder.name])
            write_tsv(out / f"worst_paths_{folder.name}.tsv", level_rows)
            if latches[folder.name]:
                write_latch_tsv(out / f"worst_latches_{folder.name}.tsv", latches[folder.name])
            for row in level_rows:
                if row["rank"] == 1:
                    print(f"WORST {folder.name} {row['mode']} {row['check']}: {row['slack']:.1f} ps at "
                          f"{row['endpoint']} from {row['startpoint']}, skew {figure(row['skew'])} ps, "
                          f"data {row['data_delay']:.1f} ps, {row['stages']} stages")
            print(f"WORST {folder.name}: {out / f'worst_paths_{folder.name}.rst'}")
    except Failure as failure:
        print(f"WORST FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
