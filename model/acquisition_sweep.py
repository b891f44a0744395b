#!/usr/bin/env python3
"""Acquisition from the preamble over offset, phase and seed"""

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import casefile
import channel
import mmse
import params
import preamble
import registers as reg
from loop_study import table
from make_cases import (ALIGNMENT_SYMBOLS, acquisition_figures, data_bits, preload_for, sector,
                        setting_writes, word_flags)

SECTOR_WORDS = 640
SNR_DB = 20.0
OFFSETS = tuple(round(0.005 * k, 3) for k in range(-9, 10))
PHASES = (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 0.97)
SEEDS = (3, 4, 5)
PROCESSES = 6
ONE = 1 << 20

TABLE = None


def interpolation_table():
    global TABLE
    if TABLE is None:
        coef, _, _, _ = mmse.design_equalizer()
        TABLE = mmse.interpolation_table(coef)
    return TABLE


def sector_words(offset, phase, seed, words=SECTOR_WORDS):
    bits = data_bits(words * 17, seed)
    settings = channel.ChannelSettings(offset=offset, phase=phase, snr_db=SNR_DB, seed=seed)
    return bits, sector(bits, words, settings)


def spacing(offset):
    """True symbol period in samples."""
    return channel.OVERSAMPLING / (1.0 + offset)


def run_one(job):
    """Replay one sector from the estimate; return the figures of one sweep point."""
    offset, phase, seed, acq_len = job
    bits, words = sector_words(offset, phase, seed)
    writes = setting_writes(sector_words=SECTOR_WORDS, acq_ctrl=3, acq_len=acq_len)
    case = casefile.Case("sweep", writes, interpolation_table(), words, word_flags(SECTOR_WORDS))
    fields, result, _ = casefile.run(case, trace=True)
    estimate = preamble.estimate(words, [False] * SECTOR_WORDS)
    true_period = spacing(offset)
    active = casefile.active_bits(result, true_period)
    figures = acquisition_figures(result, bits, true_period, active)

    # replay a sector that misses the lock target again from the exact frequency, to tell
    # the loop's own phase excursions from a poor estimate
    reference = None
    if figures["lock"] is None or figures["lock"] > figures["preamble_symbols"]:
        writes = setting_writes(sector_words=SECTOR_WORDS, acq_ctrl=2, acq_len=acq_len, freq_preload=preload_for(offset))
        case = casefile.Case("reference", writes, interpolation_table(), words, word_flags(SECTOR_WORDS))
        _, exact, _ = casefile.run(case, trace=True)
        reference = acquisition_figures(exact, bits, true_period, casefile.active_bits(exact, true_period))["lock"]
    return dict(figures, offset=offset, phase=phase, seed=seed, count=len(result.llr), active=active, reference=reference,
                frequency_error=(true_period * ONE / estimate.period - 1.0) if estimate.valid else math.inf,
                start_period=result.trace["symbols"][0][5] / ONE,
                start_error=start_error(np.array(casefile.symbol_positions(result)), true_period),
                phase_error=bool(fields["IRQ_STATUS"] & reg.IRQ_PHASE_ERROR), magnitude=min(estimate.magnitude))


def start_error(position, true_period):
    """Start phase error in samples: the first symbol against the grid locked at the end."""
    grid = position[-ALIGNMENT_SYMBOLS:] - position[0]
    steps = np.round(grid / true_period)
    residual = grid - steps * true_period
    return float(-np.mean(residual))


def calibrate_one(job):
    """Locked start phase against the uncalibrated estimate, in samples."""
    offset, phase, seed = job
    bits, words = sector_words(offset, phase, seed)
    estimate = preamble.estimate(words, [False] * SECTOR_WORDS)
    raw = (estimate.period_estimate * estimate.fraction) >> 16
    writes = setting_writes(sector_words=SECTOR_WORDS, freq_preload=preload_for(offset))
    case = casefile.Case("calibration", writes, interpolation_table(), words, word_flags(SECTOR_WORDS))
    _, result, _ = casefile.run(case, trace=True)

    # extrapolate the locked symbol grid back to the first NCO cycle
    period = spacing(offset)
    position = np.array(casefile.symbol_positions(result))
    index = np.arange(len(position))
    lag = (position - 4 - index * period)[-2000:]
    ideal = (np.angle(np.mean(np.exp(2j * np.pi * lag / period))) / (2 * np.pi) * period) % period
    difference = (ideal - raw / ONE + period / 2) % period - period / 2
    return offset, phase, seed, difference, estimate.slope


def pool_map(function, jobs, processes):
    with Pool(processes, initializer=interpolation_table) as pool:
        return pool.map(function, jobs, chunksize=1)


