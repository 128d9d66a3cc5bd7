#!/usr/bin/env python3
# Power by phase of release 1.3 beside 1.0, 1.1 and 1.2

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from power_budget import BUDGETS, RECORDS, budget, fail, pending_key, read_pending, read_report  # noqa: E402

# Recorded 1.2 totals in mW, typical and slow, from run 24
# They stand in only where the build holds no 1.2 report. The budgets stay those of 1.2.
RECORD_12 = ("run 24", {
    "idle": (5.05, 4.16),
    "drx_capture": (5.62, 4.71),
    "drx_capture_gate_on": (32.96, 26.54),
    "wake": (31.34, 25.29),
    "warm_correlation": (58.15, 47.35),
    "warm_tracking": (44.40, 35.91),
    "warm_matrix": (57.27, 47.17),
    "warm_wait": (35.11, 28.24),
    "live": (38.46, 31.14),
    "mbist": (96.69, 78.13),
    "whole": (21.26, 17.30),
})
RELEASES = dict(RECORDS, **{"1.2": RECORD_12})


def leakage(path):
    """Leakage in mW of the length-weighted workload at both corners, if the report gives it"""
    try:
        with open(path) as file:
            whole = json.load(file).get("whole") or {}
        return whole["typ"]["leakage"], whole["slow"]["leakage"]
    except (OSError, ValueError, KeyError, TypeError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Tabulate release 1.3's power by phase beside 1.0, 1.1 and 1.2 "
                                                 "and judge it against the budgets")
    parser.add_argument("--report", required=True, help="release 1.3's power_phases.json")
    parser.add_argument("--release", action="append", default=[], metavar="RELEASE=JSON",
                        help="a report of release 1.0, 1.1 or 1.2, used when it exists")
    parser.add_argument("--pending", required=True,
                        help="the sign-off's pending list; a window over its budget passes only if listed there")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Take each earlier release from its report or its record
    columns = {}
    sources = {}
    given = dict(item.split("=", 1) for item in args.release)
    for release, (run, figures) in RELEASES.items():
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
    print(f"budget: release 1.3 read from {args.report}, {len(totals)} windows")

    # Check that every budgeted window was measured
    absent = [name for name in BUDGETS if name not in totals]
    if absent:
        fail(f"{args.report} has no figure for {', '.join(absent)}")

    def figure(values, index):
        return f"{values[index]:.2f}" if values else "--"

    header = f"{'window':<36} {'cycles':>8}" + "".join(
        f" {release + ' typ':>8} {release + ' slow':>8}" for release in list(RELEASES) + ["1.3"]) + \
        f" {'vs 1.2':>7} {'budget':>8} {'margin':>8}  verdict"
    lines = ["Power by phase of release 1.3 beside releases 1.0, 1.1 and 1.2, in mW, by eco/spares/power_budget.py",
             "typ is 1.20 V 25 C with the nominal parasitics, slow is 1.08 V 125 C with the slow parasitics.",
             "The budgets are those of release 1.2 and hold at the typical corner. vs 1.2 is the change at typ.", ""]
    for release in RELEASES:
        lines.append(f"release {release}: {sources[release]}")
    lines += [f"release 1.3: read from {args.report}", "", header, "-" * len(header)]
    misses = []
    for name in totals:
        row = f"{labels[name]:<36} {cycles[name]:>8}"
        for release in RELEASES:
            values = columns[release].get(name)
            row += f" {figure(values, 0):>8} {figure(values, 1):>8}"
        row += f" {totals[name][0]:>8.2f} {totals[name][1]:>8.2f}"
        before = columns["1.2"].get(name)
        row += f" {totals[name][0] - before[0]:>+7.2f}" if before else f" {'--':>7}"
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

    # Compare the leakage of the workload with 1.2's
    now = leakage(args.report)
    before = leakage(given["1.2"]) if given.get("1.2") else None
    if now and before:
        lines.append(f"leakage over the workload, typ and slow: 1.2 {before[0] * 1000:.2f} and "
                     f"{before[1] * 1000:.2f} uW, "
                     f"1.3 {now[0] * 1000:.2f} and {now[1] * 1000:.2f} uW")
        lines.append("")

    # A miss passes only where the pending list names it
    judged = sum(name in BUDGETS for name in totals)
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
