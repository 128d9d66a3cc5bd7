#!/usr/bin/env python3
# Placed instances by kind

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import KINDS, log, unescape, write_table  # noqa: E402

PIN_MEANINGS = [
    ("flops", re.compile(r"RESET_B$"), "reset of a flop without reset"),
    ("flops", re.compile(r"D$"), "constant register data"),
    ("lockup latches", re.compile(r"RESET_B$"), "reset of the lockup latch"),
    ("SRAM macros", re.compile(r"A_BIST_"), "BIST port held off"),
    ("SRAM macros", re.compile(r"A_BM$"), "write bit mask"),
    ("SRAM macros", re.compile(r"A_DLY$"), "read timing setting"),
    ("SRAM macros", re.compile(r"A_(DIN|ADDR)$"), "constant data or address bit"),
    ("clock gates", re.compile(r"GATE$"), "clock gate held on"),
]


def bus_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_meaning(kind, pin):
    for meaning_kind, pattern, meaning in PIN_MEANINGS:
        if kind == meaning_kind and pattern.match(pin):
            return meaning
    return "constant input"


def name_group(name):
    name = unescape(name)
    if "." in name or re.fullmatch(r"_\d+_", name):
        return "synthesized name"
    return re.sub(r"\d.*$", "", name) + "*"


def cell_family(master):
    for pattern, family in (("sg13g2_buf_", "buffers"), ("sg13g2_inv_", "inverters"),
                            ("sg13g2_dlygate", "delay cells")):
        if master.startswith(pattern):
            return family
    return master


def synthesized_kinds(instances, masters):
    counts = collections.Counter()
    for master in instances.values():
        if master.startswith("RM_IHPSG13") or (master in masters and masters[master].kind_class == "BLOCK"):
            counts["SRAM macros"] += 1
        elif layout_cells.TIE.match(master):
            counts["tie cells"] += 1
        elif layout_cells.LATCH.match(master):
            counts["lockup latches"] += 1
        elif layout_cells.CLOCK_GATE.match(master):
            counts["clock gates"] += 1
        elif layout_cells.FLOP.match(master):
            counts["flops"] += 1
        else:
            counts["combinational"] += 1
    return counts


def read_results(path):
    figures = {}
    with open(path) as results:
        for line in results:
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Count the placed instances of a DEF by kind.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--results", help="synthesis results report")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    synthesized = layout_cells.read_synthesized(args.synthesized)
    layout = layout_cells.Layout(args.def_file, masters)
    placed = layout.placed()
    unplaced = len(layout.instances) - len(placed)
    layout_cells.classify_kinds(layout, synthesized)

    # Count by kind
    counts = collections.Counter()
    areas = collections.Counter()
    fill = 0
    for instance in placed:
        if instance.kind == "fill":
            fill += 1
            continue
        counts[instance.kind] += 1
        areas[instance.kind] += instance.master.area
    total = sum(counts.values())
    if total != len(placed) - fill:
        raise SystemExit(f"FAIL cell kinds: {total} counted, {len(placed) - fill} placed without fill")
    cell_area = sum(area for kind, area in areas.items() if kind != "SRAM macros")
    macro_area = areas["SRAM macros"]
    synth_counts = synthesized_kinds(synthesized, masters)
    synth_total = sum(synth_counts.values())
    results = read_results(args.results) if args.results else {}
    if results and int(results.get("cells", -1)) != synth_total:
        raise SystemExit(f"FAIL cell kinds: the synthesis report counts {results.get('cells')} cells, "
                         f"the netlist {synth_total}")
    log(f"{len(layout.instances)} instances in the DEF, {unplaced} unplaced, {fill} fill, {total} counted")

    rows = []
    for kind in KINDS:
        share = "--" if kind == "SRAM macros" else f"{100.0 * areas[kind] / cell_area:.1f}%"
        rows.append([kind, f"{counts[kind]:,}", f"{areas[kind]:,.0f}", share, f"{synth_counts[kind]:,}"])
    rows.append(["--rule--"])
    rows.append(["standard cells", f"{total - counts['SRAM macros']:,}", f"{cell_area:,.0f}", "100.0%",
                 f"{synth_total - synth_counts['SRAM macros']:,}"])
    rows.append(["total", f"{total:,}", f"{cell_area + macro_area:,.0f}", "", f"{synth_total:,}"])

    # Break the buffers down by name
    origins = collections.Counter()
    for instance in placed:
        if instance.kind not in ("fill", "combinational", "flops", "SRAM macros"):
            origins[(instance.kind, name_group(instance.name), cell_family(instance.master.name))] += 1
    origin_rows = [[kind, group, master, f"{count:,}"] for (kind, group, master), count in
                   sorted(origins.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1], item[0][2]))]

    # Follow each tie cell to its loads
    ties = {instance.name: instance for instance in placed if instance.kind == "tie cells"}
    load_counts = collections.Counter()
    tied = collections.Counter()
    tie_nets = {}
    for net, connections in layout.nets.items():
        names = [inst for inst, pin in connections if inst in ties]
        for name in names:
            tie_nets[name] = net
    for name, tie in ties.items():
        net = tie_nets.get(name)
        loads = [] if net is None else [(inst, pin) for inst, pin in layout.nets[net] if inst != name]
        load_counts[len(loads)] += 1
        for inst, pin in loads:
            kind = "port" if inst == "PIN" else layout.instances[inst].kind
            tied[(tie.master.name, kind, bus_pin(pin))] += 1
    tie_rows = [[f"{loads}", f"{count:,}"] for loads, count in sorted(load_counts.items())]
    tied_rows = [[cell, kind, pin, f"{count:,}", pin_meaning(kind, pin)]
                 for (cell, kind, pin), count in sorted(tied.items(), key=lambda item: (-item[1], item[0]))]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f".. Written by scripts/cell_kinds.py from {args.def_file}\n\n")
        out.write(f"Placed instances of {args.run} by kind. Fill cells ({fill:,}) are left out, and "
                  f"the share is of the standard-cell area. The last column counts the synthesized "
                  f"netlist by the same rules.\n\n")
        write_table(out, ["Kind", "Instances", "Area (um2)", "Share", "Synthesized"], rows)
        out.write("\nBuffers, gates, ties and latches by name and cell:\n\n")
        write_table(out, ["Kind", "Name", "Cell", "Instances"], origin_rows, ["<", "<", "<", ">"])
        out.write("\nLoads per tie cell:\n\n")
        write_table(out, ["Loads", "Tie cells"], tie_rows, [">", ">"])
        out.write("\nPins held by the tie cells:\n\n")
        write_table(out, ["Tie cell", "Load", "Pin", "Loads", "Meaning"], tied_rows, ["<", "<", "<", ">", "<"])
    log(f"wrote {args.out}")
    with open(args.out) as out:
        sys.stdout.write(out.read())


if __name__ == "__main__":
    main()
