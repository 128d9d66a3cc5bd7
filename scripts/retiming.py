#!/usr/bin/env python3
# Retiming of the MAC and rounding pipelines

import argparse
import collections
import heapq
import sys

import numpy

PATH_KEYS = ["slack", "gate", "wire", "clock_to_output", "setup", "launch", "capture", "crpr", "uncertainty",
             "arrival", "required", "start", "end"]
RECORD_WORDS = {"stage": 3, "pair": 4, "limit": 2}
ROLES = {"input", "output", "internal", "static"}
HEADER = ["layout", "wires", "netlist", "parasitics", "constraints", "libraries", "clock"]
HOST = "host"

# A static group may take this many copies of its registers on any path.
STATIC_SPARE = 8

# Report rounding is 0.1 ps a line, so sums may drift by that much per arc.
ROUNDING_NS = 0.00006


class ReportError(Exception):
    pass


Path = collections.namedtuple("Path", "record values arcs")
Arc = collections.namedtuple("Arc", "kind source target delay cell loop")


def number(text, line_number, what):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"line {line_number}: {what} '{text}' is not a number") from None


# Read a report of scripts/retiming_paths.tcl
# Any line that is not one of its records stops the analysis.
def parse_report(file_name):
    try:
        with open(file_name) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {file_name}: {error.strerror}") from None
    if lines and lines[-1] == "":
        lines.pop()

    report = {"header": {}, "pipelines": collections.OrderedDict(), "paths": [], "missing": []}
    path = None
    records = 0
    done = None
    for index, line in enumerate(lines):
        line_number = index + 1
        words = line.split()
        if done is not None:
            raise ReportError(f"line {line_number}: text after the closing line: {line}")
        if line.startswith("#"):
            continue
        if not words:
            raise ReportError(f"line {line_number}: empty line")
        kind = words[0]

        # Path body
        if path is not None:
            if kind == "arc":
                if len(words) not in (6, 8) or (len(words) == 8 and words[6] != "loop"):
                    raise ReportError(f"line {line_number}: unread arc: {line}")
                if words[1] not in ("clock_to_output", "cell", "wire"):
                    raise ReportError(f"line {line_number}: unknown arc kind {words[1]}")
                delay = number(words[4], line_number, "arc delay")
                loop = words[7] if len(words) == 8 else None
                path.arcs.append(Arc(words[1], words[2], words[3], delay, words[5], loop))
                continue
            if kind == "end":
                if words[1:] != list(path.record):
                    raise ReportError(f"line {line_number}: 'end {' '.join(words[1:])}' closes "
                                      f"'{' '.join(path.record)}'")
                check_path(path, line_number)
                report["paths"].append(path)
                path = None
                continue
            raise ReportError(f"line {line_number}: '{' '.join(path.record)}' has no end line before: {line}")

        if kind in HEADER:
            if len(words) < 2:
                raise ReportError(f"line {line_number}: {kind} without a value")
            report["header"][kind] = words[1:]
        elif kind == "pipeline":
            if len(words) < 3:
                raise ReportError(f"line {line_number}: unread pipeline line: {line}")
            report["pipelines"][words[1]] = {"title": " ".join(words[2:]), "groups": collections.OrderedDict()}
        elif kind == "group":
            if len(words) < 6 or words[3] not in ROLES or not words[4].isdigit():
                raise ReportError(f"line {line_number}: unread group line: {line}")
            if words[1] not in report["pipelines"]:
                raise ReportError(f"line {line_number}: group of an undeclared pipeline {words[1]}")
            report["pipelines"][words[1]]["groups"][words[2]] = {"role": words[3], "registers": int(words[4]),
                                                                 "patterns": words[5:]}
        elif kind in ("path", "nopath"):
            record_kind = words[1] if len(words) > 1 else ""
            if record_kind not in RECORD_WORDS:
                raise ReportError(f"line {line_number}: unknown path record: {line}")
            size = RECORD_WORDS[record_kind]
            record = tuple(words[1:1 + size])
            if len(record) != size:
                raise ReportError(f"line {line_number}: short path record: {line}")
            check_record(report, record, line_number)
            records += 1
            if kind == "nopath":
                if len(words) != 1 + size:
                    raise ReportError(f"line {line_number}: unread nopath line: {line}")
                report["missing"].append(record)
                continue
            fields = words[1 + size:]
            if len(fields) != 2 * len(PATH_KEYS) or fields[0::2] != PATH_KEYS:
                raise ReportError(f"line {line_number}: path line without the fields {' '.join(PATH_KEYS)}")
            values = dict(zip(fields[0::2], fields[1::2]))
            for key in PATH_KEYS:
                if key not in ("start", "end"):
                    values[key] = number(values[key], line_number, key)
            path = Path(record, values, [])
        elif kind == "done":
            if len(words) != 2 or not words[1].isdigit():
                raise ReportError(f"line {line_number}: unread closing line: {line}")
            done = int(words[1])
        else:
            raise ReportError(f"line {line_number}: unread line: {line}")

    if path is not None:
        raise ReportError(f"the report ends inside '{' '.join(path.record)}'")
    if done is None:
        raise ReportError("the report has no closing line: it was cut short")
    if done != records:
        raise ReportError(f"the closing line counts {done} paths, the report holds {records}")
    for key in HEADER:
        if key not in report["header"]:
            raise ReportError(f"the report has no {key} line")
    clock = report["header"]["clock"]
    if len(clock) != 3 or clock[1] != "period":
        raise ReportError(f"unread clock line: clock {' '.join(clock)}")
    report["period"] = number(clock[2], 0, "clock period")
    if not report["pipelines"]:
        raise ReportError("the report holds no pipeline")
    return report


