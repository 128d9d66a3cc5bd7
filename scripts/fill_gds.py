"""Rouen-CHE metal fill"""

import argparse
import multiprocessing
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# Layers the block owns, as drawn and as fill
# TopMetal2 belongs to the chip, so its fill is dropped.
FILL_LAYERS = {
    "Metal1": (8, 22),
    "Metal2": (10, 22),
    "Metal3": (30, 22),
    "Metal4": (50, 22),
    "Metal5": (67, 22),
    "TopMetal1": (126, 22),
}
CHIP_FILL_LAYERS = {"TopMetal2": (134, 22)}
EDGE_SEAL = (39, 0)
TRANS = (26, 0)

# Second pass on Metal1 to Metal5
# The kit's script spaces its squares by 1.5 to 2 um and leaves these layers
# near 25% on this block, against the kit's global minimum of 35%. The second
# pass fills what is left with shapes at the rules' own minimum width and space
# (MnFil.a1, MnFil.b, MnFil.c): large squares first, then bars along the narrow
# gaps, then small squares on shifted grids. Fill keeps 1 um from TRANS
# (MnFil.d).
DENSE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DENSE_SHAPES_UM = [
    (2.0, 2.0, None),
    (1.0, 3.0, None),
    (3.0, 1.0, None),
    (1.0, 1.0, None),
    (1.0, 1.0, (0.5, 0.5)),
    (1.0, 1.0, (0.5, 0.0)),
    (1.0, 1.0, (0.0, 0.5)),
]
FILL_SPACE_UM = 0.42
TRANS_SPACE_UM = 1.0
EDGE_UM = 0.5

# Activ fill
# The kit's front-end step is left out (see below), which leaves Activ under
# the kit's global minimum of 35% (AFil.g). This pass fills the room that the
# cells leave, mostly the p-well strips between rows of filler cells and the
# margins of the core, in tiles no wider than 5 um (AFil.a) and no narrower
# than 1 um (AFil.a1), 0.42 um apart (AFil.b). Each keep-out is the rule's
# space to that layer (AFil.c, c1, d, e, i). The tiles keep 1.1 um from the die
# edge, so that no neighbour's active area, poly or well can come closer than
# the largest of these spaces, and stay out of the memories.
ACTIV_FILL = (1, 22)
ACTIV_KEEP_OUT_UM = [
    ((1, 0), 0.42),
    ((1, 2), 0.42),
    ((1, 20), 0.42),
    ((1, 22), 0.42),
    ((1, 23), 0.0),
    ((5, 0), 1.1),
    ((6, 0), 1.1),
    ((31, 0), 1.0),
    ((32, 0), 1.0),
    ((26, 0), 1.0),
    ((46, 21), 1.5),
]
ACTIV_TILE_UM = 4.5
ACTIV_MIN_WIDTH_UM = 1.0
ACTIV_EDGE_UM = 1.1
STANDARD_CELL_PREFIX = "sg13g2_"


def fill_tool(kit_root):
    """The kit's fill script and the environment it needs."""
    klayout_root = kit_root / "libs.tech" / "klayout"
    script = klayout_root / "tech" / "scripts" / "filler.py"
    if not script.is_file():
        sys.exit(f"fill: no fill script at {script}")
    environment = dict(os.environ, PDK=kit_root.name, PDK_ROOT=str(kit_root.parent), KLAYOUT_PATH=str(klayout_root))
    return script, environment


