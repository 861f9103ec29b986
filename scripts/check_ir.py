#!/usr/bin/env python3
# Static drop at the scaled peak

import argparse
import json
import re
import sys
from pathlib import Path


def say(text):
    print(f"ir: {text}", flush=True)


class CheckError(Exception):
    pass


def read_drops(report_path):
    """Each rail's drop in % of the supply, from the sign-off's ir check."""
    path = Path(report_path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise CheckError(f"the sign-off's ir check has no result in {path}")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            raise CheckError(f"unread item {name}: {item.get('text')}")
        rails[name.split("/", 1)[1]] = float(match.group(1))
    if not rails:
        raise CheckError(f"no rail's drop in {path}")
    return rails


def main():
    parser = argparse.ArgumentParser(description="Each rail's static drop scaled from the workload to the peak")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--scale", type=float, default=1.25, help="peak current over the workload's")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop limit at the peak, in % of the supply")
    options = parser.parse_args()

    path = Path(options.report)
    try:
        rails = read_drops(path)
    except CheckError as error:
        say(f"FAIL: {error}")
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
