#!/usr/bin/env python3
# Seal ring clearance check

import argparse
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
PASSIV = (9, 0)
ACTIV = (1, 0)
PAD_TO_SEAL = 7.5
ACTIV_TO_SEAL = 4.9
SEARCH = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    print(f"check_seal_clearance: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    um = 1.0 / layout.dbu

    # Read shapes near the die edge only, because the core holds far more than the check needs
    die = top.bbox()
    depth = round((SEARCH + 50.0) * um)
    bands = [db.Box(die.left, die.bottom, die.right, die.bottom + depth),
             db.Box(die.left, die.top - depth, die.right, die.top),
             db.Box(die.left, die.bottom, die.left + depth, die.top),
             db.Box(die.right - depth, die.bottom, die.right, die.top)]

    def region(layer):
        shapes = db.Region()
        index = layout.find_layer(*layer)
        if index is not None:
            for band in bands:
                shapes += db.Region(top.begin_shapes_rec_touching(index, band)) & db.Region(band)
        return shapes

    # Take the area inside the seal ring
    seal = region(EDGE_SEAL).merged()
    holes = seal.holes()
    if seal.is_empty() or holes.is_empty():
        print("check_seal_clearance: MISS  the layout has no closed seal ring")
        return 1
    inside = holes.sized(-1)
    misses = 0

    # Measure the pad openings and the active area against the seal ring
    for name, layer, limit in (("pad opening", PASSIV, PAD_TO_SEAL), ("active area", ACTIV, ACTIV_TO_SEAL)):
        shapes = region(layer) & inside
        if shapes.is_empty():
            print(f"check_seal_clearance: MISS  no {name} inside the seal ring")
            misses += 1
            continue
        pairs = seal.separation_check(shapes, round(SEARCH * um))
        nearest = min((pair.distance() / um for pair in pairs.each()), default=SEARCH)
        if nearest < limit - 1e-6:
            print(f"check_seal_clearance: MISS  {name} {nearest:.3f} um from the seal ring, under {limit:g} um")
            misses += 1
        else:
            print(f"check_seal_clearance: ok    {name} {nearest:.3f} um from the seal ring, at least {limit:g} um")

    print(f"check_seal_clearance: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
