#!/usr/bin/env python3
# Window activity from SAIF

import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG (\d+)\))?\)$")
HEADER_LINE = re.compile(r'^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)?$')
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def read_saif(path, scope):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tick_ns = None
    duration = None
    path_now = []
    in_nets = False
    nets = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue

        # Read the header
        match = re.match(r"^\(TIMESCALE (\d+) ?(fs|ps|ns|us|ms|s)\)$", line)
        if match:
            tick_ns = int(match.group(1)) * UNIT_NS[match.group(2)]
            continue
        match = re.match(r"^\(DURATION (\d+)\)$", line)
        if match:
            duration = int(match.group(1))
            continue
        if HEADER_LINE.match(line):
            continue

        # Follow the instance scopes
        match = re.match(r"^\(INSTANCE (\S+)$", line)
        if match:
            path_now.append(match.group(1))
            continue
        if line == "(NET":
            in_nets = True
            continue
        if line == ")":
            if in_nets:
                in_nets = False
            elif path_now:
                path_now.pop()
            continue

        # Take each net of the scope
        match = NET_LINE.match(line)
        if match and in_nets:
            if path_now != scope:
                fail(f"{path}:{number}: net outside the scope {'/'.join(scope)}: {line}")
            name = match.group(1).replace("\\", "")
            t0, t1, tx, toggles = (int(match.group(k)) for k in range(2, 6))
            nets[name] = (t0, t1, tx, toggles)
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if tick_ns is None:
        fail(f"{path} has no TIMESCALE")
    if duration is None or duration <= 0:
        fail(f"{path} has no positive DURATION")
    return tick_ns, duration, nets


def convert(saif, window, out_path, length_ps=None, scope="rouen_che_tb/dut"):
    """Write a window's net activity as name, toggles, density per ns and duty; return its totals"""
    tick_ns, duration, nets = read_saif(saif, scope.split("/"))
    duration_ns = duration * tick_ns
    print(f"activity {window}: read {saif}, {len(nets)} nets over {duration_ns:.3f} ns")
    if not nets:
        fail(f"{saif} holds no net of {scope}")
    if length_ps is not None and abs(duration_ns * 1e3 - length_ps) > 0.5:
        fail(f"{saif} lasts {duration_ns * 1e3:.0f} ps, but window {window} is {length_ps} ps long")

    # Check the times of each net
    bad = [name for name, (t0, t1, tx, _) in nets.items() if t0 + t1 + tx != duration]
    if bad:
        fail(f"{len(bad)} nets whose times do not add up to the duration, first {bad[0]}")

    # Write density per ns and duty
    # A net unknown for the whole window gets a duty of one half. Its toggles are zero, as only changes between 0 and
    # 1 are counted.
    toggling = 0
    total = 0
    unknown = 0
    with open(out_path, "w") as out:
        out.write(f"# {window} {duration_ns:.4f} ns, from {saif} by scripts/power_activity.py\n")
        for name in sorted(nets):
            t0, t1, tx, toggles = nets[name]
            known = t0 + t1
            duty = t1 / known if known else 0.5
            unknown += tx == duration
            toggling += toggles > 0
            total += toggles
            out.write(f"{name}\t{toggles}\t{toggles / duration_ns:.9g}\t{duty:.6g}\n")
    print(f"activity {window}: {toggling} nets toggle, {total} toggles, {unknown} nets unknown throughout")
    if total == 0:
        fail(f"no net toggles in window {window}")
    print(f"activity {window}: wrote {out_path}")
    return {"nets": len(nets), "toggling": toggling, "toggles": total, "unknown": unknown, "ns": duration_ns}


def main():
    parser = argparse.ArgumentParser(description="Turn a window's SAIF into net activity for the power run")
    parser.add_argument("saif")
    parser.add_argument("--window", required=True)
    parser.add_argument("--scope", default="rouen_che_tb/dut")
    parser.add_argument("--length-ps", type=int, help="expected window length")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    convert(args.saif, args.window, args.out, args.length_ps, args.scope)


if __name__ == "__main__":
    main()
