#!/usr/bin/env python3
"""Metal-only ECO picture: used spares and new wires near the change"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log  # noqa: E402

CELL_COLOUR = 0xd8d8d8
SPARE_COLOUR = 0xf4b6b6
USED_COLOUR = 0xd62728
LAYER_COLOURS = {"Metal1": 0x2e8b3a, "Metal2": 0x1f5fbf, "Metal3": 0xff8c00}
OLD_WIRE_COLOUR = 0x9a9a9a


def read_table(path):
    """Used spares of the ECO's table and the nets that it changed"""
    used, nets = set(), set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                used.add(fields[1])
            elif fields[0] in ("connect", "cut") and len(fields) > 3:
                nets.add(fields[3])
    return used, nets


def main():
    parser = argparse.ArgumentParser(description="Draw the spares that a metal-only ECO uses and its new wires.")
    parser.add_argument("def_file", metavar="DEF", help="DEF after the ECO")
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--table", required=True, help="the ECO's table of used spares, cuts and connections")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area to draw, in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used, changed = read_table(args.table)
    if not used or not changed:
        raise SystemExit(f"FAIL metal ECO picture: {args.table} lists {len(used)} spares and {len(changed)} nets")
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in changed} | changed
    masters = layout_cells.read_lefs(layout_cells.lef_files())
    after = layout_cells.Layout(args.def_file, masters, wires=wanted)
    before = layout_cells.Layout(args.before, masters, wires=wanted)

    # Split each changed net's wires into kept and new
    new_wires, old_wires = [], []
    for net, wires in after.wires.items():
        earlier = {(layer, tuple(points)) for layer, points in before.wires.get(net, [])}
        for layer, points in wires:
            (old_wires if (layer, tuple(points)) in earlier else new_wires).append((layer, points))
    log(f"{len(new_wires)} new wire segments and {len(old_wires)} kept ones on {len(after.wires)} changed nets")
    if not new_wires:
        raise SystemExit("FAIL metal ECO picture: no new wire on the changed nets")

    # Draw the cells, the kept wires and the new wires over them
    x0, y0, x1, y1 = args.box
    width, height = x1 - x0, y1 - y0
    area = (x0 - 0.02 * width, y0 - 0.03 * height, x1 + 1.1 * width, y1 + 0.08 * height)
    picture = layout_cells.Picture(area)
    text_height = 0.022 * height
    picture.box(picture.style(0xffffff, 0x000000, hollow=True, width=1), (x0, y0, x1, y1))
    counts = {"cells": 0, "spares": 0, "used": 0}
    styles = {"cells": picture.style(CELL_COLOUR), "spares": picture.style(SPARE_COLOUR),
              "used": picture.style(USED_COLOUR)}
    for instance in after.placed():
        if layout_cells.FILL.match(instance.master.name) or instance.master.name.startswith("RM_IHPSG13"):
            continue
        box = instance.box()
        if box[0] < x0 or box[2] > x1 or box[1] < y0 or box[3] > y1:
            continue
        name = layout_cells.unescape(instance.name)
        kind = "used" if name in used else ("spares" if name.startswith("spare_") else "cells")
        counts[kind] += 1
        picture.box(styles[kind], box)
    def inside(points):
        """The wire's segments that lie in the box, cut at its edges"""
        pieces = []
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
                continue
            pieces.append([(min(max(ax, x0), x1), min(max(ay, y0), y1)), (min(max(bx, x0), x1), min(max(by, y0), y1))])
        return pieces

    old_style = picture.style(OLD_WIRE_COLOUR)
    for layer, points in old_wires:
        for piece in inside(points):
            picture.path(old_style, piece, 0.3)
    layer_counts = {}
    for layer, points in new_wires:
        for piece in inside(points):
            picture.path(picture.style(LAYER_COLOURS.get(layer, 0x000000)), piece, 0.8)
        layer_counts[layer] = layer_counts.get(layer, 0) + 1
    if counts["used"] != len(used):
        raise SystemExit(f"FAIL metal ECO picture: {counts['used']} of {len(used)} used spares lie in the box")

    # Write the title and the legend
    entries = [(styles["cells"], f"cells ({counts['cells']:,})"), (styles["spares"], f"unused spares ({counts['spares']})"),
               (styles["used"], f"used spares ({counts['used']})"), (old_style, "kept wires of changed nets")]
    entries += [(picture.style(colour), f"new {layer} ({layer_counts.get(layer, 0)})")
                for layer, colour in LAYER_COLOURS.items()]
    text_style = picture.style(0x000000)
    picture.text(text_style, args.title, x0, y1 + 0.04 * height, text_height)
    picture.legend(x1 + 0.08 * width, y1 - text_height, entries, text_height, text_style)
    picture.save(args.out, args.width, f"{args.title}, drawn by scripts/metal_eco_picture.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
