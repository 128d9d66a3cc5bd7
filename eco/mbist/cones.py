#!/usr/bin/env python3
"""Memory test ECO: cones to copy into the 1.0 database"""

import argparse
import re
import sys
from collections import defaultdict

KEPT = ("u_mbist.", "u_ir_collar", "u_sample_mem.u_smp_collar", "u_jd_port.u_comb_collar",
        "u_jd_port.u_corr_collar")
MACRO_INPUTS = re.compile(r"^A_BIST_(EN|MEN|WEN|REN|ADDR|DIN|BM)(\[\d+\])?$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def log(text):
    print(f"cones: {text}", flush=True)


def read_directions(lef_files):
    """Give each master's pins their direction, from the LEF views."""
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_list(text):
    """Split a concatenation's members, keeping escaped names whole."""
    members = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ",":
            members.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        members.append("".join(current).strip())
    return members


def read_netlist(path):
    """Read a flat structural netlist: ports, bus widths and cells with pin nets."""
    ports = {}
    widths = {}
    cells = {}
    with open(path) as source:
        text = source.read()
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "wire", "inout"):
            rest = words[1] if len(words) > 1 else ""
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = match.group(3) if match else rest
            for name in split_list(names):
                name = clean(name)
                if match:
                    widths[name] = (int(match.group(1)), int(match.group(2)))
                if head != "wire":
                    ports[name] = head
            continue
        if head in ("module", "endmodule", "assign"):
            if head == "assign":
                raise SystemExit(f"cones: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            if value.startswith("{"):
                members = [clean(member) for member in split_list(value.strip("{} \n"))]
                high = len(members) - 1
                for offset, member in enumerate(members):
                    pins[f"{pin}[{high - offset}]"] = member
            elif value:
                pins[pin] = clean(value)
        cells[name] = (master, pins)
    return ports, widths, cells


def expand_bus_pins(cells, directions):
    """Name a macro's bus pins bit by bit, as the database does."""
    for name, (master, pins) in cells.items():
        for pin in list(pins):
            if "[" not in pin and pin not in directions.get(master, {}):
                raise SystemExit(f"cones: {name}: pin {pin} of {master} is unknown")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def is_register(master, directions):
    pins = directions.get(master, {})
    return ("CLK" in pins or "GATE_N" in pins or "GATE" in pins) and ("Q" in pins or "Q_N" in pins) \
        and not master.startswith("sg13g2_slgcp") and not master.startswith("sg13g2_lgcp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the 1.0 RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--front", action="append", default=[],
                        help="CELL:PIN:GATE, a 1.0 pin (* allowed in CELL) that takes a gate in front, "
                             "or or andnot, with the memory-test net found in its cone")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    _, _, old_cells = read_netlist(args.old)
    ports, widths, new_cells = read_netlist(args.new)
    expand_bus_pins(new_cells, directions)
    log(f"read {len(old_cells)} cells of 1.0 and {len(new_cells)} of the patched RTL")

    def direction(master, pin):
        plain = pin.split("[")[0]
        pins = directions.get(master, {})
        return pins.get(pin, pins.get(plain))

    old_registers = {base_name(name) for name, (master, _) in old_cells.items()
                     if is_register(master, directions)}
    drivers = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"cones: net {net} has two drivers")
                drivers[net] = (name, pin)
    input_ports = set()
    for name, kind in ports.items():
        if kind != "input":
            continue
        if name in widths:
            high, low = widths[name]
            for bit in range(min(high, low), max(high, low) + 1):
                input_ports.add(f"{name}[{bit}]")
        else:
            input_ports.add(name)

    new_registers = []
    for name, (master, pins) in sorted(new_cells.items()):
        if is_register(master, directions) and base_name(name) not in old_registers:
            if not name.startswith(KEPT):
                raise SystemExit(f"cones: new register {name} lies outside the memory-test modules")
            new_registers.append(name)
    log(f"{len(new_registers)} new registers")

    # Trace a net back to its leaves, collecting the gates to copy
    copied = {}
    leaves = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"cones: constant {net} on a copied pin; the netlist should hold tie cells")
        if net in leaves:
            return leaves[net]
        if net in input_ports:
            leaves[net] = ("port", net)
            return leaves[net]
        if net not in drivers:
            raise SystemExit(f"cones: net {net} has no driver")
        cell, pin = drivers[net]
        master, cell_pins = new_cells[cell]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            leaves[net] = ("const", "1" if master == "sg13g2_tiehi" else "0")
            return leaves[net]
        if master.startswith("sg13g2_buf_"):
            source = reference(cell_pins["A"])
            if source[0] == "const":
                leaves[net] = source
                return leaves[net]
        if is_register(master, directions):
            if cell in new_registers:
                leaves[net] = ("new", new_name(net))
            else:
                leaves[net] = ("register", base_name(cell), pin)
            return leaves[net]
        if master.startswith("RM_IHPSG13"):
            leaves[net] = ("macro", cell, pin)
            return leaves[net]
        leaves[net] = ("new", new_name(net))
        stack.append(cell)
        return leaves[net]

    def new_name(net):
        return net if net.startswith(KEPT) else f"eco.{net}"

    def cell_name(cell):
        return cell if cell.startswith(KEPT) else f"eco.{cell}"

    stack = list(new_registers)
    edits = []
    clock_pins = []
    reset_pins = []
    while stack:
        cell = stack.pop()
        if cell in copied:
            continue
        master, pins = new_cells[cell]
        copied[cell] = True
        connections = []
        for pin, net in sorted(pins.items()):
            kind = direction(master, pin)
            if kind == "OUTPUT":
                connections.append((pin, ("new", new_name(net))))
            elif cell in new_registers and pin == "CLK":
                clock_pins.append((cell, net))
            elif cell in new_registers and pin == "RESET_B":
                reset_pins.append((cell, net))
            else:
                connections.append((pin, reference(net)))
        edits.append((cell_name(cell), master, connections))

    # Trace the macros' test pins and the signals of the front gates
    macro_pins = []
    for name, (master, pins) in sorted(new_cells.items()):
        if not master.startswith("RM_IHPSG13"):
            continue
        for pin, net in sorted(pins.items()):
            if MACRO_INPUTS.match(pin):
                macro_pins.append((name, pin, reference(net)))
            elif pin == "A_BIST_CLK" and pins.get("A_CLK") != net:
                raise SystemExit(f"cones: {name}: A_BIST_CLK is not on A_CLK's net")
    signals = []
    for item in args.front:
        pattern, pin, gate = item.split(":")
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [name for name in new_cells if regex.match(base_name(name))]
        if not matched:
            raise SystemExit(f"cones: front gate {item}: no cell of the patched netlist matches")
        for cell in sorted(matched):
            found = set()
            seen = set()
            work = [new_cells[cell][1][pin]]
            while work:
                net = work.pop()
                if net in seen or net in input_ports or net not in drivers:
                    continue
                seen.add(net)
                driver = drivers[net][0]
                master, pins = new_cells[driver]
                if driver.startswith(KEPT):
                    found.add(net)
                    continue
                if is_register(master, directions) or master.startswith("RM_IHPSG13"):
                    continue
                work.extend(net_in for pin_in, net_in in pins.items()
                            if direction(master, pin_in) == "INPUT")
            if len(found) > 1:
                raise SystemExit(f"cones: {cell}/{pin} reads {len(found)} memory-test nets: {sorted(found)}")
            if found:
                source = reference(found.pop())
                if source[0] == "const":
                    if (gate, source[1]) not in (("or", "0"), ("andnot", "0")):
                        raise SystemExit(f"cones: {cell}/{pin} takes a constant {source[1]} through its {gate} gate")
                    continue
                signals.append((base_name(cell), pin, gate, source))
    while stack:
        cell = stack.pop()
        if cell in copied:
            continue
        master, pins = new_cells[cell]
        copied[cell] = True
        connections = []
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == "OUTPUT":
                connections.append((pin, ("new", new_name(net))))
            else:
                connections.append((pin, reference(net)))
        edits.append((cell_name(cell), master, connections))

    # Classify the clocks of the new registers
    branches = defaultdict(int)
    clocks = []
    for cell, net in clock_pins:
        if net in input_ports:
            branch = ("port", net)
        elif net in drivers and new_cells[drivers[net][0]][0].startswith("sg13g2_slgcp"):
            branch = ("gate", base_name(drivers[net][0]))
        else:
            raise SystemExit(f"cones: {cell}: clock net {net} is neither a port nor a clock gate's output")
        branches[branch] += 1
        clocks.append((cell, branch))
    reset_nets = {net for _, net in reset_pins}
    if len(reset_nets) > 1:
        raise SystemExit(f"cones: new registers take {len(reset_nets)} reset nets: {sorted(reset_nets)[:4]}")

    # Write the edits
    kinds = defaultdict(int)
    for _, master, _ in edits:
        kinds[master] += 1
    with open(args.out, "w") as out:
        out.write("# Edits of the memory test ECO, written by eco/mbist/cones.py from the patched netlist\n")
        for name, master, connections in edits:
            pins = " ".join(f"{pin} {{{' '.join(ref)}}}" for pin, ref in connections)
            out.write(f"eco_cell {{{name}}} {master} {{{pins}}}\n")
        for cell, branch in clocks:
            out.write(f"eco_clock {{{cell}}} {{{' '.join(branch)}}}\n")
        for cell, _ in reset_pins:
            out.write(f"eco_reset {{{cell}}}\n")
        for cell, pin, ref in macro_pins:
            out.write(f"eco_macro_pin {{{cell}}} {pin} {{{' '.join(ref)}}}\n")
        for cell, pin, gate, ref in signals:
            out.write(f"eco_front {{{cell}}} {pin} {gate} {{{' '.join(ref)}}}\n")
    log(f"{len(edits)} cells to copy: " + ", ".join(f"{kinds[m]} {m}" for m in sorted(kinds)))
    log(f"clock branches of the new registers: " +
        ", ".join(f"{count} on {' '.join(branch)}" for branch, count in sorted(branches.items())))
    log(f"{len(macro_pins)} macro test pins, {len(signals)} front gates, "
        f"{sum(1 for ref in leaves.values() if ref[0] == 'register')} 1.0 register outputs, "
        f"{sum(1 for ref in leaves.values() if ref[0] == 'port')} ports read")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
