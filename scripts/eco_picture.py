#!/usr/bin/env python3
"""ECO pictures: new cells over the cells of the start layout"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log  # noqa: E402

# New cells by the start of their names, and their colours, for each ECO
MBIST_UNITS = [
    ("u_mbist.", "controller", 0xd62728),
    ("u_sample_mem.u_smp_collar0.", "sample bank 0 collar", 0x1f5fbf),
    ("u_sample_mem.u_smp_collar1.", "sample bank 1 collar", 0x6fa8ff),
    ("u_ir_collar0.", "IR bank 0 collar", 0x8e44ad),
    ("u_ir_collar1.", "IR bank 1 collar", 0xc39bd3),
    ("u_jd_port.u_comb_collar.", "combined memory collar", 0x2e8b3a),
    ("u_jd_port.u_corr_collar.", "correlation memory collar", 0xff8c00),
]
SPARES_UNITS = [
    ("spare_", "spare cells", 0xd62728),
    ("u_revision.", "revision unit", 0x1f5fbf),
    ("eco.revision.", "revision unit", 0x1f5fbf),
]
OVERDUE_UNITS = [
    ("u_sequencer.window_", "window registers", 0xd62728),
    ("clk_reg_delay_", "register clock delay", 0x1f5fbf),
    ("eco.revision.", "REVISION bit 10", 0x2e8b3a),
    ("hold", "hold buffers in shift", 0xff8c00),
]
SCHEMES = {"mbist": (MBIST_UNITS, "1.0 cells"), "spares": (SPARES_UNITS, "1.2 cells"),
           "overdue": (OVERDUE_UNITS, "1.3.1 cells")}
ECO_COLOUR = 0x000000
START_COLOUR = 0xd8d8d8


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO's new cells over the start layout's cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--start", required=True, help="list of the start layout's cells, one name a line")
    parser.add_argument("--scheme", choices=sorted(SCHEMES), default="mbist", help="the ECO whose cells to colour")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, start_label = SCHEMES[args.scheme]
    labels = list(dict.fromkeys(label for _, label, _ in units))
    with open(args.start) as start:
        start_cells = {layout_cells.unescape(line.strip()) for line in start if line.strip()}
    log(f"read {len(start_cells)} start cells from {args.start}")
    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    layout = layout_cells.Layout(args.def_file, masters, nets=False)

    # Sort the cells into start cells, the ECO's groups and other new cells
    groups = {label: [] for label in labels}
    groups["other new cells"] = []
    groups[start_label] = []
    macros = []
    for instance in layout.placed():
        if layout_cells.FILL.match(instance.master.name):
            continue
        name = layout_cells.unescape(instance.name)
        if instance.master.name.startswith("RM_IHPSG13"):
            macros.append(instance.box())
        elif name in start_cells:
            groups[start_label].append(instance.box())
        else:
            label = next((label for prefix, label, _ in units if name.startswith(prefix)), "other new cells")
            groups[label].append(instance.box())
    new = sum(len(boxes) for label, boxes in groups.items() if label != start_label)
    if not new or not groups[start_label]:
        raise SystemExit(f"FAIL ECO picture: {new} new cells and {len(groups[start_label])} {start_label}")
    log(f"{new} new cells, {len(groups[start_label])} {start_label}, {len(macros)} macros")

    # Lay out the die and the legend beside it
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    area = (x0 - 0.02 * width, y0 - 0.04 * height, x1 + 0.42 * width, y1 + 0.1 * height)
    picture = layout_cells.Picture(area)
    text_height = 0.028 * height
    die_style = picture.style(0xffffff, 0x000000, hollow=True, width=1)
    picture.box(die_style, layout.die)

    # Draw the start cells first and the new cells over them
    colours = {label: colour for _, label, colour in units}
    colours["other new cells"] = ECO_COLOUR
    colours[start_label] = START_COLOUR
    entries = []
    for label in [start_label] + labels + ["other new cells"]:
        style = picture.style(colours[label])
        for box in groups[label]:
            picture.box(style, box)
        entries.append((style, f"{label} ({len(groups[label]):,})"))
    macro_style = picture.style(0xeeeeee, 0x000000, width=2)
    for box in macros:
        picture.box(macro_style, box)

    # Write the title and the legend
    text_style = picture.style(0x000000)
    picture.text(text_style, args.title, x0, y1 + 0.05 * height, text_height)
    picture.legend(x1 + 0.05 * width, y1 - text_height, entries, text_height, text_style)
    picture.save(args.out, args.width, f"{args.title}, drawn by scripts/eco_picture.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
