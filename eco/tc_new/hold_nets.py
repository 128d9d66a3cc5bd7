#!/usr/bin/env python3
# Scratch layout for routing the changed nets alone

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from metal_trial import (CONNECTION, Failure, generated_vias, place, read_lefs, routing, section,  # noqa: E402
                         shapes, statements)

ROUTING_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def log(text):
    print(f"hold nets: {text}", flush=True)


def read_plan(path):
    """New nets to route whole, nets that lose pins and nets that keep their wires and gain pins"""
    whole, trims, branches = set(), {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "route" and len(words) == 2:
                whole.add(words[1])
            elif words[0] == "trim" and len(words) >= 3:
                trims.setdefault(words[1], []).extend(words[2:])
            elif words[0] == "branch" and len(words) >= 3:
                branches.setdefault(words[1], []).extend(words[2:])
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    return whole, trims, branches


def touch(first, second):
    """Two rectangles of one net that join, on one layer or through a cut"""
    pairs = ({"Via1", "Metal1"}, {"Via1", "Metal2"}, {"Via2", "Metal2"}, {"Via2", "Metal3"}, {"Via3", "Metal3"},
             {"Via3", "Metal4"}, {"Via4", "Metal4"}, {"Via4", "Metal5"}, {"TopVia1", "Metal5"},
             {"TopVia1", "TopMetal1"})
    if first[0] == second[0] or {first[0], second[0]} in pairs:
        return first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]
    return False


