#!/usr/bin/env python3
# What-if cases of the ring model for the output driver change

import argparse
import csv
import re
import sys
from pathlib import Path

CORNER = "fast_1p32V_m40C"


def say(text):
    print(f"ring-whatif: {text}", flush=True)


def arrivals(path):
    """c2p arrivals of every output port at the fast corner: (setup path's, hold path's)."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    found = {}
    for row in csv.DictReader(lines, delimiter="\t"):
        if row["corner"] == CORNER:
            found[row["port"]] = (float(row["c2p_max_ns"]), float(row["c2p_min_ns"]))
    if "dec_clk" not in found or not any(port.startswith("vga_gain") for port in found):
        raise SystemExit(f"ring-whatif: FAIL: {path} has no {CORNER} rows for dec_clk and vga_gain")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the ring model's what-if cases for the changed layout")
    parser.add_argument("--cases", required=True, help="the project's cases, for the settings and criteria")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inductance", type=float, nargs="*", default=[4.0], help="nH for the together_fall and shift_fall what-ifs")
    options = parser.parse_args()

    table = arrivals(options.arrivals)
    head = re.split(r"(?m)^(?=\[\[case\]\])", Path(options.cases).read_text())[0]
    cases = []

    # The same falling launches in ring order, as run r36 planned them, to tell what the interleaving costs
    data = [port for port in table if port not in ("dec_clk", "spi_miso") and not port.startswith("scan_out")]
    first = min(table[port][1] for port in data)
    spread = max(table[port][1] for port in data) - first
    delay = table["dec_clk"][1] - first
    say(f"together_fall: falling launches over {spread:.3f} ns, dec_clk {delay:.3f} ns after the first")
    cases.append(f'[[case]]\nname = "together_fall_ring_order"\n'
                 f'about = "what if, together_fall with the same spread of falling launches in ring order"\n'
                 f'switch = ["dec_data[*]", "dec_valid", "vga_gain[*]", "status", "dec_clk"]\n'
                 f'edge = "fall"\ntiming = "planned"\nspread_ns = {spread:.4f}\ndec_clk_delay_ns = {delay:.4f}\n'
                 f'judged = false\n')

    # The package inductance at which the together and shift cases meet the bounce limit
    groups = (("together", '"dec_data[*]", "dec_valid", "vga_gain[*]", "status", "dec_clk"'),
              ("shift", '"scan_out[*]", "dec_data[*]", "dec_valid", "vga_gain[*]", "status", "dec_clk"'))
    for inductance in options.inductance:
        label = f"{inductance:g}".replace(".", "p")
        for group, switch in groups:
            cases.append(f'[[case]]\nname = "{group}_fall_spread_{label}nH"\n'
                         f'about = "what if, {group}_fall_spread with {inductance:g} nH at every supply pad"\n'
                         f'switch = [{switch}]\n'
                         f'edge = "fall"\ntiming = "spread"\ninductance_nh = {inductance:g}\njudged = false\n')

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(head + "\n".join(cases))
    say(f"{len(cases)} what-if cases in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
