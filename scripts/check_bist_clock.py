#!/usr/bin/env python3
"""SRAM test clock check"""

import argparse
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")


def read_def(path):
    """Give the SRAM instances and the net of each of their pins."""
    macros = {}
    pins = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if section == "COMPONENTS" and statement[0] == "-" and MACRO.match(statement[2]):
                macros[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                net = statement[1]
                for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", " ".join(statement)):
                    pins[(inst, pin)] = net
            statement = []
    return macros, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--count", type=int, default=6, help="SRAMs that the layout must hold")
    args = parser.parse_args()

    print(f"test clock check of {args.def_file}")
    macros, pins = read_def(args.def_file)
    failures = []
    if len(macros) != args.count:
        failures.append(f"{len(macros)} SRAMs in the layout, not {args.count}")
    for inst in sorted(macros):
        clock = pins.get((inst, "A_CLK"))
        test_clock = pins.get((inst, "A_BIST_CLK"))
        print(f"{inst}: A_CLK on {clock}, A_BIST_CLK on {test_clock}")
        if clock is None:
            failures.append(f"{inst}: A_CLK is on no net")
        elif test_clock != clock:
            failures.append(f"{inst}: A_BIST_CLK is on {test_clock}, not on A_CLK's net {clock}")
    for failure in failures:
        print(f"FAIL test clock: {failure}")
    if failures:
        return 1
    print(f"PASS test clock: A_BIST_CLK shares A_CLK's net on all {len(macros)} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
