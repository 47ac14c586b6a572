#!/usr/bin/env python3
"""Draws a placed level's cells by unit, its macros and its pins into a small PNG."""

import argparse
import glob
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

UNITS = {
    "u_node_input": 0xc0a000, "u_prefetch": 0xe08030, "u_angular": 0xd04040, "u_planar": 0x30a030,
    "u_direct": 0x80c040, "u_bin_sequencer": 0x20a0a0, "u_coder": 0x3050d0, "u_packer": 0x8040c0,
    "u_lane_regs": 0xb0b020, "u_ahb_slave": 0xd04040, "u_bridge": 0x3050d0, "g_lane": 0x30a030,
}
MACRO = 0x909090
OTHER = 0x707070


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database (.odb) or DEF")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a hardened lane")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    path = args.design
    if path.endswith(".odb"):
        path = tempfile.mktemp(suffix=".def")
        check_floorplan.def_from_odb(args.design, path)
    design = check_floorplan.read_def(path)
    if path != args.design:
        os.unlink(path)
    masters = check_floorplan.read_lefs(
        glob.glob(f"{check_floorplan.FLOW_HOME}/platforms/asap7/lef/*.lef") + args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("placed")
    colors = dict(UNITS, macro=MACRO, other=OTHER)
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(colors)}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or component["x"] is None or component["master"].startswith(("FILLER", "TAPCELL")):
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if component["master"].startswith(("fakeram", "fakeregfile", "oce_lane")):
            key = "macro"
        else:
            key = re.split(r"[/.\[]", name.replace("\\", ""))[0]
            key = key if key in UNITS else "other"
        cell.shapes(layers[key]).insert(db.DBox(component["x"], component["y"],
                                                component["x"] + width, component["y"] + height))
    die = design["die"]
    outline = layout.layer(100, 0)
    cell.shapes(outline).insert(db.DBox(*die))
    pins = layout.layer(101, 0)
    for pin in design["pins"].values():
        if pin["x"] is not None:
            cell.shapes(pins).insert(db.DBox(pin["x"] - 0.3, pin["y"] - 0.3, pin["x"] + 0.3, pin["y"] + 0.3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    for key, color in list(colors.items()) + [("outline", 0x000000), ("pins", 0x000000)]:
        number = list(colors).index(key) + 1 if key in colors else (100 if key == "outline" else 101)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if key == "outline" else 0
        node.name = key
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
