"""Print the worst setup and hold slack of each mode and corner from two sign-off reports, as a table.

Reads the slack check's items (setup and output_setup, hold and output_hold) of each report.json, and
prints an reStructuredText list-table with the worst of each kind, before and after. Exit 1 when a report
has no slack check or an item can't be read.
"""

import argparse
import json
import re
import sys


def worst(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"slack_table: {report_path} has no slack items")
    table = {}
    for item in check["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "output_setup", "hold", "output_hold"):
            continue
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: can't read {item['name']} in {report_path}: {item['text']}")
        side = "setup" if kind.endswith("setup") else "hold"
        key = (mode, corner, side)
        table[key] = min(table.get(key, float("inf")), float(match.group(1)))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, after = worst(args.before), worst(args.after)
    if set(before) != set(after):
        sys.exit("slack_table: the reports time different modes or corners")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("Mode", "Corner", "Setup before (ns)", "Setup after (ns)", "Hold before (ns)", "Hold after (ns)"):
        print(f"   {'* -' if cell == 'Mode' else '  -'} {cell}")
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in before}):
        values = [before[(mode, corner, "setup")], after[(mode, corner, "setup")],
                  before[(mode, corner, "hold")], after[(mode, corner, "hold")]]
        print(f"   * - {mode}")
        print(f"     - {corner}")
        for value in values:
            print(f"     - {value:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
