#!/usr/bin/env python3
# Supply current density check

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
# A record can run from a strap into a crossing or a ring, so its width is the narrowest
# cross-section at these points along it.
SAMPLES = (0.1, 0.3, 0.5, 0.7, 0.9)
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


def say(text):
    print(f"em: {text}", flush=True)


# Technology LEF

def read_lef(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    layers, types, limits, vias = [], {}, {}, {}
    block = re.compile(r"^\s*(LAYER|VIA)\s+(\S+)(.*?)^\s*END\s+\2\b", re.I | re.M | re.S)
    for match in block.finditer(text):
        kind, name, body = match.group(1).upper(), match.group(2), match.group(3)
        if kind == "LAYER":
            kind_match = re.search(r"\bTYPE\s+(\w+)\s*;", body, re.I)
            if not kind_match:
                continue
            types[name] = kind_match.group(1).upper()
            if types[name] in ("ROUTING", "CUT"):
                layers.append(name)
            density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.I)
            if density:
                try:
                    limits[name] = float(density.group(1))
                except ValueError:
                    raise CheckError(f"{path}: {name} has a DCCURRENTDENSITY table, which this check does not read")
        else:
            shapes, layer = [], None
            for line in body.split(";"):
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "LAYER":
                    layer = words[1]
                elif len(words) == 5 and words[0].upper() == "RECT" and layer in types:
                    shapes.append((layer, tuple(float(word) for word in words[1:])))
            if shapes:
                vias[name] = shapes
    cut_between = {}
    for position, name in enumerate(layers):
        if types[name] == "CUT" and 0 < position < len(layers) - 1:
            below, above = layers[position - 1], layers[position + 1]
            if types[below] == types[above] == "ROUTING":
                cut_between[(below, above)] = name
    return types, limits, vias, cut_between


# Routed DEF

def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def via_entry(shapes, types, name):
    """Cut layer, cut bounding box, number of cuts and metal shapes of a via, around its origin."""
    cuts = [box for layer, box in shapes if types.get(layer) == "CUT"]
    metals = [(layer, box) for layer, box in shapes if types.get(layer) == "ROUTING"]
    cut_layers = {layer for layer, _ in shapes if types.get(layer) == "CUT"}
    if len(cut_layers) != 1:
        raise CheckError(f"via {name} has cuts on {len(cut_layers)} layers")
    return (cut_layers.pop(), bounding(cuts), len(cuts), metals)


