#!/usr/bin/env python3
# Scan chain walk

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_used_spares  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SPARE = re.compile(r"spare_\d+_")
FLOP_OUTPUTS = ("Q", "Q_N")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,:;=#])")


class NetlistError(Exception):
    pass


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                line += rest[:len(rest) - len(rest.lstrip())].count("\n")
                raise NetlistError(f"{path}:{line}: cannot read '{rest.strip()[:40]}'")
            return
        line += text.count("\n", position, match.start(1))
        yield match.group(1), line
        position = match.end()


def plain_name(word):
    return word[1:] if word.startswith("\\") else word


class Netlist:
    """Instances and nets of one flat module, read from a gate-level netlist."""

    def __init__(self, path, top):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.assigns = []
        print(f"reading {path}", flush=True)
        with open(path) as netlist_file:
            text = netlist_file.read()
        self.stream = list(tokens(text, path))
        self.position = 0
        self.read_module(top)
        print(f"module {top}: {len(self.instances)} instances, {len(self.ports)} port bits, "
              f"{len(self.assigns)} assignments", flush=True)

    def peek(self):
        if self.position >= len(self.stream):
            raise NetlistError(f"{self.path}: ends inside a statement")
        return self.stream[self.position][0]

    def take(self, expected=None):
        word, line = self.stream[self.position] if self.position < len(self.stream) else (None, -1)
        if word is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}:{line}: '{expected}' expected, found '{word}'")
        self.position += 1
        return word

    def line(self):
        return self.stream[min(self.position, len(self.stream) - 1)][1]

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_net(self):
        word = self.take()
        if word == "{":
            parts = [self.read_net()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.read_net())
            self.take("}")
            return tuple(parts) if len(parts) > 1 else parts[0]
        if "'" in word:
            return word
        name = plain_name(word)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.take(":")
                index = f"{index}:{self.take()}"
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def read_module(self, top):
        while self.position < len(self.stream):
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}:{self.line()}: 'module' expected, found '{word}'")
            name = plain_name(self.take())
            if name == top:
                self.read_body()
                return
            while self.take() != "endmodule":
                pass
        raise NetlistError(f"{self.path}: no module {top}")

    def read_body(self):
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            line = self.line()
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == "[":
                    high, low = self.read_range()
                    bits = range(min(high, low), max(high, low) + 1)
                names = [plain_name(self.take())]
                while self.peek() == ",":
                    self.take(",")
                    names.append(plain_name(self.take()))
                self.take(";")
                if word != "wire":
                    for name in names:
                        for bit in ([name] if bits is None else [f"{name}[{index}]" for index in bits]):
                            self.ports[bit] = word
            elif word == "assign":
                target = self.read_net()
                self.take("=")
                source = self.read_net()
                self.take(";")
                self.assigns.append((target, source))
            elif re.match(r"\\?[A-Za-z_]", word):
                master = word
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}:{line}: parameters on instance of {master} are not read")
                instance = plain_name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() != ")":
                        pins[pin] = self.read_net()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in self.instances:
                    raise NetlistError(f"{self.path}:{line}: instance {instance} appears twice")
                self.instances[instance] = (master, pins)
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read statement at '{word}'")


class ChainWalk:
    """Follows each chain from its scan input through buffers, inverters, scan data pins and lockup latches."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for instance, (master, pins) in netlist.instances.items():
            if SCAN_FLOP.match(master):
                inputs = ("SCD",)
            elif LOCKUP_LATCH.match(master):
                inputs = ("D",)
            elif BUFFER.match(master) or INVERTER.match(master):
                inputs = ("A",)
            else:
                continue
            for pin in inputs:
                if pin in pins:
                    self.loads.setdefault(pins[pin], []).append(instance)
        for target, source in netlist.assigns:
            self.loads.setdefault(source, []).append(("assign", target))

    def next_stages(self, net):
        """Scan flops, latches and ports reached from a net through buffers and inverters, with the inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if self.netlist.ports.get(current) == "output":
                found.append(("port", current, inverted))
            for load in self.loads.get(current, []):
                if isinstance(load, tuple):
                    pending.append((load[1], inverted))
                    continue
                master, pins = self.netlist.instances[load]
                if BUFFER.match(master):
                    if "X" in pins:
                        pending.append((pins["X"], inverted))
                elif INVERTER.match(master):
                    if "Y" in pins:
                        pending.append((pins["Y"], 1 - inverted))
                else:
                    found.append(("cell", load, inverted))
        return found

    def walk(self, index):
        net = f"scan_in[{index}]"
        if self.netlist.ports.get(net) != "input":
            raise NetlistError(f"chain {index}: no input port {net}")
        flops = []
        latches = []
        inverted = 0
        visited = set()
        while True:
            stages = self.next_stages(net)
            ports = [(name, parity) for kind, name, parity in stages
                     if kind == "port" and name.startswith("scan_out[")]
            cells = [(name, parity) for kind, name, parity in stages if kind == "cell"]
            if ports and not cells:
                if [name for name, parity in ports] != [f"scan_out[{index}]"]:
                    raise NetlistError(f"chain {index}: ends at {', '.join(name for name, parity in ports)}")
                if not flops:
                    raise NetlistError(f"chain {index}: holds no flop")
                return flops, latches, inverted ^ ports[0][1]
            if len(cells) != 1 or ports:
                where = flops[-1] if flops else net
                reached = ", ".join(name for name, parity in cells + ports) or "nothing"
                raise NetlistError(f"chain {index}: after {where} the chain reaches {reached}")
            cell, parity = cells[0]
            if cell in visited:
                raise NetlistError(f"chain {index}: loops back to {cell}")
            visited.add(cell)
            inverted ^= parity
            master, pins = self.netlist.instances[cell]
            if LOCKUP_LATCH.match(master):
                latches.append(cell)
            else:
                flops.append(cell)
            if "Q" not in pins:
                raise NetlistError(f"chain {index}: {cell} has no Q net")
            net = pins["Q"]


