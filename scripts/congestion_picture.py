#!/usr/bin/env python3
# Global-route congestion map

import argparse
import bisect
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log  # noqa: E402
import numpy  # noqa: E402

# Colour bins by the share of usable tracks that routes take, from the lowest bound up
BINS = [
    (0.0, 0xf7f7f7, "below 20%"),
    (0.2, 0xfee8a0, "20 to 40%"),
    (0.4, 0xfdc35a, "40 to 60%"),
    (0.6, 0xf98e2b, "60 to 80%"),
    (0.8, 0xe8521f, "80 to 90%"),
    (0.9, 0xb81414, "90 to 99%"),
    (0.999, 0x4a0000, "full"),
]
WINDOW = 4


class Grid:
    """Tracks per gcell and layer, those taken, and those that routes take."""

    def __init__(self, path):
        log(f"reading {path}")
        with open(path) as table:
            reader = csv.reader(table)
            header = next(reader)
            rows = [[float(value) for value in row] for row in reader]
        if not rows:
            raise SystemExit(f"FAIL congestion picture: {path} holds no gcells")
        self.layers = []
        for index in range(4, len(header), 2):
            name, direction, field = header[index].split(":")
            if field != "tracks" or header[index + 1] != f"{name}:{direction}:taken":
                raise SystemExit(f"FAIL congestion picture: {path}: unexpected column {header[index]}")
            self.layers.append((name, direction))
        self.xs = sorted({row[0] for row in rows})
        self.ys = sorted({row[1] for row in rows})
        self.x_end = max(row[2] for row in rows)
        self.y_end = max(row[3] for row in rows)
        shape = (len(self.xs), len(self.ys))
        self.tracks = {name: numpy.zeros(shape) for name, _ in self.layers}
        self.taken = {name: numpy.zeros(shape) for name, _ in self.layers}
        self.wires = {name: numpy.zeros(shape) for name, _ in self.layers}
        self.boxes = {}
        for row in rows:
            i, j = bisect.bisect_left(self.xs, row[0]), bisect.bisect_left(self.ys, row[1])
            self.boxes[(i, j)] = tuple(row[:4])
            for index, (name, _) in enumerate(self.layers):
                self.tracks[name][i, j] = row[4 + 2 * index]
                self.taken[name][i, j] = row[5 + 2 * index]
        log(f"  {shape[0]} x {shape[1]} gcells on {', '.join(name for name, _ in self.layers)}")

    def read_guides(self, path):
        log(f"reading {path}")
        directions = dict(self.layers)
        count = 0
        with open(path) as table:
            reader = csv.reader(table)
            next(reader)
            for layer, *corners in reader:
                if layer not in directions:
                    continue
                x0, y0, x1, y1 = (float(value) for value in corners)
                i0 = bisect.bisect_right(self.xs, x0 + 1e-3) - 1
                i1 = bisect.bisect_right(self.xs, x1 - 1e-3) - 1
                j0 = bisect.bisect_right(self.ys, y0 + 1e-3) - 1
                j1 = bisect.bisect_right(self.ys, y1 - 1e-3) - 1
                if directions[layer] == "H":
                    self.wires[layer][i0:i1, j0:j1 + 1] += 1
                else:
                    self.wires[layer][i0:i1 + 1, j0:j1] += 1
                count += 1
        log(f"  {count} guides")
        if not count:
            raise SystemExit(f"FAIL congestion picture: {path} holds no route guides")
        for name, _ in self.layers:
            over = int((self.wires[name] > self.taken[name]).sum())
            if over:
                raise SystemExit(f"FAIL congestion picture: {name}: routes exceed the taken tracks in {over} gcells")

    def usable(self, name):
        return self.tracks[name] - self.taken[name] + self.wires[name]

    def shares(self):
        """Share of usable tracks that routes take, per direction, summed over its layers."""
        result = {}
        for direction in sorted({direction for _, direction in self.layers}):
            names = [name for name, layer_direction in self.layers if layer_direction == direction]
            wires = sum(self.wires[name] for name in names)
            usable = sum(self.usable(name) for name in names)
            result[direction] = numpy.where(usable > 0, wires / numpy.maximum(usable, 1), numpy.nan)
        return result


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route usage per gcell.")
    parser.add_argument("gcells", help="gcell table from congestion_picture.tcl")
    parser.add_argument("guides", help="route guides from congestion_picture.tcl")
    parser.add_argument("def_file", metavar="DEF", help="the layout that was routed")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    layout = layout_cells.Layout(args.def_file, masters, nets=False)
    grid = Grid(args.gcells)
    grid.read_guides(args.guides)
    macros = {layout_cells.macro_label(instance.name): instance.box() for instance in layout.placed()
              if instance.master.kind_class == "BLOCK"}

    # Rate each gcell by its fuller direction
    shares = grid.shares()
    fuller = numpy.fmax.reduce(list(shares.values()))
    blocked = numpy.isnan(fuller)
    shape = fuller.shape
    over_macro = numpy.zeros(shape, dtype=bool)
    for (i, j), box in grid.boxes.items():
        over_macro[i, j] = inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), macros.values())
    open_cells = ~over_macro
    fuller = numpy.nan_to_num(fuller)

    # Find the fullest windows outside the macros
    windows = []
    for i in range(shape[0] - WINDOW + 1):
        for j in range(shape[1] - WINDOW + 1):
            if over_macro[i:i + WINDOW, j:j + WINDOW].any():
                continue
            windows.append((float(fuller[i:i + WINDOW, j:j + WINDOW].mean()), i, j))
    windows.sort(reverse=True)
    picked = []
    for mean, i, j in windows:
        if all(abs(i - other[1]) >= 4 * WINDOW or abs(j - other[2]) >= 4 * WINDOW for other in picked):
            picked.append((mean, i, j))
        if len(picked) == 5:
            break

    # Report the figures
    open_shares = fuller[open_cells]
    with open(args.report, "w") as report:
        report.write(f"# written by scripts/congestion_picture.py from {args.gcells} and {args.guides}\n")
        report.write(f"gcells {fuller.size}, outside the macros {int(open_cells.sum())}\n")
        for name, direction in grid.layers:
            tracks = grid.tracks[name][open_cells].sum()
            wires = grid.wires[name][open_cells].sum()
            usable = grid.usable(name)[open_cells].sum()
            full = int(((grid.tracks[name] - grid.taken[name] <= 0) & open_cells & (grid.tracks[name] > 0)).sum())
            report.write(f"{name} ({direction}): {tracks:.0f} tracks, {usable:.0f} usable after blockages and "
                         f"adjustments, routes take {wires:.0f} ({100.0 * wires / usable:.1f}% of usable); "
                         f"no track left in {full} gcells\n")
        for index, (bound, _, label) in enumerate(BINS):
            upper = BINS[index + 1][0] if index + 1 < len(BINS) else 10.0
            count = int(((open_shares >= bound) & (open_shares < upper) & ~blocked[open_cells]).sum())
            report.write(f"fuller direction {label:10s} {count:6d} gcells\n")
        report.write(f"no usable track in either direction: {int((blocked & open_cells).sum())} gcells\n")
        for mean, i, j in picked:
            x0, y0 = grid.boxes[(i, j)][:2]
            x1, y1 = grid.boxes[(i + WINDOW - 1, j + WINDOW - 1)][2:]
            report.write(f"fullest window ({x0:.1f}, {y0:.1f}) ({x1:.1f}, {y1:.1f}) um: "
                         f"{100.0 * mean:.1f}% of usable tracks\n")
    log(f"wrote {args.report}")
    with open(args.report) as report:
        sys.stdout.write(report.read())

    # Draw the map, the macros and the fullest windows
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    area = (x0 - 0.02 * width, y0 - 0.04 * height, x1 + 0.42 * width, y1 + 0.1 * height)
    picture = layout_cells.Picture(area)
    text_height = 0.028 * height
    bin_styles = [picture.style(colour) for _, colour, _ in BINS]
    blocked_style = picture.style(0x9a9a9a)
    for (i, j), box in grid.boxes.items():
        if over_macro[i, j]:
            continue
        if blocked[i, j]:
            picture.box(blocked_style, box)
            continue
        index = max(index for index, (bound, _, _) in enumerate(BINS) if fuller[i, j] >= bound)
        picture.box(bin_styles[index], box)
    macro_style = picture.style(0xdddddd, 0x000000, width=2)
    for box in macros.values():
        picture.box(macro_style, box)
    die_style = picture.style(0xffffff, 0x000000, hollow=True)
    picture.box(die_style, layout.die)
    window_style = picture.style(0x0050ff, 0x0050ff, hollow=True, width=2)
    margin = 0.01 * height
    for mean, i, j in picked:
        box = grid.boxes[(i, j)][:2] + grid.boxes[(i + WINDOW - 1, j + WINDOW - 1)][2:]
        picture.box(window_style, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    text_style = picture.style(0x000000)
    for label, box in macros.items():
        picture.text(text_style, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text_height, "centre",
                     fit=0.9 * (box[2] - box[0]))
    picture.text(text_style, args.title, x0, y1 + 0.05 * height, text_height * 1.1)
    entries = [(None, "usable tracks in use")]
    entries += [(style, label) for style, (_, _, label) in zip(bin_styles, BINS)]
    entries += [(blocked_style, "no usable track"), (window_style, f"fullest {WINDOW} x {WINDOW} gcells"),
                (macro_style, "SRAM macro")]
    picture.legend(x1 + 0.05 * width, y1 - text_height, entries, text_height * 1.4, text_style)
    picture.save(args.out, args.width, f"Written by scripts/congestion_picture.py from {args.gcells}: {args.title}")


if __name__ == "__main__":
    main()
