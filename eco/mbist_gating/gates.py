#!/usr/bin/env python3
"""Memory-test clock gating ECO: gates and enable cones to copy"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mbist"))
from cones import base_name, is_register, read_directions, read_netlist  # noqa: E402

UNITS = ("u_mbist", "u_sample_mem.u_smp_collar0", "u_sample_mem.u_smp_collar1", "u_ir_collar0", "u_ir_collar1",
         "u_jd_port.u_comb_collar", "u_jd_port.u_corr_collar")
GATE_CELL = "{unit}.u_test_gate.u_cell"
PREFIX = "gating."


def log(text):
    print(f"gates: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the 1.2 RTL")
    parser.add_argument("--old", required=True, help="netlist of the 1.1 RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    _, _, old_cells = read_netlist(args.old)
    ports, widths, new_cells = read_netlist(args.new)
    log(f"read {len(old_cells)} cells of 1.1 and {len(new_cells)} of 1.2")

    def direction(master, pin):
        pins = directions.get(master, {})
        return pins.get(pin, pins.get(pin.split("[")[0]))

    # Check that the gates are the only new sequential cells
    old_registers = {base_name(name) for name, (master, _) in old_cells.items() if is_register(master, directions)}
    new_registers = {base_name(name) for name, (master, _) in new_cells.items() if is_register(master, directions)}
    if new_registers != old_registers:
        added = sorted(new_registers - old_registers)[:5]
        removed = sorted(old_registers - new_registers)[:5]
        raise SystemExit(f"gates: the registers differ from 1.1: added {added}, removed {removed}")
    log(f"{len(new_registers)} registers, the same as in 1.1")
    old_gates = {name for name, (master, _) in old_cells.items() if master.startswith("sg13g2_slgcp")}
    new_gates = {name for name, (master, _) in new_cells.items() if master.startswith("sg13g2_slgcp")}
    expected = {GATE_CELL.format(unit=unit) for unit in UNITS}
    if new_gates - old_gates != expected:
        raise SystemExit(f"gates: new clock gates {sorted(new_gates - old_gates)}, expected {sorted(expected)}")

    drivers = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                drivers[net] = (name, pin)
    input_ports = set()
    for name, kind in ports.items():
        if kind != "input":
            continue
        if name in widths:
            high, low = widths[name]
            input_ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            input_ports.add(name)

    # Trace an enable back to registers, ports and constants
    # Buffers are passed through, since the layout buffers the enables itself.
    edits = []
    copied = {}

    def reference(net):
        if net in input_ports:
            return ("port", net)
        if net not in drivers:
            raise SystemExit(f"gates: net {net} has no driver")
        cell, pin = drivers[net]
        master, pins = new_cells[cell]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            return ("const", "1" if master == "sg13g2_tiehi" else "0")
        if master.startswith("sg13g2_buf_"):
            return reference(pins["A"])
        if is_register(master, directions):
            return ("register", base_name(cell), pin)
        if master.startswith("RM_IHPSG13") or master.startswith("sg13g2_slgcp"):
            raise SystemExit(f"gates: an enable reads {cell}/{pin}")
        if cell not in copied:
            copied[cell] = True
            connections = []
            for pin_name, pin_net in sorted(pins.items()):
                if direction(master, pin_name) == "OUTPUT":
                    connections.append((pin_name, ("new", PREFIX + pin_net)))
                else:
                    connections.append((pin_name, reference(pin_net)))
            edits.append((PREFIX + cell, master, connections))
        return ("new", PREFIX + net)

    gates = []
    for unit in UNITS:
        cell = GATE_CELL.format(unit=unit)
        master, pins = new_cells[cell]
        enable = reference(pins["GATE"])
        gates.append((unit, cell, master, enable))
        log(f"{cell}: enable {' '.join(enable)}")

    with open(args.out, "w") as out:
        out.write("# Edits of the clock gating ECO, written by eco/mbist_gating/gates.py from the 1.2 netlist\n")
        for name, master, connections in edits:
            pins = " ".join(f"{pin} {{{' '.join(ref)}}}" for pin, ref in connections)
            out.write(f"eco_cell {{{name}}} {master} {{{pins}}}\n")
        for unit, cell, master, enable in gates:
            out.write(f"gating_gate {{{unit}}} {{{cell}}} {master} {{{' '.join(enable)}}}\n")
    log(f"{len(edits)} enable cells to copy: " + ", ".join(sorted(master for _, master, _ in edits)))
    log(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
