#!/usr/bin/env python3
# Glitch power of the sustained read

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_power import CheckError, read_idle_report

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
CORE_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
RUNS = ("zero", "sdf")
RUN_NAMES = {"zero": "no delays", "sdf": "SDF delays"}
# Allow unknown values up to this share of the changes, because a few cell pins go unknown for a
# moment in either run, though none of the design's nets does
UNKNOWN_SHARE = 1e-3

# The dump stops at the window's end while the bench runs on to its own verdict
WINDOW_MODULE = """`timescale 1ns / 1ps
module glitch_window;
  holmium_rdc_tb bench ();
  real from_ns, to_ns;
  string file;
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      void'($value$plusargs("dump_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(2, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("FIGURE dump_end_ns %0.3f", $realtime);
    end
  end
endmodule
"""


def say(text):
    print(f"glitch: {text}", flush=True)


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)


# Activity window of the sign-off

def signoff_window(report_path):
    report = json.loads(need(report_path, "the sign-off report").read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise CheckError(f"the sign-off's power check did not pass in {report_path}")
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise CheckError(f"{report_path} gives no activity window in its power notes")


def slice_of(window, cycles, period_ns):
    length = cycles * period_ns
    if length > window[1] - window[0]:
        raise CheckError(f"{cycles} cycles do not fit in the read, {window[0]:.0f} to {window[1]:.0f} ns")
    start = window[0] + round((window[1] - window[0] - length) / 2 / period_ns) * period_ns
    return start, start + length


# Simulation of both runs side by side

def simulate(commands, work, plusargs):
    started = time.time()
    jobs = {}
    for run, command in commands.items():
        log = open(work / f"{run}.log", "w")
        jobs[run] = (subprocess.Popen(command + plusargs[run], stdout=log, stderr=subprocess.STDOUT), log)
    figures = {}
    failures = []
    for run, (job, log) in jobs.items():
        status = job.wait()
        log.close()
        text = (work / f"{run}.log").read_text(errors="replace")
        figures[run] = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)", text, re.M)}
        passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and "BENCH FAIL" not in text
        say(f"{RUN_NAMES[run]}: bench {'passed' if passed else 'FAILED'} (exit {status}), "
            f"{time.time() - started:.0f} s, log {work / f'{run}.log'}")
        if not passed:
            failures.append(RUN_NAMES[run])
    if failures:
        raise CheckError(f"the bench failed with {' and '.join(failures)}")
    return figures


def close_dump(vcd, end_ns):
    """Cut the dump at its $dumpoff, so that the analysis ends the window there."""
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"no dump in {vcd}")
    size = vcd.stat().st_size
    tail = 64 << 20
    with open(vcd, "rb+") as dump:
        dump.seek(max(0, size - tail))
        block = dump.read()
        marker = block.rfind(b"$dumpoff")
        if marker < 0:
            raise CheckError(f"{vcd} does not end in a $dumpoff")
        stamps = re.findall(rb"^#(\d+)", block[:marker], re.M)
        if not stamps or abs(int(stamps[-1]) / 1e3 - end_ns) > 1e-3:
            raise CheckError(f"{vcd} stops at {int(stamps[-1]) / 1e3 if stamps else 0:.3f} ns, "
                             f"not at the window's end, {end_ns:.3f} ns")
        dump.truncate(max(0, size - tail) + marker)


def count_dump(vcd):
    """Count time steps, value changes and unknown values after the header."""
    steps = changes = unknown = 0
    inside = False
    with open(vcd, "rb") as dump:
        for line in dump:
            if not inside:
                inside = line.startswith(b"$enddefinitions")
                continue
            first = line[:1]
            if first == b"#":
                steps += 1
            elif first in b"01xzXZ" and first:
                changes += 1
                unknown += first in b"xXzZ"
            elif first == b"b":
                changes += 1
                unknown += b"x" in line or b"X" in line
    return {"steps": steps, "changes": changes, "unknown": unknown}


# Power of each window at the fast corner

