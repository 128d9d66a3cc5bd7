#!/usr/bin/env python3
# Power windows of the workload

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_activity  # noqa: E402

# Windows in the order the workload passes them
# Each is a phase of the harness, named after the sequencer state and engine step. The required ones are listed in
# the table even when the workload never reaches them.
WINDOWS = [
    ("idle", "reset and register set-up", False),
    ("drx_capture", "DRX capture", True),
    ("wake", "wake-up", False),
    ("warm_correlation", "warm-up correlation", True),
    ("warm_tracking", "warm-up tracking", True),
    ("warm_matrix", "warm-up matrix preparation", True),
    ("warm_wait", "warm-up wait for live entry", False),
    ("live", "live operation", True),
]
GATE_ON_WINDOW = ("drx_capture_gate_on", "DRX capture, engine gate forced on", "drx_capture", "+power_gate_on")

# Windows that a run may add to the workload
# Each is listed only when the run reaches it, so that the workload's own table stays as it is. A run that must
# reach one names it with --require.
OPTIONAL_WINDOWS = [
    ("mbist", "memory test, START to BUSY falling"),
]

PHASE_LINE = re.compile(r"^POWER phase (\w+) from (\d+) edge (\d+)$")
GATE_LINE = re.compile(r"^POWER gate ([01xz]) at (\d+) edge (\d+)$")
END_LINE = re.compile(r"^POWER end (\d+) edge (\d+)$")
FORCED_LINE = re.compile(r"^POWER gate forced on at (\d+)$")
GROUPS = ["clock", "sequential", "combinational", "macro", "pad", "total", "leakage"]
WINDOW_HEADER = ["name", "label", "required", "status", "from_ps", "to_ps", "from_edge", "to_edge", "cycles",
                 "occurrences", "gate", "last", "plusargs"]
INDEX_HEADER = ["name", "activity", "ns", "nets", "toggling", "toggles"]


def fail(message):
    print(f"FAIL power windows: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_tsv(path):
    rows = []
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    return rows


def write_tsv(path, header, rows):
    temporary = path + ".tmp"
    with open(temporary, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(row[key]) for key in header) + "\n")
    os.replace(temporary, path)


def harness_lines(text, with_gate):
    """Phase and gate lines of a run log, as (time, line)"""
    lines = []
    for line in text.splitlines():
        match = PHASE_LINE.match(line)
        if match:
            lines.append((int(match.group(2)), line))
        match = GATE_LINE.match(line)
        if match and with_gate:
            lines.append((int(match.group(2)), line))
    return lines


# Find the windows in the phase run

