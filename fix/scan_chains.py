#!/usr/bin/env python3
# Scan chain list of a changed layout, in the placement stage's format

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan  # noqa: E402

BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")


def first_flop(design, net):
    """First scan flop after a net, through buffers."""
    loads_of, output_of = defaultdict(list), {}
    for name, connections in design["nets"].items():
        for inst, pin in connections:
            loads_of[name].append((inst, pin))
            if pin in ("X", "Q", "p2c"):
                output_of[(inst, pin)] = name
    frontier = [net]
    while frontier:
        current = frontier.pop(0)
        for inst, pin in loads_of.get(current, []):
            if pin == "SCD":
                return inst
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and master.startswith(BUFFERS):
                frontier.append(output_of.get((inst, "X")))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Trace each chain from its scan input pad
    print(f"scan chains: reading {options.def_path}", flush=True)
    design = check_floorplan.read_def(options.def_path)
    pad_of = check_floorplan.pads_of_ports(design)
    chains = check_floorplan.trace_scan_chains(design, pad_of, options.chains)
    flops = sum(1 for item in design["components"].values() if item["master"].startswith("sg13g2_sdfrbp"))

    # Check the chains and write the list
    lines = []
    for chain, (length, last, end) in enumerate(chains):
        if length == 0 or end != pad_of.get(f"scan_out[{chain}]"):
            sys.exit(f"scan chains: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        pad_net = next(net for net, connections in design["nets"].items()
                       if (pad_of[f"scan_in[{chain}]"], "p2c") in connections)
        lines.append(f"{chain} {length} {first_flop(design, pad_net)} {last}")
        print(f"scan chains: chain {chain} has {length} flops, ends at {last}")
    chained = sum(length for length, _, _ in chains)
    if chained != flops:
        sys.exit(f"scan chains: {chained} flops on chains, {flops} scan flops in the layout")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"scan chains: {chained} flops on {options.chains} chains")


if __name__ == "__main__":
    main()
