#!/usr/bin/env python3
# Unit equivalence of a changed RTL copy
# The golden is gatesyn's reference of the committed RTL, the candidate a gatesyn netlist of the
# changed copy. eqcheck runs in mode replace from the named reset with registers free, so each run
# of the candidate must be one of the golden's. Exit 0 is a proof, 1 a difference, 2 no answer
# within the budget, 3 a run that could not be judged.

import argparse
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_slow_1p08V_125C.lib")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Prove a changed unit equal to the committed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="the folder of the run, emptied first")
    parser.add_argument("--golden", required=True, help="file list of the committed RTL")
    parser.add_argument("--candidate", required=True, help="file list of the changed RTL")
    parser.add_argument("--macro", action="append", default=[], help="a kit macro, kept as a box")
    parser.add_argument("--blackbox", action="append", default=[], help="a module kept as a box")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="NAME=LEVEL")
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s of the unit")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # Empty the work folder
    # eqcheck refuses a path through a symbolic link, and its inputs must lie one folder below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "inputs")
    subprocess.run(["rm", "-rf", work], check=True)
    os.makedirs(inputs)
    libraries = [os.path.realpath(CELLS)] + [os.path.realpath(MACRO_LIBERTY.format(name)) for name in options.macro]
    for library in libraries:
        if not os.path.isfile(library):
            print(f"unit equivalence: {library} is missing")
            return 3
    library_options = [word for library in libraries for word in ("--lib", library)]
    box_options = [word for name in options.blackbox for word in ("--blackbox", name)]
    threads = str(options.threads)

    # Write the committed RTL as the reference
    print(f"unit equivalence: reference of {options.top} from {options.golden}")
    status = run(["gatesyn", "ref", "--top", options.top] + library_options + box_options
                 + ["--all-boxes", "--threads", threads, "--findings", os.path.join(work, "golden.findings"),
                    "-o", os.path.join(inputs, "golden.v")] + read_list(options.golden),
                 os.path.join(work, "golden.log"))
    if status != 0:
        print(f"unit equivalence: the reference failed, see {work}/golden.log")
        return 3

    # Synthesize the changed copy with its inner stages
    # Registers keep their names and polarity, and the clock gates stay as instantiated.
    print(f"unit equivalence: synthesis of {options.top} from {options.candidate}")
    status = run(["gatesyn", "--top", options.top] + library_options
                 + [word for lef in LEFS for word in ("--lef", lef)] + box_options
                 + ["--dont-use", "sg13g2_slgcp_1", "--dont-use", "sg13g2_lgcp_1",
                    "--keep-macros", "--same-polarity", "--registers", "keep", "--period", "7500", "--threads", threads,
                    "--stages", os.path.join(inputs, "stages"), "-o", os.path.join(inputs, "candidate.v")]
                 + read_list(options.candidate),
                 os.path.join(work, "candidate.log"))
    if status != 0:
        print(f"unit equivalence: synthesis failed, see {work}/candidate.log")
        return 3

    # Write the job
    # With several clocks the pulse guard is off, so glitches and crossings are not judged here.
    resets = ", ".join(f"{name}: {level}" for name, level in (reset.split("=") for reset in options.reset))
    clocks = ", ".join(f"'{clock}'" for clock in options.clock)
    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = [
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"reset: {{{resets}}}",
        "reset_cycles: 2",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
    ]
    if len(options.clock) > 1:
        job.append("control_rule: off")
    job += [
        "hints: ['inputs/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: detail.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the check in the real folder
    print(f"unit equivalence: {options.top}, budget {options.wall} s")
    start = time.time()
    log = os.path.join(work, "check.log")
    with open(log, "w") as handle:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = round(time.time() - start)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if re.search(r"Verdict|Found difference for|suspect:|without partner", line):
            print("    " + re.sub(r"^.*\[eqcheck\] ", "", line))
    verdict = re.search(r"Verdict: ([A-Z-]+)", text)
    verdict = verdict.group(1) if verdict else "none"

    # Judge the exit and the verdict together
    if status == 0 and verdict == "EQUIVALENT":
        print(f"unit equivalence: {options.top} PROVED equal in {seconds} s, see {log}")
        return 0
    if status == 1 and verdict == "NOT-EQUIVALENT":
        print(f"unit equivalence: {options.top} DIFFERS, found in {seconds} s, see {log}")
        return 1
    if status == 2:
        print(f"unit equivalence: {options.top} UNDECIDED after {seconds} s of {options.wall}, see {log}")
        return 2
    print(f"unit equivalence: {options.top} not judged (exit {status}, verdict {verdict}), see {log}")
    return 3


if __name__ == "__main__":
    sys.exit(main())
