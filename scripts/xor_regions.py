"""Write the places where a pad-ring change may alter the layout, for the GDS comparison.

The regions come from the start's and the change's DEF, checked against the change's reports:
  * pad: every component whose master changed in place, with the layout of both masters;
  * added: every cell that the change report lists as added;
  * filler: every filler of the start that the change took out and did not put back;
  * the wires of the nets that the change report lists as rerouted, from both DEFs (wires.gds).
Other nets whose wires differ between the DEFs are named too, with their differences (other_wires.gds),
so that a difference on them can be told apart; they are not regions where a difference may lie.
Each cell is given with its placement outline and with the box of its layout, which reaches beyond the
outline (a standard cell's NWell by 0.24 um, a pad's by 0.62 um).

Exit 0 when the regions were written, 1 when the DEFs and the reports disagree, 2 when an input can't be read.
"""

import argparse
import re
import sys

import klayout.db as db

OUTLINE = (189, 4)
INSTANCE_NAME = "instance"


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def components(text, path):
    found = {}
    for block in re.split(r"\n(?=\s*- )", section(text, "COMPONENTS", path).strip()):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block, re.S)
        if not match:
            raise InputError(f"{path}: unparsed component {block[:80]!r}")
        name, master, _, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient, block)
    return found


def nets(text, path):
    found = {}
    for block in re.split(r"\n(?=    - )", section(text, "NETS", path).strip("\n")):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            raise InputError(f"{path}: unparsed net {block[:80]!r}")
        found[match.group(1)] = block
    return found


def change_report(path):
    text = read_text(path)
    counts = dict(re.findall(r"^(pads_swapped|cells_added|nets_rerouted) (\d+)$", text, re.M))
    if len(counts) != 3:
        raise InputError(f"{path} lacks pads_swapped, cells_added or nets_rerouted")
    added = dict(re.findall(r"^added (\S+) (\S+)$", text, re.M))
    rerouted = re.findall(r"^rerouted (\S+)$", text, re.M)
    return {key: int(value) for key, value in counts.items()}, added, rerouted


# Read a DEF cut down to some components and nets, with the cells' own layouts
def read_reduced(text, path, chosen_components, chosen_nets, options, scratch):
    head = text[:text.index("\nCOMPONENTS ")]
    body = [head]
    if chosen_components:
        body.append(f"COMPONENTS {len(chosen_components)} ;")
        body += [block.rstrip() for block in chosen_components]
        body.append("END COMPONENTS")
    if chosen_nets:
        body.append(f"NETS {len(chosen_nets)} ;")
        body += [block.rstrip() for block in chosen_nets]
        body.append("END NETS")
    body.append("END DESIGN\n")
    with open(scratch, "w") as handle:
        handle.write("\n".join(body))
    layout = db.Layout()
    try:
        layout.read(scratch, options)
    except RuntimeError as error:
        raise InputError(f"can't read the cut-down copy of {path}: {error}")
    return layout


def placed_boxes(layout):
    outline = layout.find_layer(*OUTLINE)
    boxes = {}
    for instance in layout.top_cell().each_inst():
        name = instance.property(INSTANCE_NAME)
        if name is None:
            continue
        cell = instance.cell
        if outline is None or cell.bbox_per_layer(outline).empty():
            raise InputError(f"the layout of {cell.name} has no outline ({OUTLINE[0]}/{OUTLINE[1]})")
        boxes[name] = (cell.bbox_per_layer(outline).transformed(instance.trans), instance.bbox())
    return boxes


