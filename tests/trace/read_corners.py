#!/usr/bin/env python3
# Envelope reads on the RTL

import argparse
import itertools
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
BENCH_ERROR = re.compile(r"^\d+ ERROR (.*)$")
MODEL_LINE = re.compile(r"^\s*zone\s+(\d+) amplitude .* seed (\d+): (.*), phase at preamble end ([-+.0-9]+) bit(, .*)?$")
CORNERS = list(itertools.product([0.85, 1.15], [-10.0, 10.0], [-500.0, 500.0], [0.0, 0.25, 0.5, 0.75]))


def say(text):
    print(f"rtl reads: {text}", flush=True)


# Write the read as a case named hangup, then run the bench's hangup test on it
# A read passes only with a clean exit and the bench's PASS line, and a run without exactly one
# verdict did not run.
def read_one(job, options, sources, slots):
    zone, index, seed_set = job
    amplitude, offset, ppm, phase = CORNERS[index]
    seed = seed_set + 1000 * (zone + 1) + index
    slot = slots.get()
    try:
        work = Path(options.work) / f"slot{slot}"
        cases = work / options.cases_path
        cases.mkdir(parents=True, exist_ok=True)
        for name in ("presets.hex", "presets.info.hex"):
            shutil.copy(Path(options.presets) / name, cases / name)
        log_path = Path(options.work) / f"read_{seed}.log"
        started = time.monotonic()
        generate = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--no-check", "--name", "hangup",
                    "--out", str(cases), "--corner", str(zone), str(amplitude), str(offset), str(ppm), str(phase),
                    str(seed)]
        with open(log_path, "w") as log:
            if subprocess.run(generate, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return seed, "not run", "case not written", 0.0
        command = shlex.split(options.simulator) + sources + ["+test=hangup"] + options.plusargs
        if options.trace:
            command.append(f"+trace_file={Path(options.work).resolve() / f'trace_{seed}.txt'}")
        try:
            with open(log_path, "a") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                        timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return seed, "not run", f"time-out after {options.timeout} s", time.monotonic() - started
        seconds = time.monotonic() - started
        lines = log_path.read_text(errors="replace").splitlines()
        verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
        errors = [match.group(1) for match in map(BENCH_ERROR.match, lines) if match]
        if len(verdicts) != 1:
            return seed, "not run", f"exit {status}, {len(verdicts)} verdicts in {log_path}", seconds
        if status != 0 or verdicts[0] != "PASS":
            return seed, "fail", errors[0] if errors else f"exit {status}", seconds
        return seed, "pass", "", seconds
    finally:
        slots.put(slot)


# The model's verdict of every read in the sweep logs
def model_results(folder):
    results = {}
    for path in sorted(Path(folder).glob("*.log")):
        for line in path.read_text(errors="replace").splitlines():
            match = MODEL_LINE.match(line)
            if match:
                results[int(match.group(2))] = ("pass" if match.group(3) == "0 errors" else "fail",
                                                f"{match.group(3)}, phase at bit 1024 {match.group(4)}{match.group(5) or ''}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Read envelope corners on the RTL with the bench's hangup test")
    parser.add_argument("--simulator", required=True, help="simulator command ahead of the sources")
    parser.add_argument("--sources", nargs="+", required=True, help="cell models, RTL and bench files")
    parser.add_argument("--presets", required=True, help="folder with presets.hex and presets.info.hex")
    parser.add_argument("--cases-path", default="tests/cases", help="case folder that the bench reads")
    parser.add_argument("--seed-sets", type=int, nargs="+", default=[])
    parser.add_argument("--reads", type=int, nargs="+", default=[],
                        help="single reads by their own seed, for seed sets that are multiples of 100000")
    parser.add_argument("--zones", type=int, nargs="+", default=list(range(16)))
    parser.add_argument("--corners", type=int, nargs="+", default=list(range(len(CORNERS))))
    parser.add_argument("--model", help="folder of the model's sweep logs of the same seed sets, to compare")
    parser.add_argument("--plusargs", nargs="*", default=["+period_ns=7.5"])
    parser.add_argument("--trace", action="store_true", help="write the loop trace of every read")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a read")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    sources = [str(Path(source).resolve()) for source in options.sources]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        say(f"FAIL: missing sources {' '.join(missing)}")
        return 1
    Path(options.work).mkdir(parents=True, exist_ok=True)
    jobs = [(zone, index, seed_set) for seed_set in options.seed_sets for zone in options.zones
            for index in options.corners]
    jobs += [((seed % 100000) // 1000 - 1, seed % 1000, seed - seed % 100000) for seed in options.reads]
    if not jobs:
        say("FAIL: no reads given")
        return 1
    model = model_results(options.model) if options.model else {}
    if options.model and len(model) < len(jobs):
        say(f"FAIL: the model's logs in {options.model} hold {len(model)} reads, {len(jobs)} needed")
        return 1
    say(f"{len(jobs)} reads, {options.jobs} at a time, logs in {options.work}")

    # Run the reads, each in its own folder slot
    import queue
    slots = queue.Queue()
    for slot in range(options.jobs):
        slots.put(slot)
    results = {}
    started = time.monotonic()
    with ThreadPoolExecutor(options.jobs) as pool:
        for done, (seed, verdict, detail, seconds) in enumerate(
                pool.map(lambda job: read_one(job, options, sources, slots), jobs), 1):
            results[seed] = (verdict, detail)
            if verdict != "pass":
                say(f"seed {seed}: {verdict}, {detail}")
            if done % 64 == 0:
                say(f"{done} of {len(jobs)} reads ({time.monotonic() - started:.0f} s)")

    # Summarize by zone and list the reads where the model and the RTL differ
    failed = {zone: 0 for zone in sorted({job[0] for job in jobs})}
    not_run = 0
    differences = []
    for zone, index, seed_set in jobs:
        seed = seed_set + 1000 * (zone + 1) + index
        verdict, detail = results[seed]
        failed[zone] += verdict == "fail"
        not_run += verdict == "not run"
        if seed in model and model[seed][0] != verdict:
            amplitude, offset, ppm, phase = CORNERS[index]
            differences.append(f"seed {seed}: zone {zone}, amplitude {amplitude:.2f}, offset {offset:+.0f} LSB, "
                               f"{ppm:+.0f} ppm, phase {phase:.2f} bit: RTL {verdict}"
                               + (f" ({detail})" if detail else "") + f", model {model[seed][0]} ({model[seed][1]})")
    say("failed reads by zone: " + ", ".join(f"{zone}: {count}" for zone, count in failed.items()))
    for line in differences:
        say(f"differs: {line}")
    total = sum(failed.values())
    say(f"{total} of {len(jobs)} reads failed on the RTL, {not_run} not run"
        + (f", {len(differences)} differ from the model" if options.model else "")
        + f" ({time.monotonic() - started:.0f} s)")
    return 0 if total == 0 and not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