def flat_nets(net):
    if isinstance(net, tuple):
        return [bit for part in net for bit in flat_nets(part)]
    return [net]


def net_connections(netlist):
    """Each net's instance pins, ports and assignments."""
    connections = {}
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            for bit in flat_nets(net):
                connections.setdefault(bit, []).append((instance, f"{instance}.{pin}"))
    for port in netlist.ports:
        connections.setdefault(port, []).append((None, f"port {port}"))
    for target, source in netlist.assigns:
        for bit in flat_nets(source):
            connections.setdefault(bit, []).append((None, f"assignment to {target}"))
    return connections


def output_loads(netlist, connections, flop):
    master, pins = netlist.instances[flop]
    loads = []
    for pin in FLOP_OUTPUTS:
        for net in flat_nets(pins.get(pin, ())):
            if "'" not in net:
                loads += [where for instance, where in connections.get(net, []) if instance != flop]
    return loads


def main():
    parser = argparse.ArgumentParser(description="Walk the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rouen_che")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write each chain's length here as plusargs")
    parser.add_argument("--list", help="write each chain's cells here")
    parser.add_argument("--used-spares", help="table of the spares that a metal-only ECO uses")
    parser.add_argument("--max-spread", type=int, help="most flops by which the chains may differ in length")
    args = parser.parse_args()

    try:
        # Read the table of used spares
        used = None
        if args.used_spares:
            print(f"reading {args.used_spares}", flush=True)
            try:
                used = read_used_spares(args.used_spares)
            except ValueError as error:
                raise NetlistError(str(error))
            print(f"used spares: {len(used)}, of clusters "
                  f"{', '.join(sorted({cluster for master, cluster, use in used.values()}))}", flush=True)
        netlist = Netlist(args.netlist, args.top)
        walk = ChainWalk(netlist)
        chains = [walk.walk(index) for index in range(args.chains)]
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        print("FAIL scan chain walk")
        return 1

    # Report the chains
    on_chains = set()
    for index, (flops, latches, inverted) in enumerate(chains):
        on_chains.update(flops)
        lockup = f", lockup latch {', '.join(latches)}" if latches else ""
        polarity = ", inverting" if inverted else ""
        print(f"chain {index}: {len(flops)} flops, {flops[0]} to {flops[-1]}{lockup}{polarity}", flush=True)
    scan_flops = {name for name, (master, pins) in netlist.instances.items() if SCAN_FLOP.match(master)}

    # Set apart the spare flops
    # A spare flop is on no chain by design. It is set apart only while nothing loads its outputs, because a loaded
    # spare has been taken into use and must then be stitched like any other flop. A spare that the table of used
    # spares lists is a functional flop.
    listed = set(used or ())
    missing = []
    if used is not None:
        missing = sorted(f"{name} is {netlist.instances[name][0]}" if name in netlist.instances else f"{name} missing"
                         for name, (master, cluster, use) in used.items()
                         if name not in netlist.instances or netlist.instances[name][0] != master)
        print(f"used spares in the netlist: {len(used) - len(missing)} of {len(used)} with their masters, "
              f"{len(listed & scan_flops)} of them scan flops counted as functional")
    loaded_spares = {}
    spare_names = sorted(name for name in scan_flops if SPARE.match(name) and name not in listed)
    connections = net_connections(netlist) if spare_names else {}
    for name in spare_names:
        loads = output_loads(netlist, connections, name)
        if loads:
            loaded_spares[name] = loads
    spare_flops = set(spare_names) - set(loaded_spares)
    off_chains = sorted(scan_flops - on_chains - spare_flops)
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chains)}, "
          f"spare flops with unloaded outputs: {len(spare_flops)}")

    # Write the lengths for the testbench
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index, (flops, latches, inverted) in enumerate(chains):
                out.write(f"+chain_length{index}={len(flops)} +chain_inverted{index}={inverted}\n")
        print(f"wrote {args.plusargs}")
    if args.list:
        with open(args.list, "w") as out:
            for index, (flops, latches, inverted) in enumerate(chains):
                for position, name in enumerate(flops, 1):
                    out.write(f"{index} {position} {name}\n")
        print(f"wrote {args.list}")

    faults = []
    if missing:
        for text in missing[:10]:
            print(f"error: used spare {text}")
        faults.append(f"{len(missing)} used spares not in the netlist as listed")
    if args.max_spread is not None:
        lengths = [len(flops) for flops, latches, inverted in chains]
        spread = max(lengths) - min(lengths)
        print(f"chain lengths: {', '.join(str(length) for length in lengths)}; spread {spread}, "
              f"at most {args.max_spread}")
        if spread > args.max_spread:
            faults.append(f"chain lengths spread by {spread} flops, over {args.max_spread}")
    if off_chains:
        for name in off_chains[:10]:
            print(f"error: scan flop {name} is on no chain")
        faults.append(f"{len(off_chains)} scan flops on no chain")
    if loaded_spares:
        for name, loads in list(loaded_spares.items())[:10]:
            print(f"error: spare flop {name} has a loaded output: {', '.join(loads[:4])}")
        faults.append(f"{len(loaded_spares)} spare flops with a loaded output")
    if faults:
        print(f"FAIL scan chain walk: {'; '.join(faults)}")
        return 1
    print("PASS scan chain walk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
