#!/usr/bin/env python3
# Pad pair faults

import argparse
import glob
import re
import sys
from collections import defaultdict

import klayout.rdb as rdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--gap", type=int, default=1)
    arguments = parser.parse_args()

    spans = []
    with open(arguments.pairs) as handle:
        for line in handle:
            match = re.match(r"pad_pairs: (\S+) gap (\d+) um at x (\d+) to (\d+)", line)
            if match:
                spans.append((match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))))
    databases = glob.glob(f"{arguments.reports}/*.lyrdb")
    if not spans or not databases:
        print(f"pad_pair_faults: {len(spans)} pairs and {len(databases)} DRC reports, nothing to judge")
        return 1

    # Count the markers of each rule inside each pair's span
    faults = defaultdict(lambda: defaultdict(int))
    for path in databases:
        database = rdb.ReportDatabase("")
        database.load(path)
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    numbers = re.findall(r"-?\d+(?:\.\d+)?", value.to_s())
                    if not numbers:
                        print(f"pad_pair_faults: unread marker {value.to_s()[:60]}")
                        return 1
                    x = float(numbers[0])
                    span = next((span for span in spans if span[2] <= x < span[3]), None)
                    key = (span[0], span[1]) if span else ("outside", 0)
                    faults[key][category.name()] += 1

    for name, gap, _, _ in spans:
        rules = faults.get((name, gap), {})
        found = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "clean"
        print(f"pad_pair_faults: {name:18s} gap {gap} um  {found}")
    if ("outside", 0) in faults:
        print(f"pad_pair_faults: markers outside every pair: {dict(faults[('outside', 0)])}")
    judged = [name for name, gap, _, _ in spans if gap == arguments.gap]
    faulty = [name for name in judged if faults.get((name, arguments.gap))]
    print(f"pad_pair_faults: {len(faulty)} of {len(judged)} pairs {arguments.gap} um apart show faults")
    return 1 if faulty or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