def start_analysis(options, work, vcds):
    jobs = {}
    for run, vcd in vcds.items():
        script = work / f"{run}_power.tcl"
        lines = [f"read_liberty {lib}" for lib in options.libs]
        lines += [f"read_verilog {options.netlist}",
                  f"link_design {options.top}",
                  f"read_spef {options.spef}",
                  "set ::clock_tree_built 1"]
        lines += [f"source {sdc}" for sdc in options.sdc]
        lines += ["foreach clock [all_clocks] { set_propagated_clock $clock }",
                  f"read_vcd -scope glitch_window/bench/dut {vcd}",
                  "report_power -digits 5",
                  "report_activity_annotation"]
        script.write_text("\n".join(lines) + "\n")
        log = open(work / f"{run}_power.rpt", "w")
        jobs[run] = (subprocess.Popen(shlex.split(options.sta) + [str(script)], stdout=log,
                                      stderr=subprocess.STDOUT), log)
    return jobs


def finish_analysis(jobs, work, started):
    for run, (job, log) in jobs.items():
        status = job.wait()
        log.close()
        if status != 0:
            raise CheckError(f"the power analysis of {RUN_NAMES[run]} failed (exit {status}), "
                             f"see {work / f'{run}_power.rpt'}")
    say(f"analysed both windows in {time.time() - started:.0f} s")
    return {run: work / f"{run}_power.rpt" for run in RUNS}