def find(args):
    text = read_text(args.log)
    print(f"windows: reading {args.log}")
    if "BENCH PASS" not in text.splitlines():
        fail(f"{args.log} has no BENCH PASS line; the workload did not pass")

    phases = []
    gates = []
    end = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("POWER "):
            continue
        match = PHASE_LINE.match(line)
        if match:
            phases.append((match.group(1), int(match.group(2)), int(match.group(3))))
            continue
        match = GATE_LINE.match(line)
        if match:
            gates.append((match.group(1), int(match.group(2))))
            continue
        match = END_LINE.match(line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))
            continue
        fail(f"{args.log}:{number}: unparsed harness line: {line}")
    if not phases:
        fail(f"{args.log} has no phase line")
    if end is None:
        fail(f"{args.log} has no end line")
    unknown = [phase for phase in phases if phase[0] == "unknown"]
    if unknown:
        fail(f"the sequencer state is unknown from {unknown[0][1]} ps")

    # Cut the run into intervals between phase changes
    intervals = []
    for index, (name, start, edge) in enumerate(phases):
        stop, stop_edge = (phases[index + 1][1], phases[index + 1][2]) if index + 1 < len(phases) else end
        intervals.append({"name": name, "from_ps": start, "to_ps": stop, "from_edge": edge, "to_edge": stop_edge})
    for interval in intervals:
        print(f"windows: {interval['name']} from {interval['from_ps']} to {interval['to_ps']} ps, "
              f"edges {interval['from_edge']} to {interval['to_edge']}")

    # State the engine gate enable over a window
    def gate_state(start, stop):
        value = "x"
        for gate, at in gates:
            if at <= start:
                value = gate
        values = {value} | {gate for gate, at in gates if start < at < stop}
        if values == {"0"}:
            return "off"
        if values == {"1"}:
            return "on"
        return "changes"

    rows = []
    known = {name for name, _, _ in WINDOWS} | {name for name, _ in OPTIONAL_WINDOWS}
    for interval in intervals:
        if interval["name"] not in known:
            fail(f"phase {interval['name']} is not a known window")
    for name in args.require:
        if name not in known:
            fail(f"required window {name} is not a known window")
        if not any(interval["name"] == name for interval in intervals):
            fail(f"{args.log} never reaches required window {name}")
    reached = {interval["name"] for interval in intervals}
    listed = WINDOWS + [(name, label, True) for name, label in OPTIONAL_WINDOWS if name in reached]
    for name, label, required in listed:
        found = [interval for interval in intervals if interval["name"] == name]
        row = {"name": name, "label": label, "required": int(required), "occurrences": len(found), "plusargs": "-"}
        if not found:
            row.update(status="not reached", from_ps="-", to_ps="-", from_edge="-", to_edge="-", cycles="-",
                       gate="-", last=0)
            print(f"windows: {name} never reached, not measured")
        else:
            first = found[0]
            row.update(status="measured", from_ps=first["from_ps"], to_ps=first["to_ps"],
                       from_edge=first["from_edge"], to_edge=first["to_edge"],
                       cycles=first["to_edge"] - first["from_edge"], gate=gate_state(first["from_ps"], first["to_ps"]),
                       last=int(first is intervals[-1]))
            if len(found) > 1:
                print(f"windows: {name} occurs {len(found)} times; the first is measured")
        rows.append(row)

    # Check the gate through DRX capture
    drx = rows[1]
    if drx["status"] == "measured" and drx["gate"] != "off":
        fail(f"the engine gate enable is {drx['gate']} in DRX capture, not off")

    # Repeat DRX capture with the gate forced on
    name, label, base, plusargs = GATE_ON_WINDOW
    forced = dict(next(row for row in rows if row["name"] == base))
    forced.update(name=name, label=label, required=1, plusargs=plusargs)
    if forced["status"] == "measured":
        forced["gate"] = "forced on"
    rows.append(forced)

    # Keep only the windows asked for
    if args.only:
        for name in args.only:
            if not any(row["name"] == name for row in rows):
                fail(f"window {name} to keep is not a window of this run")
        rows = [row for row in rows if row["name"] in args.only]

    write_tsv(args.out, WINDOW_HEADER, rows)
    print(f"windows: wrote {args.out}, {sum(row['status'] == 'measured' for row in rows)} of {len(rows)} measured")


# Simulate each window with activity counting

def fill(template, values):
    for key, value in values.items():
        template = template.replace("{" + key + "}", str(value))
    if re.search(r"\{\w+\}", template):
        fail(f"unfilled field in '{template}'")
    return template


def window_run(args, row, sim, phase_log, reference):
    """Command, files and expected ending of one window's run"""
    name = row["name"]
    start, stop = int(row["from_ps"]), int(row["to_ps"])
    values = {"saif": os.path.join(args.dir, f"{name}.saif"), "status": os.path.join(args.dir, f"{name}.status"),
              "from_ps": start, "to_ps": stop}
    for path in (values["saif"], values["status"]):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(sim) + shlex.split(fill(args.sim_from, values))
    last = row["last"] == "1"
    if not last:
        command += shlex.split(fill(args.sim_to, values))
    if row["plusargs"] != "-":
        command += row["plusargs"].split()
    return {"row": row, "name": name, "start": start, "stop": stop, "last": last, "values": values,
            "command": command, "log": os.path.join(args.dir, f"{name}.log"), "phase_log": phase_log,
            "reference": reference}