def trim(name, elements, rules, vias, kept_pins, cut_pins):
    """The net's elements less the landings that served only its cut pins"""
    # Only a landing Via1 or a Metal1 shape is taken away. Metal2 and Metal3
    # stay, since a patch there can hold a via's area above the minimum.
    parsed = [shapes(element, rules, vias) for element in elements]
    rects = [item[1] for item in parsed]
    removable = [(kind == "via" and via[0].startswith("Via1_")) or all(rect[0] == "Metal1" for rect in group)
                 for kind, group, via, centre in parsed]
    neighbours = [set() for _ in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(touch(a, b) for a in rects[first] for b in rects[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    on_kept = [any(touch(a, pin) for a in group for pin in kept_pins) for group in rects]
    on_cut = [any(touch(a, pin) for a in group for pin in cut_pins) for group in rects]
    pins_on = [[number for number, pin in enumerate(kept_pins) if any(touch(a, pin) for a in group)] for group in rects]

    def kept_groups(alive):
        """Number of separate pieces that the kept pins fall into"""
        owner = {}
        pieces = 0
        for start in alive:
            if start in owner:
                continue
            pieces += 1
            stack = [start]
            owner[start] = pieces
            while stack:
                index = stack.pop()
                for other in neighbours[index] & alive:
                    if other not in owner:
                        owner[other] = pieces
                        stack.append(other)
        seen = {}
        for index in alive:
            for pin in pins_on[index]:
                seen.setdefault(pin, set()).add(owner[index])
        joined = set()
        for pin, owners in seen.items():
            joined |= owners
        return len(joined) + sum(1 for pin in range(len(kept_pins)) if pin not in seen)

    alive = set(range(len(elements)))
    before = kept_groups(alive)
    queue = [index for index in alive if on_cut[index]]
    while queue:
        index = queue.pop()
        if index not in alive or not removable[index] or on_kept[index]:
            continue
        if kept_groups(alive - {index}) > before:
            continue
        alive.discard(index)
        queue += [other for other in neighbours[index] & alive if len(neighbours[other] & alive) <= 1]
    left = [index for index in alive if on_cut[index]]
    if left:
        raise Failure(f"net {name} still touches a cut pin after trimming: {elements[left[0]]}")
    return [elements[index] for index in sorted(alive)], len(elements) - len(alive)


def even(rects):
    """Rectangles with one even side, an odd one drawn as two that overlap"""
    result = []
    for layer, x1, y1, x2, y2 in rects:
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            result += [(layer, x1, y1, x2, y2 - 1), (layer, x1, y1 + 1, x2, y2)]
        else:
            result.append((layer, x1, y1, x2, y2))
    return result


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF in which every net but the changed ones is special, "
                                                 "so that the router leaves its wires as they are")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the ECO's connections")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="routing plan of the connection stage")
    parser.add_argument("--out", required=True, help="scratch DEF")
    parser.add_argument("--trimmed", required=True, help="DEF with the cut pins' wires removed")
    parser.add_argument("--anchors", required=True, help="table of the pin that each gaining net is joined at")
    parser.add_argument("--list", required=True, help="list of the nets that the scratch layout routes")
    args = parser.parse_args()
    started = time.time()

    whole, trims, branches = read_plan(args.plan)
    log(f"{len(whole)} new nets to route whole, {len(trims)} nets that lose pins, {len(branches)} nets that keep "
        f"their wires and gain pins")
    with open(args.layout) as file:
        lines = file.read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    rules, vias, macros = read_lefs(args.lef, units)
    vias.update(generated_vias(lines))

    # Place the cells
    start, end = section(lines, "COMPONENTS")
    placed = {}
    for first, last, text in statements(lines, start, end):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    def pin_rects(cell, pin):
        master, origin, orient = placed[cell]
        rects = [place(rect, macros[master]["size"], origin, orient) for rect in macros[master]["pins"].get(pin, [])]
        if not rects:
            raise Failure(f"{master} has no pin {pin}")
        return rects

    def pin_centre(cell, pin):
        rects = pin_rects(cell, pin)
        return (sum(r[1] + r[3] for r in rects) / (2 * len(rects)), sum(r[2] + r[4] for r in rects) / (2 * len(rects)))

    # Sort the nets
    start, end = section(lines, "NETS")
    nets = statements(lines, start, end)
    names = {text.split()[1] for first, last, text in nets}
    for name in sorted(whole | set(branches) | set(trims)):
        if def_name(name) not in names:
            raise Failure(f"the plan names net {name}, which {args.layout} does not hold")
    regular, special, anchors, pins = [], [], [], []
    held_shapes = 0
    trimmed = {}
    rerouted = set()
    for first, last, text in nets:
        name = text.split()[1]
        head = text.split(" + ")[0]
        connections = CONNECTION.findall(head)
        plain = name.replace("\\", "")
        if plain in whole:
            if routing(text):
                raise Failure(f"new net {plain} has wires already")
            regular.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in connections) + " ;")
            continue
        elements = routing(text)
        if plain in trims:
            cut = [tuple(def_name(pin).rsplit("/", 1)) for pin in trims[plain]]
            for cell, pin in cut:
                if (cell, pin) in connections:
                    raise Failure(f"net {plain} still holds its cut pin {cell}/{pin}")
            layers = {rect[0] for element in elements for rect in shapes(element, rules, vias)[1]}

            # Route a net on Metal1 to Metal3 alone again whole, so that no old wire stays over a freed pin
            if layers <= set(ROUTING_LAYERS):
                trimmed[first] = (last, [])
                rerouted.add(plain)
                regular.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in connections) + " ;")
                log(f"net {plain}: on {', '.join(sorted(layers))} alone, routed again whole without "
                    f"{len(cut)} cut pins")
                continue

            # Trim a net that reaches higher layers, whose upper wires must stay
            kept_pins = [rect for cell, pin in connections if cell != "PIN" for rect in pin_rects(cell, pin)]
            cut_pins = [rect for cell, pin in cut for rect in pin_rects(cell, pin)]
            elements, removed = trim(plain, elements, rules, vias, kept_pins, cut_pins)
            trimmed[first] = (last, elements)
            log(f"net {plain}: {removed} wire elements removed with {len(cut)} cut pins, {len(elements)} kept")
        anchor = None
        if plain in branches:
            new = [tuple(def_name(pin).rsplit("/", 1)) for pin in branches[plain]]
            for cell, pin in new:
                if (cell, pin) not in connections:
                    raise Failure(f"net {plain} does not hold {cell}/{pin}")
            points = [pin_centre(cell, pin) for cell, pin in new]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

            # Join the new pins at the nearest plain wire of the net on Metal2 or Metal3
            # The wire stands in as a block pin in the scratch layout, since
            # the router finds no access to a cell pin that a held wire covers.
            choices = []
            for index, element in enumerate(elements):
                kind, rects, via, centre = shapes(element, rules, vias)
                if via or len(rects) != 1 or rects[0][0] not in ("Metal2", "Metal3"):
                    continue
                layer, x1, y1, x2, y2 = rects[0]
                if max(x2 - x1, y2 - y1) < 2 * units:
                    continue
                distance = max(x1 - middle[0], 0, middle[0] - x2) + max(y1 - middle[1], 0, middle[1] - y2)
                choices.append((distance, index, rects[0]))
            if not choices:
                raise Failure(f"net {plain} has no plain wire on Metal2 or Metal3 to join its new pins at")
            distance, anchor, rect = min(choices)
            pin_name = f"eco_anchor_{len(pins)}"
            layer, x1, y1, x2, y2 = rect
            pins.append(f"    - {pin_name} + NET {name} + DIRECTION INOUT + USE SIGNAL\n"
                        f"      + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;")
            anchors.append(f"{plain}\t{layer} {x1} {y1} {x2} {y2}\t{distance / units:.1f}\t" + " ".join(branches[plain]))
            regular.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in new) +
                           f" ( PIN {pin_name} ) ;")
        wiring, cuts = [], []
        for index, element in enumerate(elements):
            if index == anchor:
                continue
            kind, rects, via, centre = shapes(element, rules, vias)
            if via:
                rects = rects[:len(rects) - len(vias[via[0]])]
                cuts.append(f"{vias[via[0]][0][0]} 0 ( {via[1][0]} {via[1][1]} ) {via[0]}")
            wiring += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in even(rects)]
        if cuts:
            wiring.append("      + ROUTED " + "\n        NEW ".join(cuts))
        held_shapes += len(wiring) - (1 if cuts else 0) + len(cuts)
        if plain in branches:
            special.append(f"    - {name}")
            special += wiring
            special.append("      + USE SIGNAL ;")
            continue
        special.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in connections))
        special += wiring
        special.append("      + USE SIGNAL ;")

    # Write the layout with the trimmed nets
    output = []
    number = 0
    while number < len(lines):
        if number in trimmed:
            last, elements = trimmed[number]
            block = lines[number:last + 1]
            body = [line for line in block if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
            body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
            indent = "      "
            wires = [f"{indent}{'+ ROUTED' if index == 0 else 'NEW'} {element}" for index, element in enumerate(elements)]
            output += body + wires
            output[-1] += " ;"
            number = last + 1
            continue
        output.append(lines[number])
        number += 1
    with open(args.trimmed, "w") as file:
        file.write("\n".join(output))
    log(f"wrote {args.trimmed} with {len(trimmed)} nets trimmed")

    # Write the scratch layout
    start_pins, end_pins = section(lines, "PINS")
    start_special, end_special = section(lines, "SPECIALNETS")
    if not start_pins < end_pins < start_special < end_special < start:
        raise Failure(f"{args.layout} does not hold PINS, SPECIALNETS and NETS in that order")
    old_pins = int(re.match(r"PINS (\d+) ;", lines[start_pins]).group(1))
    old_special = statements(lines, start_special, end_special)
    output = lines[:start_pins]
    output.append(f"PINS {old_pins + len(pins)} ;")
    output += lines[start_pins + 1:end_pins] + pins
    output += lines[end_pins:start_special]
    output.append(f"SPECIALNETS {len(old_special) + len(nets) - len(whole) - len(rerouted)} ;")
    output += lines[start_special + 1:end_special] + special
    output += lines[end_special:start]
    output.append(f"NETS {len(regular)} ;")
    output += regular
    output += lines[end:]
    with open(args.out, "w") as file:
        file.write("\n".join(output))
    with open(args.list, "w") as file:
        file.write("".join(f"route {line.split()[1]}\n" for line in regular))
    with open(args.anchors, "w") as file:
        file.write("# net\tanchor wire\tdistance (um)\tnew pins\n" + "\n".join(anchors) + "\n")
    log(f"wrote {args.out}: {len(regular)} nets to route, {len(nets) - len(regular)} held, "
        f"{held_shapes} shapes held as special wires")
    log(f"took {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL hold nets: {failure}")
        sys.exit(1)
