#!/usr/bin/env python3
"""Cell area by unit"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
KINDS = [
    ("clock gates", re.compile(r"^ICG")),
    ("flops", re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB\d)")),
    ("ties", re.compile(r"^TIE")),
]


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-":
                components.append((words[1], words[2]))
    return components


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.match(master):
            return name
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="Sum the standard-cell area of a DEF by top-level unit and cell kind.")
    parser.add_argument("def_file")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))))
    args = parser.parse_args()

    if not args.lef:
        print("FAIL area: no cell LEF found")
        return 1
    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    if not components:
        print(f"FAIL area: no components in {args.def_file}")
        return 1

    # Sum the cells, leaving out macros and physical cells
    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    counts = defaultdict(int)
    unknown = set()
    for name, master in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        unit = name.split(".")[0] if "." in name else "top"
        by_unit[unit] += sizes[master]
        by_kind[kind_of(master)] += sizes[master]
        counts[unit] += 1
    macros = sorted(master for master in unknown if master.startswith("fake"))
    strangers = sorted(unknown - set(macros))
    if strangers:
        print(f"FAIL area: masters in no cell LEF: {', '.join(strangers[:5])}")
        return 1

    print(f"area: {args.def_file}")
    print(f"{'unit':<28} {'cells':>7} {'um2':>9}")
    for unit in sorted(by_unit, key=lambda key: -by_unit[key]):
        print(f"{unit:<28} {counts[unit]:7d} {by_unit[unit]:9.1f}")
    print(f"{'kind':<28} {'':>7} {'um2':>9}")
    for kind in sorted(by_kind, key=lambda key: -by_kind[key]):
        print(f"{kind:<28} {'':>7} {by_kind[kind]:9.1f}")
    print(f"area: {sum(counts.values())} cells, {sum(by_unit.values()):.1f} um2 of standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
