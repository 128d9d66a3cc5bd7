#!/usr/bin/env python3
# Clock trees over the placement

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402
from layout_cells import log  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
BRANCHES = {
    "core": (("ungated clk_core", "ungated"), 0xd62728, 0x8b0000),
    "gated": (("gated clk_core", "gated"), 0xff9900, 0xb35900),
    "reg": (("clk_reg", "clk_reg"), 0x1f5fbf, 0x0b2a66),
}


def trace(layout, port, branch, gated_branch):
    """Follow a clock from its port through buffers and gates to the sinks."""
    drivers = {}
    for net, connections in layout.nets.items():
        for inst_name, pin in connections:
            if inst_name == "PIN":
                continue
            master = layout.instances[inst_name].master
            if master.pins.get(pin) == "OUTPUT":
                drivers.setdefault(inst_name, []).append(net)
    port_net = layout.ports[port]["net"]
    nets = {}
    cells = {}
    sinks = collections.Counter()
    queue = [(port_net, branch)]
    while queue:
        net, net_branch = queue.pop()
        if net in nets:
            continue
        nets[net] = net_branch
        for inst_name, pin in layout.nets.get(net, []):
            if inst_name == "PIN":
                continue
            instance = layout.instances[inst_name]
            master = instance.master.name
            if instance.master.pins.get(pin) == "OUTPUT":
                continue
            if layout_cells.CLOCK_GATE.match(master) and pin == "CLK":
                cells[inst_name] = ("gate", net_branch)
                queue += [(out, gated_branch) for out in drivers.get(inst_name, [])]
            elif BUFFER.match(master):
                cells[inst_name] = ("buffer", net_branch)
                queue += [(out, net_branch) for out in drivers.get(inst_name, [])]
            else:
                sinks["SRAM clock pins" if instance.master.kind_class == "BLOCK" else "cell clock pins"] += 1
    return nets, cells, sinks


def main():
    parser = argparse.ArgumentParser(description="Draw the clock nets and their buffers over the placement.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF views (default: those of flow/settings.tcl)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_lefs(args.lef or layout_cells.lef_files())
    layout = layout_cells.Layout(args.def_file, masters)

    # Trace both clocks
    nets = {}
    cells = {}
    for port, branch, gated in (("clk_core", "core", "gated"), ("clk_reg", "reg", "reg")):
        if port not in layout.ports:
            raise SystemExit(f"FAIL clock picture: no port {port}")
        port_nets, port_cells, sinks = trace(layout, port, branch, gated)
        overlap = set(port_nets) & set(nets)
        if overlap:
            raise SystemExit(f"FAIL clock picture: {len(overlap)} nets on both clocks")
        nets.update(port_nets)
        cells.update(port_cells)
        buffers = sum(1 for kind, _ in port_cells.values() if kind == "buffer")
        gates = sum(1 for kind, _ in port_cells.values() if kind == "gate")
        log(f"{port}: {len(port_nets)} nets, {buffers} buffers, {gates} clock gates, sinks {dict(sinks)}")
    if not cells:
        raise SystemExit("FAIL clock picture: no clock buffers found")

    # Read the routes of the clock nets
    routed = layout_cells.Layout(args.def_file, masters, nets=True, wires=set(nets))
    unrouted = [net for net in nets if net not in routed.wires and len(layout.nets.get(net, [])) > 1]
    log(f"{len(nets) - len(unrouted)} of {len(nets)} clock nets have routes")

    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    area = (x0 - 0.02 * width, y0 - 0.04 * height, x1 + 0.42 * width, y1 + 0.1 * height)
    picture = layout_cells.Picture(area)
    text_height = 0.028 * height

    # Dim the placement
    die_style = picture.style(0xffffff, 0x000000, hollow=True)
    picture.box(die_style, layout.die)
    cell_style = picture.style(0xe4e4e4)
    macro_style = picture.style(0xf4f4f4, 0x909090, width=2)
    macros = {}
    for instance in layout.placed():
        if layout_cells.FILL.match(instance.master.name) or instance.name in cells:
            continue
        if instance.master.kind_class == "BLOCK":
            macros[layout_cells.macro_label(instance.name)] = instance.box()
            picture.box(macro_style, instance.box())
        else:
            picture.box(cell_style, instance.box())

    # Draw the nets, then the buffers and gates on top
    wire_styles = {branch: picture.style(colour) for branch, (label, colour, dark) in BRANCHES.items()}
    for net, branch in nets.items():
        for layer, points in routed.wires.get(net, []):
            picture.path(wire_styles[branch], points, 1.0)
    buffer_styles = {branch: picture.style(dark) for branch, (label, colour, dark) in BRANCHES.items()}
    gate_style = picture.style(0x00a651, 0x000000, width=1)
    mark = 0.0025 * height
    for inst_name, (kind, branch) in cells.items():
        box = layout.instances[inst_name].box()
        size = mark * (2.0 if kind == "gate" else 1.0)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        picture.box(gate_style if kind == "gate" else buffer_styles[branch], (x - size, y - size, x + size, y + size))

    # Mark the clock ports and write the legend
    text_style = picture.style(0x000000)
    ports = sorted(("clk_core", "clk_reg"), key=lambda port: layout.ports[port]["at"][1])
    for offset, port in zip((-1, 1), ports):
        x, y, _ = layout.ports[port]["at"]
        picture.box(text_style, (x - 3 * mark, y - 3 * mark, x + 3 * mark, y + 3 * mark))
        picture.text(text_style, port, x + 0.03 * width, y + offset * text_height, text_height * 0.8)
    for label, box in macros.items():
        picture.text(text_style, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text_height, "centre",
                     fit=0.9 * (box[2] - box[0]))
    picture.text(text_style, args.title, x0, y1 + 0.05 * height, text_height * 1.1)
    counts = collections.Counter((kind, branch) for kind, branch in cells.values())
    entries = []
    for branch, (label, colour, dark) in BRANCHES.items():
        entries.append((wire_styles[branch], f"{label[0]} nets"))
        entries.append((buffer_styles[branch], f"{label[1]} buffers ({counts[('buffer', branch)]})"))
    entries.append((gate_style, f"clock gates ({sum(count for (kind, _), count in counts.items() if kind == 'gate')})"))
    entries.append((cell_style, "other cells"))
    entries.append((macro_style, "SRAM macro"))
    picture.legend(x1 + 0.05 * width, y1 - text_height, entries, text_height * 1.4, text_style)
    picture.save(args.out, args.width, f"Written by scripts/clock_picture.py from {args.def_file}: {args.title}")


if __name__ == "__main__":
    main()
