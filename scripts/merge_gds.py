"""Rouen-CHE GDS merge"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cells or macros")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the routed design
    # The LEF files are given with absolute paths, so the DEF's folder does
    # not matter for its vias.
    print(f"merge: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {args.top}")

    # Find the cells that the LEF files define
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros

    # Swap their LEF views for the layouts
    # A cell read from GDS into the same layout joins the cell of that name,
    # so the LEF shapes are cleared first. Via cells come from the DEF alone.
    found = set()
    for path in args.gds:
        print(f"merge: reading {path}")
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        for name in names & used:
            layout.cell(name).clear()
        found.update(names)
        layout.read(path)
    missing = sorted(used - found)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Write the design's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.out)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
