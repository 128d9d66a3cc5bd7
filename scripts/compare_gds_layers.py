# GDS layer comparison

import argparse
import os
import re
import resource
import signal
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may alter
# The kit's layer map writes pin names on the text purpose, so it counts as a label.
METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
METAL_PURPOSES = ("drawing", "pin", "label", "text", "filler")

# Layers above Metal3
UPPER_LAYERS = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

KIT_LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                             "sg13g2.lyp")
SOURCE = re.compile(r"\s*(\d+)/(\d+)(@\d+)?\s*$")


class CompareError(Exception):
    pass


def elapsed(start):
    return f"{time.time() - start:.1f} s"


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


def read_layer_map(path):
    """Layer and datatype of each named layer purpose in the kit's layer properties file."""
    print(f"layer compare: reading the layer map {path}", flush=True)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer map {path} unreadable: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = SOURCE.match(source)
        if not match or "." not in name:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = name
    numbers = {}
    for (layer, datatype), name in names.items():
        if name.endswith(".drawing"):
            numbers[name.split(".")[0]] = layer
    missing = [layer for layer in METAL_LAYERS + UPPER_LAYERS if layer not in numbers]
    if missing:
        raise CompareError(f"layer map {path} has no drawing purpose for {', '.join(missing)}")
    print(f"layer compare: {len(names)} layer purposes, " +
          ", ".join(f"{layer} {numbers[layer]}" for layer in METAL_LAYERS + UPPER_LAYERS), flush=True)
    return names, numbers


def describe(pair, names, numbers):
    """Name and class of a layer and datatype: metal, upper or base."""
    layer, datatype = pair
    name = names.get(pair)
    if name:
        base, purpose = name.split(".", 1)
    else:
        base = next((known for known, number in numbers.items() if number == layer), None)
        purpose = None
        name = f"{base} unnamed purpose" if base else "unnamed layer"
    if base in UPPER_LAYERS:
        kind = "upper"
    elif base in METAL_LAYERS and purpose in METAL_PURPOSES:
        kind = "metal"
    else:
        kind = "base"
    return f"{name} {layer}/{datatype}", kind


def read_gds(path, top_name, role):
    print(f"layer compare: reading {role} {path}", flush=True)
    if not os.path.isfile(path):
        raise CompareError(f"{role} {path} missing")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{role} {path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{role} {path} has no cell {top_name}")
    print(f"layer compare: {role}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
          f"read in {elapsed(start)}", flush=True)
    return layout, top


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return pairs


def flat_texts(top, index):
    """Each text of a layer as its string and place in the top cell, with its count."""
    if index is None:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and fail on a change above "
                                                 "Metal3 or on a base layer.")
    parser.add_argument("before", help="GDS of the release before")
    parser.add_argument("after", help="GDS of the metal-only release")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--layer-map", default=KIT_LAYER_MAP, help="the kit's layer properties file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds before the check gives up and fails")
    args = parser.parse_args()
    start = time.time()

    # Give up after the time limit
    def out_of_time(number, frame):
        raise CompareError(f"over the time limit of {args.time_limit} s")
    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(args.time_limit)

    try:
        names, numbers = read_layer_map(args.layer_map)
        before, before_top = read_gds(args.before, args.top, "before")
        after, after_top = read_gds(args.after, args.top, "after")
        if abs(before.dbu - after.dbu) > 1e-12:
            raise CompareError(f"database units differ: {before.dbu} and {after.dbu} um")
        before_layers = layer_pairs(before)
        after_layers = layer_pairs(after)
    except CompareError as error:
        print(f"FAIL layer compare: {error}")
        return 1

    # Compare each layer, deep so that the cells stay whole
    store = db.DeepShapeStore()
    store.threads = args.threads
    square_um = before.dbu * before.dbu
    compared = []
    changed = []
    faults = []
    for pair in sorted(set(before_layers) | set(after_layers)):
        label, kind = describe(pair, names, numbers)
        layer_start = time.time()
        try:
            before_index = before_layers.get(pair)
            after_index = after_layers.get(pair)
            old = (db.Region(before_top.begin_shapes_rec(before_index), store) if before_index is not None
                   else db.Region())
            new = (db.Region(after_top.begin_shapes_rec(after_index), store) if after_index is not None
                   else db.Region())
            counts = f"{old.count()} and {new.count()} shapes"
            difference = old ^ new
            texts_old = flat_texts(before_top, before_index)
            texts_new = flat_texts(after_top, after_index)
            texts_added = sum((texts_new - texts_old).values())
            texts_removed = sum((texts_old - texts_new).values())
            if texts_old or texts_new:
                counts += f", {sum(texts_old.values())} and {sum(texts_new.values())} texts"
            if difference.is_empty() and not texts_added and not texts_removed:
                print(f"layer compare: {label} ({kind}): same, {counts}, {elapsed(layer_start)}", flush=True)
                compared.append(label)
                continue

            # Measure what was added and removed
            # The difference holds few shapes, so its overlap with each side is quicker than a full subtraction.
            added = (difference & new).merged()
            removed = (difference & old).merged()
            detail = (f"added {added.area() * square_um:.3f} um2 in {added.count()} polygons, "
                      f"removed {removed.area() * square_um:.3f} um2 in {removed.count()} polygons")
            if texts_added or texts_removed:
                detail += f", texts added {texts_added}, removed {texts_removed}"
            del added, removed
        except CompareError as error:
            print(f"FAIL layer compare: {label}: {error}")
            return 1
        except Exception as error:
            print(f"error: {label}: {error}")
            print(f"FAIL layer compare: {label} could not be compared")
            return 1
        finally:
            old = new = difference = None
        compared.append(label)
        changed.append(label)
        print(f"layer compare: {label} ({kind}): changed, {counts}, {detail}, {elapsed(layer_start)}", flush=True)
        if kind == "upper":
            faults.append(f"{label} above Metal3: {detail}")
        elif kind == "base":
            faults.append(f"{label} base layer: {detail}")
    signal.alarm(0)

    # Report the layers compared and the changes
    print(f"layer compare: compared {len(compared)} layer/datatype pairs: {', '.join(compared)}")
    print(f"layer compare: changed: {', '.join(changed) or 'none'}")
    print(f"layer compare: runtime {elapsed(start)}, peak memory {peak_memory_mb():.0f} MB")
    if not compared:
        print("FAIL layer compare: no layer compared")
        return 1
    for fault in faults:
        print(f"FAIL layer compare: {fault}")
    if faults:
        return 1
    print(f"PASS layer compare: {len(changed)} of {len(compared)} layer/datatype pairs changed, all on Metal1 to "
          f"Metal3 and Via1 to Via2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL layer compare: the check crashed")
        sys.exit(1)
