# Metal fill

import fnmatch
import sys
import time

import klayout.db as db


# KLayout ends a script that calls sys.exit with a message with exit status 0 and prints nothing, so a
# failure raises an error, which ends it with status 1 and the message.
def fail(message):
    raise RuntimeError(message)


def argument(name, default=None):
    value = globals().get(name, default)
    if not value:
        fail(f"metal_fill: missing -rd {name}=...")
    return value


in_file = argument("input")
out_file = argument("output")
tile_size = float(argument("tile", "100"))
keepout_cells = argument("keepout", "RM_IHPSG13_*").split()
# A metal-only change keeps an earlier layout's fill, and fills again only the tiles of the changed
# layers whose wires changed (reuse=GDS, changed="Metal1 Metal2 ...")
reuse_file = globals().get("reuse")
changed_layers = (globals().get("changed") or "").split()

# Fill rules (um)
# The spacings keep a little above the kit's 0.42 (MFil.b, MFil.c) and 1.0 (MFil.d), because
# the free area is rounded by up to 2.5 nm when it is moved onto the 5 nm grid for placement.
GRID = 0.005
METAL_SPACE = 0.45
FILL_SPACE = 0.5
TRANS_SPACE = 1.05
KEEPOUT_MARGIN = 1.0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
STACK = [8, 10, 30, 50, 67, 126, 134]
FILL, NOFILL, SLIT, PIN = 22, 23, 24, 2
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

# Fill shapes, largest first (width, height, space)
# The 3 um squares cover open areas at 36% only, to keep Metal5 with its wide straps under the
# global maximum of 60% (Mn.k). The bars and small squares then take the channels between
# routes, where the core's missing coverage lies.
PATTERNS = [
    (3.0, 3.0, 2.0),
    (1.0, 5.0, FILL_SPACE),
    (5.0, 1.0, FILL_SPACE),
    (1.0, 2.0, FILL_SPACE),
    (2.0, 1.0, FILL_SPACE),
    (1.0, 1.0, FILL_SPACE),
]

# Read the layout
start = time.time()
print(f"metal_fill: reading {in_file}")
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer_region(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def top_metal(cell):
    drawn = [layer for layer in STACK if layout.find_layer(layer, 0) is not None
             and not cell.begin_shapes_rec(layout.find_layer(layer, 0)).at_end()]
    return STACK.index(drawn[-1]) if drawn else -1


# Find the area inside the seal ring
seal = layer_region(*EDGE_SEAL, top.bbox())
inside = seal.merged().holes()
if inside.is_empty():
    fail("metal_fill: no seal ring (EdgeSeal) in the layout, so the fill area is unknown")

# Collect keep-outs of the memories up to their top metal
# The SRAMs end at Metal4, so Metal5 is still filled over them between the grid's straps. Pad
# cells are filled as the kit's fill does, since without them Metal2 falls below its global 35%.
keepouts = {layer: db.Region() for layer in METALS.values()}
kept = {}
for instance in top.each_inst():
    cell = instance.cell
    if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in keepout_cells):
        continue
    kept[cell.name] = kept.get(cell.name, 0) + 1
    outline = instance.bbox().enlarged(units(KEEPOUT_MARGIN), units(KEEPOUT_MARGIN))
    highest = top_metal(cell)
    for layer in METALS.values():
        if STACK.index(layer) <= highest:
            keepouts[layer].insert(outline)
print(f"metal_fill: keep-outs of {sum(kept.values())} instances of {len(kept)} cells")

# Make the scratch layout on the 5 nm grid
# Fill placement is done there, so every fill box lands on the manufacturing grid.
scratch = db.Layout()
scratch.dbu = GRID
scratch_top = scratch.create_cell("fill")
scratch_layer = scratch.layer(1, 0)
to_grid = db.ICplxTrans(dbu / GRID)
from_grid = db.ICplxTrans(GRID / dbu)
patterns = []
for width, height, space in PATTERNS:
    cell = scratch.create_cell(f"fill_{width}x{height}")
    cell.shapes(scratch_layer).insert(db.DBox(0, 0, width, height))
    box = cell.bbox()
    gap = int(round(space / GRID))
    patterns.append((cell.cell_index(), box, db.Vector(box.width() + gap, 0), db.Vector(0, box.height() + gap),
                     db.Vector(gap, gap)))

# Place fill in one tile of one layer
# Neighbouring fill in one pass can sit closer than the pattern's space where two free polygons
# nearly touch, so every box whose space halo overlaps another box's halo is dropped.
halo = units(FILL_SPACE / 2) - 1


