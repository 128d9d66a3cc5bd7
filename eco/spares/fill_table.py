#!/usr/bin/env python3
# Fill timing of release 1.3 beside run 13

import argparse
import re
import sys

MODES = ["func", "shift"]
FILLS = ["unfilled", "filled"]
CHECKS = [("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")]

# Slacks in ns of run 13, on the 1.0 layout, without and with the fill
# Run 13 gives setup at the slow corner and hold at the fast one.
RUN_13 = {
    ("func", "setup", "slow"): (0.437, 0.366),
    ("func", "hold", "fast"): (0.078, 0.085),
    ("shift", "setup", "slow"): (18.377, 18.366),
    ("shift", "hold", "fast"): (0.078, 0.085),
}

SLACK_LINE = re.compile(r"^(\w+) (unfilled|filled) slack (slow|fast)\s+(setup|hold)\s+(-?[0-9.]+) ns, (\S+) to (\S+)$")
LIMITS_LINE = re.compile(r"^(\w+) (unfilled|filled) limits slew (\d+) capacitance (\d+) fanout (\d+)$")


def fail(message):
    print(f"FAIL fill timing: {message}")
    sys.exit(1)


def read_report(path):
    """Slacks by (mode, fill, check, corner) and limit misses by (mode, fill)"""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    slacks = {}
    limits = {}
    for number, line in enumerate(lines, 1):
        match = SLACK_LINE.match(line)
        if match:
            mode, fill, corner, check, slack, start, end = match.groups()
            slacks[(mode, fill, check, corner)] = (float(slack), start, end)
            continue
        match = LIMITS_LINE.match(line)
        if match:
            limits[(match.group(1), match.group(2))] = tuple(int(value) for value in match.groups()[2:])
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    absent = [" ".join(key) for key in ((mode, fill, check, corner) for mode in MODES for fill in FILLS
                                        for check, corner in CHECKS) if key not in slacks]
    absent += [f"{mode} {fill} limits" for mode in MODES for fill in FILLS if (mode, fill) not in limits]
    if absent:
        fail(f"{path} has no {', '.join(absent)}")
    return slacks, limits


def main():
    parser = argparse.ArgumentParser(description="Tabulate the slacks of make fill-timing beside run 13's")
    parser.add_argument("--report", required=True, help="fill_timing.rpt of the 1.3 layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    slacks, limits = read_report(args.report)
    print(f"fill timing: read {len(slacks)} slacks from {args.report}")

    header = f"{'mode':<6} {'check':<6} {'corner':<6} {'no fill':>9} {'fill':>9} {'change':>8}   " \
        f"{'run 13 no fill':>14} {'fill':>9} {'change':>8}   same path"
    lines = [f"Worst slacks in ns of the layout in {args.report}, by the flow's extraction, "
             "without and with the metal fill, beside run 13 (the 1.0 layout)", "", header, "-" * len(header)]
    negative = []
    for mode in MODES:
        for check, corner in CHECKS:
            before = slacks[(mode, "unfilled", check, corner)]
            after = slacks[(mode, "filled", check, corner)]
            row = f"{mode:<6} {check:<6} {corner:<6} {before[0]:>+9.3f} {after[0]:>+9.3f} " \
                f"{after[0] - before[0]:>+8.3f}   "
            recorded = RUN_13.get((mode, check, corner))
            if recorded:
                row += f"{recorded[0]:>+14.3f} {recorded[1]:>+9.3f} {recorded[1] - recorded[0]:>+8.3f}   "
            else:
                row += f"{'--':>14} {'--':>9} {'--':>8}   "
            row += "yes" if before[1:] == after[1:] else "no"
            lines.append(row)
            negative += [f"{mode} {check} {corner} {fill}" for fill, figure in (("without fill", before[0]),
                                                                                 ("with fill", after[0])) if figure < 0]
    lines.append("")
    for mode in MODES:
        for fill in FILLS:
            slew, capacitance, fanout = limits[(mode, fill)]
            lines.append(f"{mode} {fill}: slew {slew}, capacitance {capacitance}, fanout {fanout} misses")
    lines.append("")
    lines.append("worst paths with the fill:")
    for mode in MODES:
        for check, corner in CHECKS:
            slack, start, end = slacks[(mode, "filled", check, corner)]
            lines.append(f"  {mode} {check} {corner}: {start} to {end}")
    lines.append("")
    if negative:
        lines.append(f"negative slack: {', '.join(negative)}")
    else:
        lines.append("every slack is positive with and without the fill")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"fill timing: wrote {args.out}")


if __name__ == "__main__":
    main()
