#!/usr/bin/env python3
# Splice the router's new wires into the layout

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from metal_trial import (CONNECTION, Failure, generated_vias, place, read_lefs, routing, section,  # noqa: E402
                         shapes, statements)
from hold_nets import ROUTING_LAYERS, touch  # noqa: E402


def log(text):
    print(f"splice: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Add the scratch layout's new wires to the changed nets and check "
                                                 "that each changed net joins all of its pins")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the cut pins' wires removed")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--list", required=True, help="nets that the scratch layout routed")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", required=True, help="file for the box around the new wires, in um")
    args = parser.parse_args()
    started = time.time()

    with open(args.list) as file:
        changed = [line.split()[1].replace("\\", "") for line in file if line.strip()]
    with open(args.layout) as file:
        lines = file.read().split("\n")
    with open(args.routed) as file:
        routed_lines = file.read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    rules, vias, macros = read_lefs(args.lef, units)
    vias.update(generated_vias(lines))
    scratch_vias = generated_vias(routed_lines)
    for name, rects in scratch_vias.items():
        if name in vias and vias[name] != rects:
            raise Failure(f"via {name} of the scratch layout differs from the layout's own")
    vias.update(scratch_vias)

    # Take the new wires of each changed net
    start, end = section(routed_lines, "NETS")
    new_wires, single = {}, []
    for first, last, text in statements(routed_lines, start, end):
        name = text.split()[1].replace("\\", "")
        if name in changed:
            new_wires[name] = routing(text)
            if len(CONNECTION.findall(text.split(" + ")[0])) < 2 and not new_wires[name]:
                single.append(name)
                del new_wires[name]
    for name in single:
        log(f"net {name} is left with one pin and needs no wire")
    missing = [name for name in changed if name not in single and not new_wires.get(name)]
    if missing:
        raise Failure(f"the router left {len(missing)} changed nets without wires: {', '.join(missing[:5])}")
    used = set()
    added = []
    for name, elements in new_wires.items():
        for element in elements:
            for rect in shapes(element, rules, vias)[1]:
                used.add(rect[0])
                added.append(rect)
    if not used <= set(ROUTING_LAYERS):
        raise Failure(f"the router drew on {', '.join(sorted(used - set(ROUTING_LAYERS)))}")
    if len(scratch_vias):
        log(f"note: the scratch layout defines {len(scratch_vias)} vias of its own, which are added to the VIAS section")

    # Place the cells
    start, end = section(lines, "COMPONENTS")
    placed = {}
    for first, last, text in statements(lines, start, end):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    # Append the wires and check that each net joins its pins
    start, end = section(lines, "NETS")
    report, edits = [], {}
    for first, last, text in statements(lines, start, end):
        name = text.split()[1].replace("\\", "")
        if name not in new_wires:
            continue
        block = lines[first:last + 1]
        old = routing(text)
        elements = old + new_wires[name]
        body = [line for line in block if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
        body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
        edits[first] = (last, body + [f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}"
                                      for index, element in enumerate(elements)])
        edits[first][1][-1] += " ;"

        pieces = [rect for element in elements for rect in shapes(element, rules, vias)[1]]
        pins = []
        for cell, pin in CONNECTION.findall(text.split(" + ")[0]):
            if cell == "PIN":
                continue
            master, origin, orient = placed[cell]
            pins.append((f"{cell}/{pin}", [place(rect, macros[master]["size"], origin, orient)
                                           for rect in macros[master]["pins"].get(pin, [])]))
        group = list(range(len(pieces) + len(pins)))

        def root(index):
            while group[index] != index:
                group[index] = group[group[index]]
                index = group[index]
            return index

        for one in range(len(pieces)):
            for two in range(one + 1, len(pieces)):
                if touch(pieces[one], pieces[two]):
                    group[root(one)] = root(two)
        for number, (pin, rects) in enumerate(pins):
            touching = [index for index, piece in enumerate(pieces) if any(touch(piece, rect) for rect in rects)]
            if not touching:
                raise Failure(f"no wire of net {name} reaches {pin}")
            for index in touching:
                group[root(len(pieces) + number)] = root(index)
        joined = {root(len(pieces) + number) for number in range(len(pins))}
        if len(joined) > 1:
            raise Failure(f"the wires of net {name} leave its {len(pins)} pins in {len(joined)} parts")
        length = sum(max(r[3] - r[1], r[4] - r[2]) for element in new_wires[name]
                     for r in shapes(element, rules, vias)[1] if r[0] in ("Metal1", "Metal2", "Metal3")) / units
        report.append(f"{name}\t{len(old)}\t{len(new_wires[name])}\t{length:.1f}\t{len(pins)}")
        log(f"net {name}: {len(new_wires[name])} new wire elements, {length:.1f} um, {len(old)} kept, "
            f"{len(pins)} pins joined")

    # Write the layout
    output = []
    number = 0
    vias_start, vias_end = section(lines, "VIAS")
    known = {text.split()[1] for first, last, text in statements(lines, vias_start, vias_end)}
    extra = []
    start_routed, end_routed = section(routed_lines, "VIAS")
    for first, last, text in statements(routed_lines, start_routed, end_routed):
        if text.split()[1] not in known:
            extra += routed_lines[first:last + 1]
    while number < len(lines):
        if number == vias_start and extra:
            count = int(re.match(r"VIAS (\d+) ;", lines[number]).group(1))
            output.append(f"VIAS {count + len([line for line in extra if line.strip().startswith('- ')])} ;")
            output += lines[number + 1:vias_end] + extra
            number = vias_end
            continue
        if number in edits:
            last, block = edits[number]
            output += block
            number = last + 1
            continue
        output.append(lines[number])
        number += 1
    with open(args.out, "w") as file:
        file.write("\n".join(output))
    box = [min(r[1] for r in added), min(r[2] for r in added), max(r[3] for r in added), max(r[4] for r in added)]
    margin = 5 * units
    box = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
    with open(args.window, "w") as file:
        file.write(" ".join(f"{value / units:.3f}" for value in box) + "\n")
    log(f"new wires lie in ({box[0] / units:.1f}, {box[1] / units:.1f}) to ({box[2] / units:.1f}, {box[3] / units:.1f}) um")
    with open(args.report, "w") as file:
        file.write("# net\tkept elements\tnew elements\tnew length (um)\tpins\n" + "\n".join(report) + "\n")
    log(f"wrote {args.out}: {len(edits)} nets changed, {sum(len(w) for w in new_wires.values())} wire elements added")
    log(f"took {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL splice: {failure}")
        sys.exit(1)
