#!/usr/bin/env python3
# Loop trace of one envelope read

import argparse
import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rdc_model as model
import check_envelope as envelope


SWEEP_CORNERS = list(itertools.product([0.85, 1.15], [-10.0, 10.0], [-500.0, 500.0], [0.0, 0.25, 0.5, 0.75]))


def corner_seed(seed_set, zone, amplitude, offset, ppm, phase):
    """The corner's own seed, numbered as the envelope sweep numbers it."""
    for index, corner in enumerate(SWEEP_CORNERS):
        if np.allclose(corner, (amplitude, offset, ppm, phase)):
            return seed_set + 1000 * (zone + 1) + index
    raise SystemExit("trace: the corner is not one of the sweep's 32; give --corner-seed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--zone", type=int, required=True)
    parser.add_argument("--amplitude", type=float)
    parser.add_argument("--offset", type=float)
    parser.add_argument("--ppm", type=float)
    parser.add_argument("--phase", type=float)
    parser.add_argument("--corner-index", type=int, help="the corner by its number in the sweep, 0 to 31")
    parser.add_argument("--seed", type=int, default=0, help="seed set, as the envelope sweep's --seed")
    parser.add_argument("--corner-seed", type=int, help="the read's own seed, for a corner off the sweep")
    parser.add_argument("--round-trip", type=int, default=model.ROUND_TRIP_WORDS)
    parser.add_argument("--prior-gain", type=int, help="gain code that the VGA holds from the read before")
    parser.add_argument("--presets", help="preset image to read with instead of the model's own fit")
    parser.add_argument("--bits", type=int, nargs="+",
                        default=[0, 50, 100, 200, 300, 400, 600, 800, 1000, 1024, 1500, 2000, 2500, 3000])
    parser.add_argument("--set", nargs="+", default=[], metavar="NAME=VALUE")
    parser.add_argument("--timing-loop", choices=model.TIMING_LOOPS, default=model.TIMING_LOOP,
                        help="the model's own timing loop, or release 1.1's or 1.2's RTL loop cycle by cycle")
    parser.add_argument("--bench-start", action="store_true",
                        help="start each read as the bench's standalone hangup test does")
    parser.add_argument("--dump", help="write every bit sample's position and loop state to this file")
    args = parser.parse_args()

    # Take the corner from its number, or check that all four settings are given
    if args.corner_index is not None:
        args.amplitude, args.offset, args.ppm, args.phase = SWEEP_CORNERS[args.corner_index]
    elif None in (args.amplitude, args.offset, args.ppm, args.phase):
        raise SystemExit("trace: give --amplitude, --offset, --ppm and --phase, or --corner-index")

    for item in args.set:
        name, value = item.split("=", 1)
        if not hasattr(model, name):
            raise SystemExit(f"trace: the model has no setting {name}")
        setattr(model, name, float(value) if "." in value else int(value))

    # Build the read as the sweep does
    seed = args.corner_seed
    if seed is None:
        seed = corner_seed(args.seed, args.zone, args.amplitude, args.offset, args.ppm, args.phase)
    image = envelope.read_presets(args.presets) if args.presets else model.preset_image()[1]
    record = image[args.zone * 32:args.zone * 32 + 32]
    rate = model.zone_rate(args.zone)
    pulse = model.Pulse(model.zone_width(args.zone))
    rng = np.random.default_rng(seed)
    sent = model.sector_bits(envelope.PREAMBLE, envelope.DATA, rng)
    step = model.ADC_RATE / (rate * 1e6)
    analog = model.analog_samples(sent, rate, pulse, int(len(sent) * step), rng, amplitude=args.amplitude,
                                  frequency_ppm=args.ppm, phase_bits=args.phase)
    receiver = model.Receiver(record, round_trip=args.round_trip, prior_gain=args.prior_gain,
                              timing_loop=args.timing_loop, bench_start=args.bench_start)
    decoded = receiver.run(analog, offset=args.offset)
    errors, where = model.count_errors(decoded, sent, envelope.PREAMBLE + 64, len(sent) - 40)

    # Print the loops at the chosen bit samples
    print(f"trace: zone {args.zone} ({rate:.1f} Mb/s), amplitude {args.amplitude}, offset {args.offset:+.0f} LSB, "
          f"{args.ppm:+.0f} ppm, phase {args.phase} bit, read seed {seed}, round trip {args.round_trip} words, "
          f"timing loop {args.timing_loop}")
    print(f"{'bit':>6} {'phase':>7} {'frequency':>10} {'gain':>5} {'baseline':>9} {'slicer error':>13} {'L2 or L6':>9} {'L3 or L5':>9} {'L0 or L8':>9}")
    bits_per_sample = rate * 1e6 * (1.0 + args.ppm * 1e-6) / model.ADC_RATE
    scale = float(1 << model.STEP_FRACTION)
    for bit in args.bits:
        if bit >= len(receiver.positions):
            continue
        position = receiver.positions[bit]
        word = min(max(int(position) // 2, 0), len(receiver.baseline_trace) - 1)
        frequency = receiver.frequency[max(0, min(bit - 3, len(receiver.frequency) - 1))] / scale
        print(f"{bit:6d} {model.phase_error(position, bits_per_sample, args.phase):+7.3f} {frequency:+10.5f} "
              f"{receiver.gains[2 * word]:5d} {receiver.baseline_trace[word]:+9.2f} "
              f"{np.mean(receiver.slicer_error[max(0, bit - 64):bit + 1]):13.2f} "
              f"{np.mean(receiver.middle_levels[max(0, bit - 64):bit + 1]):9.3f} "
              f"{np.mean(receiver.inner_levels[max(0, bit - 64):bit + 1]):9.3f} "
              f"{np.mean(receiver.outer_levels[max(0, bit - 64):bit + 1]):9.3f}")
    # Write every bit sample for a comparison with the RTL's trace
    if args.dump:
        with open(args.dump, "w") as handle:
            handle.write(f"# zone {args.zone} rate {rate} ppm {args.ppm} phase {args.phase} seed {seed}\n")
            for bit, position in enumerate(receiver.positions):
                word = min(max(int(position) // 2, 0), len(receiver.baseline_trace) - 1)
                frequency = receiver.frequency[min(max(bit - 3, 0), len(receiver.frequency) - 1)]
                handle.write(f"S {bit} {position:.6f} {frequency} {receiver.gains[2 * word]} "
                             f"{receiver.baseline_trace[word]:.2f}\n")
            for bit, (sample, level) in enumerate(zip(receiver.equalized, receiver.decisions)):
                handle.write(f"L {bit} {sample} {level}\n")

    label = "not aligned" if errors is None else f"{errors} errors at offset {where}"
    if receiver.hangups:
        print(f"trace: half-bit steps after bit samples {receiver.hangups}")
    if args.timing_loop != "model":
        print(f"trace: FALSE_LOCK {int(receiver.false_lock)} after the tests")
    print(f"trace: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