def fill_tile(layer, tile):
    reach = tile.enlarged(units(TRANS_SPACE + 1), units(TRANS_SPACE + 1))
    blocked = (layer_region(layer, 0, reach) + layer_region(layer, PIN, reach)).sized(units(METAL_SPACE))
    blocked += layer_region(layer, FILL, reach).sized(units(FILL_SPACE))
    blocked += layer_region(layer, NOFILL, reach) + layer_region(layer, SLIT, reach)
    blocked += layer_region(*NO_METAL_FILLER, reach)
    blocked += layer_region(*TRANS, reach).sized(units(TRANS_SPACE))
    blocked += keepouts[layer] & db.Region(reach)
    inner = tile.enlarged(-units(FILL_SPACE / 2), -units(FILL_SPACE / 2))
    free = ((inside & db.Region(inner)) - blocked).transformed(to_grid)
    if free.is_empty():
        return db.Region()

    scratch_top.clear_insts()
    for cell_index, box, row_step, column_step, margin in patterns:
        remaining = db.Region()
        scratch_top.fill_region_multi(free, cell_index, box, row_step, column_step, margin, remaining)
        free = remaining
        if free.is_empty():
            break

    boxes = db.Region(scratch_top.begin_shapes_rec(scratch_layer)).transformed(from_grid)
    boxes.merged_semantics = False
    halos = boxes.sized(halo)
    halos.merged_semantics = False
    crowded = halos.merged(False, 2)
    if not crowded.is_empty():
        boxes = boxes.not_interacting(halos.interacting(crowded))
    return boxes


# Fill every layer tile by tile
frame = inside.bbox()
step = units(tile_size)
columns = (frame.width() + step - 1) // step
rows = (frame.height() + step - 1) // step
fill_area = inside.area() * dbu * dbu


def tile_box(row, column):
    left = frame.left + column * step
    bottom = frame.bottom + row * step
    return db.Box(left, bottom, min(left + step, frame.right), min(bottom + step, frame.top))


# Read the earlier layout whose fill is kept
if reuse_file:
    unknown = [name for name in changed_layers if name not in METALS]
    if unknown:
        fail(f"metal_fill: unknown changed layers {unknown}")
    earlier = db.Layout()
    earlier.read(reuse_file)
    earlier_top = earlier.top_cell()
    if earlier.dbu != dbu or earlier_top.bbox() != top.bbox():
        fail(f"metal_fill: {reuse_file} has another grid or outline")
    print(f"metal_fill: keeping the fill of {reuse_file} where the wires of {' '.join(changed_layers)} did not change")


def earlier_region(layer, datatype):
    index = earlier.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(earlier_top.begin_shapes_rec(index))


# Tiles to fill on one layer: all of them, or those whose reach holds a changed wire
# A fill box lies inside its tile, so each earlier box is kept or dropped with its tile.
def tiles_to_fill(name, layer, target):
    every = {(row, column) for row in range(rows) for column in range(columns)}
    if not reuse_file:
        return every
    drawn = layer_region(layer, 0, top.bbox()) + layer_region(layer, PIN, top.bbox())
    earlier_drawn = earlier_region(layer, 0) + earlier_region(layer, PIN)
    changed = drawn ^ earlier_drawn
    if name not in changed_layers and not changed.is_empty():
        fail(f"metal_fill: {name} is not a changed layer, but {changed.count()} of its shapes changed")
    grow = units(TRANS_SPACE + 1)
    refill = {(row, column) for row, column in every
              if not changed.interacting(db.Region(tile_box(row, column).enlarged(grow, grow))).is_empty()}
    kept = 0
    for polygon in earlier_region(layer, FILL).each():
        centre = polygon.bbox().center()
        place = ((centre.y - frame.bottom) // step, (centre.x - frame.left) // step)
        if place not in refill:
            top.shapes(target).insert(polygon.bbox())
            kept += 1
    print(f"metal_fill: {name} kept {kept} earlier shapes, fills {len(refill)} tiles again")
    return refill


for name, layer in METALS.items():
    layer_start = time.time()
    target = layout.layer(layer, FILL)
    count = 0
    area = 0
    refill = tiles_to_fill(name, layer, target)
    for row in range(rows):
        for column in range(columns):
            if (row, column) not in refill:
                continue
            tile = tile_box(row, column)
            boxes = fill_tile(layer, tile)
            for polygon in boxes.each():
                top.shapes(target).insert(polygon.bbox())
            count += boxes.count()
            area += boxes.area()
    print(f"metal_fill: {name} {count} shapes, {100 * area * dbu * dbu / fill_area:.1f}% of the area inside "
          f"the seal ring, {time.time() - layer_start:.0f} s")
    sys.stdout.flush()

# Write
layout.write(out_file)
print(f"metal_fill: wrote {out_file} in {time.time() - start:.0f} s")
