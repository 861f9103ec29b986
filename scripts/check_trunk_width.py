#!/usr/bin/env python3
"""Clock trunk width check."""

import argparse
import re
import sys


def read_settings(path):
    text = open(path).read()
    match = re.search(r"^set root_gates \{(.*?)\}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_trunk_width: no root_gates in {path}")
    return match.group(1).split()


def read_lef(paths):
    widths = {}
    outputs = {}
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.setdefault(macro, set()).add(pin)
    return widths, outputs, sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    places = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \) (\S+)",
                                                 section(text, "COMPONENTS"), re.M):
        components[name] = master
        places[name] = (int(x), int(y), orient)
    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)\s*\n(.*?);", section(text, "NONDEFAULTRULES"), re.S | re.M):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    nets = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "NETS"))[1:]:
        name = entry.split()[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "routing": routing}
    return units, components, places, rules, nets


def segments(routing):
    """Each wire or patch as (layer, taper, length, box, points), and each via as (layer, via, point), in DEF units."""
    found = []
    vias = []
    for piece in re.split(r"\bNEW\b", routing):
        match = re.match(r"\s*(\S+)\s+(TAPER\s+|TAPERRULE \S+\s+)?(.*)", piece, re.S)
        if not match:
            continue
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
        patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        via = re.search(r"\)\s+(\S*Via\S*)", rest)
        if patch and points:
            x, y = int(points[0][0]), int(points[0][1])
            x0, y0, x1, y1 = map(int, patch.groups())
            found.append((layer, taper, max(x1 - x0, y1 - y0), (x + x0, y + y0, x + x1, y + y1), [(x, y)]))
        elif len(points) >= 2:
            length = 0
            x, y = int(points[0][0]), int(points[0][1])
            path = [(x, y)]
            for px, py in points[1:]:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
                path.append((x, y))
            xs = [point[0] for point in path]
            ys = [point[1] for point in path]
            found.append((layer, taper, length, (min(xs), min(ys), max(xs), max(ys)), path))
            if via:
                vias.append((layer, via.group(1), path[-1]))
        elif len(points) == 1 and via:
            vias.append((layer, via.group(1), (int(points[0][0]), int(points[0][1]))))
    return found, vias


def via_layers(name, order):
    """The two metal layers that a via joins."""
    match = re.match(r"(Top)?Via(\d)", name)
    if not match:
        return None
    if match.group(1):
        lower = "Metal5" if match.group(2) == "1" else "TopMetal1"
    else:
        lower = f"Metal{match.group(2)}"
    if lower not in order or order.index(lower) + 1 >= len(order):
        return None
    return lower, order[order.index(lower) + 1]


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]) and
            (start[0] == end[0] or start[1] == end[1]))


def path_pieces(pieces, vias, order, driver_box, load_boxes):
    """The pieces on the way from the driver's cell to the loads' cells, or None if the wires don't join them."""
    adjacent = {}

    def join(first, second, index):
        adjacent.setdefault(first, []).append((second, index))
        adjacent.setdefault(second, []).append((first, index))

    nodes = set()
    for index, (layer, _, _, _, path) in enumerate(pieces):
        for point in path:
            nodes.add((layer, point))
        for start, end in zip(path, path[1:]):
            join((layer, start), (layer, end), index)
        if len(path) == 1:
            adjacent.setdefault((layer, path[0]), [])
    for layer, name, point in vias:
        layers = via_layers(name, order)
        if layers:
            nodes.add((layers[0], point))
            nodes.add((layers[1], point))
            join((layers[0], point), (layers[1], point), None)
    # Join wires that end on another wire of the same layer
    for index, (layer, _, _, _, path) in enumerate(pieces):
        for start, end in zip(path, path[1:]):
            for node in nodes:
                if node[0] == layer and node[1] not in (start, end) and on_segment(node[1], start, end):
                    join(node, (layer, start), index)

    def inside(node, box):
        return box[0] <= node[1][0] <= box[2] and box[1] <= node[1][1] <= box[3]

    starts = [node for node in nodes if inside(node, driver_box)]
    if not starts:
        return None
    previous = {node: None for node in starts}
    queue = list(starts)
    for node in queue:
        for other, index in adjacent.get(node, []):
            if other not in previous:
                previous[other] = (node, index)
                queue.append(other)
    chosen = set()
    for box in load_boxes:
        ends = [node for node in previous if inside(node, box)]
        if not ends:
            return None
        node = ends[0]
        while previous[node] is not None:
            node, index = previous[node]
            if index is not None:
                chosen.add(index)
    return chosen


