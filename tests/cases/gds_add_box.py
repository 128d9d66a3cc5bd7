# Rectangle added to a GDS copy

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_gds_layers import KIT_LAYER_MAP, read_layer_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one rectangle added in the top cell.")
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer purpose as the kit names it, e.g. Metal4.drawing")
    parser.add_argument("--box", default="1000 700 1002 701", help="x0 y0 x1 y1 in um")
    args = parser.parse_args()

    # Look the layer up in the kit's map
    names, numbers = read_layer_map(KIT_LAYER_MAP)
    pairs = [pair for pair, name in names.items() if name == args.layer]
    if len(pairs) != 1:
        sys.exit(f"{args.layer} is not one layer purpose of the kit's map")
    layer, datatype = pairs[0]

    # Add the rectangle
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds} has no cell {args.top}")
    x0, y0, x1, y1 = (float(value) for value in args.box.split())
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(args.copy)
    print(f"wrote {args.copy} with a rectangle {args.box} um on {args.layer} {layer}/{datatype}")


if __name__ == "__main__":
    main()