def dense_fill(layout, top, name, kit_fill, inner):
    """Fill the room that the kit's fill left on one metal layer: a region of squares."""
    number, datatype = FILL_LAYERS[name]
    dbu = layout.dbu
    half_space = int(round(FILL_SPACE_UM / 2 / dbu))

    # Keep clear of drawn metal, pins, the kit's fill and TRANS
    blocked = db.Region()
    for kind in (0, 2, 23, 24):
        index = layout.find_layer(number, kind)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    blocked.merge()
    keep = blocked.sized(half_space) + kit_fill.sized(half_space)
    trans = layout.find_layer(*TRANS)
    if trans is not None:
        keep += db.Region(top.begin_shapes_rec(trans)).sized(int(round(TRANS_SPACE_UM / dbu)) - half_space)
    room = inner - keep

    # Place shapes on a pitch of size plus space
    # Each shape sits in the middle of its footprint, so two footprints that
    # touch keep the minimum space between their shapes.
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    target = scratch.layer(number, datatype)
    for step, (width_um, height_um, shift) in enumerate(DENSE_SHAPES_UM):
        width = int(round(width_um / dbu))
        height = int(round(height_um / dbu))
        pitch_x = width + 2 * half_space
        pitch_y = height + 2 * half_space
        shape = scratch.create_cell(f"fill_{step}")
        shape.shapes(target).insert(db.Box(half_space, half_space, half_space + width, half_space + height))
        origin = None if shift is None else db.Point(int(pitch_x * shift[0]), int(pitch_y * shift[1]))
        left = db.Region()
        holder.fill_region(room, shape.cell_index(), db.Box(0, 0, pitch_x, pitch_y), origin, left, db.Vector(), None)
        room = left
    holder.flatten(True)
    return db.Region(holder.shapes(target))


def activ_fill(layout, top, die):
    """Fill the room between cells and macros with Activ tiles: a region."""
    dbu = layout.dbu
    keep = db.Region()
    for (number, datatype), space_um in ACTIV_KEEP_OUT_UM:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        keep += region.sized(int(round(space_um / dbu)))
    # Keep out of the memories: instances that carry Activ and are not standard cells
    activ = layout.find_layer(1, 0)
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(STANDARD_CELL_PREFIX) and not cell.bbox_per_layer(activ).empty():
            keep.insert(instance.bbox())
    keep.merge()
    edge = int(round(ACTIV_EDGE_UM / dbu))
    room = db.Region(die.enlarged(-edge, -edge)) - keep

    return activ_tiles(room, die, dbu)


def activ_tiles(room, die, dbu):
    """Cut the room into tiles along lanes of the minimum space: a region."""
    space = int(round(FILL_SPACE_UM / dbu))
    pitch = int(round(ACTIV_TILE_UM / dbu)) + space
    lanes = db.Region()
    for x in range(die.left + pitch - space, die.right, pitch):
        lanes.insert(db.Box(x, die.bottom, x + space, die.top))
    for y in range(die.bottom + pitch - space, die.top, pitch):
        lanes.insert(db.Box(die.left, y, die.right, y + space))
    tiles = room - lanes

    # Drop what is narrower than the minimum width
    half = int(round(ACTIV_MIN_WIDTH_UM / 2 / dbu))
    tiles = tiles.sized(-half).sized(half) & tiles
    tiles.merge()
    return tiles


def dense_fill_file(job):
    """Fill one layer in a worker process and write its shapes to a GDS file of their own."""
    gds, top_name, name, kit_gds, inner_box, path = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if name == "Activ":
        tiles = activ_fill(layout, top, top.bbox())
        result = db.Layout()
        result.dbu = layout.dbu
        result.create_cell(top_name).shapes(result.layer(*ACTIV_FILL)).insert(tiles)
        result.write(path)
        return name, path
    kit = db.Layout()
    kit.read(kit_gds)
    index = kit.find_layer(*FILL_LAYERS[name])
    kit_fill = db.Region() if index is None else db.Region(kit.cell(top_name).begin_shapes_rec(index))
    dense = dense_fill(layout, top, name, kit_fill, db.Region(db.Box(*inner_box)))
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).shapes(result.layer(*FILL_LAYERS[name])).insert(dense)
    result.write(path)
    return name, path


