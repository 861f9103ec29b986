#!/usr/bin/env python3
# Compare the model's and the RTL's timing loop traces

import argparse
import math
import sys


def read_model(path):
    samples = []
    header = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#"):
                header = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] == "S":
                samples.append((float(fields[2]), int(fields[3]), int(fields[4]), float(fields[5])))
    return header, samples


def read_rtl(path):
    samples = []
    kicks = []
    halves = []
    decided = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "R":
                samples, kicks, halves, decided = [], [], [], []
            elif fields[0] == "S":
                samples.append((float(fields[3]), int(fields[4]), int(fields[5]), float(fields[6])))
            elif fields[0] == "K":
                kicks.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "H":
                halves.append(int(fields[1]))
            elif fields[0] == "L":
                decided.append(int(fields[1]))

    # Number each half step by the decisions made before its cycle
    halves = [sum(1 for cycle in decided if cycle < half) for half in halves]
    return samples, kicks, halves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bits", type=int, nargs="+",
                        default=[50, 100, 200, 300, 400, 600, 800, 1000, 1024, 1500, 2000, 2500, 2900])
    args = parser.parse_args()

    header, model = read_model(args.model)
    rtl, kicks, halves = read_rtl(args.rtl)
    if not model or not rtl:
        print("compare: a trace holds no bit samples")
        return 1
    bits_per_sample = float(header["rate"]) * 1e6 * (1.0 + float(header["ppm"]) * 1e-6) / 200e6
    phase = float(header["phase"])

    # Sent bit of each sample, and its sampling phase from the bit centre
    def place(position):
        t = position * bits_per_sample - phase
        return t, t - math.floor(t + 0.5)

    def nearest(samples, bit):
        return min(range(len(samples)), key=lambda index: abs(place(samples[index][0])[0] - bit))

    print(f"compare: model {args.model}, RTL {args.rtl}")
    print(f"{'sent bit':>8} | {'model k':>7} {'phase':>7} {'freq':>6} {'gain':>4} {'base':>6} | "
          f"{'RTL k':>7} {'phase':>7} {'freq':>6} {'gain':>4} {'base':>6}")
    for bit in args.bits:
        row = []
        for samples in (model, rtl):
            index = nearest(samples, bit)
            position, frequency, gain, baseline = samples[index]
            row.append(f"{index:7d} {place(position)[1]:+7.3f} {frequency >> 8:+6d} {gain:4d} {baseline:+6.1f}")
        print(f"{bit:8d} | {row[0]} | {row[1]}")
    large = [kick for kick in kicks if abs(kick[1]) >= (1 << 21)]
    print(f"compare: RTL kicks {len(kicks)}, of which {len(large)} of half a sample or more, half steps at "
          f"decisions {halves}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
