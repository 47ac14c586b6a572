#!/usr/bin/env python3
"""Checks that a top GDS holds its hardened blocks with their layout, not empty references."""

import argparse
import re
import sys

import klayout.db as db

# ASAP7 routing layers by GDS number
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def shape_count(layout, cell, layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        return 0
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def lef_size(path, macro):
    with open(path) as stream:
        found = re.search(rf"^MACRO {re.escape(macro)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(),
                          re.M | re.S)
    if not found:
        raise ValueError(f"{path} gives no size of {macro}")
    return float(found.group(1)), float(found.group(2))


def netlist_instances(path, cell):
    with open(path) as stream:
        return len(re.findall(rf"^\s*{re.escape(cell)}\s+\S+\s*\(", stream.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="helmond_oce")
    parser.add_argument("--block", default="oce_lane")
    parser.add_argument("--instances", type=int, default=2)
    parser.add_argument("--block-size", type=float, nargs=2, default=(108.0, 71.82), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--netlist", help="top netlist whose instances of the block the GDS must place")
    parser.add_argument("--lef", help="the block's LEF, whose size the GDS must have, for --block-size")
    parser.add_argument("--block-layers", default="M1 M2 M3 M4 M5 M6")
    # The SRAMs are the kit's abstract memories, which have no layout.
    parser.add_argument("--empty-allowed", default="fakeram7_256x32 fakeregfile_128x64")
    args = parser.parse_args()

    try:
        if args.netlist:
            args.instances = netlist_instances(args.netlist, args.block)
        if args.lef:
            args.block_size = lef_size(args.lef, args.block)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    if not args.instances:
        print(f"ERROR no instance of {args.block} in {args.netlist}")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR {args.gds}: {error}")
        return 1

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if args.top not in tops:
        problems.append(f"no top cell {args.top}")
    others = [name for name in tops if name != args.top]
    if others:
        problems.append(f"{len(others)} cells are placed nowhere, {', '.join(others[:3])} among them")
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None or block is None:
        problems.append(f"no cell {args.top if top is None else args.block}")
    else:
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell.name == args.block)
        if placed != args.instances:
            problems.append(f"{args.top} places {args.block} {placed} times, not {args.instances}")
        box = block.bbox().to_dtype(layout.dbu)
        size = (round(box.width(), 3), round(box.height(), 3))
        if not box.empty() and size != tuple(args.block_size):
            problems.append(f"{args.block} measures {size[0]} x {size[1]} um, not {args.block_size[0]} x {args.block_size[1]}")
        for name in args.block_layers.split():
            count = shape_count(layout, block, METALS[name])
            print(f"{args.block} {name}: {count} shapes")
            if count == 0:
                problems.append(f"{args.block} has no shapes on {name}")
    allowed = set(args.empty_allowed.split())
    for cell in layout.each_cell():
        if cell.bbox().empty() and cell.name not in allowed:
            problems.append(f"cell {cell.name} is empty")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"PASS  {args.gds} holds {args.block} with its layout, placed {args.instances} times in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
