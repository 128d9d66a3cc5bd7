#!/usr/bin/env python3
"""Metal swap of one METAL bit in a copy of a flat netlist"""

import argparse
import re
import sys
from pathlib import Path

CELL = "\\u_revision.g_metal[{bit}].u_metal_tie.u_{side}"
PINS = {"low": "L_LO", "high": "L_HI"}
MASTERS = {"low": "sg13g2_tielo", "high": "sg13g2_tiehi"}


def log(text):
    print(f"metal swap: {text}", flush=True)


class SwapError(Exception):
    pass


def skip_name(text, position):
    """Return the position after an escaped identifier, which ends at white space."""
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def port_list(text, start):
    """Return the span of the parenthesized port list that opens at start, up to its closing parenthesis."""
    depth = 0
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_name(text, position)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return start, position + 1
        position += 1
    raise SwapError(f"port list at offset {start} is not closed")


def find_instance(text, bit, side):
    """Return (master, span of the port list) of one tie cell, which must stand exactly once."""
    name = CELL.format(bit=bit, side=side)
    pattern = re.compile(r"(\S+)\s+" + re.escape(name) + r"\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SwapError(f"{name} stands {len(found)} times in the netlist, once expected")
    match = found[0]
    if match.group(1) != MASTERS[side]:
        raise SwapError(f"{name} is a {match.group(1)}, not a {MASTERS[side]}")
    return port_list(text, match.end() - 1)


def connections(text, span):
    """Return the pins of a port list as {pin: (net, span of the net text)}, an escaped net with its ending space."""
    found = {}
    start, end = span
    for match in re.finditer(r"\.(\w+)\s*\(", text[start:end]):
        inner_start, inner_end = port_list(text, start + match.end() - 1)
        net = text[inner_start + 1:inner_end - 1].strip()
        if net.startswith("\\"):
            net += " "
        found[match.group(1)] = (net, (inner_start + 1, inner_end - 1))
    return found


def net_uses(text, net, spans):
    """Count the uses of a net outside the given spans and its declarations."""
    name = net.rstrip()
    if name.startswith("\\"):
        pattern = re.compile(re.escape(name) + r"(?=\s)")
    else:
        pattern = re.compile(r"(?<![\w$\\.])" + re.escape(name) + r"(?![\w$])")
    count = 0
    for match in pattern.finditer(text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip().startswith("wire"):
            continue
        if not any(start <= match.start() < end for start, end in spans):
            count += 1
    return count


def swap(text, bit):
    """Move the bit's net from its tie-low to its tie-high and return the new text, the net and its loads."""
    low_span = find_instance(text, bit, "low")
    high_span = find_instance(text, bit, "high")
    low_ports = connections(text, low_span)
    high_ports = connections(text, high_span)
    low_cell = CELL.format(bit=bit, side="low")
    high_cell = CELL.format(bit=bit, side="high")
    spans = [low_span, high_span]

    # The bit's net is on the tie-low and has loads
    if set(low_ports) - {PINS["low"]}:
        raise SwapError(f"{low_cell} has pins {sorted(low_ports)}, only {PINS['low']} expected")
    net, net_span = low_ports.get(PINS["low"], ("", None))
    if not net:
        raise SwapError(f"{low_cell} drives no net, so the bit is not on its tie-low")
    loads = net_uses(text, net, spans)
    if loads == 0:
        raise SwapError(f"net {net.rstrip()} of {low_cell} has no load")

    # The tie-high drives nothing, or a net of its own that nothing reads
    if set(high_ports) - {PINS["high"]}:
        raise SwapError(f"{high_cell} has pins {sorted(high_ports)}, only {PINS['high']} expected")
    dangling, dangling_span = high_ports.get(PINS["high"], ("", None))
    if dangling and net_uses(text, dangling, spans):
        raise SwapError(f"net {dangling.rstrip()} of {high_cell} has loads, so the tie-high is in use")

    # Empty the tie-low's pin and put the net on the tie-high's, from the end of the text back
    if dangling_span is None:
        close = high_span[1] - 1
        dangling_span = (close, close)
        net_text = f".{PINS['high']}({net})"
    else:
        net_text = net
    edits = sorted([(net_span, ""), (dangling_span, net_text)], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    return text, net, loads, dangling


def check_swap(old, new, bit, net):
    """Read the swapped text back: the net moved to the tie-high and no other line changed."""
    low_ports = connections(new, find_instance(new, bit, "low"))
    high_ports = connections(new, find_instance(new, bit, "high"))
    low_net = low_ports.get(PINS["low"], ("", None))[0]
    high_net = high_ports.get(PINS["high"], ("", None))[0]
    if low_net or high_net != net:
        raise SwapError(f"the copy reads back with {low_net or 'nothing'} on the tie-low and "
                        f"{high_net or 'nothing'} on the tie-high")
    old_lines = old.splitlines()
    new_lines = new.splitlines()
    changed = sum(1 for before, after in zip(old_lines, new_lines) if before != after)
    if len(old_lines) != len(new_lines) or not 1 <= changed <= 2:
        raise SwapError(f"{changed} lines changed and {len(new_lines) - len(old_lines)} added, one or two changes "
                        "expected")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Move a METAL bit's net from its tie-low to its tie-high in a copy "
                                                 "of a flat netlist.")
    parser.add_argument("netlist", type=Path, help="flat netlist, left unchanged")
    parser.add_argument("copy", type=Path, help="swapped copy to write")
    parser.add_argument("--bit", type=int, default=0, help="METAL bit, 0 to 3")
    arguments = parser.parse_args()

    if not 0 <= arguments.bit <= 3:
        log(f"FAIL: METAL has no bit {arguments.bit}")
        return 1
    if arguments.copy.resolve() == arguments.netlist.resolve():
        log("FAIL: the copy would overwrite the netlist")
        return 1
    log(f"reading {arguments.netlist}")
    try:
        old = arguments.netlist.read_text()
        new, net, loads, dangling = swap(old, arguments.bit)
        changed = check_swap(old, new, arguments.bit, net)
    except (OSError, SwapError) as error:
        log(f"FAIL: {error}")
        return 1

    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(new)
    low_cell = CELL.format(bit=arguments.bit, side="low")
    high_cell = CELL.format(bit=arguments.bit, side="high")
    log(f"net {net.rstrip()} with {loads} loads moved from {low_cell}.{PINS['low']} to "
        f"{high_cell}.{PINS['high']}, {low_cell}.{PINS['low']} left unconnected")
    if dangling:
        log(f"the tie-high's own net {dangling.rstrip()} was dangling and is dropped from its pin")
    else:
        log("the tie-high's output was unconnected")
    log(f"1 connection moved, {changed} lines changed, written to {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
