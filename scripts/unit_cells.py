#!/usr/bin/env python3
# Cell area and extent per unit

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log, write_table  # noqa: E402

SHARE = 0.9


def box_text(box):
    return f"{box[0]:.0f}, {box[1]:.0f}, {box[2]:.0f}, {box[3]:.0f}"


def main():
    parser = argparse.ArgumentParser(description="Sum the cells of a DEF by design unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--map", help="write each instance's kind and unit here")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    synthesized = layout_cells.read_synthesized(args.synthesized)
    layout = layout_cells.Layout(args.def_file, masters)
    layout_cells.classify_kinds(layout, synthesized)
    layout_cells.classify_units(layout)

    # Gather each unit's cells and macros
    cells = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    for instance in layout.placed():
        if instance.kind == "fill":
            continue
        if instance.kind == "SRAM macros":
            macros[instance.unit].append(instance)
        else:
            cells[instance.unit].append(instance)
    units = layout_cells.unit_order(set(cells) | set(macros))

    rows = []
    total_cells = total_area = total_inferred = 0
    for unit in units:
        members = cells[unit]
        area = sum(instance.master.area for instance in members)
        inferred = sum(1 for instance in members if instance.how != "name")
        boxes = [instance.box() for instance in members]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
        core = layout_cells.spread_box(centres, SHARE)
        macro_names = ", ".join(sorted(layout_cells.unescape(macro.name).rsplit(".u_macro", 1)[0]
                                       for macro in macros[unit])) or "--"
        rows.append([unit, f"{len(members):,}", f"{inferred:,}", f"{area:,.0f}", box_text(outline),
                     box_text(core), macro_names])
        total_cells += len(members)
        total_area += area
        total_inferred += inferred
        log(f"{unit}: {len(members)} cells, {area:.0f} um2, 90% in {box_text(core)}")
    rows.append(["--rule--"])
    rows.append(["total", f"{total_cells:,}", f"{total_inferred:,}", f"{total_area:,.0f}", "", "", ""])
    expected = sum(1 for instance in layout.placed() if instance.kind not in ("fill", "SRAM macros"))
    if total_cells != expected:
        raise SystemExit(f"FAIL units: {total_cells} cells in units, {expected} placed")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f".. Written by scripts/unit_cells.py from {args.def_file}\n\n")
        out.write(f"Standard cells of {args.run} by unit, fill left out. Boxes give x and y of the "
                  f"lower left and upper right corner in um, over all of the unit's cells and over "
                  f"the smallest box that holds {SHARE:.0%} of them. Inferred cells carry no "
                  f"hierarchical name and take the unit of the registers that they feed.\n\n")
        write_table(out, ["Unit", "Cells", "Inferred", "Area (um2)", "Bounding box", "90% box", "Macros"],
                    rows, ["<", ">", ">", ">", ">", ">", "<"])
    log(f"wrote {args.out}")
    if args.map:
        layout_cells.write_unit_map(layout, args.map)
    with open(args.out) as out:
        sys.stdout.write(out.read())


if __name__ == "__main__":
    main()
