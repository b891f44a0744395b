#!/usr/bin/env python3
"""Loops stimulus from the reference model trace"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import mmse  # noqa: E402
import registers  # noqa: E402
import replay  # noqa: E402

SAMPLES = 8192
DIP_START = 4000
DIP_LENGTH = 300


def main():
    parser = argparse.ArgumentParser(description="Write the loops unit stimulus from a model replay.")
    parser.add_argument("directory", help="output folder")
    parser.add_argument("--offset", type=float, default=0.03, help="frequency offset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # read a sector with a frequency offset and an amplitude dip
    bits = np.concatenate([channel.preamble(128), channel.random_bits(SAMPLES, args.seed)])
    amplitude = np.ones(SAMPLES)
    amplitude[DIP_START:DIP_START + DIP_LENGTH] = 0.05
    read = channel.ChannelSettings(offset=args.offset, phase=0.3, seed=args.seed)
    samples = channel.read_sector(bits, SAMPLES, read, amplitude)

    # replay with envelope detection and LMS on
    writes = [
        (registers.DROPOUT_CTRL, (1 << 16) | 20),
        (registers.LMS_CTRL, (1 << 8) | 4),
    ]
    settings = registers.Settings.from_writes(writes)
    coef = mmse.design_equalizer()[0]
    table = mmse.interpolation_table(coef)
    result = replay.replay(list(samples), [False] * SAMPLES, settings, table, trace=True)
    trace = result.trace
    print(f"model: {result.symbol_count} symbols, {len(trace['loops'])} loop updates, "
          f"{len(trace['lms'])} LMS requests, loop latency {dict(sorted(result.latency.items()))}")

    # write the settings and the four traces as plain numbers
    os.makedirs(args.directory, exist_ok=True)
    regs = settings.registers
    with open(os.path.join(args.directory, "settings.txt"), "w") as handle:
        for offset in (registers.TARGET, registers.NCO_PERIOD, registers.FREQ_PRELOAD, registers.LOOP_ACQ,
                       registers.LOOP_TRK, registers.ACQ_LEN, registers.GAIN_INIT, registers.LMS_CTRL,
                       registers.DROPOUT_CTRL):
            handle.write(f"{regs[offset]}\n")

    with open(os.path.join(args.directory, "early.txt"), "w") as handle:
        for step, c12, text, y, y_previous, hold in trace["early"]:
            handle.write(f"{c12 + 1} {int(text, 2)} {y} {y_previous} {hold}\n")

    with open(os.path.join(args.directory, "symbols.txt"), "w") as handle:
        for row in trace["symbols"]:
            c0, y, dropout = row[1], row[8], row[9]
            handle.write(f"{c0} {y} {dropout}\n")

    with open(os.path.join(args.directory, "loops.txt"), "w") as handle:
        for row in trace["loops"]:
            c15, f, period, gain = row[7], row[8], row[9], row[10]
            handle.write(f"{c15} {f} {period} {gain}\n")

    with open(os.path.join(args.directory, "lms.txt"), "w") as handle:
        for symbol, c14, sign in trace["lms"]:
            handle.write(f"{c14} {1 if sign < 0 else 0}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
