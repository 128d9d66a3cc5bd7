#!/usr/bin/env python3
# Metal-only move of a tie net

import argparse
import heapq
import re
import sys
import time

LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
ROUTING = ("Metal1", "Metal2", "Metal3")
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
WIRE = re.compile(r"^(\w+)(?: (\d+))?(?: \+ SHAPE \w+)? ((?:" + POINT + r" ?)+)(?: (\w+))?$")
PATCH = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Failure(Exception):
    pass


def log(text):
    print(f"metal trial: {text}", flush=True)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Read the technology and cell views

def read_lefs(paths, units):
    """Layer widths and spacing tables, fixed vias and the cells' pins and obstructions, in database units"""
    layers, vias, macros = {}, {}, {}

    def scale(values):
        return [int(round(float(value) * units)) for value in values]

    for path in paths:
        with open(path) as file:
            lines = [line.split("#")[0].strip() for line in file]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, layer, table = words[1], {"width": 0, "spacing": []}, None
                while index < len(lines) and lines[index] != f"END {name}":
                    fields = lines[index].replace(";", " ").split()
                    index += 1
                    if not fields:
                        continue
                    if fields[0] == "DIRECTION":
                        layer["direction"] = fields[1]
                    elif fields[0] == "WIDTH" and table is None and len(fields) == 2:
                        layer["width"] = scale(fields[1:])[0]
                    elif fields[0] == "SPACING" and len(fields) == 2:
                        layer["spacing"] = [(0, [0], scale(fields[1:]))]
                    elif fields[0] == "SPACINGTABLE":
                        table = []
                    elif table is not None and fields[0] == "PARALLELRUNLENGTH":
                        table.append(("prl", scale(fields[1:])))
                    elif table is not None and fields[0] == "WIDTH":
                        table.append(("width", scale(fields[1:])))
                        if lines[index - 1].endswith(";"):
                            lengths = table[0][1]
                            layer["spacing"] = [(row[0], lengths, row[1:]) for kind, row in table[1:]]
                            table = None
                layers[name] = layer
                index += 1
            elif words[0].upper() == "VIA" and len(words) >= 2:
                name, rects, layer = words[1], [], None
                while index < len(lines) and not lines[index].startswith(f"END {name}"):
                    fields = lines[index].replace(";", " ").split()
                    index += 1
                    if fields[:1] == ["LAYER"]:
                        layer = fields[1]
                    elif fields[:1] == ["RECT"] and layer:
                        rects.append((layer, *scale(fields[1:5])))
                vias[name] = rects
                index += 1
            elif words[0] == "MACRO" and len(words) == 2:
                name, macro, layer, owner = words[1], {"size": (0, 0), "pins": {}, "obs": []}, None, None
                while index < len(lines) and lines[index] != f"END {name}":
                    fields = lines[index].replace(";", " ").split()
                    index += 1
                    if not fields:
                        continue
                    if fields[0] == "SIZE":
                        macro["size"] = tuple(scale([fields[1], fields[3]]))
                    elif fields[0] == "PIN":
                        owner = fields[1]
                        macro["pins"][owner] = []
                    elif fields[0] == "OBS":
                        owner = None
                    elif fields[0] == "LAYER":
                        layer = fields[1]
                    elif fields[0] == "RECT":
                        rect = (layer, *scale(fields[1:5]))
                        (macro["pins"][owner] if owner else macro["obs"]).append(rect)
                macros[name] = macro
                index += 1
    return layers, vias, macros


