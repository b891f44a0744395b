#!/usr/bin/env python3
"""Run the model on one test case"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import casefile
import preamble
import registers


def write_trace(directory, result):
    os.makedirs(directory, exist_ok=True)
    trace = result.trace

    # equalizer output, in eq_sample three cycles after the input register
    with open(os.path.join(directory, "eq.txt"), "w") as handle:
        handle.write("# sample cycle z\n")
        for n, value in enumerate(trace["eq"]):
            handle.write(f"{n} {n + 3} {value}\n")

    with open(os.path.join(directory, "symbols.txt"), "w") as handle:
        handle.write("# symbol c0 offset phase tau period y_int gain y dropout\n")
        for row in trace["symbols"]:
            handle.write(" ".join(str(v) for v in row) + "\n")

    with open(os.path.join(directory, "loops.txt"), "w") as handle:
        handle.write("# symbol c13 hold acquisition e eps ge c15 f period gain\n")
        for row in trace["loops"]:
            handle.write(" ".join(str(v) for v in row) + "\n")

    with open(os.path.join(directory, "lms.txt"), "w") as handle:
        handle.write("# symbol c14 eps_sign\n")
        for row in trace["lms"]:
            handle.write(" ".join(str(v) for v in row) + "\n")

    with open(os.path.join(directory, "early.txt"), "w") as handle:
        handle.write("# symbol c12 bits(b_m..b_m-5) y_m y_m-1 hold\n")
        for row in trace["early"]:
            handle.write(" ".join(str(v) for v in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Replay one test case through the model.")
    parser.add_argument("case", help="case directory, such as tests/cases/workload")
    parser.add_argument("--trace", metavar="DIR", help="write stage traces into DIR")
    args = parser.parse_args()

    case = casefile.load(args.case)
    fields, result, captured = casefile.run(case, trace=bool(args.trace))
    print(f"{case.name}: {len(captured.words)} words captured, {result.symbol_count} symbols")
    for name, value in fields.items():
        print(f"  {name:13s} 0x{value:08x}")
    print(f"  backlog symbols {result.backlog_symbols}, skips {result.skips}, dropped {result.dropped_symbols}")
    print(f"  loop latency {dict(sorted(result.latency.items()))}")
    print(f"  last LLR at cycle {result.last_llr_cycle} after sample 0 entered the equalizer")

    # show the preamble estimate and its steps
    settings = registers.Settings.from_writes(case.writes)
    estimate = preamble.estimate(captured.words, captured.word_dropout(), settings.preamble_words,
                                 settings.preamble_floor)
    state = "valid" if estimate.valid else f"not valid: {estimate.reason}"
    print(f"  estimate over {estimate.window_words} words, {state}")
    if estimate.angle:
        print(f"    angle {estimate.angle}, magnitude {estimate.magnitude}")
        print(f"    S0 {estimate.sum0}, S1 {estimate.sum1}, sF {estimate.slope}, mF {estimate.mean}, v16 {estimate.fraction}")
        print(f"    period 0x{estimate.period_estimate:06x} ({estimate.period_estimate / (1 << 20):.5f} samples), "
              f"tau 0x{estimate.tau:06x} ({estimate.tau / (1 << 20):.4f} samples)")
    if args.trace:
        write_trace(args.trace, result)
        print(f"  traces in {args.trace}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
