#!/usr/bin/env python3
# Power by phase of release 1.2 beside 1.0 and 1.1

import argparse
import json
import os
import sys
from decimal import ROUND_HALF_UP, Decimal

# Recorded totals in mW, typical and slow
# Runs 09 and 19 give them to two decimals. They stand in for a release whose report is not in the build, and the
# budgets always rest on them, as the specification's do.
RECORDS = {
    "1.0": ("run 09", {
        "idle": (4.93, 4.05),
        "drx_capture": (5.53, 4.62),
        "drx_capture_gate_on": (32.67, 26.27),
        "wake": (31.02, 25.00),
        "warm_correlation": (57.58, 46.85),
        "warm_tracking": (43.94, 35.50),
        "warm_matrix": (56.41, 46.40),
        "warm_wait": (34.82, 27.98),
        "live": (38.06, 30.78),
        "whole": (21.02, 17.09),
    }),
    "1.1": ("run 19", {
        "idle": (12.21, 9.92),
        "drx_capture": (12.81, 10.51),
        "drx_capture_gate_on": (43.44, 34.99),
        "wake": (41.72, 33.65),
        "warm_correlation": (68.68, 55.83),
        "warm_tracking": (54.96, 44.42),
        "warm_matrix": (67.86, 55.70),
        "warm_wait": (45.70, 36.78),
        "live": (49.05, 39.67),
        "mbist": (96.66, 78.10),
        "whole": (30.01, 24.36),
    }),
}

# Budgets at the typical corner, as a release's recorded figure and a margin
# Every 1.0 window takes 1.0's figure plus 5%, DRX capture with the engine gate off among them, and the memory test
# takes 1.1's plus 1%. The engine gate forced on is a 1.0 window too. The length-weighted figure is no window.
BUDGETS = {name: ("1.0", Decimal("1.05")) for name in RECORDS["1.0"][1] if name != "whole"}
BUDGETS["mbist"] = ("1.1", Decimal("1.01"))


def fail(message):
    print(f"FAIL power budget: {message}")
    sys.exit(1)


def read_report(path):
    """Totals in mW by window of a power-by-phase report"""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    totals = {}
    labels = {}
    cycles = {}
    for window in report.get("windows", []):
        if window.get("status") != "measured":
            continue
        try:
            totals[window["name"]] = (window["typ"]["total"], window["slow"]["total"])
        except (KeyError, TypeError):
            fail(f"{path}: window {window.get('name')} has no total at both corners")
        labels[window["name"]] = window["label"]
        cycles[window["name"]] = window["cycles"]
    whole = report.get("whole")
    if whole:
        totals["whole"] = (whole["typ"]["total"], whole["slow"]["total"])
        labels["whole"] = "workload, length-weighted"
        cycles["whole"] = str(whole["cycles"])
    if not totals:
        fail(f"{path} holds no measured window")
    return totals, labels, cycles


def read_pending(path):
    """Keys of the pending list: the first word of each line that is not blank or a comment"""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")}


def pending_key(name):
    """The pending list's key for a window over its budget"""
    return f"power_{name}"


def budget(name):
    release, factor = BUDGETS[name]
    figure = Decimal(str(RECORDS[release][1][name][0]))
    return float((figure * factor).quantize(Decimal("0.01"), rounding=ROUND_HALF_UP)), release, factor


def main():
    parser = argparse.ArgumentParser(description="Tabulate release 1.2's power by phase beside 1.0 and 1.1 and "
                                                 "judge it against the budgets")
    parser.add_argument("--report", required=True, help="release 1.2's power_phases.json")
    parser.add_argument("--release", action="append", default=[], metavar="RELEASE=JSON",
                        help="a report of release 1.0 or 1.1, used when it exists")
    parser.add_argument("--pending", required=True,
                        help="the sign-off's pending list; a window over its budget passes only if listed there")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Take each earlier release from its report or its record
    columns = {}
    sources = {}
    given = dict(item.split("=", 1) for item in args.release)
    for release, (run, figures) in RECORDS.items():
        path = given.get(release)
        if path and os.path.exists(path):
            columns[release] = read_report(path)[0]
            sources[release] = f"read from {path}"
        else:
            columns[release] = figures
            sources[release] = f"typed in from the record of {run}" + \
                (f", as {path} does not exist" if path else "")
        print(f"budget: release {release} {sources[release]}")
    totals, labels, cycles = read_report(args.report)
    print(f"budget: release 1.2 read from {args.report}, {len(totals)} windows")

    # Check that every budgeted window was measured
    absent = [name for name in BUDGETS if name not in totals]
    if absent:
        fail(f"{args.report} has no figure for {', '.join(absent)}")

    def figure(values, index):
        return f"{values[index]:.2f}" if values else "--"

    header = f"{'window':<36} {'cycles':>8} {'1.0 typ':>8} {'1.0 slow':>8} {'1.1 typ':>8} {'1.1 slow':>8} " \
        f"{'1.2 typ':>8} {'1.2 slow':>8} {'budget':>8} {'margin':>8}  verdict"
    lines = ["Power by phase of release 1.2 beside releases 1.0 and 1.1, in mW, by scripts/power_budget.py",
             "typ is 1.20 V 25 C with the nominal parasitics, slow is 1.08 V 125 C with the slow parasitics.",
             "The budgets hold at the typical corner.", ""]
    for release in RECORDS:
        lines.append(f"release {release}: {sources[release]}")
    lines += [f"release 1.2: read from {args.report}", "", header, "-" * len(header)]
    misses = []
    for name in totals:
        old, older = columns["1.1"].get(name), columns["1.0"].get(name)
        row = f"{labels[name]:<36} {cycles[name]:>8} {figure(older, 0):>8} {figure(older, 1):>8} " \
            f"{figure(old, 0):>8} {figure(old, 1):>8} {totals[name][0]:>8.2f} {totals[name][1]:>8.2f}"
        if name in BUDGETS:
            limit, release, factor = budget(name)
            margin = limit - totals[name][0]
            verdict = "within" if margin >= 0 else "OVER"
            row += f" {limit:>8.2f} {margin:>8.2f}  {verdict} ({release} plus {(factor - 1) * 100:.0f}%)"
            if margin < 0:
                misses.append((name, f"{labels[name]}: {totals[name][0]:.4f} mW, budget {limit:.2f} mW"))
        else:
            row += f" {'--':>8} {'--':>8}  no budget"
        lines.append(row)
    lines.append("")
    judged = sum(name in BUDGETS for name in totals)
    # A miss passes only where the pending list names it, with its figure and cause
    unlisted = []
    for name, miss in misses:
        if pending_key(name) in pending:
            lines.append(f"OPEN {miss}, listed in {args.pending} as {pending_key(name)}")
        else:
            lines.append(f"OVER BUDGET {miss}, not listed in {args.pending} as {pending_key(name)}")
            unlisted.append(name)
    for name in sorted(BUDGETS):
        if pending_key(name) in pending and name not in dict(misses):
            lines.append(f"note: {pending_key(name)} is listed in {args.pending}, but the window meets its budget")
    lines.append(f"{judged - len(misses)} of {judged} budgeted windows within their budget at the typical corner")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"budget: wrote {args.out}")
    if unlisted:
        fail(f"{len(unlisted)} window(s) over budget and not listed as pending: {', '.join(unlisted)}")
    print(f"PASS power budget: {judged - len(misses)} of {judged} windows within budget"
          + (f", {len(misses)} listed as pending" if misses else ""))


if __name__ == "__main__":
    main()
