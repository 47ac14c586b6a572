#!/usr/bin/env python3
"""Cell counts, areas and Liberty leakage of the routed lane, the top and the whole block, beside sign-off's power."""

import argparse
import copy
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (FLOW_HOME, HOLD_BUFFER, MEMORIES, SPECIAL, def_from_odb, read_config,  # noqa: E402
                             read_def, read_lefs)

ROOT = Path(__file__).resolve().parent.parent
THRESHOLDS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
CORNERS = (("SS", "WC_NLDM_LIB_FILES_T"), ("TT", "TC_NLDM_LIB_FILES_T"))
UNITS_W = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
FIGURES = {
    "power_mw": "total",
    "internal_power_mw": "internal power, split by kind",
    "switching_power_mw": "switching power, split by kind",
    "leakage_power_mw": "leakage power, split by kind",
    "clock_power_mw": "clock network, split by group",
    "sequential_power_mw": "registers and latches, split by group",
    "combinational_power_mw": "combinational cells, split by group",
    "macro_power_mw": "macros, split by group",
    "pad_power_mw": "pads, split by group",
}

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
LEAKAGE_GROUP = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{([^}]*)\}", re.M)
CELL_LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([^;\n]*)", re.M)
NUMBER = re.compile(r"\s*(-?\d+(\.\d*)?([eE][-+]?\d+)?)\s*")


class Failure(Exception):
    pass


def number(text, where):
    if not NUMBER.fullmatch(text):
        raise Failure(f"{where()}: unparsed value {text.strip()!r}")
    return float(text)


