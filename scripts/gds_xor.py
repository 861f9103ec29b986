"""Compare a metal-only change's GDS with its start's, layer by layer.

Every layer and datatype of either layout is compared whole, by XOR of its flattened shapes. The check
passes when:
  * only the layers that the change may alter differ (--changed, GDS layer numbers, any datatype);
  * on those, each difference in the fill datatype lies in a fill tile whose reach holds a changed
    wire or pin of the same layer, so fill was redone only where wires changed.
The fill tiles are the metal fill's: squares of --tile um from the lower left corner of the area inside
the seal ring, each reaching --reach um beyond its edges.

Exit 0 on a pass, 1 on any other difference, 2 when the layouts can't be compared.
"""

import argparse
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL = 22
PIN = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start's GDS")
    parser.add_argument("--changed-gds", required=True, help="the change's GDS")
    parser.add_argument("--changed", required=True,
                        help="GDS layer numbers that the change may alter, comma-separated")
    parser.add_argument("--tile", type=float, default=100.0, help="fill tile size, um")
    parser.add_argument("--reach", type=float, default=2.05, help="fill tile reach, um")
    parser.add_argument("--report", help="write the per-layer table here")
    args = parser.parse_args()
    allowed = {int(number) for number in args.changed.split(",") if number}
    started = time.time()

    layouts = []
    for path in (args.start, args.changed_gds):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_xor: can't read {path}: {error}")
            return 2
        if len(layout.top_cells()) != 1:
            print(f"gds_xor: {path} has {len(layout.top_cells())} top cells")
            return 2
        layouts.append(layout)
    start, changed = layouts
    if start.dbu != changed.dbu:
        print("gds_xor: the layouts have different database units")
        return 2
    dbu = start.dbu
    start_top, changed_top = start.top_cell(), changed.top_cell()
    if start_top.name != changed_top.name or start_top.bbox() != changed_top.bbox():
        print(f"gds_xor: top cells differ: {start_top.name} {start_top.bbox()} and "
              f"{changed_top.name} {changed_top.bbox()}")
        return 1

    def region(layout, top, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # The fill tiles, from the area inside the seal ring
    seal = region(changed, changed_top, *EDGE_SEAL).merged().holes()
    if seal.is_empty():
        print("gds_xor: no seal ring (EdgeSeal) in the change's layout")
        return 2
    frame = seal.bbox()
    step = int(round(args.tile / dbu))
    reach = int(round(args.reach / dbu))

    def tile_of(point):
        return ((point.y - frame.bottom) // step, (point.x - frame.left) // step)

    def tile_box(row, column):
        left = frame.left + column * step
        bottom = frame.bottom + row * step
        return db.Box(left, bottom, left + step, bottom + step)

    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    rows = []
    failures = []
    drawn_changes = {}
    fill_changes = {}
    for layer, datatype in sorted(pairs):
        difference = region(start, start_top, layer, datatype) ^ region(changed, changed_top, layer, datatype)
        count = difference.count()
        area = difference.area() * dbu * dbu
        rows.append((layer, datatype, count, area))
        if count == 0:
            continue
        if layer not in allowed:
            failures.append(f"layer {layer}/{datatype} is not one the change may alter, and {count} shapes "
                            f"({area:.3f} um2) differ, first at {difference.bbox()}")
        elif datatype != FILL:
            drawn_changes.setdefault(layer, db.Region())
            drawn_changes[layer] += difference
        else:
            fill_changes[layer] = difference

    # Fill differences lie only in tiles that a changed wire of the same layer reaches
    fill_outside = 0
    tiles_changed = 0
    for layer, difference in sorted(fill_changes.items()):
        wires = drawn_changes.get(layer, db.Region())
        tiles = set()
        outside = 0
        for polygon in difference.each():
            place = tile_of(polygon.bbox().center())
            if place in tiles:
                continue
            area = db.Region(tile_box(*place).enlarged(reach, reach))
            if wires.interacting(area).is_empty():
                outside += 1
            else:
                tiles.add(place)
        tiles_changed += len(tiles)
        if outside:
            fill_outside += outside
            failures.append(f"layer {layer}/{FILL}: {outside} fill differences lie in tiles that no changed "
                            f"wire of the layer reaches")

    lines = ["layer datatype shapes_differing area_um2"]
    lines += [f"{layer} {datatype} {count} {area:.3f}" for layer, datatype, count, area in rows if count]
    lines.append(f"layers_compared {len(rows)}")
    lines.append(f"layers_differing {sum(1 for row in rows if row[2])}")
    lines.append(f"fill_tiles_redone {tiles_changed}")
    lines.append(f"fill_differences_outside {fill_outside}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"gds_xor: FAIL {failure}")
    print(f"gds_xor: {len(rows)} layers compared in {time.time() - started:.0f} s, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
