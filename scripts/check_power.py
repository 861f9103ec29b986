#!/usr/bin/env python3
# Idle against read power

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
WINDOW_MODULE = """`timescale 1ns / 1ps
module power_window;
  holmium_rdc_tb bench ();
  real from_ns, to_ns;
  string file;
  reg window_end = 1'b0;
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      void'($value$plusargs("dump_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(2, bench.dut);
      $dumpvars(0, window_end);
      #(to_ns - from_ns);
      window_end = 1'b1;
      $dumpflush;
      $finish;
    end
  end
endmodule
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)


# Sign-off figures

def signoff_read_power(report_path):
    report = json.loads(need(report_path, "the sign-off report").read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise CheckError(f"the sign-off's power check did not pass in {report_path}")
    figures = report.get("figures", {})
    try:
        total, macros, pads = (float(figures[name]) for name in ("power_mw", "macro_power_mw", "pad_power_mw"))
    except KeyError as missing:
        raise CheckError(f"{report_path} has no figure {missing}")
    window = None
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    return total - macros - pads, total, macros, pads, window


# Simulation of the final netlist

def simulate(command, sources, plusargs, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command) + sources + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    text = Path(log_path).read_text(errors="replace")
    if status != 0 or "BENCH FAIL" in text:
        raise CheckError(f"the simulation {' '.join(plusargs)} failed (exit {status}), see {log_path}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)", text, re.M)}
    say(f"simulated {' '.join(plusargs)} in {time.time() - started:.0f} s")
    return text, figures


def window(figures, start, end, log_path):
    if start not in figures or end not in figures:
        raise CheckError(f"no FIGURE {start} or {end} in {log_path}")
    if figures[end] <= figures[start]:
        raise CheckError(f"empty window {figures[start]} to {figures[end]} ns in {log_path}")
    return figures[start], figures[end]


# Static power analysis of the idle window

def idle_report(options, work, vcd):
    script = work / "idle_power.tcl"
    lines = [f"read_liberty {lib}" for lib in options.libs]
    lines += [f"read_verilog {options.netlist}",
              f"link_design {options.top}",
              f"read_spef {options.spef}"]
    lines += ["set ::clock_tree_built 1"]
    lines += [f"source {sdc}" for sdc in options.sdc]
    lines += ["foreach clock [all_clocks] { set_propagated_clock $clock }",
              f"read_vcd -scope power_window/bench/dut {vcd}",
              "report_power",
              "report_activity_annotation"]
    script.write_text("\n".join(lines) + "\n")
    log_path = work / "idle_power.rpt"
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(options.sta) + [str(script)], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"the power analysis failed (exit {status}), see {log_path}")
    say(f"analysed the idle window in {time.time() - started:.0f} s, report {log_path}")
    return log_path


def read_idle_report(path):
    text = need(path, "the idle power report").read_text(errors="replace")
    groups = {}
    for name, total in re.findall(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+([-\d.eE+]+)\s+[\d.]+%", text, re.M):
        groups[name] = float(total) * 1e3
    missing = [name for name in CELL_GROUPS + ("Macro", "Pad", "Total") if name not in groups]
    if missing:
        raise CheckError(f"{path} has no power for {', '.join(missing)}")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{path} has no activity annotation summary")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    return groups, share


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the sustained read's")
    parser.add_argument("--report", required=True, help="the sign-off's report.json with the workload's power")
    parser.add_argument("--idle-report", help="an idle power report already made; skips simulation and analysis")
    parser.add_argument("--work", help="folder for the window dump and the analysis")
    parser.add_argument("--simulator", help="simulator command for the final netlist, top power_window")
    parser.add_argument("--sources", nargs="*", default=[], help="cell models and bench files")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of the sign-off's power corner")
    parser.add_argument("--top", default="holmium_rdc")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--period-ns", default="7.5")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    options = parser.parse_args()

    try:
        read_mw, total_mw, macro_mw, pad_mw, signoff_window = signoff_read_power(options.report)
        say(f"read: {total_mw:.3f} mW in all, {macro_mw:.3f} mW in macros and {pad_mw:.3f} mW in pads "
            f"({options.report})")

        if options.idle_report:
            report_path = Path(options.idle_report)
        else:
            for name in ("work", "simulator", "netlist", "spef"):
                if not getattr(options, name):
                    raise CheckError(f"--{name} is needed to simulate the idle window")
            for path in [options.netlist, options.spef] + options.sdc + options.libs + options.sources:
                need(path, "input")
            if not options.libs or not options.sdc:
                raise CheckError("no Liberty or SDC file given")
            work = Path(options.work)
            work.mkdir(parents=True, exist_ok=True)
            top = work / "power_window.sv"
            top.write_text(WINDOW_MODULE)
            sources = options.sources + [options.netlist, str(top)]
            period = f"+period_ns={options.period_ns}"

            # Check that the sign-off's power covers the sustained read
            _, figures = simulate(options.simulator, sources, ["+test=workload", period], work / "workload.log")
            read_window = window(figures, "read_start_ns", "read_end_ns", work / "workload.log")
            if signoff_window is None or any(abs(a - b) > 1.0 for a, b in zip(signoff_window, read_window)):
                counted = (f"from {signoff_window[0]:.0f} to {signoff_window[1]:.0f} ns" if signoff_window
                           else "over the whole run")
                raise CheckError(f"the sign-off counts activity {counted} and the read runs from "
                                 f"{read_window[0]:.0f} to {read_window[1]:.0f} ns: set its [power] from_ns and "
                                 f"to_ns to the FIGUREs read_start_ns and read_end_ns")
            say(f"the sign-off's power covers the read, {read_window[0]:.0f} to {read_window[1]:.0f} ns")

            # Find the idle window, then dump it
            _, figures = simulate(options.simulator, sources, ["+test=idle", period], work / "idle.log")
            idle_window = window(figures, "idle_start_ns", "idle_end_ns", work / "idle.log")
            vcd = work / "idle.vcd"
            simulate(options.simulator, sources,
                     ["+test=idle", period, f"+dump_file={vcd}", f"+dump_from_ns={idle_window[0]:.3f}",
                      f"+dump_to_ns={idle_window[1]:.3f}"], work / "idle_dump.log")
            if not vcd.is_file() or vcd.stat().st_size == 0:
                raise CheckError(f"no dump of the idle window in {vcd}")
            say(f"idle window {idle_window[0]:.0f} to {idle_window[1]:.0f} ns dumped to {vcd}")
            report_path = idle_report(options, work, vcd)

        groups, share = read_idle_report(report_path)
        if share < 0.95:
            raise CheckError(f"only {share * 100:.1f}% of the pins have idle activity, see {report_path}")
        idle_mw = sum(groups[name] for name in CELL_GROUPS)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    ratio = idle_mw / read_mw * 100 if read_mw > 0 else float("inf")
    say(f"{'window':8} {'cells mW':>10} {'macros mW':>10} {'pads mW':>10}")
    say(f"{'read':8} {read_mw:10.3f} {macro_mw:10.3f} {pad_mw:10.3f}")
    say(f"{'idle':8} {idle_mw:10.3f} {groups['Macro']:10.3f} {groups['Pad']:10.3f}")
    say(f"idle pins annotated: {share * 100:.1f}%")
    if ratio > options.limit_pct:
        say(f"FAIL: idle standard-cell power is {ratio:.1f}% of the read's, above {options.limit_pct:g}%")
        return 1
    say(f"PASS: idle standard-cell power is {ratio:.1f}% of the read's, within {options.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
