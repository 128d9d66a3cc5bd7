#!/usr/bin/env python3
"""Revision ECO: cells of the revision unit to copy into the 1.2 database"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mbist"))
from cones import base_name, expand_bus_pins, is_register, read_directions, read_netlist  # noqa: E402

UNIT = "u_revision."
METAL_CELL = re.compile(r"^u_revision\.g_metal\[(\d+)\]\.u_metal_tie\.u_(low|high)$")
READ_REGISTER = re.compile(r"^u_reg_cdc\.core_rdata\[(\d+)\]$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK")


def log(text):
    print(f"revision: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the 1.3 RTL, spares view")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, widths, cells = read_netlist(args.new)
    expand_bus_pins(cells, directions)
    log(f"read {len(cells)} cells of the 1.3 netlist")

    def direction(master, pin):
        pins = directions.get(master, {})
        return pins.get(pin, pins.get(pin.split("[")[0]))

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"revision: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    input_ports = set()
    for name, kind in ports.items():
        if kind == "input":
            if name in widths:
                high, low = widths[name]
                input_ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                input_ports.add(name)

    # Find the tie pairs
    pairs = defaultdict(dict)
    for name, (master, pins) in cells.items():
        match = METAL_CELL.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = (name, master, pins)
    if sorted(pairs) != [0, 1, 2, 3] or any(sorted(pair) != ["high", "low"] for pair in pairs.values()):
        raise SystemExit(f"revision: expected a tie-high and a tie-low for METAL bits 0 to 3, found "
                         f"{ {bit: sorted(pair) for bit, pair in pairs.items()} }")
    metal_nets = {}
    for bit, pair in sorted(pairs.items()):
        name, master, pins = pair["low"]
        if master != "sg13g2_tielo" or pair["high"][1] != "sg13g2_tiehi":
            raise SystemExit(f"revision: METAL bit {bit} is not a tie-low and a tie-high")
        net = pins["L_LO"]
        if not loads.get(net) or loads.get(pair["high"][2].get("L_HI")):
            raise SystemExit(f"revision: METAL bit {bit} is not on its tie-low alone")
        metal_nets[net] = bit

    # Trace a net back to a 1.2 register, a port or a copied cell
    # Buffers are looked through, since the 1.2 database holds the nets that
    # they copy.
    leaves = {}
    stack = []

    def reference(net):
        if net in leaves:
            return leaves[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"revision: constant {net} on a copied pin")
        if net in metal_nets:
            leaves[net] = ("new", net)
            return leaves[net]
        if net in input_ports:
            leaves[net] = ("port", net)
            return leaves[net]
        if net not in drivers:
            raise SystemExit(f"revision: net {net} has no driver")
        cell, pin = drivers[net]
        master, cell_pins = cells[cell]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            raise SystemExit(f"revision: {cell} ties a copied pin; only the METAL pairs may")
        if master.startswith("sg13g2_buf_") and not cell.startswith(UNIT):
            leaves[net] = reference(cell_pins["A"])
            return leaves[net]
        if is_register(master, directions):
            leaves[net] = ("register", base_name(cell), pin)
            return leaves[net]
        if master.startswith("RM_IHPSG13"):
            raise SystemExit(f"revision: {cell} is an SRAM in the revision cone")
        leaves[net] = ("new", net if net.startswith(UNIT) else f"eco.revision.{net}")
        stack.append(cell)
        return leaves[net]

    # Tell a bit that REVISION holds at zero
    def constant_zero(net):
        while net in drivers:
            cell = drivers[net][0]
            master, pins = cells[cell]
            if master == "sg13g2_tielo" and not METAL_CELL.match(cell):
                return True
            if not master.startswith("sg13g2_buf_"):
                return False
            net = pins["A"]
        return False

    # Find the revision net in front of each read data bit
    fronts = []
    for name, (master, pins) in sorted(cells.items()):
        match = READ_REGISTER.match(base_name(name))
        if not match:
            continue
        found = set()
        seen = set()
        work = [pins["D"]]
        while work:
            net = work.pop()
            if net in seen or net in input_ports or net not in drivers:
                continue
            seen.add(net)
            driver = drivers[net][0]
            driver_master, driver_pins = cells[driver]
            if driver.startswith(UNIT):
                found.add(net)
                continue
            if is_register(driver_master, directions) or driver_master.startswith("RM_IHPSG13"):
                continue
            work.extend(net_in for pin_in, net_in in driver_pins.items()
                        if direction(driver_master, pin_in) == "INPUT")
        if len(found) > 1:
            raise SystemExit(f"revision: {name}/D reads {len(found)} revision nets: {sorted(found)}")
        if not found:
            raise SystemExit(f"revision: {name}/D reads no revision net")
        net = found.pop()
        if constant_zero(net):
            continue
        fronts.append((int(match.group(1)), base_name(name), reference(net)))
    fronts.sort()
    log("read data bits that REVISION can set: " + ", ".join(str(bit) for bit, _, _ in fronts))

    # Copy the cones of those nets
    edits = []
    copied = set()
    while stack:
        cell = stack.pop()
        if cell in copied:
            continue
        copied.add(cell)
        master, pins = cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == "OUTPUT":
                connections.append((pin, reference(net) if net in leaves else ("new", net)))
            else:
                connections.append((pin, reference(net)))
        name = cell if cell.startswith(UNIT) else f"eco.revision.{cell}"
        edits.append((name, master, connections))
    edits.sort()

    kinds = defaultdict(int)
    with open(args.out, "w") as out:
        out.write("# Edits of the revision ECO, written by eco/spares/revision.py from the 1.3 netlist\n")
        for name, master, connections in edits:
            kinds[master] += 1
            pins = " ".join(f"{pin} {{{' '.join(ref)}}}" for pin, ref in connections)
            out.write(f"eco_cell {{{name}}} {master} {{{pins}}}\n")
        for bit, pair in sorted(pairs.items()):
            low = pair["low"]
            out.write(f"eco_metal_pair {bit} {{{low[0]}}} {{{pair['high'][0]}}} {{{low[2]['L_LO']}}}\n")
        for bit, name, ref in fronts:
            out.write(f"eco_front_or {bit} {{{name}}} {{{' '.join(ref)}}}\n")
    total = len(edits) + 2 * len(pairs) + len(fronts)
    log(f"{len(edits)} cells to copy: " + ", ".join(f"{kinds[m]} {m}" for m in sorted(kinds)))
    log(f"{len(pairs)} METAL tie pairs, {len(fronts)} OR gates in front of the read register")
    log(f"{total} new cells in all, "
        f"{sum(1 for ref in leaves.values() if ref[0] == 'register')} 1.2 register outputs read")
    if total >= 60:
        raise SystemExit(f"revision: {total} new cells, the budget is under 60")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
