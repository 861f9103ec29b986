#!/usr/bin/env python3
# Bench runs and mutants of the changed copy

import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

FIRST_RUN = "test=acquire"
LABEL = "eco bench"


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def run_names(design):
    return [argument.replace("+", "").replace(" ", ",") for argument in design["bench"]["plusargs"]]


# Run one bench test on a source folder and judge its log
# A run passes only with exit 0, exactly one bench verdict, which is PASS, and no error line. The
# acquire run must also print the probe's PASS line. A run that times out, does not start or prints
# no verdict did not run.
def run_one(name, sources, options, log_path):
    plusargs = ["+" + word for word in name.split(",")] + ["+period_ns=7.5"]
    command = shlex.split(options.simulator) + options.models + sources + plusargs
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return "not run", f"time-out after {options.timeout} s", time.monotonic() - started
    except OSError as error:
        return "not run", f"simulator did not start: {error}", time.monotonic() - started
    seconds = time.monotonic() - started

    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if " ERROR " in line or line.startswith("ERROR") or "%Error" in line]
    if len(verdicts) != 1:
        return "not run", f"exit {status}, {len(verdicts)} bench verdicts in {log_path}", seconds
    if name == FIRST_RUN and not any(line.startswith("HALF MOVES ") for line in lines):
        return "not run", f"exit {status}, no line of the half-move probe in {log_path}", seconds
    if status != 0 or verdicts[0] != "BENCH PASS" or errors:
        detail = errors[0].strip() if errors else verdicts[0]
        return "fail", f"exit {status}, {len(errors)} error lines, first: {detail}", seconds
    return "pass", "", seconds


# Map the design's file list onto a copy of the source folder
def copy_sources(design, prefix, folder, probe):
    files = design["files"] + design["bench"]["files"] + [probe]
    mapped = []
    for name in files:
        if not name.startswith(prefix + "/"):
            raise ValueError(f"{name} is not inside {prefix}")
        mapped.append(str(Path(folder) / name[len(prefix) + 1:]))
    missing = [name for name in mapped if not Path(name).is_file()]
    if missing:
        raise ValueError(f"missing sources {' '.join(missing)}")
    return mapped


# Run the tests in order until one fails, or all of them
def run_tests(label, names, sources, options, work, stop_on_fail):
    results = []
    for name in names:
        outcome, detail, seconds = run_one(name, sources, options, work / f"{name}.log")
        print(f"{label} {name}: {outcome}{', ' + detail if detail else ''} ({seconds:.1f} s)", flush=True)
        results.append((name, outcome))
        if stop_on_fail and outcome != "pass":
            break
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the changed copy's bench with the half-move probe, and its mutants")
    parser.add_argument("--simulator", required=True, help="simulator command ahead of the sources")
    parser.add_argument("--models", nargs="*", default=[], help="cell, pad and memory models")
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--source", required=True, help="the patched copy that the design's file list names")
    parser.add_argument("--probe", required=True, help="the probe file inside the copy")
    parser.add_argument("--runs", nargs="*", help="runs to make, by name (test=acquire); all by default")
    parser.add_argument("--mutants", nargs="*", default=[], help="one-line patches to apply to copies")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("--label", default="eco bench", help="name at the start of each summary line")
    options = parser.parse_args()
    global LABEL
    LABEL = options.label

    design = json.loads(Path(options.design).read_text())
    names = run_names(design)
    if options.runs:
        unknown = [name for name in options.runs if name not in names]
        if unknown:
            say(f"FAIL: runs {' '.join(unknown)} are not in {options.design}")
            return 1
        names = [name for name in names if name in options.runs]
    if FIRST_RUN in names:
        names.remove(FIRST_RUN)
        names.insert(0, FIRST_RUN)
    prefix = options.source.rstrip("/")
    work = Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    (work / "clean").mkdir(parents=True)

    # Run the copy as it is
    try:
        sources = copy_sources(design, prefix, prefix, options.probe)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(names)} runs on {prefix}, logs in {work}")
    clean = run_tests("clean", names, sources, options, work / "clean", False)
    failing = [name for name, outcome in clean if outcome != "pass"]
    if failing:
        say(f"FAIL: the copy fails or does not run {' '.join(failing)}")
        return 1
    if not options.mutants:
        say("PASS")
        return 0

    # Apply each mutant to a fresh copy and run until a test catches it
    verdicts = []
    for patch in options.mutants:
        name = Path(patch).stem
        folder = work / name
        shutil.copytree(prefix, folder / "src", ignore=shutil.ignore_patterns("patched", "patch.log"))
        applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
                                  "-d", str(folder / "src"), "-i", str(Path(patch).resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            say(f"mutant {name}: does not apply: {applied.stdout.strip()}")
            verdicts.append((name, "not run"))
            continue
        lines = [line for line in Path(patch).read_text().splitlines()
                 if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        say(f"mutant {name}: {' / '.join(line.strip() for line in lines)}")
        results = run_tests(f"mutant {name}", names, copy_sources(design, prefix, folder / "src", options.probe),
                            options, folder, True)
        caught = [run for run, outcome in results if outcome == "fail"]
        unrun = [run for run, outcome in results if outcome == "not run"]
        verdict = "caught" if caught else "not run" if unrun else "survived"
        where = f" by {caught[0]}" if caught else f" at {unrun[0]}" if unrun else ""
        say(f"mutant {name}: {verdict}{where}")
        verdicts.append((name, verdict))

    count = {verdict: sum(1 for _, outcome in verdicts if outcome == verdict) for verdict in ("caught", "survived", "not run")}
    say(f"{count['caught']} of {len(verdicts)} mutants caught, {count['survived']} survived, {count['not run']} not run")
    if count["caught"] != len(verdicts):
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
