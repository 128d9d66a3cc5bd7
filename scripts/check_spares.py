#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_box, read_settings, read_used_spares  # noqa: E402

# Cells of a cluster
CLUSTER = {
    "inv": ("sg13g2_inv_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "flop": ("sg13g2_sdfrbp_1", 1),
    "tielo": ("sg13g2_tielo", 4),
    "tiehi": ("sg13g2_tiehi", 1),
}
CLUSTER_CELLS = sum(count for master, count in CLUSTER.values())
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
TIE_LOADS = 8
FLOP_HELD_PINS = ("CLK", "SCE", "SCD")

# Budgets of the specification
CLUSTER_PITCH_UM = 200.0
REACH_UM = 250.0
SPARE_SHARE_PCT = (2.0, 3.0)
REVISION_CELLS = 60
UTILIZATION_RISE_PCT = 1.0

# Budgets of release 1.3.1
USED_SPARES = 20
USED_CLUSTERS = 4

# Revision unit
METAL_BITS = 4
METAL_CELL = "u_revision.g_metal[{bit}].u_metal_tie.u_{side}"
REVISION_PREFIXES = ("u_revision.", "eco.revision.")
METAL_SIDES = {"low": (TIE_LOW, "L_LO"), "high": (TIE_HIGH, "L_HI")}
PAIR_GAP_SITES = 3

SPARE_NAME = re.compile(r"spare_(\d+)_(.+)$")
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$")
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                      "EEQMASTER", "PROPERTY", "MASKSHIFT"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY",
                "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
                "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAMODEL", "MASK", "SPACING", "DESIGNRULEWIDTH"}
LINE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                   "ROW", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS",
                    "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "COMPONENTMASKSHIFT"}
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
OPEN_SECTION = re.compile(r"(\w+)(?: (\d+))? ;$")


