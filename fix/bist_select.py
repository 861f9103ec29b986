#!/usr/bin/env python3
# Memory test select paths in the memory test mode

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the memory test mode's timing folder, one folder per corner")
    parser.add_argument("--corners", required=True, help="corners, separated by commas")
    options = parser.parse_args()

    # Read each corner's paths from the select's driver
    faults = []
    for corner in options.corners.split(","):
        path = Path(options.timing) / corner / "from.tsv"
        if not path.exists():
            sys.exit(f"bist select: {path} is missing")
        rows = [line.split("\t") for line in path.read_text().splitlines()]
        if len(rows) != 2 or rows[0] != ["net", "endpoints", "setup_ns", "hold_ns"] or len(rows[1]) != 4:
            sys.exit(f"bist select: {path} is not a table of one net")
        net, endpoints, setup, hold = rows[1]
        print(f"bist select: {corner}: {endpoints} endpoints from {net}, setup {setup} ns, hold {hold} ns", flush=True)

        # Judge the corner
        if int(endpoints) == 0 or setup == "-" or hold == "-":
            faults.append(f"{corner}: select paths untimed")
            continue
        if float(setup) < 0.0:
            faults.append(f"{corner}: setup slack {setup} ns")
        if float(hold) < 0.0:
            faults.append(f"{corner}: hold slack {hold} ns")
    if faults:
        for fault in faults:
            print(f"bist select: FAIL: {fault}")
        sys.exit(1)
    print("bist select: PASS")


if __name__ == "__main__":
    main()
