#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import os
import re
import sys
from collections import defaultdict

PLANNED_SIDES = {
    "north": ["clk", "rst_n", "read_gate", "vga_gain"],
    "west": ["adc_clk", "adc_data"],
    "east": ["dec_clk", "dec_data", "dec_valid", "scan_out"],
    "south": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "status", "test_mode", "scan_en", "scan_in"],
}
SUPPLY_SIDES = {"n": "north", "w": "west", "e": "east", "s": "south"}
FACING_PAIRS = [("u_survivor0", "u_survivor1"), ("u_survivor2", "u_survivor3"),
                ("u_delay0", "u_delay1"), ("u_preset0", "u_preset1")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.10
ROW_HEIGHT = 3.78
# Seal ring and bond pad figures of the kit
SEAL_RING_INNER = 36.4
PAD_OPENING_INSET = 2.135
PAD_TO_SEAL = 7.5
SUPPLY_PAD = re.compile(r"u_pad_(?:io)?v(?:dd|ss)_[nswe]\d+$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("["):
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def lef_sizes(paths):
    sizes, pins, macro = {}, defaultdict(dict), None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": 0, "tracks": set()}
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x), int(count_y), orient))
    for match in re.finditer(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design["tracks"].add((match.group(2), int(match.group(1))))
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        design["blockages"] = len(re.findall(r"-\s+PLACEMENT", section.group(1)))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master, "placed": bool(place),
            "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N"}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match:
            design["pins"][match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
    for section in re.finditer(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S):
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            net = design["nets"].setdefault(match.group(1).replace("\\", ""), [])
            net += [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return design


def pads_of_ports(design):
    pads = {}
    for port, net in design["pins"].items():
        for inst, pin in design["nets"].get(net, []):
            if inst in design["components"] and design["components"][inst]["master"].startswith("sg13g2_IOPad"):
                pads[port] = inst
    return pads


def trace_scan_chains(design, pad_of, chain_count):
    """Length, last flop and end pad of each chain from its scan input pad."""
    components = design["components"]
    loads_of, output_of = defaultdict(list), {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads_of[net].append((inst, pin))
            if pin in ("Q", "X", "Y", "p2c"):
                output_of[(inst, pin)] = net

    def next_stop(net):
        seen, frontier, stops = set(), [net], []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if pin in ("SCD", "c2p"):
                    stops.append((inst, pin))
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    frontier.append(output_of.get((inst, "X")))
                if pin == "A" and master.startswith("sg13g2_inv"):
                    frontier.append(output_of.get((inst, "Y")))
        scan_stops = [stop for stop in stops if stop[1] == "SCD"]
        if len(scan_stops) > 1:
            return None, "fork"
        # Prefer a scan output pad where a chain's last flop also drives a functional pad
        pads = sorted(stops, key=lambda stop: not str(stop[0]).startswith("u_pad_scan_out"))
        return (scan_stops or pads or [(None, None)])[0]

    chains = []
    for chain in range(chain_count):
        net = output_of.get((pad_of.get(f"scan_in[{chain}]"), "p2c"))
        length, last, end = 0, None, None
        while net is not None and length <= len(components):
            inst, pin = next_stop(net)
            if pin != "SCD":
                end = inst
                break
            last = inst
            length += 1
            net = output_of.get((inst, "Q"))
        chains.append((length, last, end))
    return chains


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, passed, failed):
        if condition:
            print(f"check_floorplan: ok    {passed}")
        else:
            print(f"check_floorplan: MISS  {failed}")
            self.misses += 1


def footprint(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--floorplan-def", dest="floorplan_def", default=None)
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.def_file} and {arguments.settings}")
    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = arguments.lef or [
        f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
    sizes = lef_sizes(lefs)
    design = read_def(arguments.def_file)

    # Count channel keep-outs in the floorplan
    # Placement drops the blockages before legalizing, so the placed DEF no longer holds them.
    if arguments.floorplan_def:
        design["blockages"] = read_def(arguments.floorplan_def)["blockages"]
    units = design["units"]
    components = design["components"]
    check = Check()

    # Core outline from the rows
    if not design["rows"]:
        check.expect(False, "", "the DEF has no rows")
        return 1
    core = [min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[0] + row[2] for row in design["rows"]) / units,
            max(row[1] + row[3] * ROW_HEIGHT * units for row in design["rows"]) / units]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = [value / units for value in design["die"]]
    print(f"check_floorplan: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Utilization
    macros = {name: item for name, item in components.items() if item["master"].startswith("RM_IHPSG13")}
    cells = [item for item in components.values() if item["master"].startswith("sg13g2_")
             and not item["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill", "sg13g2_decap"))]
    used = sum(sizes.get(item["master"], (0, 0))[0] * sizes.get(item["master"], (0, 0))[1] for item in cells + list(macros.values()))
    utilization = used / core_area
    target = float(settings.get("core_utilization", "0"))
    check.expect(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"utilization {utilization:.3f} against the planned {target:.2f}",
                 f"utilization {utilization:.3f} is outside {target - UTILIZATION_BELOW:.2f} to {target + UTILIZATION_ABOVE:.2f}")

    # Macros: count, orientation, facing pairs, keep-outs
    check.expect(len(macros) == 8, "eight memories", f"{len(macros)} memories, not eight")
    halo = float(settings.get("macro_halo", "0"))
    boxes = {}
    for name, item in macros.items():
        width, height = footprint(item, sizes)
        boxes[name] = (item["x"] / units, item["y"] / units, item["x"] / units + width, item["y"] / units + height)
        check.expect(item["orient"] in ("N", "FS"), f"{name} is {item['orient']}",
                     f"{name} is {item['orient']}, not the kit orientation or its mirror")
        check.expect(core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1] and boxes[name][3] <= core[3],
                     f"{name} lies in the core", f"{name} leaves the core")
    for upper, lower in FACING_PAIRS:
        upper_name = next((name for name in macros if f"{upper}." in name or f"{upper}/" in name), None)
        lower_name = next((name for name in macros if f"{lower}." in name or f"{lower}/" in name), None)
        if not upper_name or not lower_name:
            check.expect(False, "", f"no memory for the pair {upper} and {lower}")
            continue
        facing = macros[upper_name]["orient"] == "N" and macros[lower_name]["orient"] == "FS" and boxes[upper_name][1] > boxes[lower_name][3]
        check.expect(facing, f"{upper} over {lower}, pins facing", f"{upper} and {lower} do not face each other across a channel")
    row_hits = 0
    for row in design["rows"]:
        row_box = (row[0] / units, row[1] / units, (row[0] + row[2]) / units, row[1] / units + row[3] * ROW_HEIGHT)
        for box in boxes.values():
            if row_box[0] < box[2] + halo and box[0] - halo < row_box[2] and row_box[1] < box[3] + halo and box[1] - halo < row_box[3]:
                row_hits += 1
    check.expect(row_hits == 0, f"rows keep {halo:g} um from every memory", f"{row_hits} rows reach into a memory's keep-out")
    check.expect(design["blockages"] >= len(FACING_PAIRS), f"{design['blockages']} placement blockages in the channels",
                 f"{design['blockages']} placement blockages, fewer than the {len(FACING_PAIRS)} pair channels")

    # Pad sides
    pad_of = pads_of_ports(design)

    def side_of(inst):
        item = components[inst]
        x, y = item["x"] / units, item["y"] / units
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        width, height = footprint(item, sizes)
        gaps["east"] -= width
        gaps["north"] -= height
        return min(gaps, key=gaps.get)

    wrong = []
    for side, prefixes in PLANNED_SIDES.items():
        for port, inst in pad_of.items():
            if re.sub(r"\[\d+\]$", "", port) in prefixes and components[inst]["placed"] and side_of(inst) != side:
                wrong.append(f"{port} on the {side_of(inst)}")
    for inst, item in components.items():
        match = re.match(r"u_pad_(?:io)?v(?:dd|ss)_([nswe])\d+$", inst)
        if match and item["placed"] and side_of(inst) != SUPPLY_SIDES[match.group(1)]:
            wrong.append(f"{inst} on the {side_of(inst)}")
    check.expect(len(pad_of) == 53 and not wrong, f"{len(pad_of)} signal pads on their planned sides",
                 f"pads off their planned sides or missing ({len(pad_of)} of 53): {', '.join(wrong[:8])}")

    # Outline: bond pads clear of the seal ring, supply pads clear of their neighbours, core clear of the pads
    bondpad_size = float(settings.get("bondpad_size", "0"))
    sealring_offset = float(settings.get("sealring_offset", "0"))
    pad_depth = float(settings.get("pad_depth", "0"))
    pad_width = float(settings.get("pad_width", "0"))
    pad_gap = float(settings.get("pad_gap", "0"))
    core_to_pads = float(settings.get("core_to_pads", "0"))
    least_offset = SEAL_RING_INNER + PAD_TO_SEAL - PAD_OPENING_INSET
    check.expect(sealring_offset >= least_offset - 1e-6,
                 f"seal ring offset {sealring_offset:g} um keeps the pad openings {PAD_TO_SEAL:g} um from the seal ring",
                 f"seal ring offset {sealring_offset:g} um is below the {least_offset:.3f} um that the pad openings need")

    def box_of(item):
        width, height = footprint(item, sizes)
        return (item["x"] / units, item["y"] / units, item["x"] / units + width, item["y"] / units + height)

    def edge_distance(box):
        return min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])

    bond_pads = [item for item in components.values() if item["master"].startswith("bondpad_")]
    sizes.setdefault("bondpad_70x70", (bondpad_size, bondpad_size))
    if bond_pads:
        nearest = min(edge_distance(box_of(item)) for item in bond_pads)
        check.expect(nearest >= sealring_offset - 1e-6, f"{len(bond_pads)} bond pads at least {nearest:.3f} um from the die edge",
                     f"a bond pad lies {nearest:.3f} um from the die edge, inside the {sealring_offset:g} um seal ring offset")
    else:
        check.expect(False, "", "the DEF has no bond pads")

    pads = {name: item for name, item in components.items() if item["master"].startswith("sg13g2_IOPad") and item["placed"]}
    pad_boxes = {name: box_of(item) for name, item in pads.items()}
    abutting = []
    for name, box in pad_boxes.items():
        if not SUPPLY_PAD.match(name):
            continue
        for other, other_box in pad_boxes.items():
            touch_x = (box[2] == other_box[0] or box[0] == other_box[2]) and box[1] < other_box[3] and other_box[1] < box[3]
            touch_y = (box[3] == other_box[1] or box[1] == other_box[3]) and box[0] < other_box[2] and other_box[0] < box[2]
            if other != name and (touch_x or touch_y):
                abutting.append(f"{name} and {other}")
    check.expect(pads and not abutting, f"no supply pad abuts another pad ({len(pads)} pads)",
                 f"supply pads abut other pads or no pads are placed: {', '.join(sorted(abutting)[:6])}")

    if pad_boxes:
        gap = min(max(box[0] - core[2], core[0] - box[2], box[1] - core[3], core[1] - box[3]) for box in pad_boxes.values())
        check.expect(gap >= core_to_pads - 1e-6, f"core {gap:.1f} um from the nearest pad, at least {core_to_pads:g} um",
                     f"core {gap:.1f} um from the nearest pad, under the {core_to_pads:g} um for the core ring")

    # Outline: the die is no larger than its longest pad side needs
    sides = defaultdict(list)
    for name, box in pad_boxes.items():
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        sides[side].append((box[1] if side in ("east", "west") else box[0], name))
    longest = 0.0
    for side, entries in sides.items():
        supply = [bool(SUPPLY_PAD.match(name)) for _, name in sorted(entries)]
        gaps = 2 + sum(1 for before, after in zip(supply, supply[1:]) if before or after)
        longest = max(longest, len(supply) * pad_width + gaps * pad_gap)
    least_die = math.ceil(longest + 2 * (pad_depth + bondpad_size + sealring_offset) - 1e-6)
    side = die[2] - die[0]
    check.expect(pad_boxes and side <= least_die, f"die {side:g} um, the least for its longest pad side of {longest:g} um",
                 f"die {side:g} um, larger than the {least_die} um that its longest pad side of {longest:g} um needs")

    # Scan chains, followed through any buffers and inverter pairs that repair put on them
    chain_count = int(settings.get("scan_chain_count", "4"))
    lengths = []
    for chain, (length, last, end) in enumerate(trace_scan_chains(design, pad_of, chain_count)):
        lengths.append(length)
        check.expect(end is not None and end == pad_of.get(f"scan_out[{chain}]"),
                     f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flops",
                     f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if last is None:
            check.expect(False, "", f"chain {chain} holds no flops")
        else:
            check.expect("stage1" not in last, f"chain {chain} ends on {last}",
                         f"chain {chain} ends on a synchronizer's first stage ({last})")
    check.expect(max(lengths) - min(lengths) <= 1 and min(lengths) > 0, f"chains balanced ({', '.join(map(str, lengths))})",
                 f"chains not balanced within one flop ({', '.join(map(str, lengths))})")

    # Routing layers
    layers = settings.get("signal_layers", "").split()
    check.expect(layers == SIGNAL_LAYERS, "signals on Metal1 to Metal5", f"signal layers {layers}, not Metal1 to Metal5")
    pitch_x, pitch_y = float(settings.get("track_pitch_x", "0")), float(settings.get("track_pitch_y", "0"))
    missing = [layer for layer in SIGNAL_LAYERS
               if (layer, round(pitch_x * units)) not in design["tracks"] or (layer, round(pitch_y * units)) not in design["tracks"]]
    check.expect(not missing, f"tracks of {pitch_x} x {pitch_y} um on Metal1 to Metal5", f"tracks off the cell grid on {missing}")

    print(f"check_floorplan: {check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
