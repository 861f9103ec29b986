#!/usr/bin/env python3
# Operating envelope sweep of the reference model

import argparse
import itertools
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rdc_model as model

PREAMBLE = 1024
DATA = 2048
ROUND_TRIP = model.ROUND_TRIP_WORDS
PRIOR_GAIN = None
TIMING_LOOP = model.TIMING_LOOP
BENCH_START = False


def read_presets(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if len(words) != model.ZONES * 32:
        raise ValueError(f"{path}: {len(words)} words, expected {model.ZONES * 32}")
    return words


def read_corner(job):
    """Read one sector in one zone at one corner and count its bit errors."""
    zone_number, amplitude, offset, ppm, phase, seed, image = job
    try:
        rate = model.zone_rate(zone_number)
        pulse = model.Pulse(model.zone_width(zone_number))
        record = image[zone_number * 32:zone_number * 32 + 32]
        rng = np.random.default_rng(seed)
        sent = model.sector_bits(PREAMBLE, DATA, rng)
        step = model.ADC_RATE / (rate * 1e6)
        analog = model.analog_samples(sent, rate, pulse, int(len(sent) * step), rng,
                                      amplitude=amplitude, frequency_ppm=ppm, phase_bits=phase)
        receiver = model.Receiver(record, round_trip=ROUND_TRIP, prior_gain=PRIOR_GAIN, timing_loop=TIMING_LOOP,
                                  bench_start=BENCH_START)
        decoded = receiver.run(analog, offset=offset)
        errors, _ = model.count_errors(decoded, sent, PREAMBLE + 64, len(sent) - 40)
        frequency = max(abs(f) for f in receiver.frequency) / float(1 << model.STEP_FRACTION)
        bits_per_sample = rate * 1e6 * (1.0 + ppm * 1e-6) / model.ADC_RATE
        lock = model.phase_error(receiver.positions[PREAMBLE], bits_per_sample, phase)
        moves = (len(receiver.hangups), len(getattr(receiver, "backward_moves", [])),
                 int(getattr(receiver, "false_lock", False)))
        return job[:6], errors, frequency, lock, moves, None
    except Exception as error:
        return job[:6], None, 0.0, 0.0, (0, 0, 0), f"{type(error).__name__}: {error}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--amplitude", type=float, nargs="+", default=[0.85, 1.15])
    parser.add_argument("--offset", type=float, nargs="+", default=[-10.0, 10.0])
    parser.add_argument("--ppm", type=float, nargs="+", default=[-500.0, 500.0])
    parser.add_argument("--phase", type=float, nargs="+", default=[0.0, 0.25, 0.5, 0.75])
    parser.add_argument("--zones", type=int, nargs="+", default=list(range(model.ZONES)))
    parser.add_argument("--presets", help="preset image to read with instead of the model's own fit")
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--seed", type=int, default=0, help="added to every corner's seed")
    parser.add_argument("--verbose", action="store_true", help="print every corner")
    parser.add_argument("--round-trip", type=int, default=model.ROUND_TRIP_WORDS,
                        help="gain round trip in ADC words")
    parser.add_argument("--prior-gain", type=int,
                        help="gain code that the VGA holds from the read before, instead of the initial code")
    parser.add_argument("--timing-loop", choices=model.TIMING_LOOPS, default=model.TIMING_LOOP,
                        help="the model's own timing loop, or release 1.1's or 1.2's RTL loop cycle by cycle")
    parser.add_argument("--bench-start", action="store_true",
                        help="start each read as the bench's standalone hangup test does")
    parser.add_argument("--set", nargs="+", default=[], metavar="NAME=VALUE",
                        help="override a model setting before the presets are fitted, for trials")
    args = parser.parse_args()

    global ROUND_TRIP, PRIOR_GAIN, TIMING_LOOP, BENCH_START
    ROUND_TRIP = args.round_trip
    PRIOR_GAIN = args.prior_gain
    TIMING_LOOP = args.timing_loop
    BENCH_START = args.bench_start
    for item in args.set:
        name, value = item.split("=", 1)
        if not hasattr(model, name):
            raise SystemExit(f"envelope: the model has no setting {name}")
        setattr(model, name, type(getattr(model, name))(float(value)) if "." in value else int(value))

    if args.presets:
        image = read_presets(args.presets)
    else:
        print("envelope: fitting zone presets", flush=True)
        _, image = model.preset_image()
    corners = list(itertools.product(args.amplitude, args.offset, args.ppm, args.phase))
    jobs = []
    for zone in args.zones:
        for index, (amplitude, offset, ppm, phase) in enumerate(corners):
            jobs.append((zone, amplitude, offset, ppm, phase, args.seed + 1000 * (zone + 1) + index, image))
    print(f"envelope: {len(args.zones)} zones x {len(corners)} corners on {args.processes} processes, "
          f"amplitude {args.amplitude}, offset {args.offset} LSB, {args.ppm} ppm, phase {args.phase} bit, "
          f"noise {model.NOISE_RMS} LSB rms, preamble {PREAMBLE}, data {DATA} bits, seed {args.seed}, "
          f"round trip {ROUND_TRIP} words, timing loop {TIMING_LOOP}"
          + (", the bench's read start" if BENCH_START else "")
          + (f", VGA starting at code {PRIOR_GAIN}" if PRIOR_GAIN is not None else "")
          + (f", presets from {args.presets}" if args.presets else ""), flush=True)

    # Run the corners, zone by zone in the order they finish
    start = time.time()
    results = {}
    with multiprocessing.Pool(args.processes) as pool:
        for key, errors, frequency, lock, moves, problem in pool.imap_unordered(read_corner, jobs):
            results[key] = (errors, frequency, problem, moves)
            zone = key[0]
            if args.verbose or problem or errors != 0:
                label = problem or ("not aligned" if errors is None else f"{errors} errors")
                print(f"  zone {zone:2d} amplitude {key[1]:.2f} offset {key[2]:+5.1f} {key[3]:+6.0f} ppm "
                      f"phase {key[4]:.2f} seed {key[5]}: {label}, phase at preamble end {lock:+.2f} bit"
                      + (f", {moves[0]} half steps, {moves[1]} backward, FALSE_LOCK {moves[2]}"
                         if TIMING_LOOP != "model" else ""),
                      flush=True)
    if len(results) != len(jobs):
        print(f"envelope: {len(jobs) - len(results)} corners gave no result")
        return 1

    # Summarize by zone
    print()
    print("zone  rate    corners  failed  errors  worst corner                      max |freq|")
    failed_zones = 0
    for zone in args.zones:
        rows = [(key, value) for key, value in results.items() if key[0] == zone]
        bad = [(key, value) for key, value in rows if value[0] is None or value[0] != 0]
        total = sum(value[0] for _, value in rows if value[0] is not None)
        unaligned = sum(1 for _, value in rows if value[0] is None)
        worst = "-"
        if bad:
            key, value = max(bad, key=lambda item: float("inf") if item[1][0] is None else item[1][0])
            worst = f"{key[1]:.2f} {key[2]:+.0f} LSB {key[3]:+.0f} ppm {key[4]:.2f} bit"
            failed_zones += 1
        frequency = max(value[1] for _, value in rows)
        errors = f"{total}" + (f" +{unaligned}na" if unaligned else "")
        print(f"{zone:4d}  {model.zone_rate(zone):6.1f}  {len(rows):7d}  {len(bad):6d}  {errors:>6}  "
              f"{worst:32s}  {frequency:.5f}")
    failed = sum(1 for value in results.values() if value[0] is None or value[0] != 0)
    if TIMING_LOOP != "model":
        moved = sum(1 for value in results.values() if value[3][0])
        backward = sum(1 for value in results.values() if value[3][1])
        flagged = sum(1 for value in results.values() if value[3][2])
        print(f"\nenvelope: half steps in {moved} reads, backward in {backward}, FALSE_LOCK set after {flagged}")
    print(f"\nenvelope: {failed} of {len(jobs)} corners failed in {failed_zones} zones "
          f"({time.time() - start:.0f} s)")
    print("envelope check", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
