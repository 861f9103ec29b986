#!/usr/bin/env python3
# Read start phase sweep

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
READ_LINE = re.compile(r"^READ ")
READ_ERRORS = re.compile(
    r"^READ (?P<read>\d+): (?P<errors>\d+) bits in error"
    r"(?:, no decoded bits line up with the sent bits"
    r"| from sent bit -?\d+ to \d+(?:, first at (?P<first>\d+))?)$"
)
BENCH_ERROR = re.compile(r"^\d+ ERROR (.*)$")


def say(text):
    print(f"read phases: {text}", flush=True)


def parse_delays(text):
    start, _, rest = text.partition(":")
    stop, _, step = rest.partition(":")
    start, stop, step = int(start), int(stop or start), int(step or 1000)
    if start < 0 or stop < start or step <= 0:
        raise ValueError(f"delay range {text} is empty or negative")
    return list(range(start, stop + 1, step))


def parse_tests(words):
    tests = {}
    for word in words:
        name, *counts = word.split(":")
        reads = int(counts[0]) if counts else 1
        checked = int(counts[1]) if len(counts) > 1 else reads
        tests[name] = (reads, checked)
    return tests


def nanoseconds(delay):
    return f"{delay / 1000:g}"


# Run one test at one delay and judge its log
# A run passes only with a clean exit, the bench's PASS line and every read counted without a bit in
# error. A run whose verdict or counts are missing or can't be read did not run.
def run_one(test, delay, read_counts, options, root, work):
    reads, checked = read_counts
    log_path = work / f"{test}_{delay}.log"
    command = shlex.split(options.simulator) + options.sources + [f"+test={test}", f"+read_delay_ps={delay}"] \
        + options.plusargs
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return "not run", None, f"time-out after {options.timeout} s", time.monotonic() - started
    except OSError as error:
        return "not run", None, f"simulator did not start: {error}", time.monotonic() - started
    seconds = time.monotonic() - started

    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    read_lines = [line for line in lines if READ_LINE.match(line)]
    counts = [READ_ERRORS.match(line) for line in read_lines]
    bench_errors = [match.group(1) for match in map(BENCH_ERROR.match, lines) if match]
    if len(verdicts) != 1:
        return "not run", None, f"exit {status}, {len(verdicts)} bench verdicts in {log_path}", seconds
    if not all(counts):
        return "not run", None, f"unread count line '{read_lines[counts.index(None)]}' in {log_path}", seconds
    if len(counts) != reads:
        return "not run", None, f"exit {status}, {len(counts)} of {reads} reads counted in {log_path}", seconds

    # Judge only the sector reads
    # A test may end with reads that the bench sets up to go wrong on purpose (the acquire run's
    # read toward a wrong AGC target), and whose bits it doesn't check.
    counts = counts[:checked]
    errors = sum(int(match.group("errors")) for match in counts)
    firsts = [f"read {match.group('read')} at {match.group('first')}" for match in counts if match.group("first")]
    detail = f"{errors} bits in error"
    if firsts:
        detail += ", first " + ", ".join(firsts)
    if status != 0 or verdicts[0] != "PASS" or errors > 0:
        if bench_errors:
            detail += f", {bench_errors[0]}"
        elif status != 0:
            detail += f", exit {status}"
        return "fail", errors, detail, seconds
    return "pass", errors, detail, seconds


# Join delays of one outcome into ranges, in nanoseconds
def ranges(delays, step):
    spans = []
    for delay in delays:
        if spans and delay - spans[-1][1] == step:
            spans[-1][1] = delay
        else:
            spans.append([delay, delay])
    return ", ".join(nanoseconds(low) if low == high else f"{nanoseconds(low)}-{nanoseconds(high)}"
                     for low, high in spans) or "none"


def main():
    parser = argparse.ArgumentParser(description="Run bench tests at a range of read start delays")
    parser.add_argument("--simulator", required=True, help="simulator command ahead of the sources")
    parser.add_argument("--sources", nargs="+", required=True, help="cell models, RTL and bench files")
    parser.add_argument("--tests", nargs="+", default=["workload:1", "acquire:5:4", "longread:1"],
                        help="tests with the number of reads each makes, and optionally how many of the first are sector reads to judge, as acquire:5:4")
    parser.add_argument("--delays", default="0:59000:1000", help="start:stop:step in ps, stop included")
    parser.add_argument("--plusargs", nargs="*", default=["+period_ns=7.5"])
    parser.add_argument("--cases", help="case folder in place of tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--work", required=True, help="folder for the logs")
    options = parser.parse_args()

    try:
        delays = parse_delays(options.delays)
        tests = parse_tests(options.tests)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    missing = [source for source in options.sources if not Path(source).is_file()]
    if missing:
        say(f"FAIL: missing sources {' '.join(missing)}")
        return 1
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*.log"):
        old.unlink()

    # Run from a folder whose tests/cases is the given case folder
    # The bench opens its cases by a relative path, so a case folder other than the repository's
    # needs a run folder of its own, and every source is then given by its full path.
    root = Path.cwd()
    if options.cases:
        if not Path(options.cases, "presets.hex").is_file():
            say(f"FAIL: {options.cases} holds no presets.hex")
            return 1
        root = work / "root"
        (root / "tests").mkdir(parents=True, exist_ok=True)
        link = root / "tests" / "cases"
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(Path(options.cases).resolve())
    options.sources = [str(Path(source).resolve()) for source in options.sources]

    step = delays[1] - delays[0] if len(delays) > 1 else 1000
    say(f"{len(tests)} tests at {len(delays)} delays from {nanoseconds(delays[0])} to {nanoseconds(delays[-1])} ns, "
        f"{options.jobs} at a time, logs in {work}")
    started = time.monotonic()
    results = {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = {(test, delay): pool.submit(run_one, test, delay, reads, options, root, work)
                for test, reads in tests.items() for delay in delays}
        for test in tests:
            for delay in delays:
                outcome, errors, detail, seconds = runs[test, delay].result()
                results[test, delay] = (outcome, errors, detail)
                print(f"{test} {nanoseconds(delay)} ns: {outcome}, {detail} ({seconds:.0f} s)", flush=True)
    elapsed = time.monotonic() - started

    with open(work / "summary.txt", "w") as summary:
        for (test, delay), (outcome, _, detail) in results.items():
            summary.write(f"{test} {delay} ps {outcome}: {detail}\n")

    # Print the table by test
    say(f"{len(results)} runs in {elapsed:.0f} s")
    header = f"{'test':<10} {'runs':>5} {'pass':>5} {'fail':>5} {'not run':>8}  failing delays (ns)"
    print(header)
    print("-" * len(header))
    for test in tests:
        outcomes = [results[test, delay][0] for delay in delays]
        failing = [delay for delay in delays if results[test, delay][0] == "fail"]
        print(f"{test:<10} {len(delays):>5} {outcomes.count('pass'):>5} {outcomes.count('fail'):>5} "
              f"{outcomes.count('not run'):>8}  {ranges(failing, step)}")
    unread = [f"{test} {nanoseconds(delay)}" for (test, delay), result in results.items() if result[0] == "not run"]
    if unread:
        say(f"not run or unread: {', '.join(unread)}")
    if any(result[0] != "pass" for result in results.values()):
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