def read_def_vias(text, scale, lef_vias, types):
    vias = {}
    for name, shapes in lef_vias.items():
        if any(types.get(layer) == "CUT" for layer, _ in shapes):
            vias[name] = via_entry(shapes, types, name)
    try:
        body = section(text, "VIAS")
    except CheckError:
        return vias
    for statement in body.split(";"):
        words = def_tokens(statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"unread VIAS entry: {statement.strip()[:80]}")
        name, values, key = words[1], collections.defaultdict(list), None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word.upper()
            else:
                values[key].append(word)
        if "VIARULE" in values:
            if "PATTERN" in values or "OFFSET" in values:
                raise CheckError(f"via {name} has a PATTERN or OFFSET, which this check does not read")
            cut_x, cut_y = (float(word) / scale for word in values["CUTSIZE"])
            space_x, space_y = (float(word) / scale for word in values["CUTSPACING"])
            rows, columns = (int(word) for word in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(word) / scale for word in values.get("ORIGIN", ["0", "0"]))
            bottom_x, bottom_y, top_x, top_y = (float(word) / scale for word in values["ENCLOSURE"])
            bottom, cut, top = values["LAYERS"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            box = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
            metals = [(bottom, (box[0] - bottom_x, box[1] - bottom_y, box[2] + bottom_x, box[3] + bottom_y)),
                      (top, (box[0] - top_x, box[1] - top_y, box[2] + top_x, box[3] + top_y))]
            vias[name] = (cut, box, rows * columns, metals)
        elif "RECT" in values:
            shapes = []
            for layer, *numbers in re.findall(
                    r"\+\s*RECT\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
                x0, y0, x1, y1 = (float(number) / scale for number in numbers)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            vias[name] = via_entry(shapes, types, name)
        else:
            raise CheckError(f"via {name} has neither a rule nor shapes")
    return vias


def read_def(path, nets, lef_vias, types):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    vias = read_def_vias(text, scale, lef_vias, types)
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    placed = collections.defaultdict(list)
    found = set()
    for statement in section(text, "SPECIALNETS").split(";"):
        words = def_tokens(statement)
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        found.add(words[1])
        read_special_net(words, scale, vias, wires[words[1]], placed[words[1]])
    missing = set(nets) - found
    if missing:
        raise CheckError(f"{path} has no special wiring for {', '.join(sorted(missing))}")
    return wires, placed


def read_special_net(words, scale, vias, wires, placed):
    position = 2
    while position < len(words) and words[position] != "+":
        position += 1

    def number(word, last):
        return last if word == "*" else float(word) / scale

    while position < len(words):
        if words[position] != "+":
            raise CheckError(f"net {words[1]}: unread word {words[position]}")
        key = words[position + 1].upper()
        position += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                position += 1
            while True:
                layer, width = words[position], float(words[position + 1]) / scale
                position += 2
                last = None
                while position < len(words):
                    word = words[position]
                    if word == "+" and words[position + 1].upper() in ("SHAPE", "STYLE", "MASK"):
                        position += 3
                    elif word == "(":
                        values = []
                        position += 1
                        while words[position] != ")":
                            values.append(words[position])
                            position += 1
                        position += 1
                        x = number(values[0], last[0] if last else None)
                        y = number(values[1], last[1] if last else None)
                        if x is None or y is None:
                            raise CheckError(f"net {words[1]}: a path starts with '*'")
                        if last is not None and width > 0:
                            add_path(wires, layer, width, last, (x, y))
                        last = (x, y)
                    elif word.upper() == "MASK":
                        position += 2
                    elif word == "NEW" or word == "+":
                        break
                    else:
                        if word not in vias:
                            raise CheckError(f"net {words[1]}: via {word} is not defined")
                        repeat = (1, 1, 0.0, 0.0)
                        orient = "N"
                        position += 1
                        if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                            orient = words[position]
                            position += 1
                        if position < len(words) and words[position] == "DO":
                            repeat = (int(words[position + 1]), int(words[position + 3]),
                                      float(words[position + 5]) / scale, float(words[position + 6]) / scale)
                            position += 7
                        cut_layer, box, cuts, metals = vias[word]
                        box = orient_box(box, orient)
                        metals = [(layer, orient_box(metal, orient)) for layer, metal in metals]
                        for column in range(repeat[0]):
                            for row in range(repeat[1]):
                                x = last[0] + column * repeat[2]
                                y = last[1] + row * repeat[3]
                                placed.append((cut_layer, (x + box[0], y + box[1], x + box[2], y + box[3]), cuts, word))
                                for layer, metal in metals:
                                    wires[layer].append((x + metal[0], y + metal[1], x + metal[2], y + metal[3]))
                        continue
                if position < len(words) and words[position] == "NEW":
                    position += 1
                    continue
                break
        elif key == "RECT":
            layer = words[position]
            values = [word for word in words[position + 1:position + 9] if word not in "()"]
            if len(values) != 4:
                raise CheckError(f"net {words[1]}: unread RECT on {layer}")
            x0, y0, x1, y1 = (float(word) / scale for word in values)
            wires[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            position += 9
        elif key == "POLYGON":
            raise CheckError(f"net {words[1]}: POLYGON shapes are not read by this check")
        elif key == "VIA":
            raise CheckError(f"net {words[1]}: + VIA shapes are not read by this check")
        else:
            while position < len(words) and words[position] != "+":
                position += 1


def add_path(wires, layer, width, start, end):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if y0 == y1:
        wires[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    elif x0 == x1:
        wires[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    else:
        raise CheckError(f"a diagonal special wire on {layer} at ({x0}, {y0})")


# Cell, memory and pad pins

def read_macros(paths):
    """Each macro's size and its pins' port shapes, by layer."""
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.M | re.S)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shapes, layer = [], None
                for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S):
                    for statement in port.split(";"):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            numbers = [word for word in words[1:] if word != "MASK"]
                            if words[1] == "MASK":
                                numbers = words[3:]
                            x0, y0, x1, y1 = (float(word) for word in numbers[:4])
                            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                        elif words[0] == "POLYGON":
                            raise CheckError(f"{path}: pin {pin.group(1)} of {name} has a POLYGON, which this check does not read")
                        elif words[0] not in ("CLASS", "WIDTH"):
                            raise CheckError(f"{path}: unread port statement in {name} {pin.group(1)}: {statement.strip()[:60]}")
                pins[pin.group(1)] = shapes
            macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def place_box(box, size, origin, orient):
    """A macro's shape in die coordinates, for DEF's placement of its lower left corner."""
    (x0, y0, x1, y1), (width, height), (left, bottom) = box, size, origin
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orient]
    points = [turn(x0, y0), turn(x1, y1)]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (left + min(xs), bottom + min(ys), left + max(xs), bottom + max(ys))


def read_pin_shapes(path, nets, macros):
    """Shapes of every instance pin that the DEF's special nets join by name, by net and layer."""
    text = Path(path).read_text(errors="replace")
    scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    names, joined = collections.defaultdict(set), collections.defaultdict(set)
    for statement in section(text, "SPECIALNETS").split(";"):
        words = def_tokens(statement)
        if len(words) >= 2 and words[0] == "-" and words[1] in nets:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                if instance == "*":
                    names[words[1]].add(pin)
                elif instance != "PIN":
                    joined[words[1]].add((instance, pin))
    shapes = collections.defaultdict(lambda: collections.defaultdict(list))
    unknown = set()
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)",
                         statement, re.S)
        if not match:
            if statement.strip() and "UNPLACED" not in statement:
                raise CheckError(f"unread component: {statement.strip()[:80]}")
            continue
        instance, macro, x, y, orient = match.groups()
        if macro not in macros:
            unknown.add(macro)
            continue
        size, pins = macros[macro]
        origin = (float(x) / scale, float(y) / scale)
        for net in nets:
            for pin in names[net] | {pin for name, pin in joined[net] if name == instance}:
                for layer, box in pins.get(pin, ()):
                    shapes[net][layer].append(place_box(box, size, origin, orient))
    if unknown:
        raise CheckError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    return shapes, names