def read_liberty(path):
    """Leakage of each cell in W: cell_leakage_power, else the leakage_power groups without a when."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?\s*(\d+(\.\d*)?)\s*(\w+)\s*\"?\s*;", text, re.M)
    if not unit or unit.group(3) not in UNITS_W:
        raise Failure(f"{path}: no leakage_power_unit that reads as a power")
    scale = float(unit.group(1)) * UNITS_W[unit.group(3)]
    condition = {}
    for name in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{name}\s*:\s*([^;\n]*)", text, re.M)
        if not found:
            raise Failure(f"{path} has no {name}")
        condition[name] = number(found.group(1), lambda: where(found.start(1)))

    events = [(m.start(), "cell", m) for m in CELL.finditer(text)]
    events += [(m.start(), "group", m) for m in LEAKAGE_GROUP.finditer(text)]
    events += [(m.start(), "total", m) for m in CELL_LEAKAGE.finditer(text)]
    cells = {}
    cell = None
    for position, kind, match in sorted(events, key=lambda event: event[0]):
        if kind == "cell":
            cell = cells.setdefault(match.group(1), {"total": None, "groups": []})
        elif cell is None:
            raise Failure(f"{where(position)}: leakage outside a cell")
        elif kind == "total":
            cell["total"] = number(match.group(1), lambda: where(match.start(1))) * scale
        else:
            value = re.search(r"^\s*value\s*:\s*([^;\n]*)", match.group(1), re.M)
            if not value:
                raise Failure(f"{where(position)}: leakage_power group without a value")
            power = number(value.group(1), lambda: where(match.start(1) + value.start(1))) * scale
            if not re.search(r"^\s*when\s*:", match.group(1), re.M):
                cell["groups"].append(power)
    leakage = {name: cell["total"] if cell["total"] is not None else sum(cell["groups"])
               for name, cell in cells.items() if cell["total"] is not None or cell["groups"]}
    condition["cell_leakage_power"] = sum(cell["total"] is not None for cell in cells.values())
    return leakage, condition


def flow_libraries(levels):
    """The file names of the flow's SS and TT standard-cell sets, as the kit's config.mk builds them."""
    path = f"{FLOW_HOME}/platforms/asap7/config.mk"
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    text = open(path).read().replace("\\\n", " ")
    thresholds = set()
    for level in levels:
        config = ROOT / "flow" / level / "config.mk"
        if not config.is_file():
            raise Failure(f"missing {config}")
        thresholds.update(read_config(config).get("ASAP7_USE_VT", "RVT").split())
    files = {}
    for corner, variable in CORNERS:
        found = re.search(rf"^export {variable}\s*=\s*(.*)$", text, re.M)
        if not found:
            raise Failure(f"{path} has no {variable}")
        files[corner] = [os.path.basename(template).replace("PLACEHOLDERVT", threshold)
                         for threshold in sorted(thresholds) for template in found.group(1).split()]
    return files


def read_corners(folder, levels):
    corners = {}
    for corner, names in flow_libraries(levels).items():
        leakage = {}
        conditions = set()
        totals = 0
        for name in names:
            cells, condition = read_liberty(os.path.join(folder, name))
            leakage.update(cells)
            totals += condition["cell_leakage_power"]
            conditions.add((condition["nom_voltage"], condition["nom_temperature"]))
        if len(conditions) != 1:
            raise Failure(f"the {corner} Liberty files disagree on their conditions {sorted(conditions)}")
        voltage, temperature = conditions.pop()
        corners[corner] = {"files": names, "voltage": voltage, "temperature": temperature, "leakage": leakage,
                           "cell_leakage_power": totals}
    memories = {}
    for name in MEMORIES:
        cells, condition = read_liberty(os.path.join(folder, f"{name}.lib"))
        if name not in cells:
            raise Failure(f"{folder}/{name}.lib gives no leakage for {name}")
        memories[name] = {"leakage": cells[name], "voltage": condition["nom_voltage"],
                          "temperature": condition["nom_temperature"]}
    return corners, memories


def read_level(odb):
    if not os.path.isfile(odb):
        raise Failure(f"missing {odb}")
    with tempfile.TemporaryDirectory() as folder:
        target = os.path.join(folder, "level.def")
        try:
            def_from_odb(odb, target)
        except subprocess.CalledProcessError:
            raise Failure(f"openroad could not write a DEF from {odb}") from None
        if not os.path.isfile(target):
            raise Failure(f"openroad wrote no DEF from {odb}")
        return read_def(target)


def count_cells(design, masters, corners, blocks):
    groups = {name: {"cells": 0, "area": 0.0, "leakage": {corner: 0.0 for corner in corners}}
              for name in [threshold for threshold, _ in THRESHOLDS] + ["hold", "all"]}
    counts = {"memories": {name: 0 for name in MEMORIES}, "blocks": {}, "physical": {prefix: 0 for prefix in SPECIAL}}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(SPECIAL):
            counts["physical"][next(p for p in SPECIAL if master.startswith(p))] += 1
            continue
        if master in MEMORIES:
            counts["memories"][master] += 1
            continue
        if master in blocks:
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
            continue
        threshold = next((label for label, suffix in THRESHOLDS if master.endswith(suffix)), None)
        if threshold is None:
            raise Failure(f"{master} of {design['name']} is neither a standard cell of a known threshold nor a macro")
        if not masters.get(master):
            raise Failure(f"{master} of {design['name']} has no LEF size")
        width, height = masters[master]["size"]
        leakage = {}
        for corner, library in corners.items():
            if master not in library["leakage"]:
                raise Failure(f"{master} of {design['name']} has no leakage in the {corner} Liberty")
            leakage[corner] = library["leakage"][master]
        chosen = [threshold, "all"] + (["hold"] if HOLD_BUFFER.search(name.replace("\\", "")) else [])
        for group in chosen:
            groups[group]["cells"] += 1
            groups[group]["area"] += width * height
            for corner, value in leakage.items():
                groups[group]["leakage"][corner] += value
    if not groups["all"]["cells"]:
        raise Failure(f"no standard cells in {design['name']}")
    counts["groups"] = groups
    return counts


def add_counts(top, lane, copies):
    whole = copy.deepcopy(top)
    for name, group in lane["groups"].items():
        whole["groups"][name]["cells"] += copies * group["cells"]
        whole["groups"][name]["area"] += copies * group["area"]
        for corner, value in group["leakage"].items():
            whole["groups"][name]["leakage"][corner] += copies * value
    for name, count in lane["memories"].items():
        whole["memories"][name] += copies * count
    for prefix, count in lane["physical"].items():
        whole["physical"][prefix] += copies * count
    whole["blocks"] = {}
    return whole


def read_signoff(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: unparsed JSON ({error})") from None
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path} has no power section")
    figures = {}
    for name in list(FIGURES) + ["workload_ns", "workload_energy_nj"]:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: power section has no figure {name}")
        figures[name] = value
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not run:
        raise Failure(f"{path}: unparsed power total {total!r}")
    return {"design": report.get("name"), "verdict": report.get("verdict"), "status": power.get("status"),
            "run": run.group(1), "mode": run.group(2), "corner": run.group(3), "figures": figures,
            "notes": power.get("notes", [])}


def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def cell_table(counts, corners):
    groups = counts["groups"]
    everything = groups["all"]
    headings = ["cells", "count", "count (%)", "area (um2)", "area (%)"] + [
        f"leakage {corner} (uW)" for corner in corners]
    labels = [(f"{label} ({suffix})", label) for label, suffix in THRESHOLDS]
    labels += [("hold buffers (holdN)", "hold"), ("all standard cells", "all")]
    rows = []
    for label, name in labels:
        group = groups[name]
        rows.append([label, group["cells"], percent(group["cells"], everything["cells"]), f"{group['area']:.2f}",
                     percent(group["area"], everything["area"])]
                    + [f"{group['leakage'][corner] * 1e6:.2f}" for corner in corners])
    return table(headings, rows)


def memory_table(counts, memories):
    if not any(counts["memories"].values()):
        return ["No memories at this level.", ""]
    rows = []
    for name, count in counts["memories"].items():
        memory = memories[name]
        rows.append([name, count, f"{memory['leakage'] * 1e6:.2f}", f"{count * memory['leakage'] * 1e6:.2f}",
                     f"{memory['voltage']:g} V, {memory['temperature']:g} C"])
    return table(["memory", "instances", "leakage each (uW)", "leakage (uW)", "Liberty view"], rows)


def signoff_table(signoff, macros):
    figures = signoff["figures"]
    rows = []
    for name, meaning in FIGURES.items():
        if name == "macro_power_mw":
            meaning = f"macros ({macros}), split by group"
        rows.append([name, f"{figures[name]:.3f}", percent(figures[name], figures["power_mw"]), meaning])
    return table(["figure", "power (mW)", "of power_mw (%)", "what it is"], rows)


def physical_note(counts):
    listed = ", ".join(f"{prefix}* {count}" for prefix, count in counts["physical"].items())
    return (f"Physical-only cells are left out, by master name: {listed} instances. The kit's tap cell also "
            "serves as the endcap, and the memories and hardened lanes are left out as well.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's routed database")
    parser.add_argument("--top", required=True, help="the top's routed database")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--liberty", default=f"{FLOW_HOME}/platforms/asap7/lib/NLDM",
                        help="folder of the Liberty files")
    parser.add_argument("--lane-level", default="oce_lane", help="the lane's level, whose settings name its thresholds")
    parser.add_argument("--top-level", default="helmond_oce", help="the top's level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        signoff = {"lane": read_signoff(args.lane_report), "top": read_signoff(args.top_report)}
        masters = read_lefs(glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/*.lef"))
        lane = read_level(args.lane)
        top = read_level(args.top)
        corners, memories = read_corners(args.liberty, (args.lane_level, args.top_level))

        lane_counts = count_cells(lane, masters, corners, {})
        top_counts = count_cells(top, masters, corners, {lane["name"]})
        copies = top_counts["blocks"].get(lane["name"], 0)
        if not copies:
            raise Failure(f"{top['name']} holds no {lane['name']}")
        whole = add_counts(top_counts, lane_counts, copies)
    except Failure as failure:
        print(f"POWER FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    names = {corner: f"{corner} ({library['voltage']:g} V, {library['temperature']:g} C)"
             for corner, library in corners.items()}
    scopes = [(lane["name"], f"Lane {lane['name']} ({args.lane})", lane_counts),
              (top["name"], f"Top {top['name']} without its lanes ({args.top})", top_counts),
              ("block", f"Whole block, {top['name']} and {copies} x {lane['name']}", whole)]
    lines = [".. generated by scripts/power_report.py, not edited by hand", "",
             "Standard cells are counted on the routed databases, with areas from the kit's LEF.",
             "Leakage is the sum of each cell's Liberty leakage at "
             + " and ".join(names.values()) + ", in the flow's SS and TT sets.",
             "A cell's leakage is its cell_leakage_power where the Liberty gives one, else the sum of its "
             "leakage_power groups without a when condition, the library's state-independent figure.",
             " and ".join(f"{library['cell_leakage_power']} of the {len(library['leakage'])} cells in the {corner} set"
                          for corner, library in corners.items()) + " give cell_leakage_power.",
             "Hold buffers are the instances named holdN, and they are counted in their threshold's row too.", ""]
    for key, title, counts in scopes:
        lines += [title, "-" * len(title), "", physical_note(counts), ""]
        lines += cell_table(counts, corners)
        lines += memory_table(counts, memories)
    view = {(memory["voltage"], memory["temperature"]) for memory in memories.values()}
    lines += [f"The memories' Liberty has one view, at {' and '.join(f'{v:g} V, {t:g} C' for v, t in view)}, "
              "which the flow reads at SS and TT alike, so there is no SS figure for the memories.", ""]

    lane_macros = ", ".join(f"{count} x {name}" for name, count in lane_counts["memories"].items() if count)
    top_macros = ", ".join(f"{count} x {name}" for name, count in
                           list(top_counts["memories"].items()) + list(top_counts["blocks"].items()) if count)
    reports = {"lane": args.lane_report, "top": args.top_report}
    for level, macros in (("lane", lane_macros), ("top", top_macros)):
        signoff_level = signoff[level]
        report = reports[level]
        title = f"Sign-off power of {signoff_level['design']}"
        lines += [title, "-" * len(title), "",
                  f"From {report} (verdict {signoff_level['verdict']}, power {signoff_level['status']}): run "
                  f"{signoff_level['run']}, mode {signoff_level['mode']}, corner {signoff_level['corner']}, over "
                  f"{signoff_level['figures']['workload_ns']:.1f} ns of the workload, "
                  f"{signoff_level['figures']['workload_energy_nj']:.1f} nJ.", ""]
        lines += signoff_table(signoff_level, macros)
        lines += [f"Sign-off notes: {'; '.join(signoff_level['notes'])}.", ""]

    figures = {level: item["figures"] for level, item in signoff.items()}
    memory_share = figures["lane"]["macro_power_mw"]
    ratio = figures["top"]["macro_power_mw"] / figures["lane"]["power_mw"]
    title = "Sign-off power of the whole block"
    lines += [title, "-" * len(title), ""]
    lines += table(["figure", "power (mW)", "share (%)", "what it is"], [
        [f"{top['name']} power_mw", f"{figures['top']['power_mw']:.3f}", "100.0",
         f"the top's run, in which each {lane['name']} counts as a macro"],
        [f"{top['name']} macro_power_mw", f"{figures['top']['macro_power_mw']:.3f}",
         percent(figures["top"]["macro_power_mw"], figures["top"]["power_mw"]),
         f"{ratio:.3f} x the lane's power_mw of "
         f"{figures['lane']['power_mw']:.3f} mW"],
        [f"{copies} x {lane['name']} macro_power_mw", f"{copies * memory_share:.3f}",
         percent(copies * memory_share, figures["top"]["power_mw"]),
         f"the memories ({lane_macros} in each lane), inside the lanes' power"]])
    if abs(ratio - copies) < 1e-3 * copies:
        lines += [f"The top's power_mw is the figure for the whole block. Its macro_power_mw holds the {copies} "
                  "lanes at their own run's power, memories included, so the lane's figures are not added to it.", ""]
    else:
        lines += [f"The top's macro_power_mw is not {copies} times the lane's power_mw, so the top's run did not "
                  "count the lanes at their own run's power, and no figure here is the whole block's.", ""]

    text = "\n".join(lines)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_report.rst").write_text(text)
    summary = {
        "liberty": {corner: {key: value for key, value in library.items() if key != "leakage"}
                    for corner, library in corners.items()},
        "memories": {name: {"leakage_uw": memory["leakage"] * 1e6, "voltage": memory["voltage"],
                            "temperature": memory["temperature"]} for name, memory in memories.items()},
        "levels": {key: {"physical_only": counts["physical"], "memories": counts["memories"],
                         "groups": {name: {"cells": group["cells"], "area_um2": group["area"],
                                           "leakage_uw": {c: v * 1e6 for c, v in group["leakage"].items()}}
                                    for name, group in counts["groups"].items()}}
                   for key, _, counts in scopes},
        "signoff": {level: dict(item, report=reports[level]) for level, item in signoff.items()},
        "lanes_in_top": copies,
    }
    (out / "power_report.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text)
    print(f"POWER {out / 'power_report.rst'}")


if __name__ == "__main__":
    main()
