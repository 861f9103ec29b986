"""Compare a pad-ring change's GDS with its start's, layer by layer, against the change's regions.

Every layer and datatype of either layout is compared whole, by XOR of its flattened shapes. The regions
come from scripts/xor_regions.py. The check passes when every difference lies where its layer allows:
  * TopVia1, TopMetal1, TopVia2, TopMetal2 and EdgeSeal, any datatype: inside a swapped pad;
  * Metal1 to Metal5 and Via1 to Via4, drawing and pin datatypes: inside a swapped pad, an added cell or a
    taken out filler, or on a rerouted net's wire of either side, grown by --halo;
  * Metal1 to Metal5, fill datatype: in a fill tile whose reach holds a changed wire or pin of the layer;
  * every other layer and datatype: inside a swapped pad, an added cell or a taken out filler.
A cell's region is the box of its layout, which reaches beyond its placement outline. The fill tiles are
the metal fill's: squares of --tile um from the lower left corner of the area inside the seal ring, each
reaching --reach um beyond its edges.

Exit 0 on a pass, 1 on a difference outside its regions, 2 when the layouts can't be compared.
"""

import argparse
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL = 22
DRAWN = (0, 2)
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
VIAS = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}
TOP = {125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 39: "EdgeSeal"}
BASE = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 14: "pSD", 24: "RES", 26: "TRANS",
        28: "SalBlock", 31: "NWell", 40: "Substrate", 41: "dfpad", 44: "ThickGateOx", 46: "PWell", 63: "TEXT",
        99: "Recog", 128: "PolyRes", 160: "NoMetFiller", 189: "prBoundary"}
CELL_KINDS = ("pad", "added", "filler")
SHOWN = 10


def layer_name(layer):
    for names in (METALS, VIAS, TOP, BASE):
        if layer in names:
            return names[layer]
    return str(layer)


