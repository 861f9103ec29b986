#!/usr/bin/env python3
# Long reads from random start states

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
ERRORS = re.compile(
    r"^longread: (?P<errors>\d+) bits in error"
    r"(?:, no decoded bits line up"
    r"| from sent bit -?\d+ to \d+(?:, first at (?P<first>\d+), slip (?P<slip>-?\d+|unknown))?)"
)
BENCH_ERROR = re.compile(r"^\d+ (ERROR .*)$")


def say(text):
    print(f"start states: {text}", flush=True)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds.extend(range(int(low), int(high or low) + 1))
    if not seeds or len(set(seeds)) != len(seeds):
        raise ValueError(f"seed list {text} is empty or repeats a seed")
    return seeds


# Run one start and judge its log
# A start is clean only with a clean exit, a passing bench and no bit in error. Anything that
# can't be read as one of the three outcomes is a run that did not run.
def run_start(seed, options, work):
    log_path = work / f"start_{seed}.log"
    command = shlex.split(options.simulator.replace("{seed}", str(seed))) + options.sources + options.plusargs
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return seed, "not run", f"time-out after {options.timeout} s", time.monotonic() - started
    except OSError as error:
        return seed, "not run", f"simulator did not start: {error}", time.monotonic() - started
    seconds = time.monotonic() - started

    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    counts = [match for match in map(ERRORS.match, lines) if match]
    bench_errors = [match.group(1) for match in map(BENCH_ERROR.match, lines) if match]
    if len(verdicts) != 1:
        return seed, "not run", f"exit {status}, {len(verdicts)} bench verdicts in {log_path}", seconds
    if len(counts) != 1:
        return seed, "not run", f"exit {status}, no bit error count in {log_path}", seconds

    errors = int(counts[0].group("errors"))
    first = counts[0].group("first")
    slip = counts[0].group("slip")
    if errors > 0:
        if first is None:
            return seed, "slip", f"{errors} bits in error, no decoded bits line up with the sent bits", seconds
        if slip == "unknown":
            detail = f"{errors} bits in error, first at sent bit {first}, no realignment within 3 bits"
            return seed, "slip", detail, seconds
        if int(slip) != 0:
            return seed, "slip", f"{errors} bits in error, first at sent bit {first}, slip {int(slip):+d}", seconds
        return seed, "bit errors", f"{errors} bits in error, first at sent bit {first}, no slip", seconds
    if status != 0 or verdicts[0] != "PASS":
        detail = bench_errors[0] if bench_errors else f"exit {status}, bench {verdicts[0]}"
        return seed, "fail", f"0 bits in error, {detail}", seconds
    return seed, "pass", "0 bits in error", seconds


def main():
    parser = argparse.ArgumentParser(description="Run the long read from random start states")
    parser.add_argument("--simulator", required=True, help="simulator command; {seed} stands for the start state")
    parser.add_argument("--sources", nargs="+", required=True, help="cell models, RTL and bench files")
    parser.add_argument("--plusargs", nargs="*", default=["+test=longread", "+period_ns=7.5"])
    parser.add_argument("--seeds", default="1-200", help="start states, as 1-200 or 1,4,9-12")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--work", required=True, help="folder for the logs")
    options = parser.parse_args()

    try:
        seeds = parse_seeds(options.seeds)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    missing = [source for source in options.sources if not Path(source).is_file()]
    if missing:
        say(f"FAIL: missing sources {' '.join(missing)}")
        return 1
    if "{seed}" not in options.simulator:
        say("FAIL: the simulator command has no place for the start state")
        return 1
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("start_*.log"):
        old.unlink()

    say(f"{len(seeds)} starts, seeds {options.seeds}, {options.jobs} at a time, logs in {work}")
    started = time.monotonic()
    results = {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = [pool.submit(run_start, seed, options, work) for seed in seeds]
        for run in as_completed(runs):
            seed, outcome, detail, seconds = run.result()
            results[seed] = (outcome, detail, seconds)
            print(f"start {seed}: {outcome}, {detail} ({seconds:.0f} s)", flush=True)
    elapsed = time.monotonic() - started

    # Write the table in seed order
    with open(work / "summary.txt", "w") as summary:
        for seed in seeds:
            outcome, detail, seconds = results[seed]
            summary.write(f"{seed} {outcome}: {detail}\n")

    tally = {name: sum(1 for outcome, _, _ in results.values() if outcome == name)
             for name in ("pass", "slip", "bit errors", "fail", "not run")}
    say(f"{len(seeds)} starts in {elapsed:.0f} s: {tally['pass']} clean, {tally['slip']} slipped, "
        f"{tally['bit errors']} with bit errors but no slip, {tally['fail']} failed otherwise, "
        f"{tally['not run']} not run or unread")
    for name in ("slip", "bit errors", "fail", "not run"):
        listed = [str(seed) for seed in seeds if results[seed][0] == name]
        if listed:
            say(f"{name}: seeds {' '.join(listed)}")
    if tally["pass"] != len(seeds):
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
