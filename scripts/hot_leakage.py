#!/usr/bin/env python3
# Core leakage at a hot junction and the fast process

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# File stems of the cell, pad and memory libraries at each corner, then its supply and temperature
LIBERTY_CORNERS = {
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C", 1.20, 25),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", 1.32, -40),
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C", 1.08, 125),
    "slow_1p35V_125C": ("slow_1p35V_125C", "slow_1p35V_3p0V_125C", None, 1.35, 125),
}

# Simulated corners: MOS model section, supply, junction temperature and the Liberty corner to compare with
SIM_CORNERS = {
    "typ_1p20V_25C": ("mos_tt", 1.20, 25, "typ_1p20V_25C"),
    "slow_1p08V_125C": ("mos_ss", 1.08, 125, "slow_1p08V_125C"),
    "slow_1p35V_125C": ("mos_ss", 1.35, 125, "slow_1p35V_125C"),
    "fast_1p32V_m40C": ("mos_ff", 1.32, -40, "fast_1p32V_m40C"),
    "fast_1p32V_125C": ("mos_ff", 1.32, 125, None),
}

SIM_CELLS = ("sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_o21ai_1",
             "sg13g2_a22oi_1", "sg13g2_xnor2_1", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1")

# Pad ring and filler cells hold only supply rails and metal, so they have no timing view
PHYSICAL_ONLY = re.compile(r"^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$")

# The deck must match the Liberty within this ratio at the corners that both have
MATCH_LIMIT = 1.15

POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


class CheckError(Exception):
    pass


def say(text):
    print(f"leakage: {text}", flush=True)


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;', re.S)


def read_liberty(path):
    text = need(path, "Liberty").read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    library = {"path": str(path), "cells": {}}
    stack = []
    cell = None
    group = None
    for match in LIBERTY_TOKEN.finditer(text):
        opened, argument, closed, name, value = match.groups()
        if opened:
            stack.append(opened)
            if opened == "cell" and len(stack) == 2:
                cell = {"leakage": None, "states": [], "pins": {}, "clock": set()}
                library["cells"][argument.strip().strip('"')] = cell
            elif opened == "leakage_power" and len(stack) == 3:
                group = {"value": None, "when": "", "pg_pin": ""}
                cell["states"].append(group)
            elif opened == "pin" and len(stack) == 3:
                group = {"pin": argument.strip().strip('"')}
            continue
        if closed:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        value = value.strip().strip('"')
        depth = len(stack)
        if depth == 1 and name in ("leakage_power_unit", "default_cell_leakage_power", "nom_voltage",
                                   "nom_temperature"):
            library[name] = value
        elif depth == 2 and stack[-1] == "cell" and name == "cell_leakage_power":
            cell["leakage"] = float(value)
        elif depth == 3 and stack[-1] == "leakage_power":
            if name == "value":
                group["value"] = float(value)
            elif name == "when":
                group["when"] = value
            elif name == "related_pg_pin":
                group["pg_pin"] = value
        elif depth == 3 and stack[-1] == "pin":
            if name == "direction":
                cell["pins"][group["pin"]] = value
            elif name == "clock" and value == "true":
                cell["clock"].add(group["pin"])
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups are not closed")
    if not library["cells"]:
        raise CheckError(f"{path} holds no cell")

    unit = library.get("leakage_power_unit")
    if unit is None:
        raise CheckError(f"{path} has no leakage_power_unit")
    found = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(pW|nW|uW|mW|W)", unit)
    if not found:
        raise CheckError(f"{path} has an unknown leakage_power_unit \"{unit}\"")
    library["scale"] = float(found.group(1)) * POWER_UNITS[found.group(2)]
    library["default"] = float(library.get("default_cell_leakage_power", 0))
    for name, cell in library["cells"].items():
        for state in cell["states"]:
            if state["value"] is None:
                raise CheckError(f"{path}: a leakage_power group of {name} has no value")
    return library


def check_corner(library, volts, celsius):
    voltage = float(library.get("nom_voltage", "nan"))
    temperature = float(library.get("nom_temperature", "nan"))
    if abs(voltage - volts) > 1e-3 or abs(temperature - celsius) > 0.5:
        raise CheckError(f"{library['path']} is characterized at {voltage:g} V and {temperature:g} C, "
                         f"not {volts:g} V and {celsius:g} C")


def cell_watts(library, name, pg_pin=None):
    """State-average and worst-state leakage of one cell in watts."""
    cell = library["cells"][name]
    states = [state for state in cell["states"] if pg_pin is None or state["pg_pin"] == pg_pin]
    if pg_pin is None and cell["leakage"] is not None:
        average = cell["leakage"]
        if states and average > 0:
            spread = abs(sum(state["value"] for state in states) / len(states) / average - 1)
            library["spread"] = max(library.get("spread", 0.0), spread)
    elif states:
        average = sum(state["value"] for state in states) / len(states)
    else:
        average = library["default"]
    worst = max([state["value"] for state in states] + [average])
    return average * library["scale"], worst * library["scale"]


# Instances

def read_instances(path):
    path = need(path, "instance list")
    cells = {}
    if path.suffix == ".tsv":
        lines = path.read_text().splitlines()
        header = lines[0].split("\t")
        if "instance" not in header or "cell" not in header:
            raise CheckError(f"{path} has no instance and cell columns")
        column = header.index("cell")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            cells[fields[column]] = cells.get(fields[column], 0) + 1
    else:
        text = path.read_text()
        block = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not block:
            raise CheckError(f"{path} has no COMPONENTS section")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", block.group(2), re.M):
            cells[match.group(2)] = cells.get(match.group(2), 0) + 1
        if sum(cells.values()) != int(block.group(1)):
            raise CheckError(f"{path} declares {block.group(1)} components but lists {sum(cells.values())}")
    if not cells:
        raise CheckError(f"{path} lists no instance")
    return cells


# Liberty sums

def liberty_sums(options, used):
    stdcell_dir, io_dir, sram_dir = Path(options.stdcell_libs), Path(options.io_libs), Path(options.sram_libs)
    memories = sorted(name for name in used if name.startswith("RM_IHPSG13_"))
    sums = {}
    per_cell = {}
    skipped = {}
    for corner, (stdcell_stem, io_stem, sram_stem, volts, celsius) in LIBERTY_CORNERS.items():
        stdcell = read_liberty(stdcell_dir / f"sg13g2_stdcell_{stdcell_stem}.lib")
        check_corner(stdcell, volts, celsius)
        io = None
        if any(name.startswith("sg13g2_IOPad") for name in used):
            io = read_liberty(io_dir / f"sg13g2_io_{io_stem}.lib")
            check_corner(io, volts, celsius)
        sram = {}
        if sram_stem:
            for name in memories:
                sram[name] = read_liberty(sram_dir / f"{name}_{sram_stem}.lib")
                check_corner(sram[name], volts, -55 if celsius == -40 else celsius)
        say(f"read {corner}: {len(stdcell['cells'])} cells, {len(io['cells']) if io else 0} pads, "
            f"{len(sram)} memories")

        totals = {"cells": 0.0, "memories": 0.0, "pads": 0.0, "pads_iovdd": 0.0, "cells_worst": 0.0}
        for name, count in sorted(used.items()):
            if name in stdcell["cells"]:
                average, worst = cell_watts(stdcell, name)
                totals["cells"] += count * average
                totals["cells_worst"] += count * worst
            elif io and name in io["cells"]:
                average, _ = cell_watts(io, name, "vdd")
                outside, _ = cell_watts(io, name, "iovdd")
                totals["pads"] += count * average
                totals["pads_iovdd"] += count * outside
            elif name in memories:
                if not sram_stem:
                    continue
                if name not in sram[name]["cells"]:
                    raise CheckError(f"{sram[name]['path']} has no cell {name}")
                average, _ = cell_watts(sram[name], name)
                totals["memories"] += count * average
            elif PHYSICAL_ONLY.match(name):
                skipped[name] = count
                continue
            else:
                raise CheckError(f"no Liberty cell {name} at {corner} ({count} instances)")
            per_cell.setdefault(name, {})[corner] = average
        totals["state_spread"] = stdcell.get("spread", 0.0)
        sums[corner] = totals
    return sums, per_cell, skipped


# Decks

def subckt_ports(netlist_text, name):
    match = re.search(rf"^\.subckt\s+{re.escape(name)}\s+(.*)$", netlist_text, re.M | re.I)
    if not match:
        raise CheckError(f"no subcircuit {name} in the cell netlist")
    return match.group(1).split()


def bitcell_subckt(cdl_path, ports):
    """The memory's bit cell from its CDL, with devices made subcircuit calls for the kit's models."""
    text = need(cdl_path, "memory CDL").read_text().replace("\n+", " ")
    pattern = rf"^\.SUBCKT\s+(RM_IHPSG13_\w+_{ports}_BITKIT_CELL)\s+(.*?)$(.*?)^\.ENDS"
    match = re.search(pattern, text, re.M | re.S | re.I)
    if not match:
        raise CheckError(f"{cdl_path} has no {ports} bit cell")
    name, pins, body = match.group(1), match.group(2).split(), match.group(3)
    lines = [f".subckt {name} {' '.join(pins)}"]
    for line in body.strip().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        # The CDL's lvsres parts only mark where the layout splits a wire, so they become 1 ohm
        if fields[0][0] in "Rr" and "lvsres" in fields:
            lines.append(f"{fields[0]} {fields[1]} {fields[2]} 1")
        elif fields[0][0] in "Mm":
            kept = [field for field in fields[1:] if not field.lower().startswith(("nrd=", "nrs="))]
            lines.append(f"X{fields[0]} {' '.join(kept)}")
        else:
            raise CheckError(f"{cdl_path}: unexpected line in {name}: {line}")
    lines.append(".ends")
    return name, pins, "\n".join(lines)


def parse_when(when):
    levels = {}
    for literal in re.split(r"[&*]", when.replace(" ", "")):
        if not literal:
            continue
        levels[literal.lstrip("!")] = 0 if literal.startswith("!") else 1
    return levels


def cell_cases(netlist_text, library):
    cases = []
    for cell_name in SIM_CELLS:
        cell = library["cells"].get(cell_name)
        if cell is None:
            raise CheckError(f"no Liberty cell {cell_name} to compare the deck with")
        ports = subckt_ports(netlist_text, cell_name)
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        for state in cell["states"]:
            levels = parse_when(state["when"])
            if set(inputs) - set(levels):
                raise CheckError(f"{cell_name}: state \"{state['when']}\" leaves an input open")
            cases.append({"cell": cell_name, "when": state["when"], "ports": ports,
                          "inputs": {pin: levels[pin] for pin in inputs},
                          "outputs": {pin: level for pin, level in levels.items() if pin not in inputs},
                          "clock": sorted(cell["clock"])})
    return cases


def bit_cases(bitcells):
    cases = []
    for name, pins, _ in bitcells.values():
        for level in (1, 0):
            cases.append({"cell": name, "when": f"{'' if level else '!'}NT", "ports": pins, "bitcell": True,
                          "inputs": {}, "outputs": {"NT": level, "NC": 1 - level}, "clock": []})
    return cases


def input_waveform(case, pin, supply):
    """Input levels that load the state's Q into a flop before its own levels are applied."""
    final = case["inputs"][pin] * supply
    target = case["outputs"].get("Q", 0) * supply
    if pin in case["clock"]:
        points = [(0, 0), (10e-9, supply), (20e-9, final)]
    elif pin == "RESET_B":
        points = [(0, 0), (5e-9, supply), (30e-9, final)]
    elif pin in ("D", "SCD"):
        points = [(0, target), (30e-9, final)]
    elif pin == "SCE":
        points = [(0, 0), (30e-9, final)]
    else:
        raise CheckError(f"{case['cell']}: no way to load a state through pin {pin}")
    wave = []
    previous = points[0][1]
    for moment, level in points:
        if moment:
            wave += [moment, previous]
        wave += [moment + (0.2e-9 if moment else 0), level]
        previous = level
    return "PWL(" + " ".join(f"{value:.6g}" for value in wave) + ")"


def deck(corner, cases, options, bitcells, mode, nodesets):
    model, supply, celsius, _ = SIM_CORNERS[corner]
    models = Path(options.models) / "models"
    lines = [f"Cell leakage at {corner}",
             f".lib {models / 'cornerMOSlv.lib'} {model}",
             f".include {Path(options.stdcell_spice)}",
             f".temp {celsius}",
             # Leakage at 25 C is tens of pA, so the default 1 pA tolerance and gmin would hide it
             ".option gmin=1e-15 abstol=1e-15",
             ""]
    lines += [text for _, _, text in bitcells.values()]
    for index, case in enumerate(cases):
        label = f"c{index}"
        lines.append(f"Vp{label} p{label} 0 {supply}")
        nodes = []
        for port in case["ports"]:
            upper = port.upper()
            if upper in ("VDD", "NW"):
                nodes.append(f"p{label}")
            elif upper in ("VSS", "PW"):
                nodes.append("0")
            elif "bitcell" in case:
                # Bit lines rest precharged and word lines low while the memory is idle
                nodes.append(f"p{label}" if "BL" in upper else ("0" if "WL" in upper else f"{label}_{port}"))
            elif port in case["inputs"]:
                if mode == "tran":
                    nodes.append(f"{label}_{port}")
                    lines.append(f"V{label}_{port} {label}_{port} 0 {input_waveform(case, port, supply)}")
                else:
                    nodes.append(f"p{label}" if case["inputs"][port] else "0")
            else:
                nodes.append(f"{label}_{port}")
        lines.append(f"X{label} {' '.join(nodes)} {case['cell']}")
        if "bitcell" in case:
            for node, level in case["outputs"].items():
                lines.append(f".nodeset v(x{label}.{node.lower()})={level * supply}")
    for node, value in nodesets.items():
        lines.append(f".nodeset v({node})={value:.6g}")

    lines += ["", ".control"]
    if mode == "tran":
        lines += ["set filetype=ascii", "tran 0.1n 50n 49.9n 0.1n", "write tran.raw"]
    else:
        lines.append("op")
        for index, case in enumerate(cases):
            lines.append(f"print i(vpc{index})")
            for pin in case["outputs"]:
                node = f"xc{index}.{pin.lower()}" if "bitcell" in case else f"c{index}_{pin}"
                lines.append(f"print v({node})")
    lines += ["echo deck-complete", ".endc", ".end", ""]
    return "\n".join(lines)


def run_ngspice(folder, name, text, options):
    """Run one deck, or take its earlier result where the deck is unchanged."""
    folder.mkdir(parents=True, exist_ok=True)
    deck_path = folder / f"{name}.cir"
    log_path = folder / f"{name}.log"
    stamp_path = folder / f"{name}.sha256"
    digest = hashlib.sha256(text.encode()).hexdigest()
    if stamp_path.is_file() and stamp_path.read_text() == digest and log_path.is_file():
        return log_path.read_text()
    stamp_path.unlink(missing_ok=True)
    deck_path.write_text(text)

    # The kit's start-up file loads the compiled device models and must sit beside the deck
    shutil.copy(need(Path(options.models) / ".spiceinit", "ngspice start-up file"), folder / ".spiceinit")
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(Path(options.models).parents[2]),
                       OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([options.ngspice, "-b", deck_path.name], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"ngspice took over {options.timeout} s on {deck_path}")
    except FileNotFoundError:
        raise CheckError(f"ngspice ({options.ngspice}) is not installed")
    output = result.stdout + result.stderr
    log_path.write_text(output)
    if result.returncode != 0 or "deck-complete" not in output:
        raise CheckError(f"ngspice failed on {deck_path} (exit {result.returncode}), see {log_path}")
    problems = re.findall(r"^.*(?:[Ee]rror|stepping failed|[Tt]imestep too small|singular).*$", output, re.M)
    if problems:
        raise CheckError(f"ngspice did not converge on {deck_path}: {problems[0].strip()}")
    stamp_path.write_text(digest)
    return output


def read_raw_last(path):
    """Node voltages at the last time point of an ASCII raw file."""
    lines = need(path, "transient result").read_text().splitlines()
    variables = []
    index = lines.index("Variables:") + 1
    while lines[index] != "Values:":
        fields = lines[index].split()
        variables.append(fields[1])
        index += 1
    values = [line.split()[-1] for line in lines[index + 1:] if line.strip()]
    if len(values) < len(variables) or len(values) % len(variables):
        raise CheckError(f"{path} ends in the middle of a time point")
    last = values[-len(variables):]
    return {name[2:-1]: float(value) for name, value in zip(variables, last)
            if name.startswith("v(") and not name.startswith(("v(p", "v(0"))}


def simulate(corner, cases, options, bitcells, work):
    folder = work / "spice" / corner
    supply = SIM_CORNERS[corner][1]
    nodesets = {}
    sequential = [index for index, case in enumerate(cases) if case["clock"]]
    if sequential:
        # Load each flop's state in a transient run, then start the operating point from it
        tran_cases = [cases[index] for index in sequential]
        run_ngspice(folder, "load", deck(corner, tran_cases, options, bitcells, "tran", {}), options)
        for node, value in read_raw_last(folder / "tran.raw").items():
            local = re.fullmatch(r"(x?)c(\d+)([._])(.*)", node)
            if not local:
                continue
            case = sequential[int(local.group(2))]
            if local.group(1) or local.group(4) in (pin.lower() for pin in cases[case]["outputs"]):
                nodesets[f"{local.group(1)}c{case}{local.group(3)}{local.group(4)}"] = value
    output = run_ngspice(folder, "op", deck(corner, cases, options, bitcells, "op", nodesets), options)

    printed = {}
    for match in re.finditer(r"^(\S+)\s*=\s*([-+0-9.eE]+)\s*$", output, re.M):
        printed[match.group(1).lower()] = float(match.group(2))
    results = []
    for index, case in enumerate(cases):
        current = printed.get(f"i(vpc{index})")
        if current is None:
            raise CheckError(f"no supply current of {case['cell']} {case['when']} in {folder / 'op.log'}")
        reached = True
        for pin, level in case["outputs"].items():
            node = f"xc{index}.{pin.lower()}" if "bitcell" in case else f"c{index}_{pin}".lower()
            voltage = printed.get(f"v({node})")
            if voltage is None:
                raise CheckError(f"no voltage of {node} in {folder / 'op.log'}")
            if abs(voltage - level * supply) > 0.1 * supply:
                reached = False
        results.append({"watts": -current * supply, "reached": reached})
    return results


def simulation(options, work, memories):
    netlist_text = need(options.stdcell_spice, "cell netlist").read_text()
    typical = read_liberty(Path(options.stdcell_libs) / "sg13g2_stdcell_typ_1p20V_25C.lib")
    bitcells = {}
    macro_bitcell = {}
    for macro in memories:
        kind = re.search(r"_(1P|2P)_", macro).group(1)
        name, pins, text = bitcell_subckt(Path(options.sram_cdl) / f"{macro}.cdl", kind)
        bitcells[name] = (name, pins, text)
        macro_bitcell[macro] = name
    cases = cell_cases(netlist_text, typical) + bit_cases(bitcells)

    started = time.time()
    results = {corner: simulate(corner, cases, options, bitcells, work) for corner in SIM_CORNERS}
    say(f"simulated {len(cases)} cell states at {len(SIM_CORNERS)} corners in {time.time() - started:.0f} s")

    libraries = {corner: read_liberty(Path(options.stdcell_libs) / f"sg13g2_stdcell_{liberty}.lib")
                 for corner, (_, _, _, liberty) in SIM_CORNERS.items() if liberty}
    cells = {}
    for index, case in enumerate(cases):
        entry = cells.setdefault(case["cell"], {"states": [], "bitcell": case.get("bitcell")})
        entry["states"].append((index, case["when"]))
    summary = {}
    for name, entry in cells.items():
        reached = [(index, when) for index, when in entry["states"]
                   if all(results[corner][index]["reached"] for corner in SIM_CORNERS)]
        if not reached:
            raise CheckError(f"no state of {name} was reached in the deck")
        row = {"states": len(entry["states"]), "reached": len(reached), "bitcell": entry["bitcell"],
               "sim_w": {}, "liberty_w": {}}
        for corner in SIM_CORNERS:
            row["sim_w"][corner] = sum(results[corner][index]["watts"] for index, _ in reached) / len(reached)
            if corner in libraries and not entry["bitcell"]:
                groups = {state["when"]: state["value"] for state in libraries[corner]["cells"][name]["states"]}
                missing = [when for _, when in reached if when not in groups]
                if missing:
                    raise CheckError(f"{name} has no state {missing[0]} at {corner}")
                row["liberty_w"][corner] = (sum(groups[when] for _, when in reached) / len(reached)
                                            * libraries[corner]["scale"])
        summary[name] = row
    return summary, macro_bitcell


# Bound

def ngspice_version(options):
    output = subprocess.run([options.ngspice, "-v"], capture_output=True, text=True).stdout
    found = re.search(r"ngspice-\S+", output)
    return found.group(0) if found else "unknown"


def factor(row, over):
    return row["sim_w"]["fast_1p32V_125C"] / row["sim_w"][over]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="final DEF, or the sign-off's power/instances.tsv")
    parser.add_argument("--stdcell-libs", required=True)
    parser.add_argument("--io-libs", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--models", required=True, help="the kit's libs.tech/ngspice")
    parser.add_argument("--stdcell-spice", required=True)
    parser.add_argument("--sram-cdl", required=True, help="folder of the memories' CDL, for their bit cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        used = read_instances(options.instances)
        say(f"{sum(used.values())} instances of {len(used)} cells in {options.instances}")
        sums, per_cell, skipped = liberty_sums(options, used)
        if skipped:
            say("no timing view, no leakage counted: "
                + ", ".join(f"{count} {name}" for name, count in sorted(skipped.items())))
        memories = sorted(name for name in used if name.startswith("RM_IHPSG13_"))
        summary, macro_bitcell = simulation(options, work, memories)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # Deck against Liberty
    say(f"{'cell':36} {'states':>6} " + " ".join(f"{corner:>16}" for corner in SIM_CORNERS))
    mismatches = []
    for name, row in summary.items():
        ratios = []
        for corner in SIM_CORNERS:
            simulated = row["sim_w"][corner] * 1e12
            if corner in row["liberty_w"]:
                ratio = row["sim_w"][corner] / row["liberty_w"][corner]
                ratios.append(f"{simulated:9.1f} x{ratio:5.2f}")
                if not 1 / MATCH_LIMIT <= ratio <= MATCH_LIMIT:
                    mismatches.append(f"{name} at {corner} (x{ratio:.2f})")
            else:
                ratios.append(f"{simulated:16.1f}")
        say(f"{name:36} {row['reached']:>2}/{row['states']:<3} " + " ".join(ratios))
    say("pW of the deck's state average, x its ratio to the Liberty's average over the same states")
    if mismatches:
        say(f"FAIL: the deck departs from the Liberty by more than x{MATCH_LIMIT}: {', '.join(mismatches)}")
        return 1

    # Factors
    for row in summary.values():
        row["factor"] = {over: factor(row, over) for over in ("slow_1p08V_125C", "slow_1p35V_125C")}
    logic = {name: row for name, row in summary.items() if not row["bitcell"]}
    bits = {name: row for name, row in summary.items() if row["bitcell"]}
    weights = {name: used.get(name, 0) * per_cell.get(name, {}).get("slow_1p35V_125C", 0) for name in logic}
    covered = sum(weights.values()) / sums["slow_1p35V_125C"]["cells"]
    cell_factor = max(factor(row, "slow_1p35V_125C") for row in logic.values())
    weighted = (sum(weights[name] * factor(row, "slow_1p35V_125C") for name, row in logic.items())
                / sum(weights.values()))
    logic_108 = max(factor(row, "slow_1p08V_125C") for row in logic.values())
    bit_108 = max((factor(row, "slow_1p08V_125C") for row in bits.values()), default=0.0)
    memory_factor = max(logic_108, bit_108)

    # Memory arrays from the deck's bit cells, bit lines precharged
    array_w = {corner: 0.0 for corner in SIM_CORNERS}
    for macro, bitcell in macro_bitcell.items():
        words, width = re.search(r"_(\d+)x(\d+)_", macro).groups()
        for corner in SIM_CORNERS:
            array_w[corner] += used[macro] * int(words) * int(width) * summary[bitcell]["sim_w"][corner]
    memory_liberty = sums["slow_1p08V_125C"]["memories"]
    # The arrays alone draw more than the Liberty gives for whole macros, so the larger figure is taken:
    # the arrays from the deck, with the Liberty's whole figure scaled as logic for the periphery.
    memory_scaled = memory_liberty * max(1.0, memory_factor)
    memory_built = array_w["fast_1p32V_125C"] + memory_liberty * max(1.0, logic_108)
    memory_w = max(memory_scaled, memory_built)

    rows = [
        # Take every cell in its leakiest state, since the states of 31,000 cells in a read are not known
        {"group": "standard cells", "key": "cells", "from": "slow_1p35V_125C", "factor": cell_factor,
         "estimate_mw": sums["slow_1p35V_125C"]["cells_worst"] * max(1.0, cell_factor) * 1e3},
        {"group": "memories", "key": "memories", "from": "slow_1p08V_125C", "factor": memory_w / memory_liberty,
         "estimate_mw": memory_w * 1e3},
        {"group": "pads, core side", "key": "pads", "from": "slow_1p35V_125C", "factor": cell_factor,
         "estimate_mw": sums["slow_1p35V_125C"]["pads"] * max(1.0, cell_factor) * 1e3},
    ]
    for row in rows:
        key = row.pop("key")
        row["liberty_mw"] = {corner: sums[corner][key] * 1e3 for corner in LIBERTY_CORNERS}
    total = sum(row["estimate_mw"] for row in rows)

    say("")
    say(f"{'mW on VDD':16} " + " ".join(f"{corner:>16}" for corner in LIBERTY_CORNERS)
        + f" {'factor':>7} {'fast_1p32V_125C':>16}")
    for row in rows:
        figures = " ".join(f"{row['liberty_mw'][corner]:16.4f}" if LIBERTY_CORNERS[corner][2] or
                           row["group"] != "memories" else f"{'-':>16}" for corner in LIBERTY_CORNERS)
        say(f"{row['group']:16} {figures} {row['factor']:7.2f} {row['estimate_mw']:16.4f}")
    say(f"{'total':16} {'':>67} {'':>7} {total:16.4f}")
    say(f"ESTIMATE: {total:.3f} mW of leakage on VDD at the fast process, 1.32 V and a 125 C junction")
    say(f"idle window: {total:.3f} mW as well, because leakage does not depend on activity")
    say(f"cells: in their leakiest Liberty state, x{cell_factor:.2f} over slow_1p35V_125C, the largest of the simulated cells (weighted "
        f"x{weighted:.2f}; they carry {covered * 100:.0f}% of the cells' leakage)")
    say(f"memories: Liberty x{memory_factor:.2f} gives {memory_scaled * 1e3:.4f} mW; bit cell arrays "
        f"{array_w['fast_1p32V_125C'] * 1e3:.4f} mW and Liberty x{logic_108:.2f} give {memory_built * 1e3:.4f} mW")
    say(f"memories: the arrays alone draw {array_w['typ_1p20V_25C'] / sums['typ_1p20V_25C']['memories']:.2f} "
        f"times the Liberty's macro leakage at typ_1p20V_25C and "
        f"{array_w['slow_1p08V_125C'] / memory_liberty:.2f} times at slow_1p08V_125C")
    worst = sums["slow_1p35V_125C"]["cells_worst"] / sums["slow_1p35V_125C"]["cells"]
    say(f"cells in their leakiest Liberty state: x{worst:.2f} the state average at slow_1p35V_125C; "
        f"cell_leakage_power is within {max(totals['state_spread'] for totals in sums.values()) * 100:.1f}% "
        f"of the state average")
    say(f"pads, IOVDD side (not on VDD): {sums['slow_1p35V_125C']['pads_iovdd'] * 1e3:.4f} mW at slow_1p35V_125C")

    report = {
        "estimate": True,
        "corner": "fast process, VDD 1.32 V, junction 125 C",
        "method": "Liberty leakage at slow 125 C, cells in their leakiest state, scaled by the ngspice ratio fast 1.32 V "
                  "125 C over slow 125 C",
        "instances": options.instances,
        "ngspice": ngspice_version(options),
        "models": str(Path(options.models) / "models" / "cornerMOSlv.lib"),
        "instance_count": sum(used.values()),
        "no_timing_view": skipped,
        "liberty_w": sums,
        "groups": rows,
        "total_mw": total,
        "idle_total_mw": total,
        "cell_factor": cell_factor,
        "cell_factor_weighted": weighted,
        "simulated_share": covered,
        "memory_factor": memory_factor,
        "memory_factor_logic": logic_108,
        "memory_factor_bitcell": bit_108,
        "memory_array_w": array_w,
        "worst_state_ratio": worst,
        "deck": summary,
    }
    (work / "hot_leakage.json").write_text(json.dumps(report, indent=2) + "\n")
    write_rst(work / "hot_leakage.rst", rows, total, summary)
    say(f"report {work / 'hot_leakage.json'} and {work / 'hot_leakage.rst'}")
    return 0


def write_rst(path, rows, total, summary):
    rule = "   " + "  ".join("=" * width for width in (17, 15, 7, 8))
    lines = [".. table:: VDD leakage at the fast process, 1.32 V and a 125 C junction (estimate)", "",
             rule, f"   {'Group':17}  {'Liberty corner':15}  {'Factor':>7}  {'mW':>8}", rule]
    for row in rows:
        lines.append(f"   {row['group']:17}  {row['from']:15}  {row['factor']:7.2f}  {row['estimate_mw']:8.3f}")
    lines += [f"   {'Total':17}  {'':15}  {'':7}  {total:8.3f}", f"   {'Idle window':17}  {'':15}  {'':7}  {total:8.3f}",
              rule, "", "The standard cells are taken in their leakiest Liberty state.", ""]

    corners = list(SIM_CORNERS)
    name_width = max(len(name) for name in summary)
    rule = "   " + "  ".join("=" * width for width in [name_width] + [15] * len(corners))
    lines += [".. table:: Simulated leakage in pW, state average, and its ratio to the Liberty", "",
              rule, "   " + "  ".join([f"{'Cell':{name_width}}"] + [f"{corner:15}" for corner in corners]), rule]
    for name, row in summary.items():
        fields = []
        for corner in corners:
            text = f"{row['sim_w'][corner] * 1e12:.1f}"
            if corner in row["liberty_w"]:
                text += f" x{row['sim_w'][corner] / row['liberty_w'][corner]:.2f}"
            fields.append(f"{text:15}")
        lines.append(("   " + "  ".join([f"{name:{name_width}}"] + fields)).rstrip())
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