# Spatial lookup

class Grid:
    def __init__(self, items, box_of):
        self.items = items
        self.bins = collections.defaultdict(list)
        for index, item in enumerate(items):
            x0, y0, x1, y1 = box_of(item)
            for column in range(int(math.floor(x0 / BIN_UM)), int(math.floor(x1 / BIN_UM)) + 1):
                for row in range(int(math.floor(y0 / BIN_UM)), int(math.floor(y1 / BIN_UM)) + 1):
                    self.bins[(column, row)].append(index)

    def near(self, x, y):
        return self.bins.get((int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), ())

    def near_all(self, x, y, reach):
        found = set()
        for column in range(int(math.floor((x - reach) / BIN_UM)), int(math.floor((x + reach) / BIN_UM)) + 1):
            for row in range(int(math.floor((y - reach) / BIN_UM)), int(math.floor((y + reach) / BIN_UM)) + 1):
                found.update(self.bins.get((column, row), ()))
        return found


def cross_section(grid, x, y, along_x):
    """Width of the merged metal through (x, y), across the direction of current."""
    spans = []
    for index in grid.near(x, y):
        x0, y0, x1, y1 = grid.items[index]
        if along_x and x0 <= x <= x1:
            spans.append((y0, y1))
        elif not along_x and y0 <= y <= y1:
            spans.append((x0, x1))
    point = y if along_x else x
    spans.sort()
    low = high = None
    for start, stop in spans:
        if high is not None and start <= high + 1e-6:
            high = max(high, stop)
            continue
        if low is not None and low <= point <= high:
            break
        low, high = start, stop
    if low is not None and low - 1e-6 <= point <= high + 1e-6:
        return high - low
    return None


# Current records

def read_currents(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:7]] != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) < 7:
                    raise ValueError
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line {','.join(fields)[:100]}")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def match_via(grid, *points):
    """Vias of the DEF that hold either node of a via record, else the nearest within reach.

    The solver merges nodes that lie closer than its node pitch, so a via record can end a few
    microns from the via it stands for.
    """
    if grid is None:
        return []
    for x, y in points:
        hits = [index for index in grid.near(x, y)
                if grid.items[index][1][0] - 1e-6 <= x <= grid.items[index][1][2] + 1e-6
                and grid.items[index][1][1] - 1e-6 <= y <= grid.items[index][1][3] + 1e-6]
        if hits:
            return hits
    best, nearest = VIA_REACH_UM, []
    for x, y in points:
        for index in grid.near_all(x, y, VIA_REACH_UM):
            x0, y0, x1, y1 = grid.items[index][1]
            distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
            if distance < best:
                best, nearest = distance, [index]
    return nearest


