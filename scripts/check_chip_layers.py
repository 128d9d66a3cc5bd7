"""Rouen-CHE chip-layer check"""

import argparse
import sys

import klayout.db as db

# Layers that belong to the chip
# TopVia2 joins the chip's TopMetal2 grid to the block's TopMetal1 straps, so
# the block draws neither.
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description="Fail if a GDS draws on the chip's layers.")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("gds", help="GDS file")
    args = parser.parse_args()

    # Read the layout
    print(f"chip layers: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL chip layers: {args.gds} has no cell {args.top}")
        sys.exit(1)

    # Count shapes on each chip layer, every datatype
    found = 0
    for info in layout.layer_infos():
        for name, number in CHIP_LAYERS.items():
            if info.layer != number:
                continue
            count = db.Region(top.begin_shapes_rec(layout.layer(info))).count()
            print(f"chip layers: {name} ({info.layer}/{info.datatype}) {count} shapes")
            found += count
    if found:
        print(f"FAIL chip layers: {found} shapes on TopVia2 or TopMetal2")
        sys.exit(1)
    print("PASS chip layers: nothing drawn on TopVia2 or TopMetal2")


if __name__ == "__main__":
    main()