def calibrate(processes):
    """Find K: the start-phase offset, in samples, that best fits the locked grid over the sweep.

    The difference between the locked grid and the uncalibrated estimate is only known modulo
    the period of each sector, and the period changes with the offset. A delay of n whole
    symbols therefore shows up as a difference that moves with the offset, so n is chosen as
    the one that makes the difference plus n periods most nearly constant.
    """
    jobs = [(offset, phase, seed) for offset in OFFSETS for phase in PHASES for seed in SEEDS]
    print(f"calibration: {len(jobs)} locked sectors of {SECTOR_WORDS} words with the exact preload", flush=True)
    rows = pool_map(calibrate_one, jobs, processes)
    difference = np.array([row[3] for row in rows])
    period = np.array([spacing(row[0]) for row in rows])
    spreads = {n: float(np.std(difference + n * period)) for n in range(-8, 9)}
    symbols = min(spreads, key=spreads.get)
    values = difference + symbols * period
    calibration = int(round(float(np.mean(values)) * ONE))
    print("rms spread for n whole symbols: " + ", ".join(f"{n}: {s:.3f}" for n, s in spreads.items()))
    print(f"n = {symbols}, K = {calibration} ({calibration / ONE:+.4f} sample), "
          f"spread {np.std(values):.4f} sample rms, {np.min(values):+.4f} to {np.max(values):+.4f}")
    summary = []
    for offset in OFFSETS:
        part = np.array([value for value, row in zip(values, rows) if row[0] == offset])
        summary.append([f"{offset:+.1%}", f"{part.mean() - calibration / ONE:+.4f}", f"{part.std():.4f}"])
    table(summary, ["Offset", "Mean error with K (sample)", "Rms spread"])
    return calibration


def sweep(processes, acq_len):
    jobs = [(offset, phase, seed, acq_len) for offset in OFFSETS for phase in PHASES for seed in SEEDS]
    print(f"sweep: {len(jobs)} sectors of {SECTOR_WORDS} words, SNR {SNR_DB:.0f} dB, ACQ_CTRL 3, "
          f"FREQ_PRELOAD 0, NCO_PHASE 0x{reg.SETTING_RESET[reg.NCO_PHASE]:06X}, ACQ_LEN 0x{acq_len:08X}, "
          f"{processes} processes", flush=True)
    started = time.time()
    rows = pool_map(run_one, jobs, processes)
    print(f"sweep: {time.time() - started:.0f} s", flush=True)
    summary = []
    failures = 0
    for offset in OFFSETS:
        part = [row for row in rows if row["offset"] == offset]
        locked = [row for row in part if row["lock"] is not None and row["lock"] <= row["preamble_symbols"]]
        slipped = [row for row in part if row["slip"]]
        frequency = max(abs(row["frequency_error"]) for row in part)
        start_period = min(row["start_period"] for row in part)
        locks = [row["lock"] for row in part if row["lock"] is not None]
        bad = len(part) - len(locked) + len(slipped) + sum(row["phase_error"] for row in part)
        failures += bad
        late_reference = [row for row in part if row not in locked and
                          (row["reference"] is None or row["reference"] > row["preamble_symbols"])]
        summary.append([f"{offset:+.1%}", len(part), f"{100 * frequency:.3f}%", f"{start_period:.4f}",
                        f"{max(abs(row['start_error']) for row in part):.3f}",
                        str(max(locks)) if len(locks) == len(part) else "no lock",
                        min(row["preamble_symbols"] for row in part),
                        f"{len(locked)} of {len(part)}", len(late_reference), len(slipped)])
        for row in part:
            if row in slipped or row not in locked or row["phase_error"]:
                print(f"  failed: offset {offset:+.1%} phase {row['phase']} seed {row['seed']}: lock {row['lock']}, "
                      f"alignment {row['first_shift']}/{row['last_shift']}, count {row['count']}/{row['active']}, "
                      f"lock from the exact frequency {row['reference']}",
                      flush=True)
    table(summary, ["Offset", "Runs", "Worst frequency error", "Lowest start P", "Worst start phase error",
                    "Worst lock", "Fewest preamble symbols", "Locked in preamble",
                    "Late also from exact f", "Slips"])
    print(f"lowest window-word magnitude {min(row['magnitude'] for row in rows)}, "
          f"floor {16 * params.PREAMBLE_FLOOR_RESET}")
    over = [row for row in rows if abs(row["frequency_error"]) > 0.002]
    print(f"{len(over)} of {len(rows)} estimates off by more than 0.2%, {failures} sectors failed lock or slip checks")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Acquisition from the preamble over offset, phase and seed.")
    parser.add_argument("part", nargs="*", help="calibrate, sweep or both (default: both)")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--acq-len", type=lambda text: int(text, 0), default=params.ACQ_LEN_RESET,
                        help="ACQ_LEN for the sweep (default: the reset value)")
    args = parser.parse_args()
    unknown = set(args.part) - {"calibrate", "sweep"}
    if unknown:
        parser.error(f"unknown part {', '.join(sorted(unknown))}")
    processes = max(1, min(args.processes, PROCESSES))
    failures = 0
    for part in args.part or ["calibrate", "sweep"]:
        print(f"\n== {part} ==\n", flush=True)
        if part == "calibrate":
            calibrate(processes)
        else:
            failures += sweep(processes, args.acq_len)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