def check_net(rows, wires, placed, limits, cut_between, scale, derate, pin_shapes=None):
    grids = {layer: Grid(boxes, lambda box: box) for layer, boxes in wires.items()}
    # Pins are judged with the special wiring that overlaps them, as one piece of metal
    pin_grids = {layer: Grid(list(wires.get(layer, [])) + boxes, lambda box: box)
                 for layer, boxes in (pin_shapes or {}).items()}
    by_cut = collections.defaultdict(list)
    for index, via in enumerate(placed):
        by_cut[via[0]].append(index)
    via_grids = {layer: Grid([placed[index] for index in indices], lambda via: via[1])
                 for layer, indices in by_cut.items()}

    results, pins, unmatched = [], collections.defaultdict(list), []
    via_rows = []
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        amps = abs(current)
        if layer0 == layer1:
            # Judge each sample by the narrowest drawn extent of the metal there, in either direction, because
            # a short record across a rail or into a cell's pin finger need not run along the shape it lies on
            wire_grid = grids.get(layer0)
            metal_grid = pin_grids.get(layer0, wire_grid)
            widths, on_pin = [], False
            for fraction in SAMPLES if (x0, y0) != (x1, y1) else (0.5,):
                x, y = x0 + (x1 - x0) * fraction, y0 + (y1 - y0) * fraction
                extents = [cross_section(metal_grid, x, y, along) for along in (True, False)] if metal_grid else []
                extents = [extent for extent in extents if extent is not None]
                if not extents:
                    continue
                widths.append(min(extents))
                if not wire_grid or all(cross_section(wire_grid, x, y, along) is None for along in (True, False)):
                    on_pin = True
            kind = "pin" if on_pin else "wire"
            if not widths:
                pins[layer0].append((amps, row))
                continue
            if layer0 not in limits:
                raise CheckError(f"the LEF gives {layer0} no DCCURRENTDENSITY")
            width = min(widths)
            density = amps * 1e3 * scale / width
            results.append((kind, layer0, density, density / (limits[layer0] * derate),
                            (x0, y0, x1, y1), width, amps))
            continue
        cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
        if cut is None:
            pins[f"{layer0}-{layer1}"].append((amps, row))
            continue
        if cut not in limits:
            raise CheckError(f"the LEF gives {cut} no DCCURRENTDENSITY")
        hits = match_via(via_grids.get(cut), (x0, y0), (x1, y1))
        if not hits:
            unmatched.append(row)
            continue
        via_rows.append((cut, tuple(hits), row))

    # Share each via's cuts among the connections that the solver made of it
    shares = collections.Counter()
    for cut, hits, row in via_rows:
        for index in hits:
            shares[(cut, index)] += 1.0 / len(hits)
    for cut, hits, row in via_rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        cuts = sum(via_grids[cut].items[index][2] / shares[(cut, index)] for index in hits)
        density = abs(current) * 1e3 * scale / cuts
        results.append(("via", cut, density, density / (limits[cut] * derate), (x0, y0, x1, y1), cuts, abs(current)))
    return results, pins, unmatched


