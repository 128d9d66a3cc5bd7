"""Rouen-CHE fill rectangles"""

import argparse
import sys

import klayout.db as db

FILL_LAYERS = {
    "Metal1": (8, 22),
    "Metal2": (10, 22),
    "Metal3": (30, 22),
    "Metal4": (50, 22),
    "Metal5": (67, 22),
    "TopMetal1": (126, 22),
}


def main():
    parser = argparse.ArgumentParser(description="List the metal fill of a filled GDS as rectangles.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the filled layout
    print(f"fill rectangles: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill rectangles: no cell {args.top} in {args.gds}")

    # Write each layer's fill as boxes in database units
    total = 0
    with open(args.out, "w") as out:
        out.write(f"units {int(round(1.0 / layout.dbu))}\n")
        for name, (number, datatype) in FILL_LAYERS.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                sys.exit(f"fill rectangles: {args.gds} has no {name} fill ({number}/{datatype})")
            region = db.Region(top.shapes(index))
            count = 0
            for polygon in region.each():
                parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for part in parts:
                    if not part.is_box():
                        sys.exit(f"fill rectangles: {name} shape {part} is not a rectangle")
                    box = part.bbox()
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            if count == 0:
                sys.exit(f"fill rectangles: {name} has no fill")
            print(f"fill rectangles: {name} {count}", flush=True)
            total += count
    print(f"fill rectangles: {total} in {args.out}", flush=True)


if __name__ == "__main__":
    main()
