#!/usr/bin/env python3
"""SLVT share of cells"""

import argparse
import re
import sys
from collections import Counter

LIMIT = 0.25
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    return masters


def verilog_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = VERILOG_CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share, as a fraction")
    args = parser.parse_args()

    print(f"slvt share: reading {args.layout}", flush=True)
    try:
        reader = def_masters if args.layout.endswith(".def") else verilog_masters
        masters = reader(args.layout)
    except OSError as error:
        print(f"FAIL slvt_share: {error}")
        return 2

    # Count the logic cells by flavor, leaving out taps, fill and macros
    flavors = Counter()
    for master in masters:
        match = FLAVOR.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt_share: no kit cells found in {args.layout}")
        return 2

    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {name:5s} {flavors[flavor]:7d}  {100 * flavors[flavor] / cells:5.1f}%")
    share = flavors["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {flavors['SL']} of {cells} cells ({100 * share:.1f}%), limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
