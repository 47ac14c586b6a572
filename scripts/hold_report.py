#!/usr/bin/env python3
"""Hold cells of the routed lane and top, by what they feed, against each level's standard-cell area."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CLOCK_GATE, FLOW_HOME, HOLD_BUFFER, LATCH, SPECIAL, Netlist, def_from_odb,  # noqa: E402
                             read_def, read_lefs)

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_PORT = re.compile(r"clk")
SCAN_PORT = re.compile(r"^scan_")
SCAN_ENDS = {"register SI", "lockup latch D", "scan_out port", "lane scan_in"}
CLASSES = ("scan connection", "lane data input", "other")
LISTED = 6


class Failure(Exception):
    pass


def read_level(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    if not path.endswith(".odb"):
        return read_def(path)
    with tempfile.TemporaryDirectory() as folder:
        target = os.path.join(folder, "level.def")
        try:
            def_from_odb(path, target)
        except subprocess.CalledProcessError:
            raise Failure(f"openroad could not write a DEF from {path}") from None
        if not os.path.isfile(target):
            raise Failure(f"openroad wrote no DEF from {path}")
        return read_def(target)


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def data_port(pin):
    return not CLOCK_PORT.search(pin) and not SCAN_PORT.match(pin)


class Level:
    def __init__(self, design, masters, lane=None):
        self.design = design
        self.name = design["name"]
        self.masters = masters
        self.lane = lane
        for instance, component in design["components"].items():
            master = component["master"]
            if master.startswith(SPECIAL):
                continue
            if master not in masters or min(masters[master]["size"]) <= 0:
                raise Failure(f"{master} of {self.name} ({plain(instance)}) has no LEF size")
        self.netlist = Netlist(design, masters)

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def pins(self, instance, direction):
        return [pin for pin, way in self.masters[self.master(instance)]["pins"].items() if way == direction]

    def module(self, instance):
        name = plain(instance)
        return name.split("/")[0] if "/" in name else self.name

    def sequential(self, instance):
        master = self.master(instance)
        return not STANDARD_CELL.search(master) or "CLK" in self.masters[master]["pins"]

    def area(self, instance):
        width, height = self.masters[self.master(instance)]["size"]
        return width * height

    # registers, latches, clock gates, memories, lane pins and output ports past any
    # combinational cells
    def endpoints(self, cell):
        found = set()
        stack = [self.netlist.pin_net.get((cell, pin)) for pin in self.pins(cell, "OUTPUT")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        found.add((instance, pin))
                elif self.sequential(instance):
                    found.add((instance, pin))
                else:
                    stack += [self.netlist.pin_net.get((instance, out)) for out in self.pins(instance, "OUTPUT")]
        return found

    def sources(self, cell):
        found = set()
        stack = [self.netlist.pin_net.get((cell, pin)) for pin in self.pins(cell, "INPUT")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.add(driver)
            elif self.sequential(instance):
                found.add(driver)
            else:
                stack += [self.netlist.pin_net.get((instance, other)) for other in self.pins(instance, "INPUT")]
        return found

    def kind(self, instance, pin):
        if instance == "PIN":
            return "scan_out port" if pin.startswith("scan_out[") else "output port"
        master = self.master(instance)
        if master == self.lane:
            if CLOCK_PORT.search(pin):
                return "lane clock pin"
            if SCAN_PORT.match(pin):
                return f"lane {bus(pin)}"
            return "lane data pin"
        if not STANDARD_CELL.search(master):
            return "memory clock" if CLOCK_PORT.search(pin.lower()) else "memory input"
        if CLOCK_GATE.match(master):
            return "clock gate clock" if pin == "CLK" else "clock gate enable"
        if LATCH.match(master):
            return "lockup latch D" if pin == "D" else "lockup latch clock"
        return "register clock" if pin == "CLK" else f"register {pin}"

    def place(self, instance, pin):
        if instance == "PIN" or self.master(instance) == self.lane:
            return bus(pin)
        return self.module(instance)

    def classify(self, cell):
        ends = self.endpoints(cell)
        if not ends:
            raise Failure(f"hold cell {plain(cell)} of {self.name}: its output reaches no endpoint")
        kinds = {self.kind(*end) for end in ends}
        sources = self.sources(cell)
        if kinds <= SCAN_ENDS:
            chosen = "scan connection"
        elif self.lane and "lane data pin" in kinds:
            chosen = "lane data input"
        elif not self.lane and any(instance == "PIN" and data_port(pin) for instance, pin in sources):
            chosen = "lane data input"
        else:
            chosen = "other"
        ports = [instance == "PIN" for instance, _ in sources]
        origin = ("nothing" if not ports else "input ports" if all(ports) else "registers" if not any(ports)
                  else "input ports and registers")
        return {"cell": plain(cell), "master": self.master(cell), "area": self.area(cell), "class": chosen,
                "kinds": sorted(kinds), "ends": len(ends), "places": sorted({self.place(*end) for end in ends}),
                "origin": origin, "sources": sorted({self.place(*source) for source in sources})}

    def report(self):
        cells = sorted(instance for instance in self.design["components"] if HOLD_BUFFER.search(plain(instance)))
        area = sum(self.area(instance) for instance, component in self.design["components"].items()
                   if STANDARD_CELL.search(component["master"]) and not component["master"].startswith(SPECIAL))
        if not area:
            raise Failure(f"no standard cells in {self.name}")
        return {"name": self.name, "area": area, "cells": [self.classify(cell) for cell in cells]}


def names(items):
    shown = items[:LISTED]
    more = len(items) - len(shown)
    return shown + ([f"and {more} more"] if more else [])


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}"


def masters_of(cells):
    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items(), key=lambda item: -item[1])) or "-"


def class_rows(level):
    rows = []
    for name in CLASSES:
        chosen = [cell for cell in level["cells"] if cell["class"] == name]
        area = sum(cell["area"] for cell in chosen)
        rows.append([name, str(len(chosen)), f"{area:.2f}", percent(area, level["area"]), masters_of(chosen)])
    area = sum(cell["area"] for cell in level["cells"])
    rows.append(["all hold cells", str(len(level["cells"])), f"{area:.2f}", percent(area, level["area"]),
                 masters_of(level["cells"])])
    rows.append(["standard cells of the level", "", f"{level['area']:.2f}", "100.00", ""])
    return rows


def block_rows(top, lane, copies):
    rows = []
    whole = top["area"] + copies * lane["area"]
    for name in CLASSES + ("all hold cells",):
        chosen = [level["cells"] if name == "all hold cells" else
                  [cell for cell in level["cells"] if cell["class"] == name] for level in (top, lane)]
        count = len(chosen[0]) + copies * len(chosen[1])
        area = sum(cell["area"] for cell in chosen[0]) + copies * sum(cell["area"] for cell in chosen[1])
        rows.append([name, str(count), f"{len(chosen[0])} + {copies} x {len(chosen[1])}", f"{area:.2f}",
                     percent(area, whole)])
    rows.append(["standard cells of the block", "", f"{top['area']:.2f} + {copies} x {lane['area']:.2f}",
                 f"{whole:.2f}", "100.00"])
    return rows


def detail_rows(level):
    groups = {}
    for cell in level["cells"]:
        key = (CLASSES.index(cell["class"]), ", ".join(cell["kinds"]), cell["origin"])
        group = groups.setdefault(key, {"cells": 0, "area": 0.0, "places": set(), "sources": set()})
        group["cells"] += 1
        group["area"] += cell["area"]
        group["places"].update(cell["places"])
        group["sources"].update(cell["sources"])
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], -groups[key]["cells"], key[1], key[2])):
        group = groups[key]
        rows.append([CLASSES[key[0]], key[1], names(sorted(group["places"])), key[2],
                     names(sorted(group["sources"])), str(group["cells"]), f"{group['area']:.2f}"])
    return rows


def text_table(title, headings, rows):
    cells = [headings] + [[", ".join(value) if isinstance(value, list) else value for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [title, "", rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def rst_table(title, headings, rows):
    def cell(value):
        if isinstance(value, list):
            return ", ".join(item if item.startswith("and ") else f"``{item}``" for item in value)
        return value

    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headings] + [[cell(value) for value in row] for row in rows]:
        lines += ("   * - " + "\n     - ".join(row)).replace(" \n", "\n").rstrip().split("\n")
    return lines + [""]


CLASS_HEADINGS = ["class", "cells", "area (um2)", "of the level's standard cells (%)", "masters"]
BLOCK_HEADINGS = ["class", "cells", "top + lanes", "area (um2)", "of the block's standard cells (%)"]
DETAIL_HEADINGS = ["class", "endpoints", "endpoints in", "fed from", "sources", "cells", "area (um2)"]


def write_tsv(target, levels):
    lines = ["level\tcell\tmaster\tarea_um2\tclass\tendpoint_kinds\tendpoints\tendpoints_in\tfed_from\tsources"]
    for level in levels:
        for cell in level["cells"]:
            lines.append("\t".join([level["name"], cell["cell"], cell["master"], f"{cell['area']:.4f}",
                                    cell["class"], ",".join(cell["kinds"]), str(cell["ends"]),
                                    ",".join(cell["places"]), cell["origin"], ",".join(cell["sources"])]))
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's routed database (.odb) or its DEF")
    parser.add_argument("--top", required=True, help="the top's routed database (.odb) or its DEF")
    parser.add_argument("--lef", action="append", required=True, help="the lane's LEF, and any other block's")
    parser.add_argument("--out", type=Path, help="folder for hold_report.rst and hold_report.tsv")
    args = parser.parse_args()

    try:
        for path in args.lef:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        masters = read_lefs(glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/*.lef") + args.lef)
        lane_design = read_level(args.lane)
        top_design = read_level(args.top)
        copies = sum(component["master"] == lane_design["name"] for component in top_design["components"].values())
        if not copies:
            raise Failure(f"{top_design['name']} holds no {lane_design['name']}")
        lane = Level(lane_design, masters).report()
        top = Level(top_design, masters, lane=lane_design["name"]).report()
    except Failure as failure:
        print(f"HOLD FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    whole = top["area"] + copies * lane["area"]
    hold = sum(cell["area"] for cell in top["cells"]) + copies * sum(cell["area"] for cell in lane["cells"])
    notes = [
        "Hold cells are the instances named holdN, which the hold repair inserts at both levels, the top's "
        "buffers at the lane pins included.",
        "A level's standard-cell area leaves out the physical-only cells (FILLER*, DECAP*, TAPCELL*), the "
        "memories and the hardened lanes, as scripts/power_report.py counts it, and areas come from the LEF sizes.",
        "Each hold cell's output is traced through buffers, other hold cells and combinational cells to its "
        "endpoints, which are the pins of registers, latches, clock gates, memories and lanes, and output ports.",
        "A scan connection has only scan inputs (SI) of scan flops, lockup latch inputs (D), scan_out ports "
        "and lane scan_in pins as endpoints.",
        "At the top a lane data input feeds a lane pin other than its clock and scan pins, so core_rst_n counts "
        "as a data pin.",
        "In the lane a lane data input is fed, through combinational cells and no register, from an input port "
        "other than the clock and scan ports.",
        "A cell that fits more than one class is counted in the first of scan connection, lane data input and "
        "other.",
    ]
    summaries = [
        (f"Lane {lane['name']}, once ({args.lane})", CLASS_HEADINGS, class_rows(lane)),
        (f"Top {top['name']}, its own cells ({args.top})", CLASS_HEADINGS, class_rows(top)),
        (f"Whole block, {top['name']} and {copies} x {lane['name']}", BLOCK_HEADINGS, block_rows(top, lane, copies)),
    ]
    details = [(f"Endpoints and sources of the hold cells in {level['name']}", DETAIL_HEADINGS, detail_rows(level))
               for level in (lane, top)]
    detail_note = ["The endpoints column gives the kinds of endpoint that the cells of a row reach, and the sources "
                   "are the ports and the modules of the registers that feed them with no register in between.", ""]

    text = notes + [""]
    rst = [".. generated by scripts/hold_report.py, not edited by hand", ""] + notes + [""]
    for table in summaries:
        text += text_table(*table)
        rst += rst_table(*table)
    text += detail_note
    rst += detail_note
    for table in details:
        text += text_table(*table)
        rst += rst_table(*table)
    print("\n".join(text))

    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "hold_report.rst").write_text("\n".join(rst))
        write_tsv(args.out / "hold_report.tsv", [lane, top])
        print(f"HOLD {args.out / 'hold_report.rst'}")
    print(f"HOLD {len(lane['cells'])} cells in {lane['name']}, {len(top['cells'])} in {top['name']}, "
          f"{percent(hold, whole)}% of the block's standard-cell area")


if __name__ == "__main__":
    main()
