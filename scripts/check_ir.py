#!/usr/bin/env python3
# Static drop at the scaled peak

import argparse
import json
import re
import sys
from pathlib import Path


def say(text):
    print(f"ir: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Each rail's static drop scaled from the workload to the peak")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--scale", type=float, default=1.25, help="peak current over the workload's")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop limit at the peak, in % of the supply")
    options = parser.parse_args()

    path = Path(options.report)
    if not path.is_file():
        say(f"FAIL: {path} is missing")
        return 1
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        say(f"FAIL: the sign-off's ir check has no result in {path}")
        return 1

    # Read each rail's drop from the check's items
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            say(f"FAIL: unread item {name}: {item.get('text')}")
            return 1
        rails[name.split("/", 1)[1]] = float(match.group(1))
    if not rails:
        say(f"FAIL: no rail's drop in {path}")
        return 1

    say(f"drop scaled by {options.scale} from the workload's current ({path})")
    say(f"{'rail':6} {'workload %':>11} {'peak %':>8} {'limit %':>8}")
    over = []
    for rail, drop in sorted(rails.items()):
        peak = drop * options.scale
        say(f"{rail:6} {drop:11.4f} {peak:8.4f} {options.limit_pct:8.2f}")
        if peak > options.limit_pct:
            over.append(rail)
    if over:
        say(f"FAIL: {', '.join(over)} above {options.limit_pct:g}% at {options.scale} times the current")
        return 1
    say(f"PASS: every rail within {options.limit_pct:g}% at {options.scale} times the current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
