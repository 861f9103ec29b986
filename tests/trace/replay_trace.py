#!/usr/bin/env python3
# Replay the RTL's capture words through the model's cycle loop

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import rdc_model as model
import check_envelope as envelope


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL's loop trace")
    parser.add_argument("--presets", required=True)
    parser.add_argument("--zone", type=int, required=True)
    parser.add_argument("--step", type=lambda text: int(text, 0), help="nominal step of the case, if not the zone's")
    parser.add_argument("--timing-loop", choices=model.TIMING_LOOPS[1:], default="rtl11")
    parser.add_argument("--rtl-taps", action="store_true", help="take the RTL's taps cycle by cycle")
    parser.add_argument("--samples", type=int, default=0, help="compare only this many bit samples")
    args = parser.parse_args()

    # Read the capture words, positions and decisions of the last read
    words, cycles, positions, outputs, taps = [], [], [], [], []
    with open(args.rtl) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "R":
                words, cycles, positions, outputs = [], [], [], []
            elif fields[0] == "C":
                cycles.append(int(fields[1]))
                words.append((int(fields[2]), int(fields[3]), int(fields[4])))
            elif fields[0] == "S":
                positions.append(float(fields[3]))
            elif fields[0] == "T":
                taps.append((int(fields[1]), [int(value) for value in fields[2:]]))
            elif fields[0] == "L":
                outputs.append((int(fields[3]), int(fields[4])))
    if not words:
        print("replay: no capture words in the trace")
        return 2
    first = words[0][0]
    samples = np.array([value for _, s0, s1 in words for value in (s0, s1)])
    schedule = [cycle - cycles[0] for cycle in cycles]

    # Run the model's loop on the same words in the same cycles
    record = envelope.read_presets(args.presets)[args.zone * 32:args.zone * 32 + 32]
    if args.step:
        record[20] = args.step
    receiver = model.Receiver(record, timing_loop=args.timing_loop)
    tap_trace = [(cycle - cycles[0], values) for cycle, values in taps] if args.rtl_taps else None
    y = receiver.equalize_cycles(samples, schedule, tap_trace)
    model_positions = [position + 2 * first for position in receiver.positions]

    # Compare sample by sample
    count = min(len(positions), len(model_positions))
    if args.samples:
        count = min(count, args.samples)
    first_position = next((k for k in range(count) if abs(positions[k] - model_positions[k]) > 1e-6), None)
    rtl_levels = [level for _, level in outputs[model.MAIN + 2:]]
    rtl_outputs = [out for out, _ in outputs[model.MAIN + 2:]]
    decided = min(len(rtl_levels), len(receiver.decisions), count)
    first_output = next((k for k in range(decided) if rtl_outputs[k] != y[k]), None)
    first_level = next((k for k in range(decided) if rtl_levels[k] != receiver.decisions[k]), None)
    print(f"replay: {len(words)} capture words from word {first}, {count} bit samples, "
          f"{len(model_positions)} in the model and {len(positions)} in the RTL")
    print(f"replay: first position that differs: {first_position}, first equalized sample: {first_output}, "
          f"first decision: {first_level}")
    for k in [0, 1, 2, 100, 500, 1000, 2000]:
        if k < count:
            print(f"  bit sample {k:5d}: RTL {positions[k]:12.6f}  model {model_positions[k]:12.6f}")
    print(f"replay: half steps after {receiver.hangups} model decisions, taken backward after {receiver.backward_moves}")
    same = first_position is None and first_output is None and first_level is None
    print("replay", "MATCH" if same else "DIFFER")
    return 0 if same else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"replay: {type(error).__name__}: {error}")
        sys.exit(2)
