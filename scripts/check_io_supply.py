#!/usr/bin/env python3
# I/O supply current and bounce check

import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

SOURCES = {"iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
NETS = ("iovdd", "iovss")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def say(text):
    print(f"io-supply: {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    return Path(path).read_text(errors="replace")


# Technology LEF

def read_tech(path):
    text = re.sub(r"#[^\n]*", "", need(path))
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        sheet = re.search(r"\bRESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        layers[name] = (float(sheet.group(1)) if sheet else None, float(density.group(1)) if density else None)
    if not layers:
        raise CheckError(f"{path} has no routing layer")
    return layers


# Pad cell LEF

def read_pads(paths):
    macros = {}
    for path in paths:
        text = need(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size or not re.search(r"\bCLASS\s+PAD\b", body):
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                rects, layer = [], None
                for shape in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2)):
                    if shape.group(1):
                        layer = shape.group(1)
                    else:
                        rects.append((layer, tuple(float(word) for word in shape.groups()[1:])))
                pins[pin.group(1)] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def rails(width, rects):
    """Stripes that run the whole width of a cell, by layer: (width, offset from the outer edge)."""
    bands = collections.defaultdict(list)
    for layer, (x0, y0, x1, y1) in rects:
        bands[(layer, y0, y1)].append((x0, x1))
    stripes = collections.defaultdict(list)
    for (layer, y0, y1), spans in bands.items():
        reach = 0.0
        for start, stop in sorted(spans):
            if start > reach + 1e-6:
                break
            reach = max(reach, stop)
        if reach >= width - 1e-6:
            stripes[layer].append((y1 - y0, (y0 + y1) / 2))
    return stripes


def corner_rails(size, rects):
    """Stripes that turn the corner: both of their ends are drawn on the two inner edges."""
    east = {(layer, y0, y1) for layer, (x0, y0, x1, y1) in rects if abs(x1 - size) < 1e-6}
    north = {(layer, x0, x1) for layer, (x0, y0, x1, y1) in rects if abs(y1 - size) < 1e-6}
    stripes = collections.defaultdict(list)
    for layer, low, high in sorted(east & north):
        stripes[layer].append((high - low, (low + high) / 2))
    return stripes


# Final DEF

def read_ring(path, macros):
    text = need(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not body:
        raise CheckError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die = tuple(float(word) / scale for word in die.groups())
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
    for statement in body.group(1).split(";"):
        match = pattern.search(statement)
        if not match or match.group(2) not in macros:
            continue
        name, macro, x, y, orient = match.groups()
        if orient not in ORIENTS:
            raise CheckError(f"{name}: unread orientation {orient}")
        cells.append((name, macro, float(x) / scale, float(y) / scale, orient))
    if not cells:
        raise CheckError(f"{path} places no pad cell of the pad LEF")
    return die, cells


def outer_side(cell, macros, die):
    """Side of the die that a cell's outer edge (its own y = 0) faces."""
    name, macro, x, y, orient = cell
    width, height, _ = macros[macro]
    wide = orient in ("N", "S", "FN", "FS")
    box = (x, y, x + (width if wide else height), y + (height if wide else width))
    edge = {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "FW": "west", "E": "west", "W": "east", "FE": "east"}[orient]
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    nearest = min(distances, key=distances.get)
    if nearest != edge:
        raise CheckError(f"{name} sits on the {nearest} side but its outer edge faces {edge}")
    return edge, box


# Port and master of every driver, and its activity

def read_drivers(path, macros, known):
    """Output pads by instance: (port, master). A pad cell with a c2p pin is an output, and so is any
    instance of a cell outside the pad LEF that connects both c2p and pad."""
    text = need(path)
    ports, masters = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pad = re.search(r"\.pad\s*\(\s*([^)]*?)\s*\)", body)
        port = pad.group(1).lstrip("\\").strip() if pad else None
        if master not in macros:
            if port and re.search(r"\.c2p\s*\(", body):
                raise CheckError(f"{name} drives {port} with {master}, which the pad LEF does not hold")
            continue
        if "c2p" not in macros[master][2]:
            continue
        # Fail on an output master without a driver model, because its current would be taken as zero
        if master not in known:
            raise CheckError(f"{name} drives {port} with {master}, an output pad master that the check has no "
                             f"driver model for (known: {', '.join(sorted(known))})")
        if not port:
            raise CheckError(f"{name} has no pad connection in {path}")
        ports[name] = port
        masters[name] = master
    if not ports:
        raise CheckError(f"{path} has no output pad")
    return ports, masters


def read_activity(path, ports):
    text = need(path)
    activity = {}
    for match in re.finditer(r'^set\s+"::so::activity\((.*?)\)"\s+\{(\S+)\s+(\S+)\}', text, re.M):
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    missing = [port for port in ports.values() if port not in activity]
    if missing:
        raise CheckError(f"{path} gives no activity for {', '.join(sorted(missing))}")
    return {port: activity[port] for port in ports.values()}


# Pad Liberty

def group(text, head):
    start = text.find(head)
    if start < 0:
        return None
    depth, position = 0, text.index("{", start)
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[position:index]
    return None


def table(text, name):
    body = group(text, f"{name} (")
    if body is None:
        raise CheckError(f"no {name} table")
    index_1 = [float(word) for word in re.search(r'index_1\s*\("([^"]*)"', body).group(1).split(",")]
    index_2 = [float(word) for word in re.search(r'index_2\s*\("([^"]*)"', body).group(1).split(",")]
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [[float(word) for word in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return np.array(index_1), np.array(index_2), np.array(values)


def read_liberty(path, master, load_pf):
    text = need(path)
    cell = group(text, f"cell ({master})")
    if cell is None:
        raise CheckError(f"{path} has no {master}")
    pin = group(cell, "pin (pad)")
    drive = re.search(r"\bdrive_current\s*:\s*([\d.]+)\s*;", pin or "")
    if not drive:
        raise CheckError(f"{path}: {master} pad has no drive_current")
    energy = {}
    for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin):
        body = group(pin[power.start():], "internal_power")
        if re.search(r"related_pg_pin\s*:\s*iovdd\s*;", body):
            for arc in ("rise_power", "fall_power"):
                _, loads, values = table(body, arc)
                energy[arc] = max(np.interp(load_pf, loads, row) for row in values)
    if len(energy) != 2:
        raise CheckError(f"{path}: {master} pad has no iovdd internal power")
    _, loads, values = table(pin, "rise_transition")
    fastest = min(np.interp(load_pf, loads, row) for row in values)
    return energy, fastest, float(drive.group(1))


# Driver transient

def run_deck(deck, kit_netlist, work, outputs, include=""):
    """Run a deck in work unless its outputs are there from the same deck, netlist and include."""
    digest = hashlib.sha256(Path(deck).read_bytes() + need(kit_netlist).encode() + include.encode()).hexdigest()
    stamp = work / (Path(deck).stem + ".sha256")
    if stamp.is_file() and stamp.read_text() == digest and all(path.is_file() for path in outputs):
        say(f"reusing {Path(deck).name}'s simulation in {work}")
        return
    say(f"simulating {deck} in ngspice, under a minute")
    work.mkdir(parents=True, exist_ok=True)
    for path in list(outputs) + [stamp]:
        path.unlink(missing_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    shutil.copy(kit / "libs.tech/ngspice/.spiceinit", work / ".spiceinit")
    # Drop the antenna and ESD diodes from a run copy of the kit's netlist, as the decks say
    lines = need(kit_netlist).splitlines()
    kept = [line for line in lines if not re.match(r"^X\S+\s.*\bd(p)?antenna\b", line)]
    (work / "io_cells.spi").write_text("\n".join(kept) + "\n")
    if include:
        (work / "switching.inc").write_text(include)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    log = work / (Path(deck).stem + ".log")
    try:
        run = subprocess.run(["ngspice", "-b", str(Path(deck).resolve())], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not run {deck}: {error}")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"aborted|Timestep too small", run.stdout + run.stderr):
        raise CheckError(f"ngspice failed on {deck}, see {log}")
    missing = [str(path) for path in outputs if not path.is_file()]
    if missing:
        raise CheckError(f"ngspice wrote no {', '.join(missing)}, see {log}")
    stamp.write_text(digest)


def driver_peaks(deck, kit_netlist, work, vio, outputs=None):
    outputs = outputs or {"-40 C": work / "driver_m40.txt", "125 C": work / "driver_125.txt"}
    run_deck(deck, kit_netlist, work, outputs.values())

    peaks = {}
    for corner, path in outputs.items():
        data = np.loadtxt(path, skiprows=1)
        if data.ndim != 2 or data.shape[1] != 4:
            raise CheckError(f"{path}: unread columns")
        time, supply, ground, pad = data.T
        if time[-1] < 25e-9 or pad.max() < 0.9 * vio or pad[-1] > 0.1 * vio:
            raise CheckError(f"{path}: the pad did not swing fully, so the simulation is incomplete")
        # Resample to 5 ps and take di/dt over 20 ps, because the solver's own steps are uneven
        grid = np.arange(0.0, time[-1], 5e-12)
        supply, ground = np.interp(grid, time, supply), np.interp(grid, time, ground)
        peaks[corner] = {"iovdd": (supply.max(), ((supply[4:] - supply[:-4]) / 20e-12).max()),
                         "iovss": (ground.max(), ((ground[4:] - ground[:-4]) / 20e-12).max())}
    return peaks


# Ring model

def build_ring(die, cells, macros):
    sides = collections.defaultdict(list)
    corners = []
    for cell in cells:
        name, macro, x, y, orient = cell
        width, height, pins = macros[macro]
        if "iovdd" not in pins and "iovss" not in pins:
            continue
        if abs(width - height) < 1e-6 and not any(rect for rect in pins.get("pad", [])):
            corners.append(cell)
            continue
        side, box = outer_side(cell, macros, die)
        sides[side].append((cell, box))
    if len(corners) != 4:
        raise CheckError(f"the ring has {len(corners)} corner cells, not 4")

    # Walk the ring anticlockwise from the south-west corner
    order = {"south": (0, 1), "east": (1, 1), "north": (0, -1), "west": (1, -1)}
    corner_at = {}
    for cell in corners:
        name, macro, x, y, orient = cell
        size = macros[macro][0]
        corner_at[("west" if x < die[2] / 2 else "east", "south" if y < die[3] / 2 else "north")] = (cell, size)
    sequence = [("south-west", "west", "south"), ("south", None, None), ("south-east", "east", "south"),
                ("east", None, None), ("north-east", "east", "north"), ("north", None, None),
                ("north-west", "west", "north"), ("west", None, None)]
    ring = []
    for label, horizontal, vertical in sequence:
        if horizontal:
            cell, size = corner_at[(horizontal, vertical)]
            name, macro, x, y, orient = cell
            box = (x, y, x + size, y + size)
            ring.append({"name": name, "macro": macro, "side": label, "box": box, "corner": True})
            continue
        axis, direction = order[label]
        for cell, box in sorted(sides[label], key=lambda item: direction * item[1][axis]):
            ring.append({"name": cell[0], "macro": cell[1], "side": label, "box": box, "corner": False})

    # Gaps between neighbouring cells
    gaps = []
    for index, item in enumerate(ring):
        previous, box = ring[index - 1], item["box"]
        item["length"] = macros[item["macro"]][0]
        touching = (abs(previous["box"][2] - box[0]) < 1e-3 or abs(previous["box"][0] - box[2]) < 1e-3
                    or abs(previous["box"][3] - box[1]) < 1e-3 or abs(previous["box"][1] - box[3]) < 1e-3)
        item["gap_before"] = not touching
        if not touching:
            gaps.append((previous["name"], item["name"]))
    return ring, gaps


def stripes_of(item, macros, net):
    width, height, pins = macros[item["macro"]]
    rects = pins.get(net, [])
    if item["corner"]:
        return corner_rails(width, rects), width
    return rails(width, rects), width


def solve(ring, macros, layers, net, loads, sources):
    """Node voltages and branch currents for unit-free loads in amperes; sources held at 0 V."""
    nodes = 2 * len(ring)
    conductance = np.zeros((nodes, nodes))
    branches = []
    for index, item in enumerate(ring):
        stripes, size = stripes_of(item, macros, net)
        centre, before, after = 2 * index, 2 * index - 1, 2 * index + 1
        halves = []
        for layer, items in stripes.items():
            sheet, limit = layers.get(layer, (None, None))
            if sheet is None or limit is None:
                raise CheckError(f"the technology LEF gives {layer} no RPERSQ or DCCURRENTDENSITY")
            for width, offset in items:
                length = (size - offset) if item["corner"] else size / 2
                halves.append((layer, width, width / (sheet * length), limit))
        ends = [after] if item["gap_before"] else [before % nodes, after]
        for start in ends:
            total = sum(part[2] for part in halves)
            if total <= 0:
                continue
            conductance[centre, centre] += total
            conductance[start, start] += total
            conductance[centre, start] -= total
            conductance[start, centre] -= total
            branches.append((index, centre, start, halves))
    injected = np.zeros(nodes)
    for index, amps in loads.items():
        injected[2 * index] -= amps
    fixed = sorted(2 * index for index in sources)
    free = [node for node in range(nodes) if node not in set(fixed)]
    voltage = np.zeros(nodes)
    matrix = conductance[np.ix_(free, free)]
    if np.linalg.matrix_rank(matrix) < len(free):
        # Floating stretches carry no current, so ground them and check that no load sits on one
        reached, frontier = set(fixed), list(fixed)
        while frontier:
            node = frontier.pop()
            for other in np.nonzero(conductance[node])[0]:
                if other not in reached:
                    reached.add(other)
                    frontier.append(int(other))
        stranded = [ring[index]["name"] for index in loads if 2 * index not in reached and loads[index]]
        if stranded:
            raise CheckError(f"{net}: no rail path from {', '.join(stranded)} to a supply pad")
        free = [node for node in free if node in reached]
        matrix = conductance[np.ix_(free, free)]
    voltage[free] = np.linalg.solve(matrix, injected[free])
    currents = []
    for index, centre, start, halves in branches:
        drop = voltage[centre] - voltage[start]
        total = sum(part[2] for part in halves)
        parts = [(layer, width, abs(drop) * share, limit) for layer, width, share, limit in halves]
        currents.append((index, abs(drop) * total, parts))
    supplied = {}
    for index in sources:
        node = 2 * index
        supplied[index] = float(conductance[node] @ voltage)
    return voltage, currents, supplied


# Report

def describe(drivers, counted=True):
    """Masters of a group, e.g. 10 sg13g2_IOPadOut16mA, or 8 sg13g2_IOPadOut16mA and 2 sg13g2_IOPadOut30mA."""
    mix = collections.Counter(drivers)
    return " and ".join(f"{count} {master}" if counted else master for master, count in mix.items())


def main():
    parser = argparse.ArgumentParser(description="Pad ring I/O supply current density and simultaneous switching bounce")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the pad ring's placement")
    parser.add_argument("--netlist", required=True, help="final netlist, for each driver's port")
    parser.add_argument("--activity", required=True, help="activity.tcl of the typical sign-off run")
    parser.add_argument("--pad-lef", nargs="+", required=True, help="the kit's I/O cell LEF, then any overrides")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib-typ", required=True, help="pad Liberty at 3.3 V")
    parser.add_argument("--lib-fast", required=True, help="pad Liberty at 3.6 V")
    parser.add_argument("--driver", nargs=3, action="append", required=True, metavar=("MASTER", "DECK", "DECK_TYP"),
                        help="an output pad master with its SPICE decks of one driver at the fast corner and at the "
                        "typical corner and 3.3 V; give one for each master that the netlist may hold")
    parser.add_argument("--switching-deck", required=True, help="SPICE deck of the group behind the package")
    parser.add_argument("--kit-netlist", required=True, help="the kit's I/O cell SPICE netlist")
    parser.add_argument("--work", required=True, help="folder for the simulation and the report")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--inductance-nh", type=float, default=5.0, help="package and bond wire, per supply pad")
    parser.add_argument("--bounce-limit", type=float, default=0.1, help="share of the 3.3 V supply")
    parser.add_argument("--judge", choices=("all", "rails", "bounce"), default="all",
                        help="judge the pads and rails, the switching bounce, or both; the report holds both")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--derate", type=float, default=0.5)
    parser.add_argument("--group", nargs="+", default=["dec_data[0]", "dec_data[1]", "dec_data[2]", "dec_data[3]",
                        "dec_data[4]", "dec_data[5]", "dec_data[6]", "dec_data[7]", "dec_valid", "dec_clk"],
                        help="outputs that switch together")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []

    def record(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        say(f"reading {options.tech_lef} and {', '.join(options.pad_lef)}")
        layers = read_tech(options.tech_lef)
        macros = read_pads(options.pad_lef)
        decks = {master: (deck, deck_typ) for master, deck, deck_typ in options.driver}
        for name in tuple(decks) + tuple(SOURCES.values()):
            if name not in macros:
                raise CheckError(f"the pad LEF has no {name}")
        say(f"reading the pad ring from {options.def_file}")
        die, cells = read_ring(options.def_file, macros)
        ring, gaps = build_ring(die, cells, macros)
        for before, after in gaps:
            say(f"gap in the ring between {before} and {after}: the rails are open there")
        say(f"{len(ring)} ring cells, {sum(item['length'] for item in ring):.0f} um around")
        ports, masters = read_drivers(options.netlist, macros, decks)
        activity = read_activity(options.activity, ports)
        placed = {item["name"]: index for index, item in enumerate(ring)}
        missing = [name for name in ports if name not in placed]
        if missing:
            raise CheckError(f"drivers missing from the ring: {', '.join(missing)}")
        # Hold the DEF to the netlist's masters, because the two files are given apart
        for name, master in masters.items():
            if ring[placed[name]]["macro"] != master:
                raise CheckError(f"{name} is {master} in {options.netlist} but {ring[placed[name]]['macro']} "
                                 f"in {options.def_file}")
        used = sorted(set(masters.values()), key=lambda master: list(decks).index(master))
        counts = collections.Counter(masters.values())
        say(f"{len(ports)} output drivers ({', '.join(f'{counts[master]} {master}' for master in used)}), "
            f"activity from {options.activity}")

        corners = {"3.3 V": (3.3, options.lib_typ), "3.6 V": (3.6, options.lib_fast)}
        energies = collections.defaultdict(dict)
        for label, (vio, path) in corners.items():
            for master in used:
                energy, fastest, _ = read_liberty(path, master, options.load_pf)
                energies[label][master] = (vio, energy, fastest)
                record(f"{label}: {Path(path).name}: {master} internal energy on iovdd from c2p at {options.load_pf:g} pF "
                       f"rise {energy['rise_power']:.2f} pJ, fall {energy['fall_power']:.2f} pJ (largest over input "
                       f"transition); fastest rise transition {fastest:.3f} ns")

        load = options.load_pf * 1e-12
        average = collections.defaultdict(dict)
        for name, port in ports.items():
            rate, _ = activity[port]
            for label in corners:
                vio, energy, _ = energies[label][masters[name]]
                rises = rate / 2
                charge = load * vio * rises
                internal = (energy["rise_power"] + energy["fall_power"]) * 1e-12 * rises / vio
                average[label][name] = charge + internal
        strength = {master: read_liberty(options.lib_fast, master, options.load_pf)[2] for master in decks}

        peaks, typical = {}, {}
        for master in used:
            deck, deck_typ = decks[master]
            folder = work / "driver" / master
            peaks[master] = driver_peaks(deck, options.kit_netlist, folder, 3.6)
            typical[master] = driver_peaks(deck_typ, options.kit_netlist, folder, 3.3, {"25 C": folder / "driver_typ.txt"})
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # Drivers
    record()
    record(f"Output drivers ({options.load_pf:g} pF each), average current from IOVDD, returned on IOVSS")
    record(f"{'port':14} {'cell':22} {'master':20} {'transitions/s':>14} {'3.3 V mA':>9} {'3.6 V mA':>9}")
    for name in sorted(ports, key=lambda name: -activity[ports[name]][0]):
        record(f"{ports[name]:14} {name:22} {masters[name]:20} {activity[ports[name]][0]:14.4g} "
               f"{average['3.3 V'][name] * 1e3:9.3f} {average['3.6 V'][name] * 1e3:9.3f}")
    record(f"{'total':58} {'':14} {sum(average['3.3 V'].values()) * 1e3:9.3f} "
           f"{sum(average['3.6 V'].values()) * 1e3:9.3f}")
    for master in used:
        record()
        record(f"Peak current of one {master} (estimate: ngspice, fast models, 3.6 V, ideal supplies, 10 pF)")
        for corner, values in peaks[master].items():
            record(f"  {corner:6} IOVDD {values['iovdd'][0] * 1e3:6.1f} mA, di/dt {values['iovdd'][1] / 1e9:.3f} A/ns   "
                   f"IOVSS {values['iovss'][0] * 1e3:6.1f} mA, di/dt {values['iovss'][1] / 1e9:.3f} A/ns")
        record(f"Peak current of one {master} at 3.3 V (estimate: ngspice, typical models, 25 C, ideal supplies, 10 pF)")
        for corner, values in typical[master].items():
            record(f"  {corner:6} IOVDD {values['iovdd'][0] * 1e3:6.1f} mA, di/dt {values['iovdd'][1] / 1e9:.3f} A/ns   "
                   f"IOVSS {values['iovss'][0] * 1e3:6.1f} mA, di/dt {values['iovss'][1] / 1e9:.3f} A/ns")
    worst = {master: {net: max(values.values(), key=lambda corner: corner[net][0])[net][0] for net in NETS}
             for master, values in peaks.items()}
    steepest = {master: {net: max(corner[net][1] for corner in values.values()) for net in NETS}
                for master, values in peaks.items()}

    # Ring at the average current
    failures = []
    summary = []
    record()
    record(f"Ring rails at {options.scale} times the 3.6 V average, limit {options.derate} of DCCURRENTDENSITY")
    pad_results = {}
    for net in NETS:
        index_of = {index: item for index, item in enumerate(ring)}
        sources = [index for index, item in index_of.items() if item["macro"] == SOURCES[net]]
        if not sources:
            say(f"FAIL: the ring has no {SOURCES[net]}")
            return 1
        loads = {placed[name]: amps * options.scale for name, amps in average["3.6 V"].items()}
        try:
            voltage, currents, supplied = solve(ring, macros, layers, net, loads, sources)
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1
        worst_node = int(np.argmax(np.abs(voltage)))
        record(f"  {net.upper()} static drop along the ring, pads held ideal: worst {abs(voltage[worst_node]) * 1e3:.3f} mV "
               f"at {ring[worst_node // 2]['name']}")
        record(f"  {net.upper()} pads")
        for index in sources:
            item = ring[index]
            rects = [(layer, box) for layer, box in macros[item["macro"]][2][net] if box[1] < 1e-6]
            conductances = [((box[2] - box[0]) / layers[layer][0], box[2] - box[0], layers[layer][1], layer)
                            for layer, box in rects if layers.get(layer, (None, None))[0]]
            total = sum(part[0] for part in conductances)
            use = max(supplied[index] * part[0] / total * 1e3 / part[1] / (part[2] * options.derate)
                      for part in conductances)
            pad_results[item["name"]] = (supplied[index], use)
            record(f"    {item['name']:22} {item['side']:6} {supplied[index] * 1e3:8.3f} mA  bond connection "
                   f"use {use * 100:6.2f}%")
            if use > 1.0:
                failures.append(f"{net.upper()} pad {item['name']} carries {supplied[index] * 1e3:.2f} mA, "
                                f"{use * 100:.0f}% of the derated limit")
        by_layer = collections.defaultdict(list)
        for index, amps, parts in currents:
            for layer, width, part, limit in parts:
                density = part * 1e3 / width
                by_layer[layer].append((density / (limit * options.derate), density, part, width, index))
        for layer in sorted(by_layer, key=lambda name: list(layers).index(name)):
            worst_use, density, part, width, index = max(by_layer[layer])
            record(f"    {layer:10} worst at {ring[index]['name']:22} {part * 1e3:8.3f} mA in a {width:5.1f} um stripe, "
                   f"{density:.4f} mA/um of {layers[layer][1] * options.derate:g}, use {worst_use * 100:6.2f}%")
            for use, density, part, width, index in by_layer[layer]:
                text = (f"{net.upper()} rail segment on {layer} at {ring[index]['name']}: "
                                    f"{density:.3f} mA/um, {use * 100:.0f}% of the derated limit")
                if use > 1.0 and text not in failures:
                    failures.append(text)
        rail_use = max(max(entries) for entries in by_layer.values())
        summary.append((f"{net.upper()} worst rail segment", f"{rail_use[2] * 1e3:.3f} mA on {rail_use[3]:g} um",
                        f"{rail_use[0] * 100:.2f}%", "over" if rail_use[0] > 1.0 else "pass"))
        for index in sorted({index for index, _, _ in currents if ring[index]["corner"]}):
            amps = max(amps for other, amps, _ in currents if other == index)
            record(f"    {ring[index]['name']:26} {amps * 1e3:8.3f} mA, judged on an assumed inner rail")
        stripes_total = max(amps for _, amps, _ in currents) if currents else 0.0
        record(f"    largest segment current {stripes_total * 1e3:.3f} mA")

    # Simultaneous switching
    rail_failures = len(failures)
    record()
    members = {port: name for name, port in ports.items()}
    unknown = [port for port in options.group if port not in members]
    if unknown:
        say(f"FAIL: no driver for {', '.join(unknown)}")
        return 1
    limit = options.bounce_limit * 3.3
    own = [masters[members[port]] for port in options.group]
    mix = collections.Counter(own)
    record(f"Simultaneous switching of {len(options.group)} outputs ({', '.join(options.group)}), "
           f"{options.inductance_nh:g} nH per supply pad, limit {limit:.3f} V")
    shares = {}
    for net, label in (("iovdd", "supply bounce, all rising"), ("iovss", "ground bounce, all falling")):
        sources = [index for index, item in enumerate(ring) if item["macro"] == SOURCES[net]]
        # Share out the peak current and the di/dt apart, each weighted by every member's own driver
        slopes = {placed[members[port]]: steepest[masters[members[port]]][net] for port in options.group}
        currents = {placed[members[port]]: worst[masters[members[port]]][net] for port in options.group}
        _, _, supplied = solve(ring, macros, layers, net, slopes, sources)
        _, _, carried = solve(ring, macros, layers, net, currents, sources)
        shares[net] = {index: supplied[index] / sum(slopes.values()) for index in sources}
        record(f"  {net.upper()} {label}: "
               + " + ".join(f"{count} x {worst[master][net] * 1e3:.1f} mA" for master, count in mix.items()) + " peak, "
               + " + ".join(f"{count} x {steepest[master][net] / 1e9:.3f} A/ns" for master, count in mix.items()))
        for index in sorted(sources, key=lambda index: -supplied[index]):
            share = shares[net][index]
            peak = carried[index]
            bounce = options.inductance_nh * 1e-9 * supplied[index]
            record(f"    {ring[index]['name']:22} share {share * 100:5.1f}%  peak {peak * 1e3:7.1f} mA  "
                   f"L di/dt {bounce:6.3f} V")
            if share > 0.1:
                summary.append((f"{ring[index]['name']} L di/dt", f"{peak * 1e3:.0f} mA peak", f"{bounce:.2f} V",
                                "over" if bounce > limit else "pass"))
            if bounce > limit:
                failures.append(f"{net.upper()} bounce at {ring[index]['name']} {bounce:.2f} V, over {limit:.2f} V")

    # Group behind the inductance of the pads that carry it
    carriers = [index for index, item in enumerate(ring) if item["macro"] == SOURCES["iovss"] and shares["iovss"][index] > 0.1]
    lpad = options.inductance_nh / max(len(carriers), 1)
    def group_include(pads, decap=0.0, inductance_nh=options.inductance_nh, drivers=own):
        """The group's drivers and loads, each carrying pad's own supply cells with their clamps, and any decoupling."""
        text = f".param lpad={inductance_nh / pads:g}n\n" + "".join(
            f"Xdriver{number} vss vdd iovss iovdd c2p pad{number} {driver}\nCload{number} pad{number} 0 {{cload}}\n"
            for number, driver in enumerate(drivers))
        text += "".join(f"Xsupply{number} vss vdd iovss iovdd sg13g2_IOPadIOVdd\n"
                        f"Xground{number} vss vdd iovss iovdd sg13g2_IOPadIOVss\n" for number in range(pads))
        # A series resistance of 0.1 Ohm stands for the decoupling's own, and lets the solver start with it
        return text + (f"Cdecap iovdd decap_plate {decap:g}\nRdecap decap_plate iovss 0.1\n" if decap else "")

    include = group_include(max(len(carriers), 1))
    output = work / "driver" / "switching_m40.txt"
    try:
        run_deck(options.switching_deck, options.kit_netlist, work / "driver", [output], include)
        data = np.loadtxt(output, skiprows=1)
        if data.ndim != 2 or data.shape[1] != 3 or data[-1, 0] < 25e-9:
            raise CheckError(f"{output}: unread or incomplete")
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    droop, bounce = data[:, 1].max(), data[:, 2].max()
    record(f"  Estimate (ngspice, {describe(own)} drivers at -40 C behind {lpad:g} nH on each supply, "
           f"no on-die decoupling): IOVDD droop {droop:.3f} V, IOVSS bounce {bounce:.3f} V")
    for name, value in (("IOVDD droop", droop), ("IOVSS bounce", bounce)):
        summary.append((f"{name}, group simulation", "estimate", f"{value:.2f} V", "over" if value > limit else "pass"))
        if value > limit:
            failures.append(f"{name} of the group's simulation {value:.2f} V, over {limit:.2f} V")
    # Run the same group behind more supply pads, with decoupling on the die and with the next weaker drivers,
    # to show what would meet the limit
    weaker = [max((other for other in decks if strength[other] < strength[master]), key=strength.get, default=master)
              for master in own]
    variants = [(4, 0.0, options.inductance_nh, own), (4, 1e-9, options.inductance_nh, own),
                (4, 10e-9, options.inductance_nh, own), (12, 0.0, options.inductance_nh, own),
                (2, 0.0, options.inductance_nh, weaker), (2, 0.0, 1.0, own), (2, 0.0, 0.5, own)]
    if weaker == own:
        variants.remove((2, 0.0, options.inductance_nh, weaker))
    for pads, decap, inductance_nh, drivers in variants:
        tag = "_".join(sorted({driver.removeprefix("sg13g2_IOPadOut") for driver in drivers}))
        variant = work / "driver" / f"pads{pads}_decap{decap * 1e12:.0f}p_{inductance_nh:g}nH_{tag}"
        text = group_include(pads, decap, inductance_nh, drivers)
        output = variant / "switching_m40.txt"
        try:
            run_deck(options.switching_deck, options.kit_netlist, variant, [output], text)
            data = np.loadtxt(output, skiprows=1)
            if data.ndim != 2 or data.shape[1] != 3 or data[-1, 0] < 25e-9:
                raise CheckError(f"{output}: unread or incomplete")
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1
        record(f"  What if: {pads} pads of each net at {inductance_nh:g} nH sharing the group's current"
               + (f", {decap * 1e9:g} nF with 0.1 Ohm between IOVDD and IOVSS on the die" if decap else "")
               + (f", {describe(drivers, counted=False)} drivers" if drivers != own else "")
               + f": IOVDD droop {data[:, 1].max():.3f} V, IOVSS bounce {data[:, 2].max():.3f} V (not judged)")
    record(f"  The limit is {options.bounce_limit * 100:g}% of the 3.3 V supply. The kit's pad Liberty gives the inputs no thresholds, only")
    record(f"  the rails, and inputs on the same IOVSS see the bounce as a shift of their switching point.")

    record()
    record("Left out of the ring model: the vias inside the pad cells and between the rail layers (each cell")
    record("boundary joins every layer of a net), the bond wires and package (held at 0 V at each supply pad),")
    record("the input pads' and the idle drivers' leakage, and the corner cells' inner rails, which the pad LEF")
    record("does not draw (taken as an L of the edge stripes' widths along their centre lines).")
    record("The bounce is L di/dt with the di/dt of a driver on ideal supplies, so it is an upper estimate:")
    record("the inductance itself slows the edge.")
    record("Summary")
    first = [("Drivers' average at 3.3 V, 3.6 V", f"{sum(average['3.3 V'].values()) * 1e3:.2f} mA",
              f"{sum(average['3.6 V'].values()) * 1e3:.2f} mA", "")]
    first += [(f"One {master} peak, -40 C", f"IOVDD {peaks[master]['-40 C']['iovdd'][0] * 1e3:.1f} mA",
               f"IOVSS {peaks[master]['-40 C']['iovss'][0] * 1e3:.1f} mA", "") for master in used]
    busiest = max(pad_results.items(), key=lambda entry: entry[1][1])
    first.append(("Busiest supply pad", busiest[0], f"{busiest[1][0] * 1e3:.2f} mA, {busiest[1][1] * 100:.2f}%",
                  "over" if busiest[1][1] > 1.0 else "pass"))
    record(f"  {'item':36} {'value':26} {'result':18} verdict")
    for item, value, result, verdict in first + summary:
        record(f"  {item:36} {value:26} {result:18} {verdict}")
    record()
    report = work / "io_supply.rpt"
    report.write_text("\n".join(lines) + "\n" + "\n".join(f"FAIL: {text}" for text in failures) + "\n")
    say(f"report in {report}")
    judged = {"all": failures, "rails": failures[:rail_failures], "bounce": failures[rail_failures:]}[options.judge]
    passed = {"all": "every I/O supply pad and rail within its derated limit, and the bounce within its limit",
              "rails": "every I/O supply pad and rail within its derated limit",
              "bounce": "the switching bounce within its limit"}[options.judge]
    for text in failures:
        if text not in judged:
            say(f"not judged here ({options.judge} only): {text}")
    if judged:
        for text in judged[:20]:
            say(f"FAIL: {text}")
        say(f"FAIL: {len(judged)} results over their limits")
        return 1
    say(f"PASS: {passed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
