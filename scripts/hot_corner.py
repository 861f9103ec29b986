#!/usr/bin/env python3
# Hot leakage on the fast corner's current

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_power  # noqa: E402


class CheckError(Exception):
    pass


def say(text):
    print(f"hot: {text}", file=sys.stderr, flush=True)


def read_json(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} is not JSON: {error}")


def read_leakage(path):
    """Hot leakage of the standard cells and of everything on VDD, and the fast libraries' own, in mW."""
    data = read_json(path, "the hot leakage report")
    try:
        groups = {group["group"]: group for group in data["groups"]}
        cells_hot = float(groups["standard cells"]["estimate_mw"])
        cells_fast = float(groups["standard cells"]["liberty_mw"]["fast_1p32V_m40C"])
        total_hot = float(data["total_mw"])
        total_fast = sum(float(group["liberty_mw"][
            "fast_1p32V_m40C"]) for group in data["groups"])
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path} lacks a figure: {error}")
    if not data.get("estimate"):
        raise CheckError(f"{path} does not say that its total is an estimate")
    return cells_hot, cells_fast, total_hot, total_fast


def main():
    parser = argparse.ArgumentParser(description="Add the hot leakage bound to the fast corner's power")
    parser.add_argument("--report", required=True, help="report.json of the worst-corner sign-off run")
    parser.add_argument("--leakage", required=True, help="hot_leakage.json of make hot-leakage")
    parser.add_argument("--peak", type=float, default=1.25, help="peak current over the workload's")
    parser.add_argument("--glitch", help="glitch_power.json of make check-glitch-power; adds its share of the core's power")
    parser.add_argument("--idle-report", help="idle power report at the fast corner; judge the idle share")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    options = parser.parse_args()

    try:
        cells_hot, cells_fast, total_hot, total_fast = read_leakage(options.leakage)
        read_cells, total, macros, pads, _ = check_power.signoff_read_power(options.report)
        core = read_cells + macros
        say(f"fast corner's read: {read_cells:.2f} mW in standard cells, {macros:.2f} mW in memories")
        say(f"leakage on VDD: {total_fast:.4f} mW in the fast libraries, {total_hot:.3f} mW bound at 125 C (estimate)")

        if options.idle_report:
            groups, _ = check_power.read_idle_report(options.idle_report)
            idle_cells = sum(groups[name] for name in check_power.CELL_GROUPS)
            idle_hot = idle_cells - cells_fast + cells_hot
            read_hot = read_cells - cells_fast + cells_hot
            share = idle_hot / read_hot * 100
            say(f"standard cells: idle {idle_cells:.2f} mW, read {read_cells:.2f} mW at the fast corner; "
                f"{idle_hot:.2f} and {read_hot:.2f} mW with the hot leakage")
            if share > options.idle_limit_pct:
                say(f"FAIL: idle standard-cell power is {share:.1f}% of the read's with the hot leakage, "
                    f"above {options.idle_limit_pct:g}%")
                return 1
            say(f"PASS: idle standard-cell power is {share:.1f}% of the read's with the hot leakage (estimate), "
                f"within {options.idle_limit_pct:g}%")
            return 0

        glitch = 0.0
        if options.glitch:
            data = read_json(options.glitch, "the glitch power report")
            try:
                share = float(data["core_share_pct"]) / 100
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(f"{options.glitch} lacks the core's glitch share: {error}")
            glitch = core * share
            say(f"glitch power: {share * 100:.1f}% of the core's read power, {glitch:.2f} mW here (estimate)")
        scale = options.peak * (core - total_fast + total_hot + glitch) / core
        added = "hot leakage and glitch power" if options.glitch else "hot leakage"
        say(f"core current with the {added} is {scale / options.peak:.4f} times the fast run's, "
            f"so the peak is {scale:.4f} times it")
        print(f"{scale:.4f}")
    except (CheckError, check_power.CheckError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