def check_run(args, run, code):
    """Check that a window's run reached its end and replayed the phase run; return its activity totals"""
    name, stop, log, reference = run["name"], run["stop"], run["log"], run["reference"]
    text = read_text(log)

    # Check how the run ended
    if run["last"]:
        if code != 0 or "BENCH PASS" not in text.splitlines():
            fail(f"{name}: the run ended with status {code} and no BENCH PASS (see {log})")
    else:
        ended = read_text(run["values"]["status"]).splitlines()
        expected = fill(args.sim_timeout, run["values"])
        if expected not in ended:
            fail(f"{name}: the run did not end at {stop} ps, status {code}, status file says {ended} (see {log})")

    # Check that the run replays the phase run
    forced = run["row"]["plusargs"] != "-"
    seen = [line for at, line in harness_lines(text, not forced) if at <= stop]
    wanted = [line for at, line in harness_lines(reference, not forced) if at <= stop]
    if seen != wanted:
        fail(f"{name}: the phases of {log} differ from those of {run['phase_log']} up to {stop} ps")
    if forced and not any(FORCED_LINE.match(line) for line in text.splitlines()):
        fail(f"{name}: {log} does not show the gate forced on")

    return power_activity.convert(run["values"]["saif"], name, os.path.join(args.dir, f"{name}.tsv"),
                                  stop - run["start"])


def simulate(args):
    if not len(args.windows) == len(args.log) == len(args.sim):
        fail(f"{len(args.windows)} window lists, {len(args.log)} phase logs and {len(args.sim)} commands")
    os.makedirs(args.dir, exist_ok=True)
    for key in ("saif", "status", "from_ps"):
        if "{" + key + "}" not in args.sim_from:
            fail(f"the activity options lack {{{key}}}: {args.sim_from}")
    if args.jobs < 1:
        fail(f"{args.jobs} jobs")

    # Collect the windows of each phase run
    rows = []
    waiting = []
    for windows_path, phase_log, sim in zip(args.windows, args.log, args.sim):
        reference = read_text(phase_log)
        for row in read_tsv(windows_path):
            if any(row["name"] == other["name"] for other in rows):
                fail(f"window {row['name']} of {windows_path} is already taken from another run")
            rows.append(row)
            if row["status"] != "measured":
                print(f"simulate: {row['name']} not reached, not simulated")
            else:
                waiting.append(window_run(args, row, sim, phase_log, reference))
    if not waiting:
        fail("no window was measured")

    # Run the windows side by side
    # The longest runs start first, those of every phase run in one queue. A failed run stops the others, since
    # the table needs every window.
    waiting.sort(key=lambda run: run["stop"], reverse=True)
    running = []
    totals = {}
    try:
        while waiting or running:
            while waiting and len(running) < args.jobs:
                run = waiting.pop(0)
                print(f"simulate: {run['name']} from {run['start']} to {run['stop']} ps "
                      f"({run['row']['cycles']} core cycles), log {run['log']}", flush=True)
                run["out"] = open(run["log"], "w")
                run["out"].write(" ".join(shlex.quote(word) for word in run["command"]) + "\n")
                run["out"].flush()
                run["began"] = time.monotonic()
                run["process"] = subprocess.Popen(run["command"], stdout=run["out"], stderr=subprocess.STDOUT)
                running.append(run)
            time.sleep(1)
            for run in [run for run in running if run["process"].poll() is not None]:
                running.remove(run)
                run["out"].close()
                totals[run["name"]] = check_run(args, run, run["process"].returncode)
                print(f"simulate: {run['name']} done in {time.monotonic() - run['began']:.0f} s", flush=True)
    finally:
        for run in running:
            run["process"].kill()
            run["process"].wait()

    index = []
    for row in rows:
        if row["name"] in totals:
            values = totals[row["name"]]
            index.append({"name": row["name"], "activity": os.path.join(args.dir, f"{row['name']}.tsv"),
                          "ns": f"{values['ns']:.4f}", "nets": values["nets"], "toggling": values["toggling"],
                          "toggles": values["toggles"]})
    write_tsv(args.out, INDEX_HEADER, index)
    print(f"simulate: wrote {args.out}, {len(index)} windows")


