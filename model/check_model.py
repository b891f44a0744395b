#!/usr/bin/env python3
"""Compare the model with the committed expected results"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import re

import casefile
import params

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")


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


def check_package():
    """Return the constants in which the RTL package and params.py differ."""
    constants = package_constants(os.path.join(ROOT, "rtl", "blesbok_pkg.sv"))
    problems = []
    for name, value in vars(params).items():
        if not name.isupper():
            continue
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
    for name in casefile.EXPECTED_FIELDS:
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


def main():
    parser = argparse.ArgumentParser(description="Run the model on every test case and compare.")
    parser.add_argument("cases", nargs="*", help="case directories (default: every case in tests/cases)")
    args = parser.parse_args()

    directories = args.cases or sorted(
        os.path.join(CASES, name) for name in os.listdir(CASES)
        if os.path.isfile(os.path.join(CASES, name, "expected.hex"))
    )
    if not directories:
        print("no test case found")
        return 1

    passed = failed = 0
    problems = check_package()
    if problems:
        failed += 1
        print("FAIL constants")
        for problem in problems:
            print(f"  {problem}")
    else:
        passed += 1
        print("PASS constants", flush=True)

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