def read_regions(path):
    boxes = {kind: db.Region() for kind in CELL_KINDS}
    names = {kind: [] for kind in CELL_KINDS}
    nets = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in ("net", "other_net") and len(fields) == 2:
                nets += fields[0] == "net"
                continue
            if fields[0] not in CELL_KINDS or len(fields) != 11:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            left, bottom, right, top = (int(value) for value in fields[7:11])
            box = db.Box(left, bottom, right, top)
            boxes[fields[0]].insert(box)
            names[fields[0]].append((fields[1], box))
    return boxes, names, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start's GDS")
    parser.add_argument("--changed-gds", required=True, help="the change's GDS")
    parser.add_argument("--regions", required=True, help="regions.txt of scripts/xor_regions.py")
    parser.add_argument("--wires", required=True, help="wires.gds of scripts/xor_regions.py")
    parser.add_argument("--other-wires", help="other_wires.gds of scripts/xor_regions.py, to name differences on them")
    parser.add_argument("--halo", type=float, default=0.005, help="growth of the rerouted wires, um")
    parser.add_argument("--tile", type=float, default=100.0, help="fill tile size, um")
    parser.add_argument("--reach", type=float, default=2.05, help="fill tile reach, um")
    parser.add_argument("--report", help="write the per-layer table here")
    args = parser.parse_args()
    started = time.time()

    # Read the regions and the rerouted wires
    try:
        cells, cell_names, net_count = read_regions(args.regions)
    except (OSError, ValueError) as error:
        print(f"pads_gds_xor: can't read the regions: {error}")
        return 2
    if any(cells[kind].is_empty() for kind in CELL_KINDS) or not net_count:
        print(f"pads_gds_xor: {args.regions} lacks a kind of region: "
              + ", ".join(f"{kind} {cells[kind].count()}" for kind in CELL_KINDS) + f", nets {net_count}")
        return 2
    print("pads_gds_xor: regions " + ", ".join(f"{kind} {cells[kind].count()}" for kind in CELL_KINDS)
          + f", rerouted nets {net_count}")

    def read_gds(path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"pads_gds_xor: can't read {path}: {error}")
            return None
        if len(layout.top_cells()) != 1:
            print(f"pads_gds_xor: {path} has {len(layout.top_cells())} top cells")
            return None
        return layout

    layouts = []
    for path in (args.start, args.changed_gds, args.wires) + ((args.other_wires,) if args.other_wires else ()):
        print(f"pads_gds_xor: reading {path}")
        layout = read_gds(path)
        if layout is None:
            return 2
        layouts.append(layout)
    start, changed, wires = layouts[:3]
    other_wires = layouts[3] if args.other_wires else None
    if len({layout.dbu for layout in layouts}) != 1:
        print("pads_gds_xor: the layouts have different database units")
        return 2
    dbu = start.dbu
    start_top, changed_top = start.top_cell(), changed.top_cell()
    if start_top.name != changed_top.name or start_top.bbox() != changed_top.bbox():
        print(f"pads_gds_xor: top cells differ: {start_top.name} {start_top.bbox()} and "
              f"{changed_top.name} {changed_top.bbox()}")
        return 1

    def region(layout, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(layout.top_cell().begin_shapes_rec(index))

    halo = int(round(args.halo / dbu))
    wire_area = {layer: (region(wires, layer, 0) + region(wires, layer, 2)).sized(halo)
                 for layer in list(METALS) + list(VIAS)}
    other_area = {layer: (region(other_wires, layer, 0) + region(other_wires, layer, 2)).sized(halo)
                  if other_wires else db.Region() for layer in list(METALS) + list(VIAS)}
    if all(area.is_empty() for area in wire_area.values()):
        print(f"pads_gds_xor: {args.wires} holds no wires")
        return 2

    # Fill tiles, from the area inside the seal ring
    seal = region(changed, *EDGE_SEAL).merged().holes()
    if seal.is_empty():
        print("pads_gds_xor: no seal ring (EdgeSeal) in the change's layout")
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

    everywhere = cells["pad"] + cells["added"] + cells["filler"]

    def nearest_cell(box):
        best = None
        for kind in CELL_KINDS:
            for name, cell_box in cell_names[kind]:
                gap = max(cell_box.left - box.right, box.left - cell_box.right, 0) + \
                    max(cell_box.bottom - box.top, box.bottom - cell_box.top, 0)
                if best is None or gap < best[0]:
                    best = (gap, kind, name)
        return f"{best[2]} ({best[1]}) {best[0] * dbu:.2f} um away"

    def places(outside, shown=SHOWN):
        pieces = sorted(outside.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
        text = "; ".join(f"{polygon.bbox().transformed(db.CplxTrans(dbu))} near {nearest_cell(polygon.bbox())}"
                         for polygon in pieces[:shown])
        return text + (f"; and {len(pieces) - shown} more" if len(pieces) > shown else "")

    pairs = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    # Compare every layer and datatype, and sort each difference into the regions in turn
    rows = []
    failures = []
    drawn_changes = {}
    fill_changes = {}
    for layer, datatype in sorted(pairs):
        difference = region(start, layer, datatype) ^ region(changed, layer, datatype)
        row = {"layer": layer, "datatype": datatype, "shapes": difference.count(),
               "area": difference.area() * dbu * dbu}
        if layer in TOP:
            row["rule"] = "pad"
            kinds = [("pad", cells["pad"])]
        elif (layer in METALS or layer in VIAS) and datatype in DRAWN:
            row["rule"] = "wire"
            kinds = [(kind, cells[kind]) for kind in CELL_KINDS] + [("wire", wire_area[layer])]
        elif layer in METALS and datatype == FILL:
            row["rule"] = "tile"
            kinds = []
        else:
            row["rule"] = "cell"
            kinds = [(kind, cells[kind]) for kind in CELL_KINDS]
        rows.append(row)
        if difference.is_empty():
            continue
        if layer in METALS and datatype in DRAWN:
            drawn_changes.setdefault(layer, db.Region())
            drawn_changes[layer] += difference
        if row["rule"] == "tile":
            fill_changes[layer] = (row, difference)
            continue
        rest = difference
        for kind, area in kinds:
            inside = rest & area
            row[kind] = inside.area() * dbu * dbu
            rest -= inside
        row["outside"] = rest.area() * dbu * dbu
        if rest.is_empty():
            continue
        label = f"layer {layer}/{datatype} ({layer_name(layer)})"
        rule = {"pad": "a swapped pad", "cell": "a changed cell", "wire": "a changed cell or a rerouted wire"}
        on_other = rest & other_area.get(layer, db.Region())
        note = ""
        if not on_other.is_empty():
            note = f", {on_other.area() * dbu * dbu:.3f} um2 of it on wires of other nets that changed between the DEFs"
        failures.append(f"{label}: {rest.count()} pieces ({row['outside']:.3f} um2) lie outside {rule[row['rule']]}"
                        f"{note}, at {places(rest)}")

    # Fill differences lie only in tiles that a changed wire of the same layer reaches
    tiles_changed = 0
    for layer, (row, difference) in sorted(fill_changes.items()):
        wires_changed = drawn_changes.get(layer, db.Region())
        tiles = set()
        outside = db.Region()
        for polygon in difference.each():
            place = tile_of(polygon.bbox().center())
            if place in tiles:
                continue
            area = db.Region(tile_box(*place).enlarged(reach, reach))
            if wires_changed.interacting(area).is_empty():
                outside.insert(polygon)
            else:
                tiles.add(place)
        tiles_changed += len(tiles)
        row["tiles"] = len(tiles)
        row["outside"] = outside.area() * dbu * dbu
        row["tile"] = row["area"] - row["outside"]
        if not outside.is_empty():
            failures.append(f"layer {layer}/{FILL} ({layer_name(layer)} fill): {outside.count()} differences lie in "
                            f"tiles that no changed wire of the layer reaches, at {places(outside)}")

    # Report
    columns = ["pad", "added", "filler", "wire", "tile", "outside"]
    lines = ["layer datatype name rule shapes_differing area_um2 " + " ".join(f"{kind}_um2" for kind in columns)]
    for row in rows:
        if not row["shapes"]:
            continue
        cells_text = " ".join(f"{row[kind]:.3f}" if kind in row else "-" for kind in columns)
        lines.append(f"{row['layer']} {row['datatype']} {layer_name(row['layer'])} {row['rule']} {row['shapes']} "
                     f"{row['area']:.3f} {cells_text}")
    lines.append(f"layers_compared {len(rows)}")
    lines.append(f"layers_differing {sum(1 for row in rows if row['shapes'])}")
    lines.append(f"fill_tiles_redone {tiles_changed}")
    lines.append(f"layers_outside {len(failures)}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"pads_gds_xor: FAIL {failure}")
    print(f"pads_gds_xor: {len(rows)} layers compared in {time.time() - started:.0f} s, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