# Join the windows of several phase runs

def merge(args):
    windows = []
    for path in args.windows:
        rows = read_tsv(path)
        if rows and list(rows[0]) != WINDOW_HEADER:
            fail(f"{path} has the columns {list(rows[0])}")
        for row in rows:
            if any(row["name"] == other["name"] for other in windows):
                fail(f"window {row['name']} of {path} is already taken from another run")
        windows += rows
        print(f"merge: {len(rows)} windows from {path}")
    write_tsv(args.out, WINDOW_HEADER, windows)
    print(f"merge: wrote {args.out}, {len(windows)} windows")


# Tabulate the power of each window

def milliwatts(value):
    return f"{float(value) * 1e3:.3f}"


def table(args):
    windows = read_tsv(args.windows)
    activity = {row["name"]: row for row in read_tsv(args.index)}
    corners = {}
    for corner, path in (("typ", args.typ), ("slow", args.slow)):
        corners[corner] = {row["name"]: row for row in read_tsv(path)}
        print(f"table: read {path}, {len(corners[corner])} windows at {corner}")

    results = []
    for window in windows:
        result = {key: window[key] for key in ("name", "label", "status", "cycles", "gate")}
        result["required"] = window["required"] == "1"
        if window["status"] == "measured":
            if window["name"] not in activity:
                fail(f"window {window['name']} has no activity in {args.index}")
            result["ns"] = float(activity[window["name"]]["ns"])
            length_ns = (int(window["to_ps"]) - int(window["from_ps"])) / 1e3
            if abs(result["ns"] - length_ns) > 1e-3:
                fail(f"window {window['name']}: the activity covers {result['ns']} ns, the window {length_ns} ns")
            result["toggles"] = int(activity[window["name"]]["toggles"])
            for corner, rows in corners.items():
                if window["name"] not in rows:
                    fail(f"window {window['name']} has no {corner} power report")
                row = rows[window["name"]]
                result[corner] = {group: float(row[group]) * 1e3 for group in GROUPS}
                result[corner]["engine_clock_per_ns"] = float(row["engine_clock_density"])
        results.append(result)
    by_name = {result["name"]: result for result in results}

    # Weigh the workload's windows by their length
    # Where each phase occurs once and the last ends with the bench, the windows cover the whole run. Otherwise
    # they stand for the workload alone, and only if they follow each other without a gap.
    workload = {name for name, _, _ in WINDOWS}
    run = [result for result in results if result["name"] in workload]
    workload_rows = [window for window in windows if window["name"] in workload]
    optional = {name for name, _ in OPTIONAL_WINDOWS}
    whole_run = all(window["occurrences"] == "1" and window["name"] not in optional for window in windows) and \
        any(window["last"] == "1" for window in workload_rows)
    whole_label = "whole run, length-weighted" if whole_run else "workload, length-weighted"
    whole = None
    gaps = []
    if all(result["status"] == "measured" for result in run):
        ordered = sorted(workload_rows, key=lambda window: int(window["from_ps"]))
        gaps = [window["name"] for window, after in zip(ordered, ordered[1:]) if window["to_ps"] != after["from_ps"]]
    if all(result["status"] == "measured" for result in run) and not gaps:
        length = sum(result["ns"] for result in run)
        whole = {"ns": length, "cycles": sum(int(result["cycles"]) for result in run)}
        for corner in corners:
            whole[corner] = {group: sum(result[corner][group] * result["ns"] for result in run) / length
                             for group in GROUPS}

    # Compare DRX capture with the gate working and forced on
    saving = None
    gated, forced = by_name.get("drx_capture"), by_name.get(GATE_ON_WINDOW[0])
    if gated and forced and gated["status"] == forced["status"] == "measured":
        saving = {corner: {"gated": gated[corner]["total"], "forced": forced[corner]["total"],
                           "saving": forced[corner]["total"] - gated[corner]["total"],
                           "percent": 100.0 * (forced[corner]["total"] - gated[corner]["total"])
                           / forced[corner]["total"]} for corner in corners}

    # Write the report
    lines = [f"Power by operating phase, from {args.windows}, {args.index}, {args.typ} and {args.slow}",
             "by scripts/power_windows.py; mW, typ is 1.20 V 25 C with the nominal parasitics, slow is 1.08 V 125 C",
             "with the slow parasitics. Leakage is also contained in the four groups.", ""]
    columns = f"{'window':<38} {'cycles':>7} {'ns':>12} {'gate':>9}  {'corner':<5} " + \
        " ".join(f"{group:>13}" for group in ("total", "clock", "sequential", "combinational", "macro", "leakage"))
    lines.append(columns)
    lines.append("-" * len(columns))

    def row_lines(label, cycles, length, gate, values):
        out = []
        for corner in corners:
            head = f"{label:<38} {cycles:>7} {length:>12} {gate:>9}" if corner == "typ" else " " * 70
            numbers = " ".join(f"{values[corner][group]:>13.4f}" for group in
                               ("total", "clock", "sequential", "combinational", "macro", "leakage"))
            out.append(f"{head}  {corner:<5} {numbers}")
        return out

    for result in results:
        if result["status"] != "measured":
            lines.append(f"{result['label']:<38} not measured: the workload never reaches this phase")
            continue
        lines += row_lines(result["label"], result["cycles"], f"{result['ns']:.1f}", result["gate"], result)
    if whole:
        lines += row_lines(whole_label, whole["cycles"], f"{whole['ns']:.1f}", "-", whole)
    elif gaps:
        lines.append(f"workload: not given, as the run leaves the workload after {gaps[0]}")
    else:
        lines.append("whole run: not given, as a window of the run was not measured")
    lines.append("")
    if saving:
        for corner, values in saving.items():
            lines.append(f"engine gate saving in DRX capture, {corner}: {values['forced']:.4f} mW forced on, "
                         f"{values['gated']:.4f} mW gated, {values['saving']:.4f} mW saved "
                         f"({values['percent']:.1f}% of the forced figure)")
        for name in ("drx_capture", GATE_ON_WINDOW[0]):
            lines.append(f"engine clock toggles per ns in {name}: {by_name[name]['typ']['engine_clock_per_ns']:.6f}")
    else:
        lines.append("engine gate saving: not measured, as DRX capture was not reached")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    with open(os.path.splitext(args.out)[0] + ".json", "w") as out:
        json.dump({"windows": results, "whole": whole, "gate_saving": saving}, out, indent=1)
    print(text, end="")
    print(f"table: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Find, simulate and tabulate the power windows of the workload")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("find", help="find the windows in the phase run's log")
    command.add_argument("--log", required=True)
    command.add_argument("--require", action="append", default=[], metavar="WINDOW",
                         help="a window that the run must reach, such as mbist")
    command.add_argument("--only", action="append", default=[], metavar="WINDOW",
                         help="a window to keep; the others are left out")
    command.add_argument("--out", required=True)

    command = commands.add_parser("simulate", help="count each window's activity")
    command.add_argument("--windows", action="append", required=True, help="windows of a phase run")
    command.add_argument("--log", action="append", required=True,
                         help="the phase run's log, which each window run must replay")
    command.add_argument("--sim", action="append", required=True,
                         help="the phase run's simulator command with files and plusargs")
    command.add_argument("--sim-from", required=True, help="activity options, from the window's start")
    command.add_argument("--sim-to", required=True, help="options that end the run at the window's end")
    command.add_argument("--sim-timeout", required=True, help="status line of a run ended at the window's end")
    command.add_argument("--jobs", type=int, default=1, help="runs side by side")
    command.add_argument("--dir", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("table", help="tabulate the power reports")
    command.add_argument("--windows", required=True)
    command.add_argument("--index", required=True)
    command.add_argument("--typ", required=True)
    command.add_argument("--slow", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("merge", help="join the windows of several phase runs")
    command.add_argument("--windows", action="append", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    {"find": find, "simulate": simulate, "merge": merge, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
