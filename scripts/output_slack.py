#!/usr/bin/env python3
# Output slack check of the output driver change

import argparse
import sys
from pathlib import Path

FORWARDED = [f"dec_data[{bit}]" for bit in range(8)] + ["dec_valid"] + [f"vga_gain[{bit}]" for bit in range(8)] + ["status"]
# Outputs on the 40 ns clocks, with the 4 mA driver: spi_miso in the function's modes, scan_out in the test
# modes, where the test clock times every output
SLOW_CLOCK = {"spi_miso": ("func", "bist"), "scan_out[0]": ("shift", "capture"), "scan_out[1]": ("shift", "capture"),
              "scan_out[2]": ("shift", "capture"), "scan_out[3]": ("shift", "capture")}


def held_ports(mode, forwarded_modes):
    """The ports held to the margin in one mode."""
    ports = list(FORWARDED) if mode in forwarded_modes else []
    return ports + [port for port, modes in SLOW_CLOCK.items() if mode in modes]


class CheckError(Exception):
    pass


def say(text):
    print(f"output-slack: {text}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a slack: {text!r}") from None


def read_slacks(folder, mode, corner, held):
    """Setup and hold slack of every held port and the design's worst, from one timing run."""
    path = folder / mode / corner / "slack.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "name", "setup_ns", "hold_ns"]:
        raise CheckError(f"{path}: no header line")
    ports, design = {}, {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if len(fields) != 4 or fields[0] not in ("port", "design"):
            raise CheckError(f"{where}: unread line: {line}")
        kind, name, setup, hold = fields
        if kind == "port":
            if setup == "-" or hold == "-":
                if name in held:
                    raise CheckError(f"{where}: no path to {name}")
                continue
            ports[name] = (number(setup, where), number(hold, where))
        else:
            design[name] = (number(setup, where), number(hold, where))
    missing = [port for port in held if port not in ports]
    if missing:
        raise CheckError(f"{path}: no slack for {', '.join(missing)}")
    if "worst" not in design:
        raise CheckError(f"{path}: no design worst slack")
    return ports, design


def main():
    parser = argparse.ArgumentParser(description="Hold the changed outputs' setup and hold slack to a margin")
    parser.add_argument("--timing", required=True, help="folder with MODE/CORNER/slack.tsv")
    parser.add_argument("--before", help="the same for the layout before the change, for comparison")
    parser.add_argument("--modes", default="func,bist,shift,capture")
    parser.add_argument("--forwarded-modes", default="func,bist", help="modes whose forwarded ports are held to the margin")
    parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    parser.add_argument("--margin", type=float, default=0.8, help="least setup and hold slack in ns")
    parser.add_argument("--out", help="TSV of every port's slack")
    options = parser.parse_args()

    modes = options.modes.split(",")
    corners = options.corners.split(",")
    forwarded_modes = [mode for mode in options.forwarded_modes.split(",") if mode in modes]
    failures = []
    rows = []
    try:
        for mode in modes:
            for corner in corners:
                held = held_ports(mode, forwarded_modes)
                ports, design = read_slacks(Path(options.timing), mode, corner, held)
                before = read_slacks(Path(options.before), mode, corner, held) if options.before else None
                worst_setup, worst_hold = design["worst"]
                say(f"{mode} {corner}: design worst setup {worst_setup:+.3f} ns, hold {worst_hold:+.3f} ns"
                    + (f" (before {before[1]['worst'][0]:+.3f}, {before[1]['worst'][1]:+.3f})" if before else ""))
                for side, value in (("setup", worst_setup), ("hold", worst_hold)):
                    if value < 0:
                        failures.append(f"design {side} slack {value:+.4f} ns in {mode} at {corner}")
                for port in held:
                    setup, hold = ports[port]
                    old = before[0].get(port, (None, None)) if before else (None, None)
                    rows.append((mode, corner, port, setup, hold, *old))
                    for side, value in (("setup", setup), ("hold", hold)):
                        if value < options.margin:
                            failures.append(f"{side} slack of {port} {value:+.4f} ns in {mode} at {corner} "
                                            f"is below {options.margin} ns")
                if not held:
                    continue
                setups = [ports[port][0] for port in held]
                holds = [ports[port][1] for port in held]
                say(f"{mode} {corner}: held outputs' setup {min(setups):+.3f} ns ({held[setups.index(min(setups))]}), "
                    f"hold {min(holds):+.3f} ns ({held[holds.index(min(holds))]})")
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    if options.out:
        lines = ["mode\tcorner\tport\tsetup_ns\thold_ns\tsetup_before_ns\thold_before_ns"]
        for mode, corner, port, setup, hold, old_setup, old_hold in rows:
            old = ["-" if value is None else f"{value:+.4f}" for value in (old_setup, old_hold)]
            lines.append(f"{mode}\t{corner}\t{port}\t{setup:+.4f}\t{hold:+.4f}\t{old[0]}\t{old[1]}")
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text("\n".join(lines) + "\n")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        return 1
    say(f"PASS: every forwarded output has at least {options.margin} ns of setup and hold in "
        f"{', '.join(forwarded_modes)}, spi_miso and scan_out in their modes, at {', '.join(corners)}, "
        f"and no path fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
