#!/usr/bin/env python3
"""Compare the model with the committed expected results"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import casefile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")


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
