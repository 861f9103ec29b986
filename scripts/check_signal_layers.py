#!/usr/bin/env python3
# Signal routing layers

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_VIA = re.compile(r"(?i)topvia|via5_6|via6_7")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    print(f"signal layers: reading {arguments.def_file}")
    with open(arguments.def_file, errors="replace") as handle:
        text = handle.read()

    # Take the regular nets only
    # Supply wiring lives in SPECIALNETS, and port shapes in PINS, so neither is judged here.
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("signal layers: FAIL no NETS section")
        return 1

    # Split the section into nets and look at every routed layer and via name
    nets = match.group(1).split(";")
    routed = 0
    faults = []
    for net in nets:
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        if "ROUTED" not in net:
            continue
        routed += 1
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net))
        vias = set(re.findall(r"\)\s+(\S*[Vv]ia\S*)", net))
        above = sorted(layer for layer in layers if layer not in ALLOWED)
        above += sorted(via for via in vias if TOP_VIA.search(via))
        if above:
            faults.append((name.group(1), above))

    if routed == 0:
        print("signal layers: FAIL no routed net found")
        return 1
    print(f"signal layers: {routed} routed nets read")
    for name, above in faults[:10]:
        print(f"signal layers: FAIL net {name} uses {', '.join(above)}")
    if faults:
        print(f"signal layers: FAIL {len(faults)} nets route above Metal5")
        return 1
    print("signal layers: PASS every routed signal net stays on Metal1 to Metal5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
