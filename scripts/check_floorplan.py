#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"N": "R0", "FS": "MX"}
CHAINS = 8
CHAIN_SPREAD = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
COMB_MEM_HEIGHT_UM = 600.0
MACRO_GAP_UM = 20.0
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SPARE = re.compile(r"spare_\d+_")
SPARE_CLUSTER = re.compile(r"spare_(\d+)_\w+$")
FLOP_OUTPUTS = ("Q", "Q_N")
GROUPS = ["utilization", "keepouts", "pins", "macros", "chains", "layers"]

SETTINGS_SCRIPT = r"""
package require json::write
source [lindex $argv 0]
set names {design site lef_files core_margin_x core_margin_y core_utilization die_aspect
    scan_twins macro_places macro_halo macro_gap comb_mem_height south_pins
    west_pin_groups scan_chain_count lockup_cell scan_out_buffer signal_layers}
puts [json::write object {*}[concat {*}[lmap name $names {
    list $name [json::write array {*}[lmap item [set $name] {json::write string $item}]]
}]]]
"""


def read_settings():
    result = subprocess.run(
        ["tclsh", "/dev/stdin", os.path.join(ROOT, "flow", "settings.tcl")],
        input=SETTINGS_SCRIPT, capture_output=True, text=True, check=False)
    if result.returncode:
        raise SystemExit(f"flow settings unreadable: {result.stderr.strip()}")
    settings = json.loads(result.stdout)
    return {name: value[0] if len(value) == 1 else value
            for name, value in settings.items()}


def read_used_spares(path):
    """Spares that a metal-only ECO uses, from the table of its connection stage."""
    spares = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            if fields[0] == "spare" and len(fields) == 5 and all(fields[1:4]):
                instance, master, cluster, use = fields[1:]
                instance = re.sub(r"\\(.)", r"\1", instance)
                match = SPARE_CLUSTER.match(instance)
                if not match or match.group(1) != cluster:
                    raise ValueError(f"{path}:{number}: {instance} is no spare of cluster {cluster}")
                if instance in spares:
                    raise ValueError(f"{path}:{number}: {instance} listed again")
                spares[instance] = (master, cluster, use)
            elif fields[0] in ("cut", "connect") and len(fields) == 5 and all(fields[1:4]):
                continue
            elif fields[0] == "unloaded" and 2 <= len(fields) <= 5 and fields[1]:
                continue
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line[:60]}'")
    if not spares:
        raise ValueError(f"{path}: lists no spare")
    return spares


def read_lef_sizes(files):
    sizes = {}
    for path in files:
        with open(path) as lef:
            master = None
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS)\b.*?;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";")]
    return found


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        print(f"reading {path}", flush=True)
        with open(path) as def_file:
            text = def_file.read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              (int(x) + int(count_x) * int(step_x)) / self.units,
                              int(y) / self.units))
        parts = sections(text)
        self.components = {}
        for item in parts.get("COMPONENTS", []):
            match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for item in parts.get("PINS", []):
            match = re.match(r"- (\S+) \+ NET (\S+)(.*)", item, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            self.pins[name] = {
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+ LAYER (\S+)", rest)),
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        self.nets = {}
        self.wire_layers = set()
        for item in parts.get("NETS", []):
            match = re.match(r"- (\S+)(.*)", item, re.S)
            if not match:
                continue
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))
        self.supply_layers = set()
        for item in parts.get("SPECIALNETS", []):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, group, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {group}: {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def expand_ports(patterns, ports):
    names = []
    for pattern in patterns:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if bus:
            names += [f"{bus.group(1)}[{bit}]" for bit in
                      range(int(bus.group(2)), int(bus.group(3)) - 1, -1)]
        else:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            names += sorted((port for port in ports if regex.match(port)),
                            key=lambda port: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", port)],
                            reverse=True)
    return names


def core_box(layout, settings):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    x0, y0, x1, y1 = layout.die
    return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)