class DefError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Lef:
    """Sizes, classes and signal pin directions of the kit's cells and macros."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)
        for path in paths:
            master = pin = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        master, pin = words[1], None
                    elif words[0] == "END" and len(words) > 1 and words[1] == master:
                        master = None
                    elif master and words[0] == "SIZE":
                        self.sizes[master] = (float(words[1]), float(words[3]))
                    elif master and words[0] == "CLASS" and pin is None:
                        self.classes[master] = " ".join(word for word in words[1:] if word != ";")
                    elif master and words[0] == "PIN":
                        pin = words[1]
                    elif master and pin and words[0] == "DIRECTION":
                        self.directions[master][pin] = words[1]
                    elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        self.directions[master].pop(pin, None)
                    elif master and pin and words[:2] == ["END", pin]:
                        pin = None

    def inputs(self, master):
        return sorted(pin for pin, direction in self.directions[master].items() if direction == "INPUT")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.directions[master].items() if direction == "OUTPUT")

    def physical_only(self, master):
        return self.classes.get(master, "") in ("CORE SPACER", "CORE WELLTAP")

    def standard(self, master):
        return self.classes.get(master, "").startswith("CORE")


class Layout:
    """Components, pins and nets of a DEF, in microns, read strictly."""

    def __init__(self, path, nets=True):
        print(f"reading {path}", flush=True)
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.problems = []
        self.keep_nets = nets
        with open(path) as def_file:
            lines = def_file.read().split("\n")
        found = set()
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("#"):
                continue
            keyword = line.split()[0]
            if keyword == "END" and line == "END DESIGN":
                found.add("END DESIGN")
                break
            if keyword in LINE_STATEMENTS:
                self.read_line(line, index)
                found.add(keyword)
                continue
            match = OPEN_SECTION.match(line)
            if match and (keyword in SKIPPED_SECTIONS or keyword in READ_SECTIONS):
                body = []
                while index < len(lines) and lines[index].strip() != f"END {keyword}":
                    body.append(lines[index])
                    index += 1
                if index >= len(lines):
                    raise DefError(f"{path}: no END {keyword}")
                first = index - len(body) + 1
                index += 1
                found.add(keyword)
                if keyword in READ_SECTIONS:
                    getattr(self, f"read_{keyword.lower()}")("\n".join(body), first)
                continue
            self.problems.append(f"line {index}: {line[:60]}")
        missing = [name for name in ("UNITS", "DIEAREA", "ROW") + READ_SECTIONS + ("END DESIGN",) if name not in found]
        if missing:
            raise DefError(f"{path}: missing {', '.join(missing)}")
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != "PIN" and inst not in self.components:
                    self.problems.append(f"net {net} connects {inst} {pin}, which is no component")
        print(f"{len(self.components)} components, {len(self.pins)} pins, {len(self.nets)} nets", flush=True)

    def read_line(self, line, number):
        words = line.split()
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                self.problems.append(f"line {number}: {line[:60]}")
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4 or self.units is None:
                self.problems.append(f"line {number}: {line[:60]}")
            else:
                self.die = [value / self.units for value in values]

    def statements(self, body, first):
        # Each statement starts with a dash and ends with a semicolon
        line = first
        for text in body.split(";"):
            start = line + text[:len(text) - len(text.lstrip())].count("\n")
            line += text.count("\n")
            text = " ".join(text.split())
            if not text:
                continue
            if not text.startswith("- "):
                self.problems.append(f"line {start}: {text[:60]}")
                continue
            yield text, start

    def read_components(self, body, first):
        for text, line in self.statements(body, first):
            words = text.split(" + ")
            head = words[0].split()
            if len(head) != 3:
                self.problems.append(f"line {line}: {text[:60]}")
                continue
            name, master = plain(head[1]), head[2]
            place = None
            for part in words[1:]:
                keyword = part.split()[0]
                if keyword not in COMPONENT_KEYWORDS:
                    self.problems.append(f"line {line}: {part[:60]}")
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    match = PLACEMENT.match(part)
                    if not match:
                        self.problems.append(f"line {line}: {part[:60]}")
                    else:
                        place = (match.group(1), int(match.group(2)) / self.units,
                                 int(match.group(3)) / self.units, match.group(4))
            if name in self.components:
                self.problems.append(f"line {line}: component {name} again")
            self.components[name] = (master, place)

    def read_pins(self, body, first):
        for text, line in self.statements(body, first):
            parts = text.split(" + ")
            head = parts[0].split()
            keywords = [part.split()[0] for part in parts[1:]]
            if len(head) != 2 or "NET" not in keywords or not set(keywords) <= PIN_KEYWORDS:
                self.problems.append(f"line {line}: {text[:60]}")
                continue
            self.pins[plain(head[1])] = plain(parts[1 + keywords.index("NET")].split()[1])

    def read_nets(self, body, first):
        for text, line in self.statements(body, first):
            head, plus, rest = text.partition(" + ")
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            leftover = re.sub(r"\( \S+ \S+ \)", " ", head).split()
            keywords = set(re.findall(r"(?:^|\s)\+ (\S+)", plus + rest))
            if len(leftover) != 2 or not keywords <= NET_KEYWORDS:
                self.problems.append(f"line {line}: {text[:60]}")
                continue
            if not self.keep_nets:
                continue
            net = plain(leftover[1])
            pins = [(plain(inst), plain(pin)) for inst, pin in connections]
            self.nets[net] = pins
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def others(self, inst, pin):
        """Every other pin on the net of a cell's pin."""
        net = self.net_of.get((inst, pin))
        return [item for item in self.nets.get(net, []) if item != (inst, pin)]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, group, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {group}: {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def listing(items, limit=4):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def expected_names(cluster):
    names = {}
    for kind, (master, count) in CLUSTER.items():
        for index in range(count):
            names[f"spare_{cluster}_{kind}" + (f"_{index}" if count > 1 else "")] = master
    return names


def cell_box(layout, lef, name):
    master, place = layout.components[name]
    status, x, y, orient = place
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def placed_cells(layout, lef):
    return [name for name, (master, place) in layout.components.items()
            if place and lef.standard(master) and not lef.physical_only(master)]


def utilization(layout, lef, settings):
    """Standard cells and macros over the core, fillers left out, as the sign-off gives it."""
    area = 0.0
    for name, (master, place) in layout.components.items():
        if place and not lef.physical_only(master):
            width, height = lef.sizes[master]
            area += width * height
    x0, y0, x1, y1 = core_box(layout, settings)
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def check_clusters(report, layout, lef, settings):
    spares = {name: master for name, (master, place) in layout.components.items() if name.startswith("spare_")}
    clusters = defaultdict(dict)
    strays = []
    for name, master in spares.items():
        match = SPARE_NAME.match(name)
        if match and len(match.group(1)) >= 2:
            clusters[match.group(1)][name] = master
        else:
            strays.append(name)

    # Count the clusters against the fewest grid points that the pitch allows
    x0, y0, x1, y1 = core_box(layout, settings)
    columns = math.ceil((x1 - x0) / CLUSTER_PITCH_UM - 1e-9)
    lines = math.ceil((y1 - y0) / CLUSTER_PITCH_UM - 1e-9)
    numbers = sorted(int(cluster) for cluster in clusters)
    detail = (f"{len(numbers)} clusters, at least {columns} by {lines} for a pitch of at most "
              f"{CLUSTER_PITCH_UM:.0f} um over the core of {x1 - x0:.1f} by {y1 - y0:.1f} um")
    if numbers:
        missing = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
        detail += f", numbered {min(clusters, key=int)} to {max(clusters, key=int)}"
        if missing:
            detail += f", {len(missing)} missing: {listing(missing)}"
        report.check("clusters", "count", numbers[0] in (0, 1) and not missing and len(numbers) >= columns * lines,
                     detail)
    else:
        report.check("clusters", "count", False, detail + ", no spare cells")

    # Compare each cluster with its cell list
    wrong = []
    for cluster, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        wanted = expected_names(cluster)
        absent = sorted(set(wanted) - set(cells))
        extra = sorted(set(cells) - set(wanted))
        masters = sorted(name for name in set(wanted) & set(cells) if cells[name] != wanted[name])
        faults = []
        if absent:
            faults.append(f"no {listing(absent, 2)}")
        if extra:
            faults.append(f"extra {listing(extra, 2)}")
        if masters:
            faults.append(f"other master on {listing(masters, 2)}")
        if faults:
            wrong.append(f"{cluster} ({', '.join(faults)})")
    kinds = Counter()
    for cells in clusters.values():
        for name in cells:
            kind = re.sub(r"_\d+$", "", SPARE_NAME.match(name).group(2))
            kinds[kind] += 1
    print("spares by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in CLUSTER), flush=True)
    detail = (f"{len(spares)} spares, {len(clusters) - len(wrong)} of {len(clusters)} clusters with exactly "
              f"their {CLUSTER_CELLS} cells")
    if wrong:
        detail += f"; {listing(wrong, 3)}"
    if strays:
        detail += f"; not named spare_<cluster>_<kind>: {listing(sorted(strays), 3)}"
    report.check("clusters", "contents", bool(clusters) and not wrong and not strays, detail)

    unfixed = sorted(name for name in spares if (layout.components[name][1] or ("UNPLACED",))[0] != "FIXED")
    report.check("clusters", "spares fixed", bool(spares) and not unfixed,
                 f"{len(spares) - len(unfixed)} of {len(spares)} FIXED" +
                 (f", not: {listing(unfixed, 3)}" if unfixed else ""))
    return clusters


def check_ties(report, layout, lef, clusters, listed=frozenset()):
    inputs = 0
    untied = []
    apart = 0
    tie_loads = {}
    for cluster, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        own_ties = {name for name, master in cells.items() if master == TIE_LOW}
        for name in sorted(own_ties):
            tie_loads[name] = len(layout.others(name, "L_LO"))
        for name, master in sorted(cells.items()):
            if TIE_CELL.match(master) or master not in lef.directions:
                continue
            if name in listed:
                apart += len(lef.inputs(master))
                continue
            for pin in lef.inputs(master):
                inputs += 1
                net = layout.net_of.get((name, pin))
                if net is None:
                    untied.append(f"{name} {pin} open")
                    continue
                drivers = [(inst, driver) for inst, driver in layout.nets[net]
                           if inst == "PIN" or driver in lef.outputs(layout.components[inst][0])]
                if len(drivers) != 1 or drivers[0][0] not in own_ties:
                    source = listing(f"{inst} {driver}" for inst, driver in drivers) or "nothing"
                    untied.append(f"{name} {pin} on {net}, driven by {source}")
    report.check("ties", "spare inputs on their own cluster's tie-lows", inputs > 0 and not untied,
                 f"{inputs - len(untied)} of {inputs} inputs" +
                 (f", {apart} inputs of used spares apart" if listed else "") +
                 (f"; {listing(untied, 3)}" if untied else ""))
    heavy = sorted(name for name, count in tie_loads.items() if count > TIE_LOADS)
    spread = Counter(tie_loads.values())
    report.check("ties", f"at most {TIE_LOADS} loads a tie-low", bool(tie_loads) and not heavy,
                 f"{len(tie_loads)} tie-lows, loads " +
                 ", ".join(f"{count}: {spread[count]}" for count in sorted(spread)) +
                 (f"; over: {listing(heavy, 3)}" if heavy else ""))


def check_outputs(report, layout, lef, clusters, listed=frozenset()):
    outputs = 0
    loaded = []
    for cells in clusters.values():
        for name, master in sorted(cells.items()):
            if master == TIE_LOW or master not in lef.directions or name in listed:
                continue
            for pin in lef.outputs(master):
                outputs += 1
                reached = layout.others(name, pin)
                if reached:
                    loaded.append(f"{name} {pin} drives {listing(f'{inst} {load}' for inst, load in reached)}")
    report.check("outputs", "spare outputs unloaded", outputs > 0 and not loaded,
                 f"{outputs - len(loaded)} of {outputs} outputs" +
                 (f", {len(listed)} used spares apart" if listed else "") +
                 (f"; {listing(loaded, 3)}" if loaded else ""))

    # Keep the spare flops off the clock trees and chains
    flops = [(cluster, name) for cluster, cells in clusters.items()
             for name, master in cells.items() if master == CLUSTER["flop"][0] and name not in listed]
    held = []
    for cluster, name in sorted(flops):
        for pin in FLOP_HELD_PINS:
            net = layout.net_of.get((name, pin))
            ties = [inst for inst, driver in layout.nets.get(net, [])
                    if driver == "L_LO" and clusters[cluster].get(inst) == TIE_LOW]
            if not ties:
                held.append(f"{name} {pin} on {net or 'no net'}")
        if layout.others(name, "Q") or layout.others(name, "Q_N"):
            held.append(f"{name} output loaded")
    used_flops = sum(1 for cells in clusters.values() for name, master in cells.items()
                     if master == CLUSTER["flop"][0] and name in listed)
    report.check("outputs", "spare flops off clocks and chains", bool(flops) and not held,
                 f"{len(flops)} flops with CLK, SCE and SCD on tie-lows and outputs unloaded" +
                 (f", {used_flops} used spare flops apart" if listed else "") +
                 (f"; not: {listing(held, 3)}" if held else ""))


def spare_uses(layout, lef, clusters):
    """What puts each spare to use: an input off its cluster's tie-lows, or an output that drives a cell."""
    uses = {}
    for cluster, cells in clusters.items():
        own_ties = {name for name, master in cells.items() if master == TIE_LOW}
        for name, master in cells.items():
            found = []
            if master == TIE_LOW:
                # A tie-low is used once it drives a cell other than a spare
                loads = [f"{inst} {pin}" for inst, pin in layout.others(name, "L_LO") if not inst.startswith("spare_")]
                if loads:
                    found.append(f"L_LO drives {listing(loads, 2)}")
                uses[name] = found
                continue
            for pin in lef.inputs(master):
                net = layout.net_of.get((name, pin))
                if net is None:
                    found.append(f"{pin} open")
                    continue
                drivers = [inst for inst, driver in layout.nets[net]
                           if inst == "PIN" or driver in lef.outputs(layout.components[inst][0])]
                if len(drivers) != 1 or drivers[0] not in own_ties:
                    found.append(f"{pin} on {net}")
            for pin in lef.outputs(master):
                reached = layout.others(name, pin)
                if reached:
                    found.append(f"{pin} drives {listing((f'{inst} {load}' for inst, load in reached), 2)}")
            uses[name] = found
    return uses


def check_used(report, layout, lef, clusters, used):
    spares = {name: master for cells in clusters.values() for name, master in cells.items()}
    uses = spare_uses(layout, lef, clusters)

    # Compare the table with the layout
    wrong = []
    for name, (master, cluster, use) in sorted(used.items()):
        if name not in spares:
            wrong.append(f"{name} not a spare of the layout")
        elif spares[name] != master:
            wrong.append(f"{name} is {spares[name]}, listed as {master}")
    report.check("used", "listed spares in the layout", not wrong,
                 f"{len(used) - len(wrong)} of {len(used)} listed spares with their masters" +
                 (f"; {listing(wrong, 3)}" if wrong else ""))
    taken = sorted(name for name, found in uses.items() if found)
    unlisted = [name for name in taken if name not in used]
    report.check("used", "every used spare listed", not unlisted,
                 f"{len(taken)} used spares, {len(taken) - len(unlisted)} listed" +
                 (f"; not listed: {listing((f'{name} ({uses[name][0]})' for name in unlisted), 3)}"
                  if unlisted else ""))
    idle = sorted(name for name in used if name in spares and not uses[name])
    report.check("used", "every listed spare used", not idle,
                 f"{len(used) - len(idle)} of {len(used)} listed spares with an input off the ties or a loaded "
                 f"output" + (f"; unused: {listing(idle, 3)}" if idle else ""))

    # Check that each used spare flop has left its ties
    # A spare flop joins a chain and leaves reset only with its clock, reset, scan data and scan enable moved
    # together with its data pin.
    flops = sorted(name for name in used if spares.get(name) == CLUSTER["flop"][0])
    tied = []
    for name in flops:
        for pin in lef.inputs(spares[name]):
            net = layout.net_of.get((name, pin))
            ties = [inst for inst, driver in layout.nets.get(net, []) if driver == "L_LO"]
            if net is None:
                tied.append(f"{name} {pin} open")
            elif ties:
                tied.append(f"{name} {pin} on {net} from {ties[0]}")
    report.check("used", "used spare flops off the tie-lows", not tied,
                 f"{len(flops)} used spare flops, every input moved" if not tied else listing(tied, 3))

    # Count the used spares and their clusters
    counted = sorted(set(taken) | set(used))
    by_cluster = Counter(SPARE_NAME.match(name).group(1) for name in counted if SPARE_NAME.match(name))
    report.check("budgets", f"at most {USED_SPARES} used spares from at most {USED_CLUSTERS} clusters",
                 len(counted) <= USED_SPARES and len(by_cluster) <= USED_CLUSTERS,
                 f"{len(counted)} used spares from {len(by_cluster)} clusters: " +
                 (", ".join(f"{count} in cluster {cluster}" for cluster, count in sorted(by_cluster.items())) or "none"))


def check_metal(report, layout, lef, metal, site_width):
    for bit in range(METAL_BITS):
        want = "high" if metal >> bit & 1 else "low"
        faults = []
        cells = {}
        for side, (master, pin) in METAL_SIDES.items():
            name = METAL_CELL.format(bit=bit, side=side)
            if name not in layout.components:
                faults.append(f"u_{side} missing")
            elif layout.components[name][0] != master:
                faults.append(f"u_{side} is {layout.components[name][0]}")
            elif not layout.components[name][1]:
                faults.append(f"u_{side} unplaced")
            else:
                cells[side] = (name, pin)
        if faults:
            report.check("metal", f"bit {bit}", False, ", ".join(faults))
            continue
        loaded = {side: layout.others(name, pin) for side, (name, pin) in cells.items()}
        used = [side for side in METAL_SIDES if loaded[side]]
        if len(used) == 1:
            side = used[0]
            other = "high" if side == "low" else "low"
            net = layout.net_of[cells[side]]
            detail = f"net {net} on u_{side}, u_{other} {cells[other][1]} unconnected"
            if side != want:
                faults.append(f"METAL {metal} wants u_{want}")
        else:
            detail = "bit net on " + (" and ".join(f"u_{side}" for side in used) or "neither cell")
            faults.append("one cell must carry the net")
        low = cell_box(layout, lef, cells["low"][0])
        high = cell_box(layout, lef, cells["high"][0])
        gap = round(max(low[0], high[0]) - min(low[2], high[2]), 3) + 0.0
        same_row = abs(low[1] - high[1]) < 0.001
        detail += f", {'same row' if same_row else 'different rows'}, {gap:.2f} um apart"
        if not same_row or gap < -0.001 or gap > PAIR_GAP_SITES * site_width + 0.001:
            faults.append(f"not side by side within {PAIR_GAP_SITES} sites")
        report.check("metal", f"bit {bit}", not faults, detail + ("; " + "; ".join(faults) if faults else ""))


def cluster_centres(layout, lef, clusters):
    """Centre of the box around each cluster's placed cells."""
    centres = {}
    for cluster, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        boxes = [cell_box(layout, lef, name) for name in cells if layout.components[name][1]]
        if boxes:
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            print(f"cluster {cluster}: {len(cells)} cells, {len(boxes)} placed, centre "
                  f"{centres[cluster][0]:.1f} {centres[cluster][1]:.1f} um", flush=True)
        else:
            print(f"cluster {cluster}: {len(cells)} cells, none placed", flush=True)
    return centres


def check_reach(report, layout, lef, centres):
    if not centres:
        report.check("budgets", f"spare reach within {REACH_UM:.0f} um", False, "no placed cluster")
        return
    points = list(centres.items())
    worst = (-1.0, None, None)
    for name, (master, place) in layout.components.items():
        if (not place or name.startswith("spare_") or not lef.standard(master) or lef.physical_only(master)
                or TIE_CELL.match(master)):
            continue
        x0, y0, x1, y1 = cell_box(layout, lef, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in points)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance, name, cluster = worst
    report.check("budgets", f"spare reach within {REACH_UM:.0f} um", distance <= REACH_UM,
                 f"worst {name} ({layout.components[name][0]}), {distance:.1f} um from cluster {cluster}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells, the METAL ties and their budgets in a layout.")
    parser.add_argument("layout", help="DEF of the release with spares")
    parser.add_argument("--previous", required=True, help="DEF of the release before, for the budgets")
    parser.add_argument("--metal", type=lambda text: int(text, 0), default=0, help="METAL field that the ties give")
    parser.add_argument("--used-spares", help="table of the spares that a metal-only ECO uses")
    args = parser.parse_args()

    settings = read_settings()
    lef = Lef(settings["lef_files"])
    site_width = lef.sizes[settings["site"]][0]
    try:
        layout = Layout(args.layout)
        previous = Layout(args.previous, nets=False)
    except (DefError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL spare check: a layout could not be read")
        return 1
    unknown = sorted({master for master, place in layout.components.values() if master not in lef.sizes} |
                     {master for master, place in previous.components.values() if master not in lef.sizes})
    report = Report()
    for source in (layout, previous):
        for problem in source.problems[:10]:
            print(f"error: {source.path}: {problem}")
        report.check("read", source.path, not source.problems,
                     f"{len(source.problems)} statements not read" if source.problems else "every statement read")
    report.check("read", "masters in the LEF", not unknown, listing(unknown) if unknown else "all known")
    if unknown:
        print(f"{report.passed} passed, {report.failed} failed")
        print("FAIL spare check: masters without a size")
        return 1

    # Read the table of used spares
    used = None
    if args.used_spares:
        print(f"reading {args.used_spares}", flush=True)
        try:
            used = read_used_spares(args.used_spares)
        except (OSError, ValueError) as error:
            report.check("read", args.used_spares, False, str(error))
            print(f"{report.passed} passed, {report.failed} failed")
            print("FAIL spare check: the table of used spares could not be read")
            return 1
        report.check("read", args.used_spares, True, f"{len(used)} used spares listed")

    clusters = check_clusters(report, layout, lef, settings)
    listed = frozenset(used or ())
    check_ties(report, layout, lef, clusters, listed)
    check_outputs(report, layout, lef, clusters, listed)
    if used is not None:
        check_used(report, layout, lef, clusters, used)
    check_metal(report, layout, lef, args.metal, site_width)
    check_reach(report, layout, lef, cluster_centres(layout, lef, clusters))

    # Count the spares against the cells of the release before
    # Placed cells are the standard cells with a place, fillers and decaps left out, as the sign-off counts them.
    before = len(placed_cells(previous, lef))
    spares = sum(len(cells) for cells in clusters.values())
    share = 100.0 * spares / before if before else 0.0
    low, high = SPARE_SHARE_PCT
    report.check("budgets", f"spares {low:.0f} to {high:.0f}% of the placed cells before", low <= share <= high,
                 f"{spares} spares, {share:.2f}% of {before} placed cells (standard cells with a place, fillers "
                 f"left out)")

    # List the revision unit's cells apart from the repairs' buffers
    added = sorted(name for name, (master, place) in layout.components.items()
                   if name not in previous.components and not name.startswith("spare_")
                   and not lef.physical_only(master))
    new = [name for name in added if name.startswith(REVISION_PREFIXES)]
    repairs = [name for name in added if not name.startswith(REVISION_PREFIXES)]
    by_master = Counter(layout.components[name][0] for name in new)
    for name in new:
        print(f"  new cell {name} {layout.components[name][0]}")
    repair_masters = Counter(layout.components[name][0] for name in repairs)
    print(f"note: {len(repairs)} other new cells, the repairs' buffers and inverters: "
          + (", ".join(f"{master} {count}" for master, count in sorted(repair_masters.items())) or "none"))
    gone = [name for name, (master, place) in previous.components.items()
            if name not in layout.components and not lef.physical_only(master)]
    if gone:
        print(f"note: {len(gone)} cells of the release before are gone, first {listing(sorted(gone), 3)}")
    report.check("budgets", f"revision unit at most {REVISION_CELLS} cells", bool(new) and len(new) <= REVISION_CELLS,
                 f"{len(new)} new cells: " + (", ".join(f"{master} {count}" for master, count in
                                                        sorted(by_master.items())) or "none"))

    # Compare the utilization with the release before
    after = utilization(layout, lef, settings)
    earlier = utilization(previous, lef, settings)
    report.check("budgets", f"utilization at most {UTILIZATION_RISE_PCT:.1f} point above before",
                 after - earlier <= UTILIZATION_RISE_PCT,
                 f"{earlier:.2f}% to {after:.2f}%, {after - earlier:+.2f} points")

    print(f"{report.passed} passed, {report.failed} failed")
    print(f"{'FAIL' if report.failed else 'PASS'} spare check")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL spare check: the check crashed")
        sys.exit(1)