def check_record(report, record, line_number):
    if record[0] == "limit":
        return
    pipeline = report["pipelines"].get(record[1])
    if pipeline is None:
        raise ReportError(f"line {line_number}: path of an undeclared pipeline {record[1]}")
    for group in record[2:]:
        if group not in pipeline["groups"]:
            raise ReportError(f"line {line_number}: path of an undeclared group {group}")


# Hold each path to its own sums, so that a lost or changed arc line shows
def check_path(path, line_number):
    values = path.values
    if not path.arcs:
        raise ReportError(f"line {line_number}: '{' '.join(path.record)}' has no arc")
    if path.arcs[0].kind != "clock_to_output" and values["clock_to_output"] != 0.0:
        raise ReportError(f"line {line_number}: '{' '.join(path.record)}' has no launch arc")
    for arc in path.arcs[1:]:
        if arc.kind == "clock_to_output":
            raise ReportError(f"line {line_number}: '{' '.join(path.record)}' launches twice")
    for previous, arc in zip(path.arcs, path.arcs[1:]):
        if previous.target != arc.source:
            raise ReportError(f"line {line_number}: '{' '.join(path.record)}' breaks between "
                              f"{previous.target} and {arc.source}")
    sums = {kind: sum(arc.delay for arc in path.arcs if arc.kind == kind) for kind in ("cell", "wire")}
    tolerance = ROUNDING_NS * (len(path.arcs) + 2)
    if abs(sums["cell"] - values["gate"]) > tolerance or abs(sums["wire"] - values["wire"]) > tolerance:
        raise ReportError(f"line {line_number}: '{' '.join(path.record)}' arcs add up to gate {sums['cell']:.4f} "
                          f"and wire {sums['wire']:.4f}, the path line says {values['gate']} and {values['wire']}")
    total = sum(arc.delay for arc in path.arcs)
    if path.arcs[0].kind == "clock_to_output":
        expected = values["arrival"] - values["launch"]
        if abs(total - expected) > tolerance:
            raise ReportError(f"line {line_number}: '{' '.join(path.record)}' arcs add up to {total:.4f}, "
                              f"arrival less launch latency is {expected:.4f}")
    if abs(values["required"] - values["arrival"] - values["slack"]) > 0.00015:
        raise ReportError(f"line {line_number}: '{' '.join(path.record)}' slack is not required less arrival")


# Clock to output, setup and clock skew of a path
def overhead(path):
    values = path.values
    return values["clock_to_output"] + values["setup"] + values["launch"] - values["capture"] - values["crpr"]


