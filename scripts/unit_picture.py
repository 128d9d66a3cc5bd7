#!/usr/bin/env python3
# Placement by unit against the data flow

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log  # noqa: E402

COLOURS = {
    "lane quad 0": 0x1f5fbf,
    "lane quad 1": 0x6fa8ff,
    "ring and rotator": 0x00b3b3,
    "correlator control": 0x0b2a66,
    "impulse-response memory": 0x8e44ad,
    "tracker": 0xff8c00,
    "matrix": 0x2e8b3a,
    "matrix MAC 0": 0x9acd32,
    "matrix MAC 1": 0x556b2f,
    "JD port": 0xd62728,
    "capture and sample memory": 0x8c564b,
    "registers and crossing": 0xe377c2,
    "sequencer": 0xd4b000,
    "resets and engine gate": 0x000000,
    layout_cells.OTHER: 0xc8c8c8,
}

# Main data flow: pins, units and macros, each as a kind and a name
FLOWS = [
    ("pins", r"smp_data", "macro", "sample bank 0"),
    ("pins", r"smp_data", "macro", "sample bank 1"),
    ("macro", "sample bank 0", "units", "lane quad"),
    ("macro", "sample bank 1", "units", "lane quad"),
    ("units", "lane quad", "macro", "IR bank 0|IR bank 1"),
    ("macro", "IR bank 0|IR bank 1", "units", "tracker"),
    ("macro", "IR bank 0|IR bank 1", "units", "matrix"),
    ("units", "tracker", "units", "matrix"),
    ("units", "matrix", "macro", "combined memory"),
    ("units", "matrix", "macro", "correlation memory"),
    ("macro", "combined memory", "pins", r"jd_rdata"),
    ("macro", "correlation memory", "pins", r"jd_rdata"),
]


def port_centre(port):
    x, y, orient = port["at"]
    if port["shape"] and orient == "N":
        x0, y0, x1, y1 = port["shape"]
        return (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
    return (x, y)


def clamp(point, box):
    return (min(max(point[0], box[0]), box[2]), min(max(point[1], box[1]), box[3]))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--map", required=True, help="kind and unit of each instance, from unit_cells.py")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    layout = layout_cells.Layout(args.def_file, masters, nets=False)
    units = layout_cells.read_unit_map(args.map)
    log(f"read {len(units)} instances from {args.map}")

    # Sort the instances
    cells = {}
    macros = {}
    for instance in layout.placed():
        if layout_cells.FILL.match(instance.master.name):
            continue
        if instance.name not in units:
            raise SystemExit(f"FAIL unit picture: {instance.name} is not in {args.map}")
        kind, unit = units[instance.name]
        if kind == "SRAM macros":
            macros[layout_cells.macro_label(instance.name)] = instance.box()
        else:
            cells.setdefault(unit, []).append(instance.box())
    if len(cells) + len(macros) == 0 or set(cells) - set(COLOURS):
        raise SystemExit(f"FAIL unit picture: no colour for {sorted(set(cells) - set(COLOURS))}")

    # Lay out the die and the legend beside it
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    legend_x = x1 + 0.05 * width
    area = (x0 - 0.02 * width, y0 - 0.04 * height, x1 + 0.42 * width, y1 + 0.1 * height)
    picture = layout_cells.Picture(area)
    text_height = 0.028 * height

    # Draw cells, macros and pins
    die_style = picture.style(0xffffff, 0x000000, hollow=True, width=1)
    picture.box(die_style, layout.die)
    unit_styles = {}
    for unit in layout_cells.unit_order(cells):
        unit_styles[unit] = picture.style(COLOURS[unit])
        for box in cells[unit]:
            picture.box(unit_styles[unit], box)
    macro_style = picture.style(0xeeeeee, 0x000000, width=2)
    for box in macros.values():
        picture.box(macro_style, box)
    pin_style = picture.style(0x000000)
    pin_size = 0.006 * height
    for port in layout.ports.values():
        if port["use"] in ("POWER", "GROUND") or port["at"] is None:
            continue
        x, y = port_centre(port)
        picture.box(pin_style, (x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    # Draw the data flow
    def endpoint(kind, name, towards):
        if kind == "pins":
            points = [port_centre(port) for port_name, port in layout.ports.items()
                      if re.match(name, port_name) and port["at"]]
            return (statistics.median(point[0] for point in points), statistics.median(point[1] for point in points))
        if kind == "macro":
            boxes = [macros[label] for label in name.split("|")]
            union = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
            return clamp(towards, union) if towards else ((union[0] + union[2]) / 2, (union[1] + union[3]) / 2)
        boxes = [box for unit, unit_boxes in cells.items() if unit == name or unit.startswith(name + " ")
                 for box in unit_boxes]
        return (statistics.median((box[0] + box[2]) / 2 for box in boxes),
                statistics.median((box[1] + box[3]) / 2 for box in boxes))

    halo_style = picture.style(0xffffff)
    flow_style = picture.style(0x000000)
    arrows = []
    for from_kind, from_name, to_kind, to_name in FLOWS:
        start = endpoint(from_kind, from_name, None)
        end = endpoint(to_kind, to_name, start)
        start = endpoint(from_kind, from_name, end)
        arrows.append((start, end))
    for style, scale in ((halo_style, 2.5), (flow_style, 1.0)):
        for start, end in arrows:
            picture.arrow(style, start, end, 0.004 * height * scale, 0.025 * height * (1 + 0.15 * (scale - 1)))

    # Label the macros and write the legend
    text_style = picture.style(0x000000)
    for label, box in macros.items():
        picture.text(text_style, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text_height, "centre",
                     fit=0.9 * (box[2] - box[0]))
    picture.text(text_style, args.title, x0, y1 + 0.05 * height, text_height * 1.1)
    entries = [(unit_styles[unit], unit) for unit in unit_styles]
    entries += [(macro_style, "SRAM macro"), (pin_style, "signal pins"), (flow_style, "main data flow")]
    picture.legend(legend_x, y1 - text_height, entries, text_height * 1.4, text_style)
    picture.save(args.out, args.width, f"Written by scripts/unit_picture.py from {args.def_file}: {args.title}")


if __name__ == "__main__":
    main()
