#!/usr/bin/env python3
"""Memory-test units' clock latency of a release against 1.1"""

import argparse
import sys

LOW_NS = 0.0
HIGH_NS = 0.030
PENDING_KEY = "gating_latency_window"


def read_table(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise SystemExit(f"FAIL latency: {path} line {number} is not 'unit registers slow fast': {line.strip()}")
            unit, count, slow, fast = words
            table[unit] = (int(count), float(slow), float(fast))
    if not table:
        raise SystemExit(f"FAIL latency: {path} holds no unit")
    return table


def pending_rows(path):
    try:
        with open(path) as source:
            return {line.split()[0] for line in source if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="1.1 latencies")
    parser.add_argument("--after", required=True, help="latencies of the release")
    parser.add_argument("--release", default="1.2", help="the release that --after gives")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    if set(before) != set(after):
        raise SystemExit(f"FAIL latency: the units differ: {sorted(set(before) ^ set(after))}")
    listed = PENDING_KEY in pending_rows(args.pending)

    release = args.release
    lines = [f"{'unit':28} {'regs':>5} {'1.1 slow':>9} {release + ' slow':>9} {'change':>8} "
             f"{'1.1 fast':>9} {release + ' fast':>9} {'change':>8}"]
    early = []
    late = []
    for unit in sorted(before):
        count, slow_before, fast_before = before[unit]
        count_after, slow_after, fast_after = after[unit]
        if count != count_after:
            raise SystemExit(f"FAIL latency: {unit} has {count} registers in 1.1 and {count_after} in {release}")
        slow_change = slow_after - slow_before
        fast_change = fast_after - fast_before
        lines.append(f"{unit:28} {count:5d} {slow_before:9.3f} {slow_after:9.3f} {slow_change:+8.3f} "
                     f"{fast_before:9.3f} {fast_after:9.3f} {fast_change:+8.3f}")
        if slow_change < LOW_NS - 5e-4 or fast_change < LOW_NS - 5e-4:
            early.append(f"{unit} {slow_change:+.3f} ns slow, {fast_change:+.3f} ns fast")
        elif slow_change > HIGH_NS + 5e-4:
            late.append(f"{unit} {slow_change:+.3f} ns slow")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    status = 0
    for item in early:
        print(f"FAIL latency early: {item}")
        status = 1
    for item in late:
        if listed:
            print(f"OPEN latency window: {item}, more than {HIGH_NS * 1000:.0f} ps late, listed as {PENDING_KEY}")
        else:
            print(f"FAIL latency window: {item}, more than {HIGH_NS * 1000:.0f} ps late")
            status = 1
    if not status:
        print(f"latency: no unit early, {len(before) - len(late)} of {len(before)} within "
              f"{LOW_NS * 1000:.0f} to {HIGH_NS * 1000:.0f} ps late at the slow corner")
    return status


if __name__ == "__main__":
    sys.exit(main())