# Retiming graph of one pipeline
# The vertices are the host, the input and output side of each register
# group, each pin on a reported path and each wire between two pins. A cell
# delay sits on the cell's input pin, which is tied to its output pin so that
# no register lands inside a cell.
class Graph:
    def __init__(self, name, groups, paths):
        self.name = name
        self.delay = {}
        self.edges = {}
        self.ties = []
        self.chains = []
        self.add_vertex(HOST, 0.0)
        for group, info in groups.items():
            join, fork = "J:" + group, "F:" + group
            self.add_vertex(join, 0.0)
            self.add_vertex(fork, 0.0)
            self.add_edge(join, fork, 1)
            if info["role"] in ("input", "output"):
                self.add_edge(HOST, join, 0)
                self.add_edge(fork, HOST, 0)
                self.ties += [(HOST, join), (HOST, fork)]
            elif info["role"] == "static":
                self.add_edge(HOST, join, STATIC_SPARE)
        for path in paths:
            self.add_chain(path)
        self.names = list(self.delay)
        self.index = {name: position for position, name in enumerate(self.names)}

    def add_vertex(self, name, delay):
        self.delay[name] = max(delay, self.delay.get(name, delay))

    def add_edge(self, source, target, registers):
        key = (source, target)
        if key in self.edges and self.edges[key] != registers:
            raise ReportError(f"{self.name}: edge {source} to {target} holds {self.edges[key]} and {registers} "
                              f"registers")
        self.edges[key] = registers

    def add_chain(self, path):
        _, _, source_group, target_group = path.record
        chain = ["F:" + source_group]
        arcs = path.arcs[1:] if path.arcs[0].kind == "clock_to_output" else path.arcs
        for position, arc in enumerate(arcs):
            last = position == len(arcs) - 1
            if arc.kind == "wire":
                wire = f"W:{arc.source}>{arc.target}"
                self.add_vertex(wire, arc.delay)
                self.add_edge(chain[-1], wire, 0)
                chain.append(wire)
                if last:
                    self.add_edge(wire, "J:" + target_group, 0)
                    chain.append("J:" + target_group)
            elif arc.kind == "cell":
                pin_in, pin_out = "P:" + arc.source, "P:" + arc.target
                if chain[-1] != pin_in:
                    self.add_vertex(pin_in, 0.0)
                    self.add_edge(chain[-1], pin_in, 0)
                    chain.append(pin_in)
                self.add_vertex(pin_in, arc.delay)
                self.add_vertex(pin_out, 0.0)
                self.add_edge(pin_in, pin_out, 0)
                self.ties.append((pin_in, pin_out))
                if arc.loop:
                    for vertex in (pin_in, pin_out):
                        self.ties += [(vertex, "J:" + arc.loop), (vertex, "F:" + arc.loop)]
                chain.append(pin_out)
                if last:
                    raise ReportError(f"{' '.join(path.record)} ends on a cell arc, not on a register input")
            else:
                raise ReportError(f"{' '.join(path.record)} has a second launch arc")
            if arc.kind == "wire" and not last:
                self.add_vertex("P:" + arc.target, 0.0)
                self.add_edge(wire, "P:" + arc.target, 0)
                chain.append("P:" + arc.target)
        self.chains.append((path, chain))

    # Order the vertices along register-free edges, which must hold no loop
    def register_free_order(self, counts):
        incoming = collections.Counter()
        outgoing = collections.defaultdict(list)
        for (source, target), count in counts.items():
            if count == 0:
                incoming[target] += 1
                outgoing[source].append(target)
        ready = [name for name in self.names if incoming[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for target in outgoing[name]:
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
        if len(order) != len(self.names):
            raise ReportError(f"{self.name}: a loop without a register")
        return order

    # W(u, v), the fewest registers from u to v, and D(u, v), the longest delay over such paths
    def path_matrices(self, delays):
        size = len(self.names)
        successors = [[] for _ in range(size)]
        predecessors = [[] for _ in range(size)]
        for (source, target), registers in self.edges.items():
            successors[self.index[source]].append((self.index[target], registers))
            predecessors[self.index[target]].append((self.index[source], registers))
        topology = {name: position for position, name in enumerate(self.register_free_order(self.edges))}
        rank = [topology[name] for name in self.names]
        unreachable = numpy.iinfo(numpy.int64).max // 4
        weights = numpy.full((size, size), unreachable, dtype=numpy.int64)
        lengths = numpy.full((size, size), -numpy.inf)
        for source in range(size):
            fewest = {source: 0}
            queue = [(0, source)]
            while queue:
                registers, vertex = heapq.heappop(queue)
                if registers > fewest[vertex]:
                    continue
                for target, weight in successors[vertex]:
                    total = registers + weight
                    if total < fewest.get(target, unreachable):
                        fewest[target] = total
                        heapq.heappush(queue, (total, target))
            longest = {}
            for vertex in sorted(fewest, key=lambda vertex: (fewest[vertex], rank[vertex])):
                if vertex == source:
                    longest[vertex] = delays[vertex]
                    continue
                best = -numpy.inf
                for previous, weight in predecessors[vertex]:
                    if previous in longest and fewest[previous] + weight == fewest[vertex]:
                        best = max(best, longest[previous])
                longest[vertex] = best + delays[vertex]
            targets = list(fewest)
            weights[source, targets] = [fewest[target] for target in targets]
            lengths[source, targets] = [longest[target] for target in targets]
        return weights, lengths

    # Find the least register-to-register delay that a retiming reaches
    # Each period is tested by Bellman-Ford on the difference constraints of
    # Leiserson and Saxe, and the least one found by binary search.
    def solve(self, wire_free=False):
        delays = numpy.array([0.0 if wire_free and name.startswith("W:") else self.delay[name]
                              for name in self.names])
        weights, lengths = self.path_matrices(delays)
        size = len(self.names)
        reachable = numpy.isfinite(lengths)

        # Difference constraints that hold for every period
        # r(u) - r(v) <= w(e) for each edge, and r(a) = r(b) for each tie.
        fixed = numpy.full((size, size), numpy.inf)
        for (source, target), registers in self.edges.items():
            u, v = self.index[source], self.index[target]
            fixed[v, u] = min(fixed[v, u], registers)
        for first, second in self.ties:
            a, b = self.index[first], self.index[second]
            fixed[a, b] = min(fixed[a, b], 0)
            fixed[b, a] = min(fixed[b, a], 0)

        def constraints_for(period):
            # r(u) - r(v) <= W(u, v) - 1 wherever D(u, v) exceeds the period
            late = reachable & (lengths > period + 1e-9)
            return numpy.minimum(fixed, numpy.where(late, weights - 1, numpy.inf).T)

        def feasible(period):
            constraints = constraints_for(period)
            if numpy.any(numpy.diag(constraints) < 0):
                return None
            distance = numpy.zeros(size)
            for _ in range(size + 1):
                relaxed = numpy.minimum(distance, (distance[:, None] + constraints).min(axis=0))
                if numpy.array_equal(relaxed, distance):
                    return distance - distance[self.index[HOST]]
                distance = relaxed
            return None

        # Search the candidate periods, each one a path delay
        candidates = numpy.unique(lengths[reachable])
        candidates = candidates[candidates >= delays.max() - 1e-12]
        before = self.period({name: 0 for name in self.names}, delays)
        low, high = 0, int(numpy.searchsorted(candidates, before - 1e-9))
        if high >= len(candidates) or feasible(candidates[high]) is None:
            raise ReportError(f"{self.name}: the graph as reported fails its own period {before:.4f} ns")
        steps = 0
        while low < high:
            middle = (low + high) // 2
            steps += 1
            if feasible(candidates[middle]) is None:
                low = middle + 1
            else:
                high = middle
        best = candidates[high]
        retiming = self.settle(feasible(best), constraints_for(best))
        after = self.period(retiming, delays)
        if after > best + 1e-9:
            raise ReportError(f"{self.name}: the retiming found for {best:.4f} ns gives {after:.4f} ns")
        return {"before": before, "after": after, "retiming": retiming, "steps": steps, "delays": delays,
                "candidates": len(candidates)}

    # Bring each vertex back towards its place as far as the constraints allow
    # Bellman-Ford returns one solution of many, which may move registers
    # further than the period needs. Tied vertices move as one, and the host
    # with its ties stays at zero.
    def settle(self, retiming, constraints):
        size = len(self.names)
        parent = list(range(size))

        def root(vertex):
            while parent[vertex] != vertex:
                parent[vertex] = parent[parent[vertex]]
                vertex = parent[vertex]
            return vertex

        for first, second in self.ties:
            parent[root(self.index[first])] = root(self.index[second])
        sets = collections.defaultdict(list)
        for vertex in range(size):
            sets[root(vertex)].append(vertex)
        host_set = root(self.index[HOST])
        retiming = retiming.copy()
        changed = True
        while changed:
            changed = False
            for key, members in sets.items():
                if key == host_set or retiming[members[0]] == 0:
                    continue
                outside = numpy.ones(size, dtype=bool)
                outside[members] = False
                upper = min((retiming[outside] + constraints[outside, member]).min() for member in members)
                lower = max((retiming[outside] - constraints[member, outside]).max() for member in members)
                value = retiming[members[0]]
                target = max(lower, 0.0) if value > 0 else min(upper, 0.0)
                if target != value:
                    retiming[members] = target
                    changed = True
        for source, target in numpy.argwhere(numpy.isfinite(constraints)):
            if retiming[target] - retiming[source] > constraints[source, target] + 1e-9:
                raise ReportError(f"{self.name}: settling broke the constraint from {self.names[source]} "
                                  f"to {self.names[target]}")
        return {name: int(round(retiming[position])) for position, name in enumerate(self.names)}

    def retimed(self, retiming):
        counts = {}
        for (source, target), registers in self.edges.items():
            count = registers + retiming[target] - retiming[source]
            if count < 0:
                raise ReportError(f"{self.name}: retiming leaves {count} registers from {source} to {target}")
            counts[(source, target)] = count
        return counts

    # Longest delay along register-free edges after a retiming, with its path if asked
    def period(self, retiming, delays, trace=False):
        counts = self.retimed(retiming)
        arrival = {}
        previous = {}
        incoming = collections.defaultdict(list)
        for (source, target), count in counts.items():
            if count == 0:
                incoming[target].append(source)
        longest, last = 0.0, None
        for name in self.register_free_order(counts):
            start, previous[name] = max(((arrival[source], source) for source in incoming[name]),
                                        default=(0.0, None))
            arrival[name] = start + delays[self.index[name]]
            if arrival[name] > longest:
                longest, last = arrival[name], name
        if not trace:
            return longest
        path = []
        while last is not None:
            path.append(last)
            last = previous[last]
        return longest, path[::-1]

    # Name the reported paths that the longest register-free path runs along
    def bound(self, retiming, delays):
        _, path = self.period(retiming, delays, trace=True)
        inner = [name for name in path if name.startswith(("P:", "W:"))]
        names = []
        for chain_path, chain in self.chains:
            members = set(chain)
            if inner and all(name in members for name in inner):
                names.append(f"{chain_path.record[2]} to {chain_path.record[3]}")
        if not names:
            names = sorted({f"{chain_path.record[2]} to {chain_path.record[3]}" for chain_path, chain in self.chains
                            if set(chain) & set(inner)})
        return " or ".join(names)


# Say where the retimed registers sit along the reported paths
def describe_moves(graph, solution):
    retiming = solution["retiming"]
    delays = solution["delays"]
    counts = graph.retimed(retiming)
    lines = []
    for group in sorted({name[2:] for name in graph.names if name.startswith("J:")}):
        kept = counts[("J:" + group, "F:" + group)]
        if kept != 1:
            lines.append(f"  {group}: {kept} register(s) left in place")
    cell_types = {}
    for path, _ in graph.chains:
        for arc in path.arcs:
            if arc.kind == "cell":
                cell_types["P:" + arc.target] = arc.cell.replace("sg13g2_", "")
    for path, chain in graph.chains:
        _, _, source_group, target_group = path.record
        cells = [position for position, name in enumerate(chain)
                 if name.startswith("P:") and (chain[position - 1], name) in graph.edges
                 and chain[position - 1].startswith("P:")]
        total = sum(delays[graph.index[name]] for name in chain)
        elapsed = 0.0
        for position in range(len(chain) - 1):
            elapsed += delays[graph.index[chain[position]]]
            count = counts[(chain[position], chain[position + 1])]
            front = sum(1 for cell in cells if cell <= position)
            behind = len(cells) - front

            # Leave out a register that only sits at either end of its path
            if count == 0 or (count == 1 and (front == 0 or behind == 0)):
                continue
            tail = chain[position + 1:]
            head = chain[:position + 1]
            if (retiming["J:" + target_group] > retiming["F:" + target_group]
                    and all(retiming[name] == retiming["J:" + target_group] for name in tail)):
                crossed = [cell_types[name] for name in tail if name in cell_types]
                what = f"{target_group} moves back across the last {behind} cells ({total - elapsed:.3f} ns)"
            elif (retiming["F:" + source_group] < retiming["J:" + source_group]
                    and all(retiming[name] == retiming["F:" + source_group] for name in head)):
                crossed = [cell_types[name] for name in head if name in cell_types]
                what = f"{source_group} moves forward across the first {front} cells ({elapsed:.3f} ns)"
            else:
                crossed = []
                what = f"{count} register(s) land"
            lines.append(f"  {source_group} to {target_group}: {what}, after {chain[position][2:]} "
                         f"at {elapsed:.3f} of {total:.3f} ns")
            if crossed:
                lines.append(f"    cells crossed: {' '.join(crossed)}")
    if not lines:
        lines.append("  no register moves")
    return lines


def pipeline_paths(report, pipeline, kind):
    return [path for path in report["paths"] if path.record[0] == kind and path.record[1] == pipeline]


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def analyse(report, ideal):
    period = report["period"]
    results = {}
    for pipeline, info in report["pipelines"].items():
        print(f"pipeline {pipeline}: {info['title']}", flush=True)
        pairs = pipeline_paths(report, pipeline, "pair")
        if not pairs:
            raise ReportError(f"{pipeline}: no path between its groups")
        ideal_pairs = pipeline_paths(ideal, pipeline, "pair")
        if pipeline not in ideal["pipelines"] or not ideal_pairs:
            raise ReportError(f"{pipeline}: missing from the ideal-wire report")
        fraction = max(path.values["uncertainty"] for path in pairs) / period
        row = {"title": info["title"], "fraction": fraction}

        # Period before retiming, from the reported slacks
        row["now"] = max(period - path.values["slack"] / (1 - fraction) for path in pairs)
        row["now_ideal"] = max(period - path.values["slack"] / (1 - fraction) for path in ideal_pairs)

        for variant, source, wire_free in (("wires", pairs, False), ("gates", pairs, True),
                                            ("ideal", ideal_pairs, False)):
            graph = Graph(pipeline, info["groups"], source)
            margin = max(overhead(path) for path in source)
            solution = graph.solve(wire_free)
            solution["margin"] = margin
            solution["graph"] = graph
            solution["bound"] = graph.bound(solution["retiming"], solution["delays"])
            row[variant] = solution
            print(f"  {variant}: {len(graph.names)} vertices, {len(graph.edges)} edges, "
                  f"{solution['candidates']} candidate periods, {solution['steps']} feasibility tests, "
                  f"{solution['before']:.3f} ns to {solution['after']:.3f} ns between registers", flush=True)

        # Periods relative to the reported one, which holds the register overhead of the worst path
        scale = 1 - fraction
        wires, gates, ideal_wires = row["wires"], row["gates"], row["ideal"]
        row["retimed"] = row["now"] - (wires["before"] - wires["after"]) / scale
        row["no_wire"] = row["now"] - (wires["before"] - gates["before"]) / scale
        row["no_wire_retimed"] = row["now"] - (wires["before"] - gates["after"]) / scale
        row["ideal_retimed"] = row["now_ideal"] - (ideal_wires["before"] - ideal_wires["after"]) / scale
        results[pipeline] = row
    return results


def write_report(report, ideal, results, file_name, report_name, ideal_name):
    period = report["period"]
    lines = ["Retiming of the MAC and rounding pipelines", "",
             "Written by scripts/retiming.py", "",
             f"Read {report_name} ({' '.join(report['header']['wires'])} wires) and {ideal_name} "
             f"({' '.join(ideal['header']['wires'])} wires).",
             f"Layout: {' '.join(report['header']['layout'])}.",
             f"Netlist {report['header']['netlist'][0]}, parasitics {report['header']['parasitics'][0]}, "
             f"constraints {report['header']['constraints'][0]}, clock period {period:.3f} ns.",
             f"Paths read: {len(report['paths'])} with extracted wires and {len(ideal['paths'])} with ideal wires. "
             f"Group pairs without a path: {len(report['missing'])} and {len(ideal['missing'])}.", ""]

    # Stage table
    lines += ["Worst path into each stage, slow corner", ""]
    rows = []
    ideal_stages = {path.record: path for path in ideal["paths"] if path.record[0] == "stage"}
    for path in report["paths"]:
        if path.record[0] != "stage":
            continue
        values = path.values
        other = ideal_stages.get(path.record)
        rows.append([path.record[1], path.record[2], f"{values['slack']:.3f}", f"{values['gate']:.3f}",
                     f"{values['wire']:.3f}", f"{values['clock_to_output']:.3f}",
                     f"{other.values['gate']:.3f}" if other else "none", values["start"]])
    lines += format_table(["pipeline", "stage", "slack", "gate", "wire", "clock-q", "gate ideal", "from"], rows)
    lines += ["", "Gate is the cell delay after the launching register, wire the delay of the nets along the path,",
              "gate ideal the cell delay of the same stage's worst path with ideal wires, all in ns.", ""]

    # Pair paths
    lines += ["Worst path between register groups", ""]
    rows = []
    for path in report["paths"]:
        if path.record[0] != "pair":
            continue
        values = path.values
        rows.append([path.record[1], path.record[2], path.record[3], f"{values['slack']:.3f}",
                     f"{values['gate']:.3f}", f"{values['wire']:.3f}", f"{overhead(path):.3f}"])
    lines += format_table(["pipeline", "from", "to", "slack", "gate", "wire", "register"], rows)
    lines += ["", "Register is clock to output, setup and clock skew of the path, in ns.", ""]

    # Periods
    lines += ["Register-to-register delay of each pipeline, before and after retiming", ""]
    rows = []
    for pipeline, row in results.items():
        rows.append([pipeline, f"{row['wires']['before']:.3f}", f"{row['wires']['after']:.3f}",
                     f"{row['gates']['before']:.3f}", f"{row['gates']['after']:.3f}",
                     f"{row['ideal']['before']:.3f}", f"{row['ideal']['after']:.3f}", row["wires"]["bound"]])
    lines += format_table(["pipeline", "before", "retimed", "no wire delay", "retimed", "ideal wires", "retimed",
                           "bound after retiming, with wire delay"], rows)
    lines += ["", "Delays in ns between register output and register input, without clock to output and setup.", ""]
    lines += ["Least clock period of each pipeline", ""]
    rows = []
    for pipeline, row in results.items():
        rows.append([pipeline, f"{row['now']:.3f}", f"{row['retimed']:.3f}", f"{row['no_wire']:.3f}",
                     f"{row['no_wire_retimed']:.3f}", f"{row['now_ideal']:.3f}", f"{row['ideal_retimed']:.3f}",
                     f"{row['wires']['margin']:.3f}"])
    lines += format_table(["pipeline", "reported", "retimed", "no wire delay", "retimed", "ideal wires", "retimed",
                           "largest overhead"], rows)
    lines += ["",
              "Reported is the period at which the pipeline's worst path has zero slack, from its slack and with the",
              "setup uncertainty the same fraction of the period as the constraints set. Each other period is the",
              "reported one less the change in register-to-register delay, so it keeps the register overhead of the",
              "reported worst path. A path whose overhead is larger, up to the largest overhead, can end up worse.",
              "Ideal wires is the design timed without parasitics, where the cells drive their pin loads alone.", ""]

    # Moves
    for pipeline, row in results.items():
        for variant, title in (("wires", "with wire delay"), ("gates", "without wire delay")):
            solution = row[variant]
            lines.append(f"Register moves of {pipeline}, {title}: {solution['before']:.3f} to "
                         f"{solution['after']:.3f} ns between registers, bound by {solution['bound']}")
            lines += describe_moves(solution["graph"], solution)
            lines.append("")

    # Limits of the block
    lines += ["Worst endpoints of the block, slow corner", ""]
    rows = []
    for path in report["paths"]:
        if path.record[0] != "limit":
            continue
        values = path.values
        rows.append([path.record[1], f"{values['slack']:.3f}", f"{values['gate']:.3f}", f"{values['wire']:.3f}",
                     f"{values['clock_to_output']:.3f}", values["start"], values["end"]])
    if not rows:
        raise ReportError("the report holds no worst endpoint of the block")
    lines += format_table(["rank", "slack", "gate", "wire", "clock-q", "from", "to"], rows)
    lines.append("")
    with open(file_name, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Retime the MAC and rounding pipelines from their timing reports")
    parser.add_argument("report", help="stage paths with extracted wires")
    parser.add_argument("ideal", help="stage paths with ideal wires")
    parser.add_argument("--out", required=True, help="analysis report to write")
    arguments = parser.parse_args()
    try:
        print(f"read {arguments.report}", flush=True)
        report = parse_report(arguments.report)
        print(f"read {arguments.ideal}", flush=True)
        ideal = parse_report(arguments.ideal)
        if report["header"]["wires"] != ["extracted"] or ideal["header"]["wires"] != ["ideal"]:
            raise ReportError("the first report must have extracted wires and the second ideal ones")
        results = analyse(report, ideal)
        write_report(report, ideal, results, arguments.out, arguments.report, arguments.ideal)
    except ReportError as error:
        print(f"error: {error}")
        print("FAIL retiming: the analysis did not run")
        return 1
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
