#!/usr/bin/env python3
"""The kit's antenna rules, counted layer by layer, on a GDS.

The kit's antenna deck connects every layer of a net before it judges the net,
so a driver's diffusion counts as a protection diode at every layer, even where
only a higher metal joins the driver to the gate. During manufacture the wire
below that metal charges the gate with no path to the driver. This script
writes a run-time copy of the deck in which each layer's ratio counts only
where the net, connected up to that layer, holds no diode, runs it with
KLayout, and fails on any marker.

--bad writes a small GDS with one gate under a large Metal1 plate and no
diode, which the run must fail.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Each change to the deck, with the number of places it must change
CHANGES = [
    # the whole-net diode flag is never set, so the ratio limit without a diode applies
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's evaluation also sees the diodes connected so far
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and counts the layer's area only where there is none
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(kit, out):
    decks = os.path.join(kit, "libs.tech", "klayout", "tech", "drc", "rule_decks")
    text = open(os.path.join(decks, "antenna.drc")).read()
    for pattern, replacement, count in CHANGES:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            sys.exit(f"strict_antenna: {pattern} matched {made} times in the kit's deck, not {count}")
    # The deck finds its rule files beside itself
    text, made = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{decks}'", text,
                         flags=re.M)
    if made != 1:
        sys.exit("strict_antenna: the kit's deck has no script_dir line")
    with open(out, "w") as handle:
        handle.write(text)


def write_bad(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    activ = layout.layer(1, 0)
    gatpoly = layout.layer(5, 0)
    cont = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)
    # a 0.13 by 1.0 um gate, 0.13 um2
    top.shapes(activ).insert(db.Box(0, 0, 1000, 1000))
    top.shapes(gatpoly).insert(db.Box(435, -500, 565, 2000))
    top.shapes(gatpoly).insert(db.Box(300, 1500, 700, 2000))
    top.shapes(cont).insert(db.Box(420, 1670, 580, 1830))
    # 60 by 60 um of Metal1 on it: a ratio of about 27,700
    top.shapes(metal1).insert(db.Box(340, 1590, 60340, 61590))
    layout.write(path)


def count_markers(report):
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"strict_antenna: {report} has no items section")
    counts = collections.Counter()
    for item in items.findall("item"):
        counts[item.find("category").text.strip("'")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))
    parser.add_argument("--bad", action="store_true", help="judge the bad input instead")
    options = parser.parse_args()

    # KLayout reads the deck's paths from its own folder, so every path is made absolute
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    if options.bad:
        options.gds = os.path.join(options.out, "antenna_bad.gds")
        options.top = "antenna_bad"
        write_bad(options.gds)
    if not options.gds or not options.top:
        sys.exit("strict_antenna: give --gds and --top, or --bad")
    options.gds = os.path.abspath(options.gds)
    if not os.path.isfile(options.gds):
        sys.exit(f"strict_antenna: {options.gds} is missing")
    deck = os.path.join(options.out, "strict_antenna.drc")
    write_deck(options.kit, deck)
    report = os.path.join(options.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(options.out, "antenna.log")
    print(f"strict_antenna: {options.gds}, top {options.top}")
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={options.gds}",
                                  "-rd", f"topcell={options.top}", "-rd", f"report={report}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"strict_antenna: KLayout ended with {status} and no report, see {log}")
    if "Evaluating diode presence" not in open(log).read():
        sys.exit(f"strict_antenna: the deck did not reach its ratio rules, see {log}")
    counts = count_markers(report)
    for rule, count in sorted(counts.items()):
        print(f"strict_antenna: {rule}: {count} markers")
    if counts:
        print(f"strict_antenna: FAIL, {sum(counts.values())} markers in {report}")
        sys.exit(1)
    print("strict_antenna: passed, no marker")


if __name__ == "__main__":
    main()
