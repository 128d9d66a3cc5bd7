# Layout cells by kind and unit

import collections
import os
import re
import subprocess
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = ["combinational", "flops", "lockup latches", "clock gates", "tie cells", "hold buffers",
         "clock-tree buffers", "port buffers", "repair buffers", "antenna diodes", "SRAM macros"]

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
DIODE = re.compile(r"sg13g2_antenna")
DELAY = re.compile(r"sg13g2_dlygate")
LOCKUP_NAME = re.compile(r"scan_lockup_\d+$")
DIODE_NAME = re.compile(r"ANTENNA_")
TREE_NAME = re.compile(r"(clkbuf|clkinv|delaybuf)_|clkload\d")
HOLD_NAME = re.compile(r"hold\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$|scan_out_buffer_\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length|repeater)\d+$")

# Pins that carry no data between units
CONTROL_PINS = {"CLK", "SCE", "SCD", "GATE_N", "A_CLK", "A_BIST_CLK"}

SETTINGS_SCRIPT = r"""
source [lindex $argv 0]
puts [join $lef_files \n]
"""


def log(message):
    print(message, flush=True)


def unescape(name):
    return name.replace("\\", "")


def lef_files():
    result = subprocess.run(["tclsh", "/dev/stdin", os.path.join(ROOT, "flow", "settings.tcl")],
                            input=SETTINGS_SCRIPT, capture_output=True, text=True, check=False)
    if result.returncode:
        raise SystemExit(f"flow settings unreadable: {result.stderr.strip()}")
    return result.stdout.split()


class Master:
    def __init__(self, name):
        self.name = name
        self.kind_class = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        log(f"reading {path}")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master.kind_class is None:
                    master.kind_class = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    missing = [name for name, master in masters.items() if master.width is None]
    if missing:
        raise SystemExit(f"no size in the LEF views for {', '.join(missing[:5])}")
    return masters


