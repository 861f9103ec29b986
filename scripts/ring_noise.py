#!/usr/bin/env python3
# Pad ring switching noise

import argparse
import concurrent.futures
import csv
import fnmatch
import hashlib
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
spec = importlib.util.spec_from_file_location("check_io_supply", HERE / "check_io_supply.py")
ring_files = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ring_files)
CheckError = ring_files.CheckError

SUPPLIES = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
OUTPUTS = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
INPUTS = ("sg13g2_IOPadIn",)
NETS = ("vdd", "vss", "iovdd", "iovss")
VCORE, VIO = 1.32, 3.6
STEP = 5e-12


def say(text):
    print(f"ring-noise: {text}", flush=True)


# Pad ports and core pins from the final netlist

def read_pad_ports(path):
    text = ring_files.need(path)
    pads = {}
    pattern = r"\b(sg13g2_IOPad\w+)\s+(\\?\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S):
        macro, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        pads[name.lstrip("\\")] = (macro, pins)
    if not pads:
        raise CheckError(f"{path} holds no pad cell")
    return pads


# Launch times of the pad inputs

def read_arrivals(path, corner):
    """c2p arrival of each output port, in ns after its launching edge: (setup path's, hold path's)."""
    arrivals = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        if row.get("corner") != corner:
            continue
        try:
            arrivals[row["port"]] = (float(row["c2p_max_ns"]), float(row["c2p_min_ns"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unread row {row}")
    if not arrivals:
        raise CheckError(f"{path} has no rows at {corner}")
    return arrivals


# Deck

def rail_conductance(item, macros, layers, net):
    """Conductance of one half of a ring cell's rails on one net, in siemens."""
    stripes, size = ring_files.stripes_of(item, macros, net)
    total = 0.0
    for layer, items in stripes.items():
        sheet = layers.get(layer, (None, None))[0]
        if sheet is None:
            raise CheckError(f"the technology LEF gives {layer} no RPERSQ")
        for width, offset in items:
            length = (size - offset) if item["corner"] else size / 2
            total += width / (sheet * length)
    return total


def expand(patterns, ports):
    chosen = []
    for pattern in patterns:
        hits = sorted(port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")))
        if not hits:
            raise CheckError(f"no output port matches {pattern}")
        chosen += [port for port in hits if port not in chosen]
    return chosen


def build_deck(case, ring, macros, layers, pads, settings, arrivals):
    inductance = case.get("inductance_nh", settings["inductance_nh"])
    resistance = settings["package_ohm"]
    start = settings["start_ns"]
    period = settings["period_ns"]
    slew = settings["input_slew_ns"]
    outputs = {pins["pad"]: name for name, (macro, pins) in pads.items() if macro in OUTPUTS}
    switching = [port for port in expand(case["switch"], outputs) if port not in expand(case.get("hold", []), outputs)]
    quiet_low = expand(case.get("quiet", []), outputs)
    rising = case["edge"] == "rise"
    timing = case.get("timing", "aligned")
    driver = case.get("driver")
    offsets = {}
    if timing == "spread":
        # Rising pads take the setup path's arrival and falling ones the hold path's, which the table gives
        # for those edges. dec_clk falls here, and only its rise is timed, so it takes its hold path's.
        missing = [port for port in switching if port not in arrivals]
        if missing:
            raise CheckError(f"the pad arrival table has no {', '.join(missing)}")
        for port in switching:
            offsets[port] = arrivals[port][0 if rising and port != "dec_clk" else 1]
        reference = min(offsets.values())
        # Place dec_clk's rise at its own arrival even where it does not switch with the group
        if "dec_clk" not in offsets and "dec_clk" in arrivals:
            offsets["dec_clk"] = arrivals["dec_clk"][1]
        offsets = {port: value - reference for port, value in offsets.items()}
    elif timing == "planned":
        # Spread the launches evenly over the given time, in ring order, as delay cells on the c2p nets would
        order = [pins["pad"] for item in ring for name, (macro, pins) in [(item["name"], pads.get(item["name"], ("", {})))]
                 if pins.get("pad") in switching and pins.get("pad") != "dec_clk"]
        spread = case["spread_ns"]
        offsets = {port: spread * number / max(len(order) - 1, 1) for number, port in enumerate(order)}
    elif timing != "aligned":
        raise CheckError(f"{case['name']}: unknown timing {timing}")
    drivers = {}
    for pattern, cell in case.get("drivers", {}).items():
        for port in expand([pattern], outputs):
            drivers[port] = cell

    lines = [f"* {case['name']}", ".include ring_models.inc", ".include io_cells.spi", ""]
    lines.append(f"Vboard_vdd board_vdd 0 {VCORE}")
    lines.append(f"Vboard_iovdd board_iovdd 0 {VIO}")
    lines.append("")

    # Rails between neighbouring ring cells
    count = len(ring)
    for index, item in enumerate(ring):
        after = (index + 1) % count
        if ring[after]["gap_before"]:
            continue
        for net in NETS:
            here = rail_conductance(item, macros, layers, net)
            there = rail_conductance(ring[after], macros, layers, net)
            if here <= 0 or there <= 0:
                raise CheckError(f"{net} rail broken between {item['name']} and {ring[after]['name']}")
            lines.append(f"R{net}_{index} {net}_{index} {net}_{after} {case.get('rail_scale', 1.0) * (1 / here + 1 / there):.6g}")
    lines.append("")

    # Ring cells with their devices, the package and the board
    core_taps = {"vdd": [], "vss": []}
    victims = {}
    receivers = {}
    dec_clk_rise = None
    for index, item in enumerate(ring):
        macro = item["macro"]
        rails = " ".join(f"{net}_{index}" for net in ("vss", "vdd", "iovss", "iovdd"))
        if macro in SUPPLIES:
            net = SUPPLIES[macro]
            board = {"vdd": "board_vdd", "vss": "0", "iovdd": "board_iovdd", "iovss": "0"}[net]
            lines.append(f"X{index} {rails} {macro}")
            lines.append(f"L{index} {net}_{index} package_{index} {inductance}n")
            lines.append(f"Rpackage{index} package_{index} {board} {resistance}")
            if net in core_taps:
                core_taps[net].append(index)
            continue
        if macro not in pads.get(item["name"], ("",))[0:1]:
            if macro.startswith("sg13g2_IOPad"):
                raise CheckError(f"{item['name']} ({macro}) is not in the netlist")
            continue
        pins = pads[item["name"]][1]
        port = pins.get("pad")
        if macro in INPUTS:
            # Hold every input at the board driver's low level, the phase nearest the pad's switching point
            lines.append(f"X{index} {rails} core_{index} pad_{index} {macro}")
            lines.append(f"Cp2c{index} core_{index} vss_{index} 20f")
            lines.append(f"Vboard{index} board_{index} 0 {settings['input_level_v']}")
            lines.append(f"Rboard{index} board_{index} pad_{index} {settings['board_ohm']}")
            victims[port] = index
            receivers[port] = index
            continue
        cell = drivers.get(port) or (driver if (driver and port in switching) else macro)
        lines.append(f"X{index} {rails} core_{index} pad_{index} {cell}")
        series, lead = case.get("series_ohm", 0.0), case.get("signal_nh", 0.0)
        if series or lead:
            # Judge the receiver at the board's end of the series resistor and the signal lead
            lines.append(f"Rseries{index} pad_{index} lead_{index} {series or 1e-3:g}")
            lines.append(f"Llead{index} lead_{index} board_{index} {lead or 1e-6:g}n")
        else:
            lines.append(f"Rseries{index} pad_{index} board_{index} 1e-3")
        lines.append(f"Cload{index} board_{index} 0 {settings['load_pf']}p")
        victims[port] = index
        low, high = 0.0, VCORE
        if port == "dec_clk":
            # dec_clk falls on the group's edge and rises one core period later
            launch = start + offsets.get(port, 0.0) + case.get("dec_clk_delay_ns", 0.0)
            rise = start + period + case.get("dec_clk_delay_ns", 0.0) + offsets.get(port, 0.0)
            if case.get("dec_clk_rises_with_group"):
                rise = launch
            dec_clk_rise = rise
            if case.get("dec_clk_rises_with_group"):
                points = [(0, low), (rise, low), (rise + slew, high)]
            elif port in switching:
                points = [(0, high), (launch, high), (launch + slew, low), (rise, low), (rise + slew, high)]
            else:
                points = [(0, low), (rise, low), (rise + slew, high)]
        elif port in switching:
            launch = start + offsets.get(port, 0.0)
            first, last = (low, high) if rising else (high, low)
            points = [(0, first), (launch, first), (launch + slew, last)]
        else:
            level = low if port in quiet_low or not rising else high
            points = [(0, level)]
        text = " ".join(f"{time:.4f}n {value:g}" for time, value in points)
        lines.append(f"Vc2p{index} core_{index} 0 pwl({text})")
    lines.append("")

    # Decoupling between IOVDD and IOVSS beside each I/O supply pad
    if case.get("decap_nf"):
        pairs = [index for index, item in enumerate(ring) if item["macro"] == "sg13g2_IOPadIOVdd"]
        for index in pairs:
            lines.append(f"Cdecap{index} iovdd_{index} decap_{index} {case['decap_nf'] / len(pairs):g}n")
            lines.append(f"Rdecap{index} decap_{index} iovss_{index} 0.1")
        lines.append("")

    # Core grid behind the core supply pads
    for net, taps in core_taps.items():
        if not taps:
            raise CheckError(f"the ring has no {net} pad")
        for index in taps:
            lines.append(f"Rstrap_{net}_{index} {net}_{index} core_{net} {settings['strap_ohm']}")
    lines.append(f"Ccore core_vdd core_plate {settings['core_nf']}n")
    lines.append(f"Rcore core_plate core_vss {settings['core_esr_ohm']}")
    lines.append("")

    # Probes
    probes = ["v(board_vdd)"]
    names = []
    for port, index in sorted(victims.items()):
        names.append(f"pad:{port}")
        probes.append(f"v(board_{index})" if port not in receivers else f"v(pad_{index})")
    for port, index in sorted(receivers.items()):
        names.append(f"receiver:{port}")
        probes.append(f"v(core_{index})")
    for index, item in enumerate(ring):
        for net in NETS:
            names.append(f"{net}:{index}")
            probes.append(f"v({net}_{index})")
    stop = start + period + 6.0 + case.get("dec_clk_delay_ns", 0.0)
    lines += [".control", "set wr_singlescale", "option numdgt=7", "option temp=-40",
              f"tran {STEP:g} {stop}n 0 {STEP:g}", "wrdata ring.txt " + " ".join(probes), "quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", names, switching, quiet_low, dec_clk_rise, receivers


def run_case(work, deck, names, timeout):
    digest = hashlib.sha256(deck.encode() + b"".join((work / name).read_bytes()
                            for name in ("ring_models.inc", "diodes_run.lib", "io_cells.spi"))).hexdigest()
    stamp, output = work / "deck.sha256", work / "ring.txt"
    if stamp.is_file() and stamp.read_text() == digest and output.is_file():
        return "reused"
    (work / "deck.cir").write_text(deck)
    (work / "names.json").write_text(json.dumps(names))
    output.unlink(missing_ok=True)
    stamp.unlink(missing_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not finish {work.name}: {error}")
    (work / "deck.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"aborted|Timestep too small", run.stdout + run.stderr):
        raise CheckError(f"ngspice failed on {work.name}, see {work / 'deck.log'}")
    if not output.is_file():
        raise CheckError(f"ngspice wrote no {output}")
    stamp.write_text(digest)
    return "simulated"


def load_trace(work, names):
    data = np.loadtxt(work / "ring.txt", skiprows=0)
    if data.ndim != 2 or data.shape[1] != len(names) + 2:
        raise CheckError(f"{work / 'ring.txt'}: {data.shape[1]} columns, expected {len(names) + 2}")
    time = data[:, 0] * 1e9
    trace = {name: data[:, number + 2] for number, name in enumerate(names)}
    return time, trace


# Receiver criteria

def crossing(time, wave, level, after, rising):
    """First time after `after` at which the wave reaches level in the given direction."""
    mask = (time >= after) & ((wave >= level) if rising else (wave <= level))
    hits = np.nonzero(mask)[0]
    return time[hits[0]] if hits.size else None


def judge_clock(time, wave, launch, rise_launch, band, tolerance):
    """Monotonic edges through the band, and no return into it between edges."""
    low, high = band
    faults, notes = [], []
    edges = []
    if launch is not None:
        edges.append(("fall", launch, rise_launch))
    edges.append(("rise", rise_launch, time[-1]))

    # Hold the level ahead of the first edge outside the band too
    first_direction, first_begin = edges[0][0], edges[0][1]
    before = (time >= 1.0) & (time < first_begin)
    if before.any():
        level = wave[before].min() if first_direction == "fall" else wave[before].max()
        margin = (level - high) if first_direction == "fall" else (low - level)
        notes.append(f"{'high' if first_direction == 'fall' else 'low'} ahead of its first edge, {margin:+.3f} V from the band")
        if margin < 0:
            faults.append(f"enters the band ahead of its {'falling' if first_direction == 'fall' else 'rising'} edge ({level:.3f} V)")
    for direction, begin, until in edges:
        rising = direction == "rise"
        word = "rising" if rising else "falling"
        enter = crossing(time, wave, low if rising else high, begin, rising)
        leave = crossing(time, wave, high if rising else low, begin, rising)
        if enter is None or leave is None or leave < enter:
            faults.append(f"{word} edge does not cross the band")
            continue
        # Measure any turn back against the furthest point reached so far, not step by step
        inside = (time >= enter) & (time <= leave)
        reached = np.maximum.accumulate(wave[inside]) if rising else np.minimum.accumulate(wave[inside])
        backward = (reached - wave[inside] if rising else wave[inside] - reached).max(initial=0.0)
        if backward > tolerance:
            faults.append(f"{word} edge turns back by {backward * 1e3:.0f} mV inside the band at {enter:.2f} to {leave:.2f} ns")
        # Take the ringing after the edge's first peak, up to the next edge
        settled = (time > leave) & (time < until)
        if settled.any():
            after = np.nonzero(settled)[0]
            peak = after[np.argmax(wave[after]) if rising else np.argmin(wave[after])]
            tail = after[after >= peak]
            back = np.nonzero((wave[after] < high - tolerance) if rising else (wave[after] > low + tolerance))[0]
            excursion = wave[tail].min() if rising else wave[tail].max()
            margin = (excursion - high) if rising else (low - excursion)
            notes.append(f"{direction} through the band {enter:.2f} to {leave:.2f} ns, then rings to {excursion:.3f} V, {margin:+.3f} V from the band")
            if back.size:
                faults.append(f"returns into the band after its {word} edge, at {time[after[back[0]]]:.2f} ns")
    return faults, notes


def judge_window(time, wave, window, final_high, band):
    low, high = band
    inside = (time >= window[0]) & (time <= window[1])
    if not inside.any():
        raise CheckError("the sampling window lies outside the simulated time")
    worst = wave[inside].min() if final_high else wave[inside].max()
    margin = (worst - high) if final_high else (low - worst)
    return margin, worst


CORNERS = {"fast": ("mos_ff", VCORE, VIO, -40), "typical": ("mos_tt", 1.2, 3.3, 25), "slow": ("mos_ss", 1.08, 3.0, 125)}


def switching_point(work, timeout, corner="fast"):
    """Input pad's switching point at a corner, from the kit's netlist."""
    models, core, ring, temperature = CORNERS[corner]
    include = (work / "ring_models.inc").read_text().replace("mos_ff", models)
    (work / f"vsw_{corner}.inc").write_text(include)
    deck = "\n".join(["* input pad switching point", f".include vsw_{corner}.inc", ".include io_cells.spi",
                      f"Vcore vdd 0 {core}", f"Vio iovdd 0 {ring}", "Vpad pad 0 0",
                      "Xinput 0 vdd 0 iovdd core pad sg13g2_IOPadIn", "Ccore core 0 20f",
                      ".control", f"option temp={temperature}", f"dc Vpad 0 {core} 0.001",
                      f"meas dc vsw when v(core)={core / 2} rise=1", "print vsw > vsw.txt", "quit", ".endc", ".end"]) + "\n"
    (work / "vsw.txt").unlink(missing_ok=True)
    (work / "vsw.cir").write_text(deck)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", "vsw.cir"], cwd=work, env=environment, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not run the switching point: {error}")
    match = re.search(r"vsw\s*=\s*([\d.eE+-]+)", (work / "vsw.txt").read_text() if (work / "vsw.txt").is_file() else run.stdout)
    if run.returncode != 0 or not match:
        raise CheckError(f"no switching point from the input pad, see {work / 'vsw.cir'}")
    return float(match.group(1))


def judge_clock_file(path, criteria):
    """Criterion (a) on a waveform given as breakpoints, with its edges' times on '# fall' and '# rise' lines."""
    try:
        text = ring_files.need(path)
        launch = float(re.search(r"^#\s*fall\s+([\d.]+)", text, re.M).group(1))
        rise = float(re.search(r"^#\s*rise\s+([\d.]+)", text, re.M).group(1))
        points = np.array([[float(word) for word in line.split()] for line in text.splitlines()
                           if line.strip() and not line.startswith("#")])
    except (CheckError, AttributeError, ValueError) as error:
        say(f"FAIL: {path}: unread ({error})")
        return 1
    time = np.arange(points[0, 0], points[-1, 0], STEP * 1e9)
    wave = np.interp(time, points[:, 0], points[:, 1])
    faults, notes = judge_clock(time, wave, launch, rise, (criteria["vil"], criteria["vih"]),
                                criteria["monotonic_tolerance_v"])
    for note in notes:
        say(f"dec_clk {note}")
    for fault in faults:
        say(f"FAIL: (a) dec_clk {fault}")
    if not faults:
        say("PASS: dec_clk meets criterion (a)")
    return 1 if faults else 0


# Report

def main():
    parser = argparse.ArgumentParser(description="Pad ring switching noise at the receivers")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--pad-lef", nargs="+")
    parser.add_argument("--tech-lef")
    parser.add_argument("--kit-netlist")
    parser.add_argument("--models", help="the kit's ngspice model folder")
    parser.add_argument("--clock-wave", help="judge only this dec_clk waveform (time in ns, volts) by criterion (a)")
    parser.add_argument("--cases", required=True, help="TOML file with the settings, the criteria and the cases")
    parser.add_argument("--arrivals", help="pad arrival table, for cases with spread launch times")
    parser.add_argument("--work")
    parser.add_argument("--only", nargs="*", help="run these cases alone")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    import tomllib
    try:
        with open(options.cases, "rb") as handle:
            plan = tomllib.load(handle)
        settings, criteria, cases = plan["settings"], plan["criteria"], plan["case"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL: {options.cases}: {error}")
        return 1
    if options.clock_wave:
        return judge_clock_file(options.clock_wave, criteria)
    missing = [name for name in ("def_file", "netlist", "pad_lef", "tech_lef", "kit_netlist", "models", "work")
               if not getattr(options, name)]
    if missing:
        parser.error(f"missing {', '.join('--' + name.replace('_file', '').replace('_', '-') for name in missing)}")
    if options.only:
        cases = [case for case in cases if case["name"] in options.only]
        if len(cases) != len(options.only):
            say(f"FAIL: unknown case among {' '.join(options.only)}")
            return 1
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    report_path = work / "ring_noise.rpt"
    report_path.unlink(missing_ok=True)
    lines = []

    def record(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        layers = ring_files.read_tech(options.tech_lef)
        macros = ring_files.read_pads(options.pad_lef)
        die, cells = ring_files.read_ring(options.def_file, macros)
        ring, gaps = ring_files.build_ring(die, cells, macros)
        pads = read_pad_ports(options.netlist)
        arrivals = {}
        if any(case.get("timing") == "spread" for case in cases):
            if not options.arrivals:
                raise CheckError("a case asks for spread launch times and no pad arrival table was given")
            arrivals = read_arrivals(options.arrivals, settings["arrival_corner"])

        # Run copies of the kit's models and I/O netlist
        models = Path(options.models)
        diodes = ring_files.need(models / "diodes.lib")
        # The diodes' transit time stalls the solver at a forward-biased gate diode. The models are written
        # for reverse bias and say that forward diffusion is not modelled, so it is set to 1 ps here.
        diodes = re.sub(r"\btt\s*=\s*[\d.eE+-]+", "tt=1e-12", diodes)
        include = (f".lib {models / 'cornerMOSlv.lib'} mos_ff\n.lib {models / 'cornerMOShv.lib'} mos_ff\n"
                   f".lib {models / 'cornerRES.lib'} res_typ\n.include diodes_run.lib\n"
                   ".option method=gear reltol=1e-3 abstol=1e-10 rshunt=1e12 itl4=200\n")
        (work / "diodes_run.lib").write_text(diodes)
        (work / "ring_models.inc").write_text(include)
        shutil.copy(ring_files.need(options.kit_netlist) and options.kit_netlist, work / "io_cells.spi")
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
        shutil.copy(ring_files.need(kit / "libs.tech/ngspice/.spiceinit") and kit / "libs.tech/ngspice/.spiceinit", work / ".spiceinit")
        others = {corner: switching_point(work, 600, corner) for corner in ("typical", "slow")}
        threshold = switching_point(work, 600)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(ring)} ring cells, {len(pads)} pad cells in the netlist, input switching point {threshold:.3f} V")

    # Build and run every case
    built = {}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for case in cases:
            folder = work / case["name"]
            folder.mkdir(exist_ok=True)
            for name in ("ring_models.inc", "diodes_run.lib", "io_cells.spi"):
                shutil.copy(work / name, folder / name)
            shutil.copy(kit / "libs.tech/ngspice/.spiceinit", folder / ".spiceinit")
            try:
                deck, names, switching, quiet, rise, receivers = build_deck(case, ring, macros, layers, pads, settings, arrivals)
            except KeyError as error:
                say(f"FAIL: {case['name']}: {options.cases} gives no {error}")
                return 1
            except CheckError as error:
                say(f"FAIL: {case['name']}: {error}")
                return 1
            built[case["name"]] = (folder, names, switching, quiet, rise, receivers)
            say(f"{case['name']}: {len(switching)} drivers switch, simulating")
            jobs[case["name"]] = pool.submit(run_case, folder, deck, names, options.timeout)
        failures = []
        for name, job in jobs.items():
            try:
                say(f"{name}: {job.result()}")
            except CheckError as error:
                failures.append(f"{name}: {error}")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        return 1

    band = (criteria["vil"], criteria["vih"])
    tolerance = criteria["monotonic_tolerance_v"]
    index_of = {item["name"]: index for index, item in enumerate(ring)}
    port_index = {pins.get("pad"): index_of.get(name) for name, (macro, pins) in pads.items() if "pad" in pins}
    forwarded = [port for port in port_index if re.match(criteria["forwarded"], port or "")]
    record(f"Pad ring switching noise, fast corner (-40 C, {VCORE} V core, {VIO} V I/O), {settings['load_pf']} pF on every output")
    record(f"  package {settings['inductance_nh']} nH and {settings['package_ohm']} Ohm at every supply pad unless a case says otherwise")
    record(f"  LVCMOS band {band[0]} to {band[1]} V at the board (assumed), input pad switching point {threshold:.3f} V at the fast corner"
           f" ({others['typical']:.3f} V typical, {others['slow']:.3f} V slow, not used)")
    record("")
    summary, faults = [], []
    for case in cases:
        folder, names, switching, quiet, rise, receivers = built[case["name"]]
        try:
            time, trace = load_trace(folder, names)
        except (CheckError, OSError, ValueError) as error:
            say(f"FAIL: {case['name']}: {error}")
            return 1
        judged = case.get("judged", True)
        record(f"{case['name']}: {case.get('about', '')}")
        # Bounce over the ring
        iovss = max(trace[f"iovss:{index}"].max() for index in range(len(ring)))
        iovss_low = min(trace[f"iovss:{index}"].min() for index in range(len(ring)))
        droop = max(VIO - trace[f"iovdd:{index}"].min() for index in range(len(ring)))
        iovdd_over = max(trace[f"iovdd:{index}"].max() - VIO for index in range(len(ring)))
        outputs = [name for name in trace if name.startswith("pad:") and name[4:] not in receivers]
        under = min(trace[name].min() for name in outputs)
        over = max(trace[name].max() for name in outputs) - VIO
        core_vss = max(abs(trace[f"vss:{index}"]).max() for index in range(len(ring)))
        core_vdd = max(abs(VCORE - trace[f"vdd:{index}"]).max() for index in range(len(ring)))
        record(f"  {len(switching)} drivers {case['edge']}, {case.get('timing', 'aligned')}, "
               f"{case.get('inductance_nh', settings['inductance_nh'])} nH: IOVSS bounce {iovss:.3f} V, IOVDD droop {droop:.3f} V, "
               f"core VSS shift {core_vss:.3f} V, core VDD shift {core_vdd:.3f} V")
        record(f"  IOVSS {iovss_low:+.3f} to {iovss:+.3f} V, IOVDD {-droop:+.3f} to {iovdd_over:+.3f} V from 3.6 V, "
               f"outputs at the board {under:.3f} to {VIO + over:.3f} V (not judged)")
        summary.append((case["name"], iovss, iovss_low, droop, iovdd_over, core_vss))
        case_faults = []

        # Forwarded clock
        if "dec_clk" in port_index and rise is not None:
            wave = trace[f"pad:dec_clk"]
            launch = (settings["start_ns"] + case.get("dec_clk_delay_ns", 0.0)
                      if "dec_clk" in switching and not case.get("dec_clk_rises_with_group") else None)
            clock_faults, notes = judge_clock(time, wave, launch, rise, band, tolerance)
            for note in notes:
                record(f"  dec_clk {note}")
            case_faults += [f"(a) dec_clk {fault}" for fault in clock_faults]
            rising = crossing(time, wave, sum(band) / 2, rise, True)
            if rising is None:
                case_faults.append("(a) dec_clk never rises")
            else:
                # Forwarded outputs in the window around dec_clk's rise
                window = (rising - criteria["window_before_ns"], rising + criteria["window_after_ns"])
                worst = None
                for port in forwarded:
                    wave = trace[f"pad:{port}"]
                    final_high = wave[-1] > sum(band) / 2
                    margin, value = judge_window(time, wave, window, final_high, band)
                    kind = "switching" if port in switching else "quiet"
                    if worst is None or margin < worst[0]:
                        worst = (margin, port, kind, value)
                    if margin < 0:
                        case_faults.append(f"(b) {kind} {port} at {value:.3f} V inside the band in {window[0]:.2f} to {window[1]:.2f} ns")
                if worst:
                    record(f"  window {window[0]:.2f} to {window[1]:.2f} ns: closest {worst[2]} output {worst[1]} "
                           f"{worst[3]:.3f} V, {worst[0]:+.3f} V from the band")

        # Quiet asynchronous outputs
        for port in criteria.get("quiet_anytime", []):
            if port in port_index and port not in switching:
                wave = trace[f"pad:{port}"]
                final_high = wave[-1] > sum(band) / 2
                margin, value = judge_window(time, wave, (time[0], time[-1]), final_high, band)
                record(f"  quiet {port} {margin:+.3f} V from the band at worst")
                if margin < 0:
                    case_faults.append(f"(b) quiet {port} at {value:.3f} V inside the band")

        # Input receivers on the core supply
        for port in criteria["receivers"]:
            index = port_index.get(port)
            if index is None:
                say(f"FAIL: no input pad for {port}")
                return 1
            ground, supply = trace[f"vss:{index}"], trace[f"vdd:{index}"]
            local = ground + threshold / VCORE * (supply - ground)
            low_margin = (local - criteria["input_low"]).min()
            high_margin = (criteria["input_high"] - local).min()
            record(f"  {port}: ground {ground.min():+.3f} to {ground.max():+.3f} V, supply {supply.min() - VCORE:+.3f} to "
                   f"{supply.max() - VCORE:+.3f} V, switching point {local.min():.3f} to {local.max():.3f} V, "
                   f"margin {low_margin:+.3f} V low, {high_margin:+.3f} V high")
            if low_margin < 0 or high_margin < 0:
                case_faults.append(f"(c) {port} switching point crosses the board's input level")
        # Receivers' own outputs, with every input pad held at the board's low level
        worst = None
        for port, index in sorted(receivers.items()):
            ground, supply, output = trace[f"vss:{index}"], trace[f"vdd:{index}"], trace[f"receiver:{port}"]
            margin = (0.5 * (supply - ground) - (output - ground)).min()
            if worst is None or margin < worst[0]:
                worst = (margin, port)
            if criteria.get("receiver_outputs") and margin < 0:
                case_faults.append(f"(d) the {port} pad's receiver output crosses its mid-rail")
        if worst:
            record(f"  receiver outputs, inputs at {settings['input_level_v']} V: closest {worst[1]}, {worst[0]:+.3f} V below mid-rail")
        for fault in case_faults:
            record(f"  {'FAIL' if judged else 'miss (what if)'}: {fault}")
        if judged:
            faults += [f"{case['name']}: {fault}" for fault in case_faults]
        record("")

    record(f"{'Case':44s}  IOVSS max    min  IOVDD under   over  core VSS")
    for name, iovss, iovss_low, droop, iovdd_over, core_vss in summary:
        record(f"  {name:42s}  {iovss:8.3f} {iovss_low:+6.3f}  {-droop:+10.3f} {iovdd_over:+6.3f}  {core_vss:8.3f}")
    report_path.write_text("\n".join(lines) + "\n")
    if faults:
        say(f"FAIL: {len(faults)} receiver faults, see {report_path}")
        for fault in faults:
            say(f"  {fault}")
        return 1
    say(f"PASS: every judged case meets the receiver criteria, see {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