def macro_boxes(layout, sizes):
    boxes = {}
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith("RM_IHPSG13") and component["at"]:
            width, height = sizes[master]
            x, y = component["at"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def near(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


def check_utilization(report, layout, settings, sizes):
    twins = dict(zip(settings["scan_twins"][::2], settings["scan_twins"][1::2]))
    cells = macros = 0.0
    for component in layout.components.values():
        master = twins.get(component["master"], component["master"])
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    x0, y0, x1, y1 = core_box(layout, settings)
    utilization = 100.0 * (cells + macros) / ((x1 - x0) * (y1 - y0))
    report.check("utilization", "scan netlist over the core",
                 abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of {UTILIZATION_PCT}% +/- {UTILIZATION_TOLERANCE_PCT}")
    report.check("utilization", "settings",
                 near(float(settings["core_utilization"]) * 100, UTILIZATION_PCT)
                 and near(float(settings["die_aspect"]), ASPECT),
                 f"core_utilization {settings['core_utilization']}, die_aspect {settings['die_aspect']}")
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.check("utilization", "outline", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1, long side south")


def check_keepouts(report, layout, settings, sizes):
    halo = float(settings["macro_halo"])
    boxes = macro_boxes(layout, sizes)
    for name in boxes:
        given = layout.components[name]["halo"]
        report.check("keepouts", f"{name} halo", given is not None and min(given) >= halo - 0.001,
                     f"{given} against {halo} um")
    intruders = []
    for name, component in layout.components.items():
        if name in boxes or not component["at"]:
            continue
        width, height = sizes[component["master"]]
        x, y = component["at"]
        for macro, (x0, y0, x1, y1) in boxes.items():
            if (x < x1 + halo - 0.001 and x + width > x0 - halo + 0.001
                    and y < y1 + halo - 0.001 and y + height > y0 - halo + 0.001):
                intruders.append(f"{name} by {macro}")
    report.check("keepouts", "cells off the macros and halos", not intruders,
                 f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))
    row_height = sizes[settings["site"]][1]
    rows = [row for row in layout.rows
            if any(row[0] < x1 + halo - 0.001 and row[2] > x0 - halo + 0.001
                   and row[1] < y1 + halo - 0.001 and row[1] + row_height > y0 - halo + 0.001
                   for x0, y0, x1, y1 in boxes.values())]
    report.check("keepouts", "rows off the macros and halos", not rows, f"{len(rows)} rows inside")


def check_pins(report, layout, settings, sizes):
    x0, y0, x1, y1 = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name, pin in signal.items() if pin["at"] is None]
    report.check("pins", "every port placed", not missing, f"{len(missing)} unplaced")
    south = expand_ports(settings["south_pins"], signal)
    on_south = [name for name in south if name in signal and near(signal[name]["at"][1], y0, 2.0)]
    report.check("pins", "south field on the south edge", len(on_south) == len(south),
                 f"{len(on_south)} of {len(south)}")
    order = sorted(on_south, key=lambda name: signal[name]["at"][0])
    report.check("pins", "south order west to east", order == south,
                 "as the interface" if order == south else
                 f"first out of order: {next(a for a, b in zip(order, south) if a != b)}")
    boxes = macro_boxes(layout, sizes)
    banks = [box for name, box in boxes.items() if "u_smp_bank" in name]
    if len(banks) == 2 and on_south:
        left = min(box[2] for box in banks)
        right = max(box[0] for box in banks)
        inside = all(left < signal[name]["at"][0] < right for name in on_south)
        report.check("pins", "south field between the sample banks", inside,
                     f"{left:.2f} to {right:.2f} um")
    else:
        report.check("pins", "south field between the sample banks", False, "sample banks not found")
    west = [name for name in signal if name not in south]
    off_west = [name for name in west if signal[name]["at"] is None or not near(signal[name]["at"][0], x0, 2.0)]
    report.check("pins", "the rest on the west edge", not off_west,
                 f"{len(west) - len(off_west)} of {len(west)}" + (f", first off: {off_west[0]}" if off_west else ""))
    middle = (y0 + y1) / 2
    clocks = [signal[name]["at"][1] for name in ("clk_core", "clk_reg") if name in signal]
    report.check("pins", "clocks central on the west edge",
                 len(clocks) == 2 and all(abs(y - middle) <= 0.02 * (y1 - y0) for y in clocks),
                 ", ".join(f"{y:.2f}" for y in clocks) + f" um against {middle:.2f}")
    groups = settings["west_pin_groups"]
    expected = expand_ports(sum((groups[index + 1].split() for index in range(0, len(groups), 2)), []), signal)
    west_order = sorted([name for name in expected if name in signal], key=lambda name: -signal[name]["at"][1])
    report.check("pins", "west groups north to south", west_order == expected,
                 "register port, strobe, timing, clocks and resets, scan")


def check_macros(report, layout, settings, sizes):
    core = core_box(layout, settings)
    boxes = macro_boxes(layout, sizes)
    places = settings["macro_places"]
    roles = {}
    for index in range(0, len(places), 3):
        role, pattern, edge = places[index:index + 3]
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in boxes if regex.match(name)]
        report.check("macros", f"{role} found", len(found) == 1, ", ".join(found) or pattern)
        if len(found) == 1:
            roles[role] = (found[0], edge)
    report.check("macros", "no other macros", len(boxes) == len(roles), f"{len(boxes)} placed")
    report.check("macros", "settings", near(float(settings["macro_gap"]), MACRO_GAP_UM)
                 and near(float(settings["comb_mem_height"]), COMB_MEM_HEIGHT_UM),
                 f"macro_gap {settings['macro_gap']}, comb_mem_height {settings['comb_mem_height']}")
    for name, box in boxes.items():
        orient = layout.components[name]["orient"]
        report.check("macros", f"{name} orientation", orient in ORIENTATIONS,
                     f"{orient} ({ORIENTATIONS.get(orient, 'not R0 or MX')})")
        on_grid = all(near(value * 200, round(value * 200), 1e-6) for value in box[:2])
        report.check("macros", f"{name} on the manufacturing grid", on_grid, f"at {box[0]:.3f} {box[1]:.3f}")
    north_x = core[0]
    for role, (name, edge) in roles.items():
        x0, y0, x1, y1 = boxes[name]
        orient = layout.components[name]["orient"]
        if edge == "north":
            good = near(x0, north_x) and near(y1, core[3]) and orient == "N"
            want = f"x {north_x:.3f}, top {core[3]:.3f}, R0"
            north_x = x1 + MACRO_GAP_UM
        elif edge == "south_west":
            good = near(x0, core[0]) and near(y0, core[1]) and orient == "FS"
            want = "south-west corner, MX"
        elif edge == "south_east":
            good = near(x1, core[2]) and near(y0, core[1]) and orient == "FS"
            want = "south-east corner, MX"
        else:
            good = near(x1, core[2]) and abs(y0 - core[1] - COMB_MEM_HEIGHT_UM) <= 3.78 and orient == "FS"
            want = f"east edge, {COMB_MEM_HEIGHT_UM:.0f} um up, MX"
        report.check("macros", f"{role} place", good, f"{name} at {x0:.3f} {y0:.3f} {orient}, want {want}")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check("macros", "no overlaps", not overlaps, f"{len(overlaps)} pairs")


def check_chains(report, layout, settings, sizes, used=None):
    twins = set(settings["scan_twins"][1::2])
    flops = {name for name, component in layout.components.items() if component["master"] in twins}
    loads = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((inst, pin))
    pin_net = {name: pin["net"] for name, pin in layout.pins.items()}
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def next_links(net, end):
        # Follow repair buffers, delay cells and inverter pairs to the next scan data pin or the scan output
        links = []
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net == end:
                links.append(None)
                continue
            for inst, pin in loads.get(net, []):
                master = layout.components[inst]["master"]
                if (pin == "SCD" and inst in flops) or (pin == "D" and master == settings["lockup_cell"]):
                    links.append(inst)
                elif pin == "A" and BUFFER.match(master):
                    stack.append(net_of.get((inst, "Y" if master.startswith("sg13g2_inv") else "X")))
        return links

    lengths = []
    seen = set()
    faults = []
    for chain in range(int(settings["scan_chain_count"])):
        net = pin_net.get(f"scan_in[{chain}]")
        end = pin_net.get(f"scan_out[{chain}]")
        count = 0
        last = None
        while True:
            links = next_links(net, end)
            if len(links) != 1 or links[0] is None or links[0] in seen:
                break
            inst = links[0]
            seen.add(inst)
            if inst in flops:
                count += 1
                last = inst
            net = net_of.get((inst, "Q"))
        if links != [None]:
            faults.append(f"chain {chain} broken after {count} flops")
        lengths.append(count)
        if last is not None:
            functional = [load for load in loads.get(net_of.get((last, "Q")), [])
                          if load[1] != "SCD" and not BUFFER.match(layout.components[load[0]]["master"])]
            if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in flops:
                faults.append(f"chain {chain} ends on {last}, which feeds only {functional[0][0]}")
    seen &= flops
    report.check("chains", "count", int(settings["scan_chain_count"]) == CHAINS and not
                 any("broken" in fault for fault in faults), f"{len(lengths)} chains of {CHAINS}")

    # Set apart the spare flops
    # A spare flop is on no chain by design, but only while nothing loads its outputs. A spare that the table of
    # used spares lists is a functional flop.
    listed = set(used or ())
    if used is not None:
        wrong = sorted(f"{name} is {layout.components[name]['master']}" if name in layout.components
                       else f"{name} missing" for name, (master, cluster, use) in used.items()
                       if name not in layout.components or layout.components[name]["master"] != master)
        report.check("chains", "used spares in the layout", not wrong,
                     f"{len(used) - len(wrong)} of {len(used)} listed spares with their masters, "
                     f"{len(listed & flops)} of them flops" + (f"; {', '.join(wrong[:3])}" if wrong else ""))
    loaded_spares = {}
    for name in sorted(name for name in flops if SPARE.match(name) and name not in listed):
        reached = [f"{inst} {pin}" for output in FLOP_OUTPUTS
                   for inst, pin in layout.nets.get(net_of.get((name, output)), []) if inst != name]
        if reached:
            loaded_spares[name] = reached
    spares = {name for name in flops if SPARE.match(name)} - set(loaded_spares) - listed
    expected = flops - spares
    off_chains = sorted(expected - seen)
    detail = f"{len(seen & expected)} of {len(expected)} flops, {len(spares)} spare flops with unloaded outputs apart"
    if used is not None:
        detail += f", {len(listed & flops)} used spare flops counted as functional"
    if off_chains:
        detail += f"; on no chain: {', '.join(off_chains[:3])}" + (" and more" if len(off_chains) > 3 else "")
    for name, reached in list(loaded_spares.items())[:3]:
        detail += f"; spare flop {name} has a loaded output: {', '.join(reached[:3])}"
    report.check("chains", "every scan flop on a chain", not off_chains and not loaded_spares, detail)
    spread = max(lengths) - min(lengths) if lengths else 0
    report.check("chains", "balance", bool(lengths) and spread <= CHAIN_SPREAD,
                 f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    report.check("chains", "ends and links", not faults, "; ".join(faults) or "no chain ends on a lone feeder")


def check_layers(report, layout, settings, sizes):
    low, high = settings["signal_layers"].split("-")
    good = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    report.check("layers", "settings keep signals on Metal1 to Metal5", good, settings["signal_layers"])
    pin_layers = set()
    for pin in layout.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            pin_layers |= pin["layers"]
    report.check("layers", "signal pins", pin_layers <= set(SIGNAL_LAYERS), ", ".join(sorted(pin_layers)))
    report.check("layers", "signal wires", layout.wire_layers <= set(SIGNAL_LAYERS),
                 ", ".join(sorted(layout.wire_layers)) or "none routed")
    supply_pins = set()
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins |= pin["layers"]
    report.check("layers", "supply pins on TopMetal1", supply_pins == {SUPPLY_LAYER},
                 ", ".join(sorted(supply_pins)) or "none")
    report.check("layers", "no TopMetal2", CHIP_LAYER not in layout.supply_layers | supply_pins | pin_layers,
                 ", ".join(sorted(layout.supply_layers)))


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for utilization")
    parser.add_argument("--only", default=",".join(GROUPS), help="groups to run: " + ", ".join(GROUPS))
    parser.add_argument("--used-spares", help="table of the spares that a metal-only ECO uses, for the chains")
    args = parser.parse_args()
    groups = args.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error(f"unknown groups {unknown}")
    if "utilization" in groups and not args.floorplan:
        parser.error("utilization needs --floorplan")
    if groups != GROUPS:
        print(f"only {', '.join(groups)}; not run: {', '.join(g for g in GROUPS if g not in groups)}")

    settings = read_settings()
    sizes = read_lef_sizes(settings["lef_files"])
    report = Report()

    # Read the table of used spares
    used = None
    if args.used_spares:
        print(f"reading {args.used_spares}", flush=True)
        try:
            used = read_used_spares(args.used_spares)
        except (OSError, ValueError) as error:
            report.check("chains", "table of used spares", False, str(error))
            print(f"{report.passed} passed, {report.failed} failed")
            return 1
        clusters = sorted({cluster for master, cluster, use in used.values()})
        report.check("chains", "table of used spares", True,
                     f"{len(used)} spares of clusters {', '.join(clusters)}")
    placed = Layout(args.placed)
    for group in groups:
        layout = Layout(args.floorplan) if group == "utilization" else placed
        if group == "chains" and used is not None:
            check_chains(report, layout, settings, sizes, used)
        else:
            globals()[f"check_{group}"](report, layout, settings, sizes)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