def layer_pairs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def layer_shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def box_text(box):
    return f"{box.left} {box.bottom} {box.right} {box.top}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--changed-def", required=True)
    parser.add_argument("--change-report", required=True, help="the change's change.rpt")
    parser.add_argument("--finish-report", required=True, help="the change's finish.rpt")
    parser.add_argument("--lefs", required=True, help="technology and cell LEF files, space-separated")
    parser.add_argument("--cells", required=True, help="the cells' GDS files, space-separated")
    parser.add_argument("--map", required=True, help="the DEF to GDS layer map")
    parser.add_argument("--out", required=True, help="folder for regions.txt and wires.gds")
    args = parser.parse_args()

    try:
        print(f"xor_regions: reading {args.start_def} and {args.changed_def}")
        start_text = read_text(args.start_def)
        changed_text = read_text(args.changed_def)
        start_cells = components(start_text, args.start_def)
        changed_cells = components(changed_text, args.changed_def)
        start_nets = nets(start_text, args.start_def)
        changed_nets = nets(changed_text, args.changed_def)
        counts, added, rerouted = change_report(args.change_report)
        finish = read_text(args.finish_report)
        replaced = re.search(r"^fillers_replaced (\d+)$", finish, re.M)
        if not replaced:
            raise InputError(f"{args.finish_report} has no fillers_replaced line")
    except InputError as error:
        print(f"xor_regions: {error}")
        return 2

    # Sort the components into swapped, added, taken out and otherwise changed
    problems = []
    swapped = sorted(name for name in start_cells.keys() & changed_cells.keys()
                     if start_cells[name][0] != changed_cells[name][0])
    moved = sorted(name for name in start_cells.keys() & changed_cells.keys()
                   if start_cells[name][1:4] != changed_cells[name][1:4])
    new = sorted(changed_cells.keys() - start_cells.keys())
    gone = sorted(start_cells.keys() - changed_cells.keys())
    unlisted = [name for name in new if name not in added]
    missing = [name for name in added if name not in changed_cells]
    wrong_master = [name for name in added if name in changed_cells and changed_cells[name][0] != added[name]]
    gone_other = [name for name in gone if not start_cells[name][0].startswith("sg13g2_fill_")
                  and not start_cells[name][0].startswith("sg13g2_decap_")]

    if len(swapped) != counts["pads_swapped"]:
        problems.append(f"{len(swapped)} components changed master, the change report gives {counts['pads_swapped']}")
    if len(added) != counts["cells_added"] or missing or wrong_master:
        problems.append(f"the change report's {len(added)} added cells ({counts['cells_added']} counted) are not all "
                        f"in the change's DEF with their master: {(missing + wrong_master)[:5]}")
    if len(gone) != int(replaced.group(1)):
        problems.append(f"{len(gone)} components of the start are gone, the finish report gives "
                        f"{replaced.group(1)} fillers replaced")
    if gone_other:
        problems.append(f"{len(gone_other)} components other than fillers are gone, among them {gone_other[:5]}")
    if moved:
        problems.append(f"{len(moved)} components moved, among them {moved[:5]}")
    if len(rerouted) != counts["nets_rerouted"] or any(name not in changed_nets for name in rerouted):
        problems.append(f"the change report's {len(rerouted)} rerouted nets are not all in the change's DEF")
    print(f"xor_regions: {len(swapped)} pads swapped, {len(added)} cells added, {len(gone)} fillers taken out, "
          f"{len(rerouted)} nets rerouted")
    unlisted_kinds = sorted({changed_cells[name][0] for name in unlisted})
    print(f"xor_regions: {len(unlisted)} other new components ({' '.join(unlisted_kinds) or 'none'}), "
          "not regions of their own")

    # Nets whose wiring or connections differ between the DEFs but that the report does not list
    differing = sorted(name for name in (start_nets.keys() | changed_nets.keys())
                       if start_nets.get(name) != changed_nets.get(name) and name not in rerouted)
    print(f"xor_regions: {len(differing)} other nets differ between the DEFs"
          + (f", among them {' '.join(differing[:10])}" if differing else ""))
    if problems:
        for problem in problems:
            print(f"xor_regions: FAIL {problem}")
        return 1

    # Place the cells and draw the nets' wires as the GDS merge does
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lefs.split()
    config.map_file = args.map
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells.split()
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_pins = False
    config.read_lef_with_def = False
    config.instance_property_name = INSTANCE_NAME
    config.dbu = 0.001

    wanted = {
        "start": (start_text, args.start_def, [start_cells[name][4] for name in swapped + gone],
                  [start_nets[name] for name in rerouted if name in start_nets]),
        "changed": (changed_text, args.changed_def, [changed_cells[name][4] for name in swapped + list(added) + unlisted],
                    [changed_nets[name] for name in rerouted]),
    }
    wires = db.Layout()
    wires.dbu = 0.001
    wires_top = wires.create_cell("rerouted_wires")
    boxes = {}
    try:
        for side, (text, path, chosen_components, chosen_nets) in wanted.items():
            print(f"xor_regions: placing {len(chosen_components)} cells and {len(chosen_nets)} nets of {path}")
            cells = read_reduced(text, path, chosen_components, [], options, f"{args.out}/{side}_cells.def")
            boxes[side] = placed_boxes(cells)
            drawn = read_reduced(text, path, [], chosen_nets, options, f"{args.out}/{side}_nets.def")
            for layer, datatype in layer_pairs(drawn):
                shapes = layer_shapes(drawn, layer, datatype)
                if not shapes.is_empty():
                    wires_top.shapes(wires.layer(layer, datatype)).insert(shapes)
    except InputError as error:
        print(f"xor_regions: {error}")
        return 2

    # Find which of the other differing nets changed their wires, net by net
    other_wires = db.Layout()
    other_wires.dbu = 0.001
    other_top = other_wires.create_cell("other_wires")
    rewired = []
    try:
        for name in differing:
            sides = []
            for text, path, found, side in ((start_text, args.start_def, start_nets, "start"),
                                            (changed_text, args.changed_def, changed_nets, "changed")):
                chosen = [found[name]] if name in found else []
                sides.append(read_reduced(text, path, [], chosen, options, f"{args.out}/{side}_other.def"))
            moved_here = False
            for layer, datatype in sorted(layer_pairs(sides[0]) | layer_pairs(sides[1])):
                difference = layer_shapes(sides[0], layer, datatype) ^ layer_shapes(sides[1], layer, datatype)
                if not difference.is_empty():
                    other_top.shapes(other_wires.layer(layer, datatype)).insert(difference)
                    moved_here = True
            if moved_here:
                rewired.append(name)
    except InputError as error:
        print(f"xor_regions: {error}")
        return 2
    print(f"xor_regions: {len(rewired)} of the {len(differing)} other differing nets changed their wires"
          + (f": {' '.join(rewired)}" if rewired else ""))

    # Write the regions, layout boxes of both sides joined
    lines = ["# kind name master outline(left bottom right top) layout(left bottom right top), database units"]
    for kind, names, sides in (("pad", swapped, ("start", "changed")), ("added", list(added), ("changed",)),
                               ("filler", gone, ("start",))):
        for name in names:
            placed = [boxes[side][name] for side in sides if name in boxes[side]]
            if len(placed) != len(sides):
                print(f"xor_regions: FAIL {name} was not placed from the DEF")
                return 1
            outline = placed[0][0]
            layout_box = placed[0][1]
            for other_outline, other_box in placed[1:]:
                outline += other_outline
                layout_box += other_box
            masters = [cells[name][0] for cells in (start_cells, changed_cells) if name in cells]
            master = ">".join(dict.fromkeys(masters))
            lines.append(f"{kind} {name} {master} {box_text(outline)} {box_text(layout_box)}")
    lines += [f"net {name}" for name in rerouted]
    lines += [f"other_net {name}" for name in rewired]
    wires.write(f"{args.out}/wires.gds")
    other_wires.write(f"{args.out}/other_wires.gds")
    with open(f"{args.out}/regions.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Check that the new fillers lie in the taken out fillers' outlines
    gone_area = db.Region()
    for name in gone:
        gone_area.insert(boxes["start"][name][0])
    outside = [name for name in unlisted if not changed_cells[name][0].startswith("sg13g2_fill_")
               or not (db.Region(boxes["changed"][name][0]) - gone_area).is_empty()]
    print(f"xor_regions: {len(unlisted) - len(outside)} of {len(unlisted)} other new components are fillers "
          f"inside the taken out fillers' outlines" + (f", not {' '.join(outside[:5])}" if outside else ""))
    print(f"xor_regions: wrote regions.txt, wires.gds and other_wires.gds in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