def main():
    parser = argparse.ArgumentParser(description="Glitch power of the sustained read from an SDF-timed run")
    parser.add_argument("--report", help="the sign-off's report.json, for the read's activity window")
    parser.add_argument("--power-reports", nargs=2, metavar=("ZERO", "SDF"),
                        help="power reports already made without and with delays; skips simulation and analysis")
    parser.add_argument("--work", help="folder for the dumps, the analysis and the report")
    parser.add_argument("--simulator", help="simulator command for the final netlist without delays, top glitch_window")
    parser.add_argument("--simulator-sdf", help="the same with the SDF annotated")
    parser.add_argument("--sim-summary", help="command that picks the simulator's annotation summary out of a log")
    parser.add_argument("--timing-checks", help="the timing check report that the SDF run writes")
    parser.add_argument("--sdf")
    parser.add_argument("--sources", nargs="*", default=[], help="cell models and bench files")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of the fast corner")
    parser.add_argument("--top", default="holmium_rdc")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--limit-pct", type=float, default=25.0)
    options = parser.parse_args()

    result = {"limit_pct": options.limit_pct}
    try:
        if options.power_reports:
            reports = dict(zip(RUNS, (need(path, "the power report") for path in options.power_reports)))
        else:
            for name in ("report", "work", "simulator", "simulator_sdf", "netlist", "spef", "timing_checks"):
                if not getattr(options, name):
                    raise CheckError(f"--{name.replace('_', '-')} is needed to simulate the read")
            need(options.sdf, "the SDF")
            for path in [options.netlist, options.spef] + options.sdc + options.libs + options.sources:
                need(path, "input")
            if not options.libs or not options.sdc:
                raise CheckError("no Liberty or SDC file given")
            work = Path(options.work)
            work.mkdir(parents=True, exist_ok=True)

            # Pick the slice in the middle of the read
            read = signoff_window(options.report)
            start, end = slice_of(read, options.cycles, options.period_ns)
            say(f"the sign-off counts the read from {read[0]:.0f} to {read[1]:.0f} ns; "
                f"dumping {options.cycles} cycles from {start:.0f} to {end:.0f} ns")
            result.update(read_ns=list(read), window_ns=[start, end], cycles=options.cycles)

            # Run the bench without and with delays
            top = work / "glitch_window.sv"
            top.write_text(WINDOW_MODULE)
            sources = options.sources + [options.netlist, str(top)]
            Path(options.timing_checks).unlink(missing_ok=True)
            vcds = {run: work / f"{run}.vcd" for run in RUNS}
            commands = {"zero": shlex.split(options.simulator) + sources,
                        "sdf": shlex.split(options.simulator_sdf) + sources}
            plusargs = {run: ["+test=workload", f"+period_ns={options.period_ns:g}", f"+dump_file={vcds[run]}",
                              f"+dump_from_ns={start:.3f}", f"+dump_to_ns={end:.3f}"] for run in RUNS}
            figures = simulate(commands, work, plusargs)
            for run in RUNS:
                found = figures[run]
                if "read_start_ns" not in found or "read_end_ns" not in found:
                    raise CheckError(f"no FIGURE read_start_ns or read_end_ns in {work / f'{run}.log'}")
                if start < found["read_start_ns"] or end > found["read_end_ns"]:
                    raise CheckError(f"with {RUN_NAMES[run]} the read runs from {found['read_start_ns']:.0f} to "
                                     f"{found['read_end_ns']:.0f} ns, which leaves out part of the slice")
                if abs(found.get("dump_end_ns", 0) - end) > 1e-3:
                    raise CheckError(f"the dump of {RUN_NAMES[run]} did not end at {end:.3f} ns")
                close_dump(vcds[run], end)

            # Show what the simulator annotated and which checks it saw broken
            if options.sim_summary:
                summary = subprocess.run(shlex.split(options.sim_summary) + [str(work / "sdf.log")],
                                         capture_output=True, text=True).stdout.splitlines()
                if not summary:
                    raise CheckError(f"no annotation summary in {work / 'sdf.log'}")
                for line in summary:
                    say(f"simulator: {line[:600]}")
                result["simulator_summary"] = summary
            checks = need(options.timing_checks, "the timing check report").read_text().splitlines()
            violations = [line for line in checks[1:] if line.strip()]
            say(f"timing check violations with delays: {len(violations)}, see {options.timing_checks}")
            result["timing_violations"] = len(violations)

            # Analyse both windows while their dumps are counted
            started = time.time()
            jobs = start_analysis(options, work, vcds)

            # Count the time steps that delays spread the changes over
            counts = {run: count_dump(vcds[run]) for run in RUNS}
            for run in RUNS:
                say(f"{RUN_NAMES[run]}: {counts[run]['steps']} time steps, {counts[run]['changes']} changes, "
                    f"{counts[run]['unknown']} unknown")
            result["dumps"] = counts
            reports = finish_analysis(jobs, work, started)
            if counts["sdf"]["steps"] < 2 * counts["zero"]["steps"]:
                raise CheckError(f"the SDF run has {counts['sdf']['steps']} time steps against "
                                 f"{counts['zero']['steps']} without delays, so no delay was annotated")
            for run in RUNS:
                if counts[run]["unknown"] > UNKNOWN_SHARE * counts[run]["changes"]:
                    raise CheckError(f"{counts[run]['unknown']} of the {counts[run]['changes']} changes with "
                                     f"{RUN_NAMES[run]} are to an unknown value, more than "
                                     f"{UNKNOWN_SHARE * 100:g}%")

        power = {}
        for run in RUNS:
            groups, share = read_idle_report(reports[run])
            if share < 0.95:
                raise CheckError(f"only {share * 100:.1f}% of the pins have activity in {reports[run]}")
            power[run] = groups
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # Glitch power by group
    read_mw = power["zero"]["Total"]
    core_mw = sum(power["zero"][name] for name in CORE_GROUPS)
    table = [f"{'group':14} {'no delays mW':>13} {'SDF mW':>10} {'glitch mW':>10} {'of read':>8}"]
    rows = {}
    for name in GROUPS + ("Total",):
        glitch = power["sdf"][name] - power["zero"][name]
        rows[name] = {"zero_mw": power["zero"][name], "sdf_mw": power["sdf"][name], "glitch_mw": glitch,
                      "share_pct": glitch / read_mw * 100 if read_mw > 0 else float("inf")}
        table.append(f"{name:14} {power['zero'][name]:13.3f} {power['sdf'][name]:10.3f} {glitch:10.3f} "
                     f"{rows[name]['share_pct']:7.2f}%")
    core_glitch = sum(rows[name]["glitch_mw"] for name in CORE_GROUPS)
    core_pct = core_glitch / core_mw * 100 if core_mw > 0 else float("inf")
    table.append(f"core (cells and memories): {core_glitch:.3f} mW of {core_mw:.3f} mW, {core_pct:.2f}%")
    for line in table:
        say(line)
    result.update(groups=rows, core_glitch_mw=core_glitch, core_read_mw=core_mw, core_share_pct=core_pct)

    if options.work:
        work = Path(options.work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "glitch_power.json").write_text(json.dumps(result, indent=1) + "\n")
        (work / "glitch_power.rpt").write_text("\n".join(table) + "\n")
        say(f"report {work / 'glitch_power.rpt'} and {work / 'glitch_power.json'}")

    if core_pct > options.limit_pct:
        say(f"FAIL: glitch power is {core_pct:.1f}% of the read's core power, above {options.limit_pct:g}%")
        return 1
    say(f"PASS: glitch power is {core_pct:.1f}% of the read's core power, within {options.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
