#!/usr/bin/env python3
# Memory-test gate toggle check

import argparse
import os
import re
import sys

UNITS = ["u_mbist", "u_sample_mem.u_smp_collar0", "u_sample_mem.u_smp_collar1", "u_ir_collar0", "u_ir_collar1",
         "u_jd_port.u_comb_collar", "u_jd_port.u_corr_collar"]
CONTROLLER = "u_mbist"
GATE_CELL = "{unit}.u_test_gate.u_cell"
GATE_PINS = ["CLK", "GATE", "SCE", "GCLK"]
TEST_WINDOW = "mbist"
WINDOW_COLUMNS = ["name", "status", "from_ps", "to_ps", "occurrences"]

WATCH_LINE = re.compile(r"^GATE watch (\S+)$")
EDGE_LINE = re.compile(r"^GATE edge (\S+) ([01xzXZ]) at (\d+)$")
WRITE_LINE = re.compile(r"^GATE write ([01xzXZ]) at (\d+)$")
END_LINE = re.compile(r"^GATE end at (\d+)$")
SHOWN = 5


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def write_report(path, lines, passed):
    """Write the report, under its own name only when the check passed"""
    temporary = path + ".tmp"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    if passed:
        os.replace(temporary, path)


# List the gate cells of a netlist

def netlist_gates(args):
    text = read_text(args.netlist)
    print(f"gate toggles: reading {args.netlist}")
    lines = ["\t".join(["unit", "cell", "master"] + GATE_PINS)]
    missing = []
    for unit in UNITS:
        cell = GATE_CELL.format(unit=unit)
        match = re.search(r"(?m)^\s*(\S+)\s+\\" + re.escape(cell) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            missing.append(cell)
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        absent = [pin for pin in GATE_PINS if not pins.get(pin)]
        if absent:
            raise Failure(f"{cell} in {args.netlist} has no net on {', '.join(absent)}")
        print(f"gate toggles: {cell} ({match.group(1)}): CLK {pins['CLK']}, GATE {pins['GATE']}, "
              f"GCLK {pins['GCLK']}")
        lines.append("\t".join([unit, cell, match.group(1)] + [pins[pin] for pin in GATE_PINS]))
    if missing:
        raise Failure(f"{args.netlist} has no cell {', '.join(missing)}, so its gated clocks cannot be watched; "
                      f"the layout does not hold the memory-test gates")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gate toggles: wrote {args.out}, {len(UNITS)} gates")


# Read a run's windows and log

def test_windows(path):
    """The memory-test windows of a run, as (from_ps, to_ps)"""
    lines = read_text(path).splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    absent = [column for column in WINDOW_COLUMNS if column not in header]
    if absent:
        raise Failure(f"{path} has no column {', '.join(absent)}")
    windows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        if row["name"] != TEST_WINDOW or row["status"] != "measured":
            continue
        if row["occurrences"] != "1":
            raise Failure(f"{path}: the memory test occurs {row['occurrences']} times, and only the first is a "
                          f"window")
        try:
            start, stop = int(row["from_ps"]), int(row["to_ps"])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed window times: {line}")
        if stop <= start:
            raise Failure(f"{path}:{number}: the memory-test window ends before it starts")
        windows.append((start, stop))
    return windows


def read_log(path, ended_line):
    """Edges by unit, write strobe changes and the end of a run's log"""
    edges = {unit: [] for unit in UNITS}
    writes = []
    watched = set()
    end = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("GATE "):
            continue
        match = EDGE_LINE.match(line)
        if match:
            unit = match.group(1)
            if unit not in edges:
                raise Failure(f"{path}:{number}: edge of an unknown unit: {line}")
            edges[unit].append((int(match.group(3)), match.group(2).lower()))
            continue
        match = WRITE_LINE.match(line)
        if match:
            writes.append((int(match.group(2)), match.group(1).lower()))
            continue
        match = WATCH_LINE.match(line)
        if match:
            if match.group(1) not in edges:
                raise Failure(f"{path}:{number}: watch line of an unknown unit: {line}")
            watched.add(match.group(1))
            continue
        match = END_LINE.match(line)
        if match:
            end = int(match.group(1))
            continue
        raise Failure(f"{path}:{number}: unparsed gate line: {line}")
    unwatched = [unit for unit in UNITS if unit not in watched]
    if unwatched:
        raise Failure(f"{path} has no watch line for {', '.join(unwatched)}: the gate monitor was not in the run "
                      f"or does not watch every unit")
    if end is None:
        if ended_line is None:
            raise Failure(f"{path} has no end line: the run did not end")
        end = ended_line
    return edges, writes, end


def write_intervals(writes, end):
    """Times at which the strobe lets the controller's gate pass an edge, as (after, up_to)"""
    intervals = []
    high_from = None
    for time, value in writes:
        if value == "1" and high_from is None:
            high_from = time
        elif value != "1" and high_from is not None:
            intervals.append((high_from, time))
            high_from = None
    if high_from is not None:
        intervals.append((high_from, end))
    return intervals


def inside(time, intervals):
    return any(start < time <= stop for start, stop in intervals)


# Check one run

def check_run(name, log, windows_path, ended_line, report, failures, seen):
    windows = test_windows(windows_path)
    edges, writes, end = read_log(log, ended_line)
    strobes = write_intervals(writes, end)
    print(f"gate toggles: {name}: {log}, {len(windows)} memory-test window(s) from {windows_path}, "
          f"{len(strobes)} register writes, end at {end} ps")
    report.append(f"{name}: {log}, windows {windows_path}, end at {end} ps")
    for start, stop in windows:
        report.append(f"  memory-test window from {start} to {stop} ps")
    report.append(f"  register writes: {len(strobes)}")
    report.append(f"  {'unit':<28} {'edges':>8} {'in window':>10} {'at writes':>10} {'outside':>8} {'unknown':>8}")

    for unit in UNITS:
        in_window = at_writes = 0
        outside = []
        unknown = 0
        for time, value in edges[unit]:
            if value != "1":
                unknown += 1
                outside.append((time, value))
            elif inside(time, windows):
                in_window += 1
            elif unit == CONTROLLER and inside(time, strobes):
                at_writes += 1
            else:
                outside.append((time, value))
        if edges[unit]:
            seen.add(unit)
        report.append(f"  {unit:<28} {len(edges[unit]):>8} {in_window:>10} {at_writes:>10} {len(outside):>8} "
                      f"{unknown:>8}")
        allowed = "the memory-test window or a register write" if unit == CONTROLLER else "the memory-test window"
        for time, value in outside[:SHOWN]:
            what = "rises" if value == "1" else f"rises to {value}"
            failures.append(f"{name}: {unit} {what} at {time} ps, outside {allowed}")
        if len(outside) > SHOWN:
            failures.append(f"{name}: {unit} rises {len(outside)} times outside {allowed}, the last at "
                            f"{outside[-1][0]} ps")
        print(f"gate toggles: {name}: {unit}: {len(edges[unit])} edges, {in_window} in the window, "
              f"{at_writes} at writes, {len(outside)} outside")


def check(args):
    runs = []
    for name, log, windows in args.run:
        runs.append((name, log, windows, None))
    for windows, folder in args.window_runs:
        # Take each window run of a phase run
        # A window run that the simulator stopped at the window's end has no end line, and its status file tells
        # where it stopped.
        lines = read_text(windows).splitlines()
        header = lines[0].split("\t") if lines else []
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            if row.get("status") != "measured":
                continue
            log = os.path.join(folder, f"{row['name']}.log")
            status = os.path.join(folder, f"{row['name']}.status")
            ended_line = None
            if row.get("last") != "1":
                stopped = args.sim_timeout.replace("{to_ps}", row["to_ps"])
                if stopped not in read_text(status).splitlines():
                    raise Failure(f"{status} does not say that the run stopped at {row['to_ps']} ps")
                ended_line = int(row["to_ps"])
            runs.append((row["name"], log, windows, ended_line))
    if not runs:
        raise Failure("no run to check")

    report = ["Memory-test gate toggles, by scripts/check_gate_toggles.py", ""]
    failures = []
    seen = set()
    for name, log, windows, ended_line in runs:
        check_run(name, log, windows, ended_line, report, failures, seen)
        report.append("")
    for unit in UNITS:
        if unit not in seen:
            failures.append(f"{unit}: the gated clock is never seen to rise in any run")

    for failure in failures:
        print(f"FAIL gate toggles: {failure}")
        report.append(f"FAIL gate toggles: {failure}")
    passed = not failures
    if passed:
        verdict = f"PASS gate toggles: {len(runs)} runs, every gated clock rises only where its enable allows"
        print(verdict)
        report.append(verdict)
    write_report(args.out, report, passed)
    print(f"gate toggles: wrote {args.out if passed else args.out + '.tmp'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check that the memory-test units' gated clocks rise only where "
                                                 "their enables allow")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gates", help="list the gate cells of a netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="check the gate monitor's lines in run logs")
    command.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "LOG", "WINDOWS"),
                         help="a run's name, log and windows")
    command.add_argument("--window-runs", nargs=2, action="append", default=[], metavar=("WINDOWS", "FOLDER"),
                         help="windows of a phase run, each run on its own with its log in FOLDER")
    command.add_argument("--sim-timeout", default="",
                         help="status line of a window run that the simulator stopped at {to_ps}")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "gates":
            netlist_gates(args)
            return 0
        if args.window_runs and "{to_ps}" not in args.sim_timeout:
            raise Failure(f"the status line of a stopped run lacks {{to_ps}}: '{args.sim_timeout}'")
        return check(args)
    except Failure as failure:
        print(f"FAIL gate toggles: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