class Instance:
    __slots__ = ("name", "master", "x", "y", "orient", "status", "kind", "unit", "how")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.kind = None
        self.unit = None
        self.how = None

    def box(self):
        width, height = self.master.width, self.master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Layout:
    """Instances, ports and nets of a DEF, in microns."""

    def __init__(self, path, masters, nets=True, wires=None):
        log(f"reading {path}")
        self.path = path
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.wires = collections.defaultdict(list)
        self.blockages = []
        section = None
        statement = []
        units = 1000.0
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(value / units for value in numbers[:4])
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") or (words[0] == "NETS" and nets):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "NETS":
                    self._net_line(words, units, wires)
                    continue
                statement += words
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self._component(statement, masters, units)
                elif section == "PINS":
                    self._port(statement, units)
                elif section == "BLOCKAGES":
                    self._blockage(statement, units)
                statement = []
        self.units = units
        log(f"  {len(self.instances)} instances, {len(self.ports)} ports, {len(self.nets)} nets")

    def _component(self, words, masters, units):
        name, master_name = words[1], words[2]
        if master_name not in masters:
            raise SystemExit(f"{self.path}: {name}: no LEF view of {master_name}")
        status, x, y, orient = None, 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    x = int(words[index + 2]) / units
                    y = int(words[index + 3]) / units
                    orient = words[index + 5]
        self.instances[name] = Instance(name, masters[master_name], x, y, orient, status)

    def _port(self, words, units):
        name = words[1]
        port = {"net": words[words.index("NET") + 1], "direction": None, "use": "SIGNAL",
                "layer": None, "shape": None, "at": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                port["direction"] = words[index + 1]
            elif word == "USE":
                port["use"] = words[index + 1]
            elif word == "LAYER" and port["shape"] is None:
                port["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 3:index + 9] if re.fullmatch(r"-?\d+", value)]
                port["shape"] = tuple(value / units for value in numbers[:4])
            elif word in ("PLACED", "FIXED") and port["at"] is None:
                port["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        self.ports[name] = port

    def _blockage(self, words, units):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        kind = words[1]
        for index in range(0, len(numbers) - 3, 4):
            self.blockages.append((kind, tuple(value / units for value in numbers[index:index + 4])))

    def _net_line(self, words, units, wires):
        if words[0] == "-":
            self._net = words[1]
            self._connecting = True
            self.nets[self._net] = []
            self._path_layer = None
            words = words[2:]
        if self._connecting:
            if "+" in words:
                self._connecting = False
                connections, words = words[:words.index("+")], words[words.index("+"):]
            else:
                connections, words = words, []
            for index in range(0, len(connections) - 3, 4):
                if connections[index] == "(":
                    self.nets[self._net].append((connections[index + 1], connections[index + 2]))
        if wires is None or self._net not in wires or not words:
            return
        self._wire_words(words, units)

    def _wire_words(self, words, units):
        # Collect the routed segments of a net as (layer, points)
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                points = []
                index += 2
                previous = None
                while index < len(words) and words[index] == "(":
                    x_word, y_word = words[index + 1], words[index + 2]
                    x = previous[0] if x_word == "*" else int(x_word) / units
                    y = previous[1] if y_word == "*" else int(y_word) / units
                    step = 4 if words[index + 3] == ")" else 5
                    previous = (x, y)
                    points.append(previous)
                    index += step
                if len(points) > 1:
                    self.wires[self._net].append((layer, points))
                continue
            index += 1

    def placed(self):
        return [instance for instance in self.instances.values()
                if instance.status in ("PLACED", "FIXED", "COVER")]


def cell_kind(instance, synthesized):
    """The kind of an instance, 'fill', or None when no rule takes it."""
    name = unescape(instance.name)
    master = instance.master.name
    if FILL.match(master):
        return "fill"
    if instance.master.kind_class == "BLOCK":
        return "SRAM macros"
    if DIODE.match(master) or DIODE_NAME.match(name):
        return "antenna diodes"
    if TIE.match(master):
        return "tie cells"
    if LATCH.match(master):
        return "lockup latches" if LOCKUP_NAME.match(name) else None
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if TREE_NAME.match(name):
        return "clock-tree buffers"
    if HOLD_NAME.match(name) or DELAY.match(master):
        return "hold buffers"
    if PORT_NAME.match(name):
        return "port buffers"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if name in synthesized:
        return "combinational"
    return None


def read_synthesized(path):
    """Instance names and masters of the synthesized netlist."""
    log(f"reading {path}")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    log(f"  {len(instances)} instances")
    return instances


def classify_kinds(layout, synthesized):
    unclassified = []
    for instance in layout.placed():
        instance.kind = cell_kind(instance, synthesized)
        if instance.kind is None:
            unclassified.append(instance)
    if unclassified:
        for instance in unclassified[:20]:
            log(f"error: unclassified {instance.name} ({instance.master.name})")
        raise SystemExit(f"FAIL cell kinds: {len(unclassified)} instances fit no kind")


# Units by instance name, first match wins
UNIT_NAMES = [
    (re.compile(r"u_correlator\.g_lane\[(\d+)\]\."), "lane quad {quad}"),
    (re.compile(r"u_correlator\.g_quad\[(\d+)\]\."), "lane quad {index}"),
    (re.compile(r"u_correlator\.u_(rotator|ring_gate)\."), "ring and rotator"),
    (re.compile(r"u_correlator\."), "correlator control"),
    (re.compile(r"u_ir_bank\d\.|ir_dout\d_q"), "impulse-response memory"),
    (re.compile(r"u_tracker\."), "tracker"),
    (re.compile(r"u_matrix\.u_cmac0\."), "matrix MAC 0"),
    (re.compile(r"u_matrix\.u_cmac1\."), "matrix MAC 1"),
    (re.compile(r"u_matrix\."), "matrix"),
    (re.compile(r"u_jd_port\."), "JD port"),
    (re.compile(r"u_(capture|sample_mem)\."), "capture and sample memory"),
    (re.compile(r"u_(regs|reg_cdc)\."), "registers and crossing"),
    (re.compile(r"u_sequencer\."), "sequencer"),
    (re.compile(r"u_(core_reset_sync|reg_reset_sync|engine_gate)\."), "resets and engine gate"),
    (re.compile(r"scan_lockup_"), "clock tree and repair"),
]
NO_UNIT_KINDS = {"clock-tree buffers", "hold buffers", "port buffers", "repair buffers",
                 "antenna diodes", "lockup latches"}
PASS_KINDS = {"hold buffers", "port buffers", "repair buffers"}
SYNTH_NAME = re.compile(r"_\d+_$")
OTHER = "clock tree and repair"


def unit_by_name(instance):
    name = unescape(instance.name)
    if instance.kind in NO_UNIT_KINDS:
        return OTHER
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            if "{quad}" in unit:
                return unit.format(quad=int(match.group(1)) // 4)
            return unit.format(index=match.group(1) if match.groups() else "")
    return None


def unit_order(units):
    def key(unit):
        if unit.startswith("lane quad"):
            return (0, int(unit.split()[-1]))
        order = ["ring and rotator", "correlator control", "impulse-response memory", "tracker",
                 "matrix", "matrix MAC 0", "matrix MAC 1", "JD port", "capture and sample memory",
                 "registers and crossing", "sequencer", "resets and engine gate", OTHER]
        return (1, order.index(unit) if unit in order else len(order), unit)
    return sorted(units, key=key)


def classify_units(layout):
    """Give every placed instance a unit, by name where it has one, else by connectivity.

    A synthesized cell without a hierarchical name takes the unit of the nearest
    registers or memories that it feeds, counted in cells, with repair buffers
    passed through. Cells that feed no register take the unit of the nearest
    register that feeds them.
    """
    placed = [instance for instance in layout.placed() if instance.kind != "fill"]
    open_cells = set()
    for instance in placed:
        instance.unit = unit_by_name(instance)
        instance.how = "name"
        if instance.unit is None:
            if instance.kind != "combinational" or not SYNTH_NAME.match(instance.name):
                raise SystemExit(f"FAIL units: {instance.name} ({instance.kind}) has no unit by name")
            open_cells.add(instance.name)

    # Index the drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst_name, pin in connections:
            if inst_name == "PIN":
                continue
            instance = layout.instances.get(inst_name)
            if instance is None:
                continue
            direction = instance.master.pins.get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = inst_name
            elif direction == "INPUT":
                loads[net].append((inst_name, pin))
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst_name, pin in connections:
            if inst_name == "PIN" or inst_name not in layout.instances:
                continue
            direction = layout.instances[inst_name].master.pins.get(pin, "INPUT")
            if direction == "INPUT" and pin not in CONTROL_PINS:
                inputs[inst_name].append(net)
            elif direction == "OUTPUT":
                outputs[inst_name].append(net)

    def spread(backward):
        # Walk one cell further each round and take the majority of the votes
        frontier = {instance.name: instance.unit for instance in placed
                    if instance.name not in open_cells and instance.kind not in NO_UNIT_KINDS}
        seen = set(frontier)
        rounds = 0
        while frontier and open_cells:
            rounds += 1
            votes = collections.defaultdict(collections.Counter)
            for inst_name, unit in frontier.items():
                nets = inputs[inst_name] if backward else outputs[inst_name]
                for net in nets:
                    neighbours = [drivers[net]] if backward and net in drivers else \
                        [] if backward else [load for load, pin in loads[net] if pin not in CONTROL_PINS]
                    for neighbour in neighbours:
                        if neighbour in seen:
                            continue
                        votes[neighbour][unit] += 1
            frontier = {}
            for inst_name, counter in votes.items():
                if inst_name in open_cells and len(counter) > 1:
                    contested[0] += 1
                best = max(counter.values())
                unit = min(unit for unit, count in counter.items() if count == best)
                instance = layout.instances[inst_name]
                seen.add(inst_name)
                if inst_name in open_cells:
                    instance.unit = unit
                    instance.how = "fed" if backward else "feeding"
                    open_cells.discard(inst_name)
                    frontier[inst_name] = unit
                elif instance.kind in PASS_KINDS:
                    frontier[inst_name] = unit
        return rounds

    total = len(open_cells)
    contested = [0]
    rounds = spread(backward=True)
    log(f"units: {total - len(open_cells)} of {total} unnamed cells by the registers they feed ({rounds} rounds)")
    log(f"units: {contested[0]} of them had votes from more than one unit")
    if open_cells:
        before = len(open_cells)
        spread(backward=False)
        log(f"units: {before - len(open_cells)} more by the registers that feed them")
    if open_cells:
        for name in sorted(open_cells)[:20]:
            log(f"error: no unit for {name}")
        raise SystemExit(f"FAIL units: {len(open_cells)} cells reach no register")


def spread_box(points, share):
    """The smallest box found by trimming both axes evenly that holds share of the points."""
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    count = len(points)
    need = share * count
    best = (xs[0], ys[0], xs[-1], ys[-1])
    for trim in range(1, count // 2):
        box = (xs[trim], ys[trim], xs[count - 1 - trim], ys[count - 1 - trim])
        inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside < need:
            break
        best = box
    return best


def write_table(out, header, rows, aligns=None):
    """A reStructuredText simple table."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells if row[0] != "--rule--") for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip()
    out.write(rule + "\n" + line(cells[0]) + "\n" + rule + "\n")
    for row in cells[1:]:
        if row[0] == "--rule--":
            out.write(rule.replace("=", "-") + "\n")
            continue
        out.write(line(row) + "\n")
    out.write(rule + "\n")


def read_unit_map(path):
    units = {}
    with open(path) as unit_map:
        for line in unit_map:
            if line.startswith("#"):
                continue
            name, kind, unit = line.rstrip("\n").split("\t")
            units[name] = (kind, unit)
    return units


def write_unit_map(layout, path):
    with open(path, "w") as unit_map:
        unit_map.write(f"# instance, kind and unit of {layout.path}, written by scripts/unit_cells.py\n")
        for instance in layout.placed():
            if instance.kind != "fill":
                unit_map.write(f"{instance.name}\t{instance.kind}\t{instance.unit}\n")
    log(f"wrote {path}")


# Drawing
# Pictures are drawn as a layout with one layer per style, in the order the
# styles are made, and exported through a KLayout view.

MACRO_LABELS = {
    "u_ir_bank0": "IR bank 0",
    "u_ir_bank1": "IR bank 1",
    "u_jd_port.u_corr_mem": "correlation memory",
    "u_jd_port.u_comb_mem": "combined memory",
    "u_sample_mem.u_smp_bank0": "sample bank 0",
    "u_sample_mem.u_smp_bank1": "sample bank 1",
}


def macro_label(name):
    wrapper = unescape(name).rsplit(".u_macro", 1)[0]
    return MACRO_LABELS.get(wrapper, wrapper)


class Picture:
    def __init__(self, area):
        import klayout.db as db
        self.db = db
        self.area = area
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def style(self, fill, frame=None, hollow=False, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((fill, fill if frame is None else frame, 1 if hollow else pattern, width))
        return index

    def box(self, style, box):
        self.top.shapes(style).insert(self.db.DBox(*box))

    def path(self, style, points, width):
        self.top.shapes(style).insert(self.db.DPath([self.db.DPoint(*point) for point in points], width))

    def polygon(self, style, points):
        self.top.shapes(style).insert(self.db.DPolygon([self.db.DPoint(*point) for point in points]))

    def arrow(self, style, start, end, width, head):
        (x0, y0), (x1, y1) = start, end
        length = max(((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5, 1e-6)
        ux, uy = (x1 - x0) / length, (y1 - y0) / length
        base = (x1 - ux * head, y1 - uy * head)
        self.path(style, [start, base], width)
        self.polygon(style, [(x1, y1), (base[0] - uy * head / 2, base[1] + ux * head / 2),
                             (base[0] + uy * head / 2, base[1] - ux * head / 2)])

    def text(self, style, text, x, y, height, anchor="left", fit=None):
        dbu = self.layout.dbu
        region = self.font.text(text, dbu, height / self.font.dheight())
        bbox = region.bbox()
        if fit and bbox.width() * dbu > fit:
            region = self.font.text(text, dbu, height * fit / (bbox.width() * dbu) / self.font.dheight())
            bbox = region.bbox()
        dx = {"left": 0, "centre": -bbox.width() / 2, "right": -bbox.width()}[anchor]
        shift = self.db.Trans(int(round(x / dbu + dx - bbox.left)),
                              int(round(y / dbu - bbox.height() / 2 - bbox.bottom)))
        self.top.shapes(style).insert(region.transformed(shift))

    def legend(self, x, y, entries, height, text_style):
        for style, label in entries:
            if style is not None:
                self.box(style, (x, y - height / 2, x + height * 1.6, y + height / 2))
            self.text(text_style, label, x + height * 2.2, y, height * 0.62)
            y -= height * 1.3
        return y

    def save(self, path, width, note):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            fill, frame, pattern, line = self.styles[properties.source_layer - 1]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.set_layer_properties(layers, properties)
            layers.next()
        x0, y0, x1, y1 = self.area
        height = int(round(width * (y1 - y0) / (x1 - x0)))
        view.save_image_with_options(path, width, height, 0, 2, 0, self.db.DBox(*self.area), False)
        add_png_comment(path, note)
        log(f"wrote {path} ({width} x {height} px)")


def add_png_comment(path, text):
    """Put a text chunk behind the header of a PNG file."""
    with open(path, "rb") as image:
        data = image.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise SystemExit(f"FAIL picture: {path} is no PNG file")
    header_end = 8 + 12 + int.from_bytes(data[8:12], "big")
    body = b"Comment\0" + text.encode("latin-1", "replace")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    sys.exit("layout_cells.py is a module of cell_kinds.py and unit_cells.py")