def cell_box(name, components, places, sizes, units):
    x, y, orient = places[name]
    width, height = sizes.get(components[name], (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pad", default="u_pad_clk")
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--taper", type=float, default=1.0,
                        help="reach of a default-width stub beyond the outline of the cell whose pin it serves, in microns")
    args = parser.parse_args()

    gates = read_settings(args.settings)
    widths, outputs, sizes = read_lef(args.lef)
    print(f"check_trunk_width: reading {args.def_file}")
    units, components, places, rules, nets = read_def(args.def_file)

    # Index the nets by pin
    net_of = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            net_of[pin] = name

    # Walk up from each root gate to the pad
    trunk = []
    trunk_loads = {}
    failures = []
    for gate in gates:
        if gate not in components:
            failures.append(f"root gate {gate} is not in the layout")
            continue
        net = net_of.get((gate, "CLK"))
        load = gate
        while net is not None:
            if net not in trunk:
                trunk.append(net)
            trunk_loads.setdefault(net, set()).add(load)
            drivers = [(inst, pin) for inst, pin in nets[net]["pins"]
                       if pin in outputs.get(components.get(inst, ""), set())]
            if len(drivers) != 1:
                failures.append(f"net {net} has {len(drivers)} drivers")
                break
            inst, pin = drivers[0]
            if inst == args.pad:
                break
            inputs = [pin for (other, pin) in net_of if other == inst and pin not in outputs.get(components[inst], set())]
            if len(inputs) != 1:
                failures.append(f"{inst} ({components[inst]}) on the trunk is no buffer")
                break
            net = net_of[(inst, inputs[0])]
            load = inst
        else:
            failures.append(f"root gate {gate} has no clock net")
    print(f"check_trunk_width: {len(trunk)} trunk nets from {args.pad} to {len(gates)} root gates")

    # Check the wires on the way from each trunk driver to the next trunk cells
    # Branches of the same nets toward other loads are not part of the trunk. A wire at default width is taken
    # as pin access if it stays within the outline of a cell on the net, grown by the taper reach, and one no
    # longer than half the rule's width lies under the end extension of the wide wire that it joins.
    order = list(widths)
    tapered = 0
    checked = 0
    reach = args.taper * units
    grow = lambda box, margin: (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    for name in trunk:
        net = nets[name]
        rule = rules.get(net["rule"]) if net["rule"] else None
        boxes = [cell_box(inst, components, places, sizes, units) for inst, _ in net["pins"] if inst in places]
        pieces, vias = segments(net["routing"])
        if not pieces:
            failures.append(f"net {name} is not routed")
            continue
        drivers = [inst for inst, pin in net["pins"] if pin in outputs.get(components.get(inst, ""), set())]
        chosen = None
        if len(drivers) == 1 and drivers[0] in places:
            driver_box = grow(cell_box(drivers[0], components, places, sizes, units), units // 5)
            load_boxes = [grow(cell_box(load, components, places, sizes, units), units // 5)
                          for load in trunk_loads[name] if load in places]
            chosen = path_pieces(pieces, vias, order, driver_box, load_boxes)
        if chosen is None:
            print(f"check_trunk_width: net {name}: no way traced from driver to trunk loads, every wire is checked")
            chosen = set(range(len(pieces)))
        for index in sorted(chosen):
            layer, taper, length, box, _ = pieces[index]
            if layer not in widths:
                continue
            checked += 1
            least = args.ratio * widths[layer] * units
            width = rule.get(layer, 0) if rule and not taper else widths[layer] * units
            if width + 0.5 >= least:
                continue
            if taper and rule and length <= rule.get(layer, 0) / 2:
                tapered += 1
                continue
            if taper and any(box[0] >= cell[0] - reach and box[1] >= cell[1] - reach and
                             box[2] <= cell[2] + reach and box[3] <= cell[3] + reach for cell in boxes):
                tapered += 1
                continue
            failures.append(f"net {name}: {length / units:.3f} um on {layer} at {width / units:.3f} um, "
                            f"under {least / units:.3f} um, at ({box[0] / units:.2f}, {box[1] / units:.2f})")
    print(f"check_trunk_width: {checked} wires on the trunk, {tapered} of them pin stubs and joints at default width")

    for failure in failures:
        print(f"check_trunk_width: FAIL {failure}")
    if failures:
        print(f"check_trunk_width: {len(failures)} faults")
        return 1
    print(f"check_trunk_width: passed, every trunk wire at least {args.ratio} times the least width")
    return 0


if __name__ == "__main__":
    sys.exit(main())
