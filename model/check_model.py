#!/usr/bin/env python3
"""Compare the model with the committed expected results"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import re

import casefile
import channel
import params
import preamble

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
RELEASE_1_0_ID = 0x4254_0001
RELEASE_1_1_CONSTANTS = ("PREAMBLE_WORDS_RESET", "PREAMBLE_FLOOR_RESET")
# The estimator keeps these inside its own unit, whose unit test compares it with preamble.py.
ESTIMATOR_CONSTANTS = ("CORDIC_STEPS", "CORDIC_GUARD", "CORDIC_WIDTH", "UNWRAP_WIDTH", "SUM_WIDTH",
                       "ESTIMATE_FRACTION", "SLOPE_SHIFT", "MEAN_SHIFT", "SLOPE_SCALE", "MEAN_SCALE",
                       "PHASE_CALIBRATION")


def package_constants(path):
    """Read the localparam values of the RTL package."""
    with open(path) as handle:
        text = handle.read()
    constants = {}
    for name, value in re.findall(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        numbers = []
        for size, base, digits, plain in re.findall(r"(\d+)'([hd])([0-9A-Fa-f_]+)|\b(\d[\d_]*)\b", value):
            if plain:
                numbers.append((0, int(plain.replace("_", ""))))
            else:
                numbers.append((int(size), int(digits.replace("_", ""), 16 if base == "h" else 10)))
        if "{" in value:
            packed = 0
            for size, number in numbers:
                packed = (packed << size) | number
            constants[name] = packed
        elif "*" in value:
            constants[name] = None
        elif len(numbers) == 1:
            constants[name] = numbers[0][1]
    return constants


def check_package(path):
    """Return the constants in which the RTL package and params.py differ.

    A release 1.0 package is held to the release 1.0 constants only.
    """
    constants = package_constants(path)
    release_1_0 = constants.get("ID_VALUE") == RELEASE_1_0_ID
    problems = []
    for name, value in vars(params).items():
        if not name.isupper() or name in ESTIMATOR_CONSTANTS:
            continue
        if release_1_0 and name in RELEASE_1_1_CONSTANTS:
            continue
        if release_1_0 and name == "ID_VALUE":
            value = RELEASE_1_0_ID
        if isinstance(value, tuple):
            value = sum(v << (10 * k) for k, v in enumerate(value))
        if name not in constants:
            problems.append(f"{name} missing from blesbok_pkg.sv")
        elif constants[name] is None:
            continue
        elif constants[name] != value:
            problems.append(f"{name}: blesbok_pkg.sv {constants[name]:#x}, params.py {value:#x}")
    return problems


def check(directory):
    """Return a list of differences between the model and the case's expected files."""
    case = casefile.load(directory)
    fields, result, _ = casefile.run(case)
    problems = []

    # compare the result registers
    for name in case.expected_fields():
        if name == "ACTIVE_BITS":
            continue
        if name not in case.expected:
            problems.append(f"{name} missing from expected.hex")
        elif case.expected[name] != fields[name]:
            problems.append(f"{name}: model 0x{fields[name]:08x}, expected 0x{case.expected[name]:08x}")

    # compare the LLR words
    model = result.llr_words
    expected = case.expected_llr
    if len(model) != len(expected):
        problems.append(f"LLR words: model has {len(model)}, expected has {len(expected)}")
    for w, (got, want) in enumerate(zip(model, expected)):
        if got != want:
            problems.append(f"LLR word {w}: model {got:032x}, expected {want:032x}")
            break
    return problems


def check_estimator():
    """Run the estimator on a clean preamble and on known bad inputs; return the problems."""
    problems = []
    bits = channel.preamble(128)
    settings = channel.ChannelSettings(offset=0.03, phase=0.5, jitter=0.0, snr_db=80.0, seed=9)
    words = channel.words_from_samples(channel.read_sector(bits, 8 * 16, settings))
    clean = [False] * 8
    period = round(channel.OVERSAMPLING / 1.03 * (1 << 20))

    # check a clean preamble
    good = preamble.estimate(words, clean)
    if not good.valid or abs(good.period - period) > period // 2000:
        problems.append(f"clean preamble: valid {good.valid}, period 0x{good.period:06x}, expected about 0x{period:06x}")
    if not 0 <= good.phase < good.period:
        problems.append(f"clean preamble: phase 0x{good.phase:06x} outside [0, period)")

    # each bad input must be refused
    bad = {
        "dropout flag in the window": preamble.estimate(words, [False, False, True] + [False] * 5),
        "capture shorter than the window": preamble.estimate(words[:5], clean[:5]),
        "word below the floor": preamble.estimate(words[:2] + [0] + words[3:], clean),
        "floor above every word": preamble.estimate(words, clean, floor=255),
    }
    for name, result in bad.items():
        if result.valid or result.period or result.phase:
            problems.append(f"{name}: estimate accepted")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the model on every test case and compare.")
    parser.add_argument("cases", nargs="*", help="case directories (default: every case in tests/cases)")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "blesbok_pkg.sv"),
                        help="RTL package to compare with params.py (default: rtl/blesbok_pkg.sv)")
    args = parser.parse_args()

    directories = args.cases or sorted(
        os.path.join(CASES, name) for name in os.listdir(CASES)
        if os.path.isfile(os.path.join(CASES, name, "expected.hex"))
    )
    if not directories:
        print("no test case found")
        return 1

    passed = failed = 0
    for name, problems in (("constants", check_package(args.package)), ("estimator", check_estimator())):
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name}", flush=True)

    for directory in directories:
        name = os.path.basename(os.path.normpath(directory))
        try:
            problems = check(directory)
        except (OSError, ValueError) as error:
            problems = [f"cannot run: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
