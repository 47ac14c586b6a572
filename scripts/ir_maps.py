#!/usr/bin/env python3
"""Pictures of the static IR drop of each rail and workload, and a table of the worst places."""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SUPPLY = 0.7
# A lane has a group of its own on array_clk only where its chains name that pin, so either set
# of lane cases may stand in its results.
LEVELS = {"lane": [["func", "own", "array", "all"], ["func", "all"]], "top": [["func", "0", "1", "2", "all"]]}
CASE_NAMES = {
    "func": "functional workload",
    "own": "shift, own group (0 or 1)",
    "array": "shift, group 2 (array_clk)",
    "0": "shift, group 0",
    "1": "shift, group 1",
    "2": "shift, group 2",
    "all": "shift, all groups",
}
# the lane's case that each top case adds, as scripts/ir_drop.py bounds a lane cell's drop
LANE_CASE = {"func": "func", "0": "own", "1": "own", "2": "array", "all": "all"}
JOINED_LANE_CASE = {"func": "func", "0": "all", "1": "all", "2": "all", "all": "all"}
CSV_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WIDTH_PIXELS = 720
SIZE_LIMIT = 200 * 1024
BINS = 240
LEVEL_COUNT = 24

# viridis, by five of its colours
ANCHORS = [(0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25)]

OUTLINE_TCL = """
read_db {%s}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "OUTLINE design [$block getName]"
puts "OUTLINE dbu [$block getDbUnitsPerMicron]"
puts "OUTLINE die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "OUTLINE block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
puts "OUTLINE end"
"""


class Failure(Exception):
    pass


def read_outline(odb):
    """The die and the blocks placed in it, in um, from the routed database."""
    if not Path(odb).is_file():
        raise Failure(f"missing {odb}")
    result = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-no_splash", "-no_init", "-exit"],
                            input=OUTLINE_TCL % odb, capture_output=True, text=True, timeout=600)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("OUTLINE ")]
    if result.returncode != 0 or not lines or lines[-1] != ["end"]:
        raise Failure(f"cannot read the outline of {odb}: {result.stderr.strip() or result.stdout[-300:]}")
    design = lines[0][1]
    dbu = float(lines[1][1])
    die = [int(value) / dbu for value in lines[2][1:5]]
    blocks = [(words[1].replace("\\", ""), [int(value) / dbu for value in words[2:6]])
              for words in lines[3:-1] if words[0] == "block"]
    return design, die, blocks


def read_results(folder, level):
    path = folder / "results.tsv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    needed = ["level", "workload", "group", "rail", "power_w", "drop_v", "drop_pct", "instance", "x_um", "y_um"]
    results = {}
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(key) in (None, "") for key in needed) or row["level"] != level:
            raise Failure(f"{path}:{number}: unparsed row")
        case = "func" if row["workload"] == "func" else row["group"]
        if case not in LEVELS[level][0] or (row["workload"] == "func") != (row["group"] == "-"):
            raise Failure(f"{path}:{number}: unknown case {row['workload']} {row['group']}")
        try:
            figures = {key: float(row[key]) for key in ("power_w", "drop_v", "drop_pct", "x_um", "y_um")}
        except ValueError:
            raise Failure(f"{path}:{number}: a figure is no number") from None
        results[(row["rail"], case)] = dict(row, **figures)
    found = {case for _, case in results}
    cases = next((cases for cases in sorted(LEVELS[level], key=len) if found <= set(cases)), LEVELS[level][0])
    missing = [f"{rail} {case}" for rail in ("VDD", "VSS") for case in cases if (rail, case) not in results]
    if missing:
        raise Failure(f"{path} has no result for {', '.join(missing)}")
    return cases, results