def place(rect, size, origin, orient):
    """A cell's rectangle placed with its origin and orientation"""
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise Failure(f"orientation {orient} is not handled")
    return (layer, box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# Read the routed layout

def statements(lines, start, end):
    """Statements of a DEF section as (first line, last line, text)"""
    result, first, parts = [], None, []
    for number in range(start + 1, end):
        line = lines[number].strip()
        if first is None:
            if not line.startswith("- "):
                continue
            first = number
        parts.append(line)
        if line.endswith(";"):
            result.append((first, number, " ".join(parts)))
            first, parts = None, []
    return result


def section(lines, name):
    start = next((number for number, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((number for number, line in enumerate(lines) if line.strip() == "END " + name), None)
    if start is None or end is None:
        raise Failure(f"the DEF has no {name} section")
    return start, end


def generated_vias(lines):
    """Shapes of the DEF's own via arrays"""
    vias = {}
    start, end = section(lines, "VIAS")
    for first, last, text in statements(lines, start, end):
        name = text.split()[1]
        fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", text))
        try:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
            bottom, cut, top = fields["LAYERS"].split()
            space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
            enclose = [int(value) for value in fields["ENCLOSURE"].split()]
            rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
        except (KeyError, ValueError):
            continue
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_x, half_y = width // 2, height // 2
        vias[name] = [(bottom, -half_x - enclose[0], -half_y - enclose[1], half_x + enclose[0], half_y + enclose[1]),
                      (cut, -half_x, -half_y, half_x, half_y),
                      (top, -half_x - enclose[2], -half_y - enclose[3], half_x + enclose[2], half_y + enclose[3])]
    return vias


def routing(text):
    """Elements of a net's routing: the text after + ROUTED, split at NEW"""
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)\s*;$", text)
    if not match:
        return []
    body = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", match.group(1))[0]
    return [element.strip() for element in re.split(r"\s+NEW\s+", body)]


def shapes(element, layers, vias):
    """Rectangles of one routing element, with its kind"""
    element = re.sub(r" (?:TAPER|TAPERRULE \S+|MASK \d+|STYLE \d+)(?= )", "", element)
    match = PATCH.match(element)
    if match:
        layer = match.group(1)
        x, y, *offsets = (int(value) for value in match.groups()[1:])
        return "patch", [(layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])], None, (layer, [])
    match = WIRE.match(element)
    if not match:
        raise Failure(f"unparsed routing element: {element}")
    layer, width, body, via = match.group(1), match.group(2), match.group(3), match.groups()[-1]
    points, last = [], None
    for x, y in re.findall(POINT, body):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    half = (int(width) if width is not None else layers.get(layer, {}).get("width", 0)) // 2
    rects = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if via:
        if via not in vias:
            raise Failure(f"unknown via {via} in: {element}")
        x, y = points[-1]
        rects += [(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in vias[via]]
        return ("via" if len(points) == 1 else "wire"), rects, (via, points[-1]), (layer, points)
    return "wire", rects, None, (layer, points)


def overlap(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and \
        first[2] < second[4] and second[2] < first[4]


def gap(first, second):
    """Edge-to-edge distance and parallel run length of two rectangles"""
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    run = max(min(first[3], second[3]) - max(first[1], second[1]), min(first[4], second[4]) - max(first[2], second[2]))
    return (dx * dx + dy * dy) ** 0.5, run


def spacing(layer, first, second, rules):
    """Required spacing of two rectangles by the layer's spacing table"""
    table = rules.get(layer, {}).get("spacing") or [(0, [0], [0])]
    width = max(min(rect[3] - rect[1], rect[4] - rect[2]) for rect in (first, second))
    distance, run = gap(first, second)
    row = [entry for entry in table if width >= entry[0]][-1]
    values = [value for length, value in zip(row[1], row[2]) if run >= length]
    return distance, (values[-1] if values else row[2][0])


def tracks(lines, layer, axis):
    """Coordinates of a layer's routing tracks along one axis"""
    for line in lines[:2000]:
        match = re.match(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line)
        if match:
            start, count, step = (int(value) for value in match.groups())
            return [start + number * step for number in range(count)]
    raise Failure(f"the DEF has no {axis} tracks on {layer}")


def search(lines, target_rects, kept, rules, vias, clash, wire_rect, via_rects, box, log):
    """Shortest path on the routing tracks of Metal1 to Metal3 from the target pin to the net's remaining shapes"""
    x_low, y_low, x_high, y_high = box
    xs = [x for x in tracks(lines, "Metal2", "X") if x_low <= x <= x_high]
    ys = [y for y in tracks(lines, "Metal1", "Y") if y_low <= y <= y_high]
    column = {x: number for number, x in enumerate(xs)}
    row = {y: number for number, y in enumerate(ys)}
    cuts = [[f"Via{level}_{shape}" for shape in ("XY", "YX", "YY", "XX") if f"Via{level}_{shape}" in vias]
            for level in (1, 2)]

    # Start inside the target pin and end on the net's remaining wires and vias
    sources = [(0, i, j) for i, x in enumerate(xs) for j, y in enumerate(ys)
               if any(pin[0] == "Metal1" and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4] for pin in target_rects)]
    targets = set()
    for kind, rects, via, (layer, points) in kept:
        if via:
            for name in {rect[0] for rect in vias[via[0]]} & set(ROUTING):
                if via[1][0] in column and via[1][1] in row:
                    targets.add((ROUTING.index(name), column[via[1][0]], row[via[1][1]]))
        if layer not in ROUTING:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            for i, x in enumerate(xs):
                for j, y in enumerate(ys):
                    if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                        targets.add((ROUTING.index(layer), i, j))
    log(f"search: {len(xs)} by {len(ys)} tracks on 3 layers, {len(sources)} starts in the pin, {len(targets)} ends")
    if not sources or not targets:
        return None

    # Search outward from the pin, wires against the preferred direction and vias costing more
    best = {node: 0 for node in sources}
    previous = {}
    queue = [(0, node) for node in sources]
    heapq.heapify(queue)
    found = None
    while queue:
        cost, node = heapq.heappop(queue)
        if cost > best.get(node, float("inf")):
            continue
        if node in targets:
            found = node
            break
        level, i, j = node
        layer = ROUTING[level]
        moves = []
        for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            if 0 <= i + di < len(xs) and 0 <= j + dj < len(ys):
                a, b = (xs[i], ys[j]), (xs[i + di], ys[j + dj])
                across = (di != 0) != (rules[layer].get("direction", "HORIZONTAL") == "HORIZONTAL")
                weight = abs(a[0] - b[0]) + abs(a[1] - b[1])
                moves.append(((level, i + di, j + dj), weight * (4 if across else 1), ("wire", layer, a, b)))
        for step in (1, -1):
            if 0 <= level + step < len(ROUTING):
                lower = min(level, level + step)
                moves.append(((level + step, i, j), 1000, ("via", lower, None, (xs[i], ys[j]))))
        for target, weight, move in moves:
            if cost + weight >= best.get(target, float("inf")):
                continue
            if move[0] == "wire":
                if clash([wire_rect(move[1], move[2], move[3])]):
                    continue
            else:
                via = next((name for name in cuts[move[1]] if not clash(via_rects(name, move[3]))), None)
                if not via:
                    continue
                move = ("via", via, ROUTING[move[1]], move[3])
            best[target] = cost + weight
            previous[target] = (node, move)
            heapq.heappush(queue, (cost + weight, target))
    if not found:
        return None

    # Join the straight runs
    steps = []
    node = found
    while node in previous:
        node, move = previous[node]
        steps.append(move)
    merged = []
    for move in steps:
        if merged and move[0] == "wire" and merged[-1][0] == "wire" and merged[-1][1] == move[1] and \
                (merged[-1][2][0] == merged[-1][3][0]) == (move[2][0] == move[3][0]):
            merged[-1] = ("wire", move[1], move[2], merged[-1][3])
        else:
            merged.append(move)
    return merged


def main():
    parser = argparse.ArgumentParser(description="Move a tie net from one pin to a neighbouring cell's pin by "
                                                 "metal and via shapes alone")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--from", dest="source", required=True, metavar="INSTANCE/PIN")
    parser.add_argument("--to", dest="target", required=True, metavar="INSTANCE/PIN")
    parser.add_argument("--window", type=float, default=8.0, help="um around the two cells that is searched")
    parser.add_argument("--out", required=True, help="changed DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()
    report = []

    def note(text):
        log(text)
        report.append(text)

    # Read the layout and its views
    with open(args.layout) as file:
        lines = file.read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    rules, vias, macros = read_lefs(args.lef, units)
    vias.update(generated_vias(lines))
    log(f"read {args.layout}, {len(lines)} lines, {len(macros)} cells and {len(vias)} vias in the views")
    source_cell, source_pin = args.source.rsplit("/", 1)
    target_cell, target_pin = args.target.rsplit("/", 1)

    # Place the two cells
    start, end = section(lines, "COMPONENTS")
    placed = {}
    for first, last, text in statements(lines, start, end):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    for cell in (source_cell, target_cell):
        if escape(cell) not in placed:
            raise Failure(f"no placed cell {cell} in {args.layout}")
    source = placed[escape(source_cell)]
    target = placed[escape(target_cell)]
    for cell, (master, origin, orient) in ((source_cell, source), (target_cell, target)):
        note(f"cell {cell}: {master} at ({origin[0] / units:.3f}, {origin[1] / units:.3f}) um, {orient}")
    source_rects = [place(rect, macros[source[0]]["size"], source[1], source[2])
                    for rect in macros[source[0]]["pins"].get(source_pin, [])]
    target_rects = [place(rect, macros[target[0]]["size"], target[1], target[2])
                    for rect in macros[target[0]]["pins"].get(target_pin, [])]
    if not source_rects or not target_rects:
        raise Failure(f"{source[0]} has no pin {source_pin} or {target[0]} has no pin {target_pin}")

    # Find the two nets
    start, end = section(lines, "NETS")
    nets = statements(lines, start, end)
    source_key = f"( {escape(source_cell)} {source_pin} )"
    target_key = f"( {escape(target_cell)} {target_pin} )"
    moved = [net for net in nets if source_key in net[2]]
    if len(moved) != 1:
        raise Failure(f"{len(moved)} nets hold {args.source}")
    moved = moved[0]
    moved_name = moved[2].split()[1]
    parked = [net for net in nets if target_key in net[2]]
    if len(parked) > 1:
        raise Failure(f"{len(parked)} nets hold {args.target}")
    parked = parked[0] if parked else None
    note(f"net {moved_name} on {args.source}: {len(CONNECTION.findall(moved[2].split(' + ')[0])) - 1} pins")
    if parked:
        parked_name = parked[2].split()[1]
        if routing(parked[2]):
            raise Failure(f"{args.target} is on net {parked_name}, which is routed")
        note(f"net {parked_name} on {args.target} has no routing and takes {args.source}")
    else:
        note(f"{args.target} is on no net, so {args.source} is left on none")

    # Find the via that lands on the source pin
    elements = routing(moved[2])
    if not elements:
        raise Failure(f"net {moved_name} has no routing")
    landing = []
    for index, element in enumerate(elements):
        kind, rects, via, centre = shapes(element, rules, vias)
        if any(overlap(rect, pin) for rect in rects if rect[0] == "Metal1" for pin in source_rects):
            landing.append((index, kind, via, rects))
    if len(landing) != 1 or landing[0][1] != "via" or not landing[0][2][0].startswith("Via1"):
        raise Failure(f"net {moved_name} reaches {args.source} by {len(landing)} elements, not by one Via1 alone: "
                      + "; ".join(elements[index] for index, *_ in landing))
    landing_index, _, (landing_via, (xa, ya)), landing_rects = landing[0]
    note(f"removed: {landing_via} at ({xa / units:.3f}, {ya / units:.3f}) um on {args.source}")
    kept = [shapes(element, rules, vias) for index, element in enumerate(elements) if index != landing_index]
    if not any(rect[0] == "Metal2" and rect[1] <= xa <= rect[3] and rect[2] <= ya <= rect[4]
               for kind, rects, via, centre in kept for rect in rects):
        raise Failure(f"no Metal2 of net {moved_name} is left at the removed via")

    # Gather every other shape near the two cells
    margin = int(args.window * units)
    x_low = min(source[1][0], target[1][0]) - margin
    y_low = min(source[1][1], target[1][1]) - margin
    x_high = max(source[1][0] + macros[source[0]]["size"][0], target[1][0] + macros[target[0]]["size"][0]) + margin
    y_high = max(source[1][1] + macros[source[0]]["size"][1], target[1][1] + macros[target[0]]["size"][1]) + margin

    def near(rect):
        return rect[0] in LAYERS and rect[1] < x_high and rect[3] > x_low and rect[2] < y_high and rect[4] > y_low

    foreign, skipped = [], 0
    for name, (master, origin, orient) in placed.items():
        if not (x_low - 100 * units < origin[0] < x_high and y_low - 100 * units < origin[1] < y_high):
            continue
        view = macros.get(master)
        if not view:
            continue
        for pin, rects in view["pins"].items():
            if name == escape(target_cell) and pin == target_pin:
                continue
            foreign += [(rect, f"{name}/{pin}") for rect in (place(rect, view["size"], origin, orient)
                                                               for rect in rects) if near(rect)]
        foreign += [(rect, f"{name} obstruction") for rect in (place(rect, view["size"], origin, orient)
                                                              for rect in view["obs"]) if near(rect)]
    for section_name in ("SPECIALNETS", "NETS"):
        start, end = section(lines, section_name)
        for first, last, text in statements(lines, start, end):
            name = text.split()[1]
            if name == moved_name and section_name == "NETS":
                continue
            if not re.search(r"\( -?\d+ -?\d+", text):
                continue
            for element in routing(text):
                if " + SHAPE " in element or section_name == "SPECIALNETS":
                    element = re.sub(r" \+ SHAPE \w+", "", element)
                try:
                    _, rects, _, _ = shapes(element, rules, vias)
                except Failure:
                    if section_name == "NETS":
                        raise
                    skipped += 1
                    continue
                foreign += [(rect, f"net {name}") for rect in rects if near(rect)]
    note(f"window: {x_low / units:.3f} {y_low / units:.3f} {x_high / units:.3f} {y_high / units:.3f}")
    log(f"{len(foreign)} shapes of other nets and cells lie within {args.window} um of the two cells")
    if skipped:
        note(f"note: {skipped} special-net elements were not read, which the router's check covers")

    def clash(rects):
        """The first other shape that a new rectangle overlaps or comes too close to"""
        for rect in rects:
            for other, owner in foreign:
                if other[0] != rect[0]:
                    continue
                distance, required = spacing(rect[0], rect, other, rules)
                if overlap(rect, other) or distance < required:
                    return rect[0], owner, distance / units, required / units
        return None

    def wire_rect(layer, a, b):
        half = rules[layer]["width"] // 2
        return (layer, min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)

    def via_rects(via, point):
        x, y = point
        return [(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in vias[via]]

    # Try short Metal2 paths to a Via1 on the target pin
    candidates = []
    for pin in target_rects:
        if pin[0] != "Metal1":
            continue
        for via in ("Via1_YY", "Via1_XY", "Via1_YX", "Via1_XX"):
            pad = next(rect for rect in vias[via] if rect[0] == "Metal1")
            xs = range(-(-(pin[1] - pad[1]) // 5) * 5, pin[3] - pad[3] + 1, 5)
            ys = range(-(-(pin[2] - pad[2]) // 5) * 5, pin[4] - pad[4] + 1, 5)
            # Take the removed via's own row or column where the pin allows it, so that the wire has no jog
            columns = sorted(xs, key=lambda x: abs(x - (pin[1] + pin[3]) // 2))[:3] + ([xa] if xa in xs else [])
            rows = (list(ys)[::10] + [ys[-1]] + ([ya] if ya in ys else [])) if ys else []
            for xb in columns:
                for yb in rows:
                    corners = [(xa, yb), (xb, ya)] if xa != xb and ya != yb else [(xa, ya)]
                    for corner in corners:
                        steps = [("wire", "Metal2", a, b) for a, b in (((xa, ya), corner), (corner, (xb, yb)))
                                 if a != b] + [("via", via, "Metal1", (xb, yb))]
                        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for kind, layer, a, b in steps[:-1])
                        candidates.append((len(steps), length, steps))
    candidates.sort(key=lambda candidate: candidate[:2])
    log(f"{len(candidates)} Metal2 paths to try")

    def step_rects(steps):
        rects = []
        for kind, name, a, b in steps:
            rects += [wire_rect(name, a, b)] if kind == "wire" else via_rects(name, b)
        return rects

    chosen, refused, last = None, 0, None
    for count, length, steps in candidates:
        last = clash(step_rects(steps))
        if last:
            refused += 1
            continue
        chosen = steps
        break
    if chosen:
        note(f"method: a Metal2 path from the removed via, {refused} shorter paths refused as too close to others")
    else:
        note(f"method: every one of {len(candidates)} Metal2 paths comes too close to another shape (the last: "
             f"{last[0]} at {last[2]:.3f} um from {last[1]}, {last[3]:.3f} um needed), so a path is searched on the "
             f"routing tracks of Metal1 to Metal3")
        chosen = search(lines, target_rects, kept, rules, vias, clash, wire_rect, via_rects,
                        (x_low + units, y_low + units, x_high - units, y_high - units), log)
    if not chosen:
        raise Failure(f"no path on Metal1 to Metal3 reaches {args.target} from net {moved_name} in the window")
    rects = step_rects(chosen)
    for kind, name, a, b in chosen:
        if kind == "wire":
            note(f"added: {name} wire from ({a[0] / units:.3f}, {a[1] / units:.3f}) to ({b[0] / units:.3f}, "
                 f"{b[1] / units:.3f}) um, {(abs(a[0] - b[0]) + abs(a[1] - b[1])) / units:.3f} um between centres")
        else:
            note(f"added: {name} at ({b[0] / units:.3f}, {b[1] / units:.3f}) um")
    clearance = {}
    for rect in rects:
        for other, owner in foreign:
            if other[0] == rect[0] and not overlap(rect, other):
                distance = gap(rect, other)[0] / units
                if rect[0] not in clearance or distance < clearance[rect[0]][0]:
                    clearance[rect[0]] = (distance, owner, other)
    for layer, (distance, owner, other) in sorted(clearance.items()):
        note(f"nearest other shape on {layer}: {distance:.3f} um, {owner}, rectangle {' '.join(map(str, other[1:]))}")

    # Rewrite the two nets
    text = lines[moved[0]:moved[1] + 1]
    body = [line for line in text if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
    routed = [line for line in text if re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
    if len(routed) != len(elements):
        raise Failure(f"net {moved_name}: {len(routed)} routing lines for {len(elements)} elements")
    routed[-1] = re.sub(r"\s*;\s*$", "", routed[-1])
    del routed[landing_index]
    routed[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", routed[0])
    indent = re.match(r"^(\s*)", routed[-1]).group(1)
    added = []
    for kind, name, a, b in chosen:
        if kind == "via":
            added.append(f"{indent}NEW {a} ( {b[0]} {b[1]} ) {name}")
        elif a[0] == b[0]:
            added.append(f"{indent}NEW {name} ( {a[0]} {a[1]} ) ( * {b[1]} )")
        else:
            added.append(f"{indent}NEW {name} ( {a[0]} {a[1]} ) ( {b[0]} * )")
    for line in added:
        note(f"def: {line.strip()}")
    routed += added
    routed[-1] += " ;"
    body = [line.replace(source_key, target_key) for line in body]
    changed = {moved[0]: body + routed}
    removed = set(range(moved[0], moved[1] + 1))
    if parked:
        changed[parked[0]] = [line.replace(target_key, source_key) for line in lines[parked[0]:parked[1] + 1]]
        removed |= set(range(parked[0], parked[1] + 1))
    output = []
    for number, line in enumerate(lines):
        if number in changed:
            output += changed[number]
        elif number not in removed:
            output.append(line)
    with open(args.out, "w") as out:
        out.write("\n".join(output))
    note(f"wrote {args.out}")

    # Check that nothing else changed
    with open(args.out) as file:
        written = file.read().split("\n")
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        before, after = section(lines, name), section(written, name)
        if lines[before[0]:before[1]] != written[after[0]:after[1]]:
            raise Failure(f"{name} differ between {args.layout} and {args.out}")
    before = {text.split()[1]: text for first, last, text in statements(lines, *section(lines, "NETS"))}
    after = {text.split()[1]: text for first, last, text in statements(written, *section(written, "NETS"))}
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    expected = sorted([moved_name] + ([parked_name] if parked else []))
    if differ != expected:
        raise Failure(f"the nets that differ are {', '.join(differ)}, not {', '.join(expected)}")
    if target_key not in after[moved_name] or source_key in after[moved_name]:
        raise Failure(f"net {moved_name} in {args.out} does not hold {args.target} in place of {args.source}")
    note(f"checked: only net{'s' if parked else ''} {', '.join(expected)} differ, and no cell or special net")

    # Check that the net's shapes join its pins
    joined = [shapes(element, rules, vias)[1] for element in routing(after[moved_name])]
    pieces = [rect for rects in joined for rect in rects]
    pins = []
    for cell, pin in CONNECTION.findall(after[moved_name].split(" + ")[0]):
        if cell == "PIN":
            note(f"note: the port {pin} of net {moved_name} is not traced")
            continue
        master, origin, orient = placed[cell]
        pins.append((f"{cell}/{pin}", [place(rect, macros[master]["size"], origin, orient)
                                      for rect in macros[master]["pins"].get(pin, [])]))

    def touch(first, second):
        if first[0] == second[0] or {first[0], second[0]} in ({"Via1", "Metal1"}, {"Via1", "Metal2"},
                                                             {"Via2", "Metal2"}, {"Via2", "Metal3"},
                                                             {"Via3", "Metal3"}, {"Via3", "Metal4"},
                                                             {"Via4", "Metal4"}, {"Via4", "Metal5"}):
            return first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]
        return False

    # Join touching shapes, each pin counting as one more node
    group = list(range(len(pieces) + len(pins)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if touch(pieces[first], pieces[second]):
                group[root(first)] = root(second)
    for number, (name, rects) in enumerate(pins):
        touching = [index for index, piece in enumerate(pieces) if any(touch(piece, rect) for rect in rects)]
        if not touching:
            raise Failure(f"no shape of net {moved_name} touches {name}")
        for index in touching:
            group[root(len(pieces) + number)] = root(index)
    if len({root(len(pieces) + number) for number in range(len(pins))}) > 1:
        raise Failure(f"the shapes of net {moved_name} do not join all of its pins")
    if any(touch(piece, rect) for piece in pieces for rect in source_rects):
        raise Failure(f"a shape of net {moved_name} still touches {args.source}")
    note(f"checked: the shapes of net {moved_name} join its {len(pins)} pins, and none touches {args.source}")
    note(f"took {time.time() - started:.1f} s")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL metal trial: {failure}")
        sys.exit(1)