def main():
    parser = argparse.ArgumentParser(description="Supply wires and vias against the technology LEF's DC current limits")
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply nets' special wiring")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--cell-lefs", nargs="+", default=[],
                        help="cell, memory and pad LEFs, to judge segments inside their supply pins by the drawn widths")
    parser.add_argument("--scale", type=float, default=1.25, help="current scale over the workload's")
    parser.add_argument("--derate", type=float, default=0.5, help="allowed share of the LEF limit")
    parser.add_argument("--worst", type=int, default=3, help="rows shown for each layer")
    options = parser.parse_args()

    try:
        for path in [options.def_file, options.lef] + [Path(options.ir) / f"{net}.current.csv" for net in options.nets]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")

        say(f"reading {options.lef}")
        types, limits, lef_vias, cut_between = read_lef(options.lef)
        say(f"reading the special wiring of {', '.join(options.nets)} from {options.def_file}")
        wires, placed = read_def(options.def_file, set(options.nets), lef_vias, types)

        pin_shapes, pin_names = {}, {}
        if options.cell_lefs:
            for path in options.cell_lefs:
                if not Path(path).is_file():
                    raise CheckError(f"{path} is missing")
            say(f"reading the pins of {len(options.cell_lefs)} cell LEFs")
            pin_shapes, pin_names = read_pin_shapes(options.def_file, set(options.nets), read_macros(options.cell_lefs))
            for net in options.nets:
                say(f"{net}: pins {', '.join(sorted(pin_names[net]))}, "
                    f"{sum(len(boxes) for boxes in pin_shapes[net].values())} pin shapes")

        results, unjudged = [], []
        for net in options.nets:
            path = Path(options.ir) / f"{net}.current.csv"
            rows = read_currents(path)
            say(f"{net}: {len(rows)} records in {path}, {sum(len(boxes) for boxes in wires[net].values())} wires "
                f"and {len(placed[net])} vias in the DEF")
            net_results, pins, unmatched = check_net(rows, wires[net], placed[net], limits, cut_between,
                                                     options.scale, options.derate, pin_shapes.get(net))
            reason = "on no special wire or supply pin shape" if options.cell_lefs else \
                "off the special wiring, in cell, macro or pad pins (no cell LEF given)"
            for layer, records in sorted(pins.items()):
                worst = max(records)
                say(f"{net}: {len(records)} records on {layer} lie {reason}, up to {worst[0] * 1e3:.3f} mA "
                    f"at ({worst[1][1]:.2f}, {worst[1][2]:.2f})-({worst[1][4]:.2f}, {worst[1][5]:.2f})")
                unjudged += [(net, layer, amps, row) for amps, row in records]
            if unmatched:
                for row in unmatched[:5]:
                    say(f"{net}: no via of the DEF at {row[0]}-{row[3]} ({row[1]:.3f}, {row[2]:.3f})")
                raise CheckError(f"{net}: {len(unmatched)} via records match no via of the DEF")
            results += [(net,) + item for item in net_results]
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    say(f"currents scaled by {options.scale}, limit {options.derate} of the LEF's DCCURRENTDENSITY AVERAGE")
    say(f"{'kind':5} {'layer':10} {'net':5} {'location (um)':34} {'size':>10} {'mA':>9} {'density':>10} "
        f"{'limit':>7} {'use':>7}")
    violations = 0
    for kind, unit in (("wire", "um"), ("pin", "um"), ("via", "cuts")):
        layers = sorted({item[2] for item in results if item[1] == kind},
                        key=lambda name: list(limits).index(name) if name in limits else 0)
        for layer in layers:
            items = sorted((item for item in results if item[1] == kind and item[2] == layer),
                           key=lambda item: -item[4])
            violations += sum(1 for item in items if item[4] > 1.0)
            for net, _, _, density, use, (x0, y0, x1, y1), size, amps in items[:options.worst]:
                place = f"({x0:.2f}, {y0:.2f})" + (f"-({x1:.2f}, {y1:.2f})" if kind != "via" else "")
                say(f"{kind:5} {layer:10} {net:5} {place:34} {size:>7.3g} {unit:4} {amps * 1e3 * options.scale:9.4f} "
                    f"{density:10.4f} {limits[layer] * options.derate:7.3f} {use * 100:6.1f}%")
            say(f"{kind:5} {layer:10} {len(items)} records, {sum(1 for item in items if item[4] > 1.0)} over")
    for net in options.nets:
        items = [item for item in results if item[0] == net]
        if items:
            _, kind, layer, _, use, (x0, y0, x1, y1), _, amps = max(items, key=lambda item: item[4])
            say(f"worst of {net}: {kind} on {layer} at ({x0:.2f}, {y0:.2f}), {amps * 1e3 * options.scale:.4f} mA, "
                f"{use * 100:.1f}% of the derated limit")
    if unjudged:
        say(f"unjudged: {len(unjudged)} records with no drawn width, up to "
            f"{max(amps for _, _, amps, _ in unjudged) * 1e3 * options.scale:.3f} mA scaled, listed above by net and layer")
    if violations:
        say(f"FAIL: {violations} records over {options.derate} of the LEF limit at {options.scale} times the current")
        return 1
    say(f"PASS: every supply wire and via within {options.derate} of the LEF limit at {options.scale} times the current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