def read_voltages(path, rail):
    """(x, y, drop in V, instance) of every terminal on the rail."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    points = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CSV_HEADER:
            raise Failure(f"{path}: unknown header")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6 or fields[1] != rail:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
            points.append((x, y, SUPPLY - voltage if rail == "VDD" else voltage, fields[0]))
    if not points:
        raise Failure(f"{path} holds no voltages")
    return points


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    share = position - low
    red, green, blue = (round(a + (b - a) * share) for a, b in zip(ANCHORS[low], ANCHORS[low + 1]))
    return (red << 16) | (green << 8) | blue


def nice_ceiling(value):
    for step in (0.01, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0):
        if value <= step * 10:
            return max(step, step * -(-value // step))
    return value


def draw(target, die, blocks, points, worst, caption):
    left, bottom, right, top = die
    width, height = right - left, top - bottom
    span = max(width, height)
    size = span / BINS
    columns, rows = int(width / size) + 1, int(height / size) + 1

    # the largest drop in each bin, in percent of the supply
    grid = {}
    for x, y, drop, _ in points:
        key = (min(int((x - left) / size), columns - 1), min(int((y - bottom) / size), rows - 1))
        grid[key] = max(grid.get(key, -1.0), 100 * drop / SUPPLY)
    scale = nice_ceiling(max(grid.values()))

    # A bin between two rows of cells can hold no terminal. Such gaps take their neighbours'
    # worst, outside the blocks, which stay blank.
    def inside_block(column, row):
        x, y = left + (column + 0.5) * size, bottom + (row + 0.5) * size
        return any(x0 <= x <= x1 and y0 <= y <= y1 for _, (x0, y0, x1, y1) in blocks)

    for _ in range(2):
        filled = {}
        for column in range(columns):
            for row in range(rows):
                if (column, row) in grid:
                    continue
                near = [grid[key] for key in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
                        if key in grid]
                if near and not inside_block(column, row):
                    filled[(column, row)] = max(near)
        grid.update(filled)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir")
    shades = [layout.layer(index + 1, 0) for index in range(LEVEL_COUNT)]
    for row in range(rows):
        run = None
        for column in range(columns + 1):
            value = grid.get((column, row))
            shade = None if value is None else min(int(value / scale * LEVEL_COUNT), LEVEL_COUNT - 1)
            if run and run[1] != shade:
                cell.shapes(shades[run[1]]).insert(db.DBox(left + run[0] * size, bottom + row * size,
                                                           left + column * size, bottom + (row + 1) * size))
                run = None
            if shade is not None and run is None:
                run = (column, shade)

    lines = layout.layer(100, 0)
    text = layout.layer(101, 0)
    marker = layout.layer(102, 0)
    outline = db.DBox(left, bottom, right, top)
    cell.shapes(lines).insert(outline)
    font = db.TextGenerator.default_generator()

    def write(string, x, y, height):
        region = font.text(string, layout.dbu, height / font.dheight())
        cell.shapes(text).insert(region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu))))
        return region.bbox().width() * layout.dbu

    for name, (x0, y0, x1, y1) in blocks:
        cell.shapes(lines).insert(db.DBox(x0, y0, x1, y1))
        if x1 - x0 > 0.3 * width:
            write(name, x0 + 0.02 * span, y1 - 0.045 * span, 0.025 * span)
            write("its cells are on the lane maps", x0 + 0.02 * span, y1 - 0.085 * span, 0.025 * span)

    # worst point: a ring with a cross through it
    x, y = worst
    outer, inner = 0.025 * span, 0.017 * span
    ring = db.Region(db.DBox(x - outer, y - outer, x + outer, y + outer).to_itype(layout.dbu))
    ring -= db.Region(db.DBox(x - inner, y - inner, x + inner, y + inner).to_itype(layout.dbu))
    for box in (db.DBox(x - 0.04 * span, y - 0.002 * span, x + 0.04 * span, y + 0.002 * span),
                db.DBox(x - 0.002 * span, y - 0.04 * span, x + 0.002 * span, y + 0.04 * span)):
        ring += db.Region(box.to_itype(layout.dbu))
    cell.shapes(marker).insert(ring.merged())

    # colour bar with its scale
    bar_left, bar_right = right + 0.05 * span, right + 0.09 * span
    for index, layer in enumerate(shades):
        cell.shapes(layer).insert(db.DBox(bar_left, bottom + index * height / LEVEL_COUNT, bar_right,
                                          bottom + (index + 1) * height / LEVEL_COUNT))
    cell.shapes(lines).insert(db.DBox(bar_left, bottom, bar_right, top))
    label_width = 0
    for fraction in (0.0, 0.5, 1.0):
        label_y = bottom + fraction * height - 0.012 * span
        label_width = max(label_width, write(f"{fraction * scale:.3g}%", bar_right + 0.01 * span,
                                             min(label_y, top - 0.025 * span), 0.025 * span))
    write("drop", bar_left, top + 0.015 * span, 0.025 * span)

    # title and worst place below
    text_width = 0
    for number, line in enumerate(caption):
        text_width = max(text_width, write(line, left, bottom - (0.05 + 0.04 * number) * span, 0.025 * span))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ir"
    styles = [(layout.get_info(layer).layer, colour((number + 0.5) / LEVEL_COUNT), 0)
              for number, layer in enumerate(shades)]
    styles += [(100, 0x000000, 1), (101, 0x000000, 0), (102, 0xe0201c, 0)]
    for number, shade, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = shade
        node.frame_color = shade
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(left - 0.03 * span, bottom - (0.07 + 0.04 * len(caption)) * span,
                    max(bar_right + 0.02 * span + label_width, left + text_width) + 0.05 * span,
                    top + 0.06 * span)
    view.zoom_box(frame)
    pixels = round(WIDTH_PIXELS * frame.width() / max(frame.width(), frame.height()) * 1.0)
    view.save_image(str(target), pixels, round(pixels * frame.height() / frame.width()))
    if not target.is_file():
        raise Failure(f"no picture written to {target}")
    if target.stat().st_size > SIZE_LIMIT:
        raise Failure(f"{target} has {target.stat().st_size} bytes, over {SIZE_LIMIT}")
    return scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--ir", required=True, type=Path, help="the level's IR folder from scripts/ir_drop.py")
    parser.add_argument("--odb", required=True, help="the routed database that the IR run read")
    parser.add_argument("--lane", type=Path, help="the lane's IR folder, whose drop adds to the top's")
    parser.add_argument("--name", help="the level's name in the captions and the table, by default its design's")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        cases, results = read_results(args.ir, args.level)
        lane_cases, lane = read_results(args.lane, "lane") if args.level == "top" and args.lane else (None, None)
        lane_case = LANE_CASE if lane_cases is None or "own" in lane_cases else JOINED_LANE_CASE
        design, die, blocks = read_outline(args.odb)
        design = args.name or design
        folder = args.out / "ir_maps"
        folder.mkdir(parents=True, exist_ok=True)
        rows = []
        for rail in ("VDD", "VSS"):
            for case in cases:
                result = results[(rail, case)]
                points = read_voltages(args.ir / f"{rail}.{case}.voltage.csv", rail)
                # the worst place of the table must be a terminal of the solution drawn
                if not any(instance == result["instance"] and abs(x - result["x_um"]) < 1e-3 and
                           abs(y - result["y_um"]) < 1e-3 and abs(drop - result["drop_v"]) < 2e-6
                           for x, y, drop, instance in points):
                    raise Failure(f"{rail}.{case}.voltage.csv has no terminal at the worst place of results.tsv")
                instance = result["instance"].replace("\\", "")
                caption = [f"{design} {rail}, {CASE_NAMES[case]}",
                           f"worst {result['drop_pct']:.3f}% of {SUPPLY} V ({result['drop_v'] * 1e3:.2f} mV) "
                           "at 1.25 x load",
                           f"at {instance} ({result['x_um']:.2f}, {result['y_um']:.2f}) um"]
                picture = folder / f"{args.level}_{rail}_{case}.png"
                scale = draw(picture, die, blocks, points, (result["x_um"], result["y_um"]), caption)
                total = result["drop_pct"] + lane[(rail, lane_case[case])]["drop_pct"] if lane else None
                rows.append({"case": case, "rail": rail, "power": result["power_w"] * 1e3, "total": total,
                             "drop_mv": result["drop_v"] * 1e3, "drop_pct": result["drop_pct"],
                             "instance": instance, "x": result["x_um"], "y": result["y_um"], "picture": picture.name})
                print(f"IR MAP {args.level} {rail} {case}: worst {result['drop_pct']:.3f}% at {instance} "
                      f"({result['x_um']:.2f}, {result['y_um']:.2f}), scale 0 to {scale:g}%, {picture}")

        tsv = args.out / f"ir_worst_{args.level}.tsv"
        with open(tsv, "w") as stream:
            stream.write("level\tcase\trail\tpower_mw\tdrop_mv\tdrop_pct\twith_lane_pct\tinstance\tx_um\ty_um\t"
                         "picture\n")
            for row in rows:
                total = "" if row["total"] is None else f"{row['total']:.3f}"
                stream.write(f"{args.level}\t{row['case']}\t{row['rail']}\t{row['power']:.3f}\t{row['drop_mv']:.3f}\t"
                             f"{row['drop_pct']:.3f}\t{total}\t{row['instance']}\t{row['x']:.3f}\t{row['y']:.3f}\t"
                             f"{row['picture']}\n")
        lines = [f".. generated by scripts/ir_maps.py from {args.ir}/results.tsv, not edited by hand", ""]
        if lane:
            lines += ["At the top a lane's cells see the drop at the lane's pins plus the lane's own drop, so the "
                      "last column adds the lane's worst figure for the same workload.", ""]
        heading = ["case", "rail", "power (mW)", "drop (mV)", "drop (%)"] + (["with lane (%)"] if lane else [])
        lines += [f".. list-table:: {design}, worst static IR drop at 1.25 times each load", "   :header-rows: 1", "",
                  "   * - " + "\n     - ".join(heading + ["at", "x, y (um)"])]
        for row in rows:
            cells = [CASE_NAMES[row["case"]], row["rail"], f"{row['power']:.2f}", f"{row['drop_mv']:.2f}",
                     f"{row['drop_pct']:.3f}"] + ([f"{row['total']:.3f}"] if lane else [])
            cells += [f"``{row['instance']}``", f"{row['x']:.2f}, {row['y']:.2f}"]
            lines.append("   * - " + "\n     - ".join(cells))
        (args.out / f"ir_worst_{args.level}.rst").write_text("\n".join(lines) + "\n")
        print(f"IR MAP {args.level}: {len(rows)} pictures in {folder}, table in {tsv}")
    except Failure as failure:
        print(f"IR MAP FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