def main():
    parser = argparse.ArgumentParser(description="Fill the block's metal layers with the kit's fill script.")
    parser.add_argument("--gds", required=True, help="routed GDS")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--kit", required=True, help="the kit's folder, PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--work", required=True, help="folder for the fill run")
    parser.add_argument("--out", required=True, help="filled GDS to write")
    parser.add_argument("--no-activ", action="store_true", help="fill the metal layers alone")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the routed layout
    print(f"fill: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.gds} has no cell {args.top}")
    die = top.bbox()
    print(f"fill: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

    # Ring the die for the fill script
    # The kit's script fills only the hole of an edge seal. A ring whose hole is the die less a margin keeps the
    # fill clear of whatever abuts the block. The ring goes into a scratch copy and never into the block.
    scratch = work / "ring.gds"
    edge = int(round(EDGE_UM / layout.dbu))
    inner = db.Region(die.enlarged(-edge, -edge))
    ring = db.Region(die.enlarged(2 * edge, 2 * edge)) - inner
    ring_layer = layout.layer(*EDGE_SEAL)
    top.shapes(ring_layer).insert(ring)
    layout.write(str(scratch))
    top.shapes(ring_layer).clear()

    # Run the kit's fill script
    # Its Activ and GatPoly step is left out, because it took far longer than the metal steps and added little
    # Activ. Activ gets a pass of its own below.
    script, environment = fill_tool(Path(args.kit))
    filled = work / "filled.gds"
    filled.unlink(missing_ok=True)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), "-rd", f"output_file={filled}",
               "-rd", "no_activ", str(scratch)]
    print("fill: " + " ".join(command))
    with open(work / "filler.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not filled.is_file():
        sys.exit(f"fill: the kit's fill script failed with status {status}; see {work / 'filler.log'}")

    # Collect the fill shapes
    result = db.Layout()
    result.read(str(filled))
    result_top = result.cell(args.top)
    if result_top is None:
        sys.exit(f"fill: {filled} has no cell {args.top}")
    if abs(result.dbu - layout.dbu) > 1e-12:
        sys.exit(f"fill: {filled} has a database unit of {result.dbu}, not {layout.dbu}")
    shapes = {}
    for name, (number, datatype) in {**FILL_LAYERS, **CHIP_FILL_LAYERS}.items():
        index = result.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(result_top.begin_shapes_rec(index))
        shapes[name] = region
        print(f"fill: {name} {region.count()} shapes")
    if all(shapes[name].is_empty() for name in FILL_LAYERS):
        sys.exit("fill: the kit's fill script added no fill")
    outside = sum((region - inner).count() for region in shapes.values())
    if outside:
        sys.exit(f"fill: {outside} fill shapes lie outside the die's inner margin")

    # Add the kit's fill to the block's top cell as plain shapes
    for name, (number, datatype) in FILL_LAYERS.items():
        top.shapes(layout.layer(number, datatype)).insert(shapes[name])
    print(f"fill: dropped {shapes['TopMetal2'].count()} TopMetal2 shapes, which belong to the chip")

    # Fill the rest of Metal1 to Metal5 densely, and Activ, a layer to each worker
    # A fill that serves only the extraction of the metal layers leaves Activ out, which takes the most memory.
    die_area = die.area()
    inner_box = die.enlarged(-edge, -edge)
    corners = (inner_box.left, inner_box.bottom, inner_box.right, inner_box.top)
    names = DENSE_LAYERS if args.no_activ else ["Activ"] + DENSE_LAYERS
    jobs = [(args.gds, args.top, name, str(filled), corners, str(work / f"dense_{name}.gds")) for name in names]
    with multiprocessing.get_context("fork").Pool(len(jobs)) as pool:
        for name, path in pool.imap(dense_fill_file, jobs):
            part = db.Layout()
            part.read(path)
            layer = ACTIV_FILL if name == "Activ" else FILL_LAYERS[name]
            dense = db.Region(part.cell(args.top).shapes(part.find_layer(*layer)))
            top.shapes(layout.layer(*layer)).insert(dense)
            if name == "Activ":
                drawn = db.Region(top.begin_shapes_rec(layout.find_layer(1, 0)))
                drawn.merge()
                print(f"fill: Activ drawn {drawn.area() / die_area:6.1%} of the die, "
                      f"fill {dense.count()} tiles, {dense.area() / die_area:6.1%}", flush=True)
            else:
                print(f"fill: {name} kit fill {shapes[name].area() / die_area:6.1%} of the die, "
                      f"second pass {dense.count()} squares, {dense.area() / die_area:6.1%}", flush=True)

    layout.write(args.out)
    print(f"fill: wrote {args.out}")


if __name__ == "__main__":
    main()
