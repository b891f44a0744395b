#!/usr/bin/env python3
"""Cell area by unit, kind and cell class"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = [
    ("clock gates", re.compile(r"^ICG")),
    ("flops", re.compile(r"^(S?DFF|SDF|DHL|DLL)")),
    ("buffers", re.compile(r"^(BUF|INV|HB\d|CKINV)")),
    ("ties", re.compile(r"^TIE")),
]
KIND_ORDER = ["flops", "clock gates", "logic", "buffers", "ties", "spares"]
SIZE = re.compile(r"^(?P<function>[A-Z0-9]+?)(?P<size>x\d+(p\d+)?f?|xp\d+|x\d+p\d+DC|x\d+DC|x\d+b)_(?P<flavor>ASAP7_75t_\w+)$")

# Barred size classes of the kit's stock cell list, and the sizes that each takes in
BARRED_CLASSES = [
    ("xp33", re.compile(r"^xp33$")),
    ("xp5", re.compile(r"^xp5$")),
    ("xp67", re.compile(r"^xp67$")),
    ("other xp (xp2, xp25, xp75)", re.compile(r"^xp(2|25|75)$")),
    ("x1p5", re.compile(r"^x1p5$")),
]


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                pins = []
                for index, word in enumerate(statement):
                    if word == "(" and index + 2 < len(statement):
                        pins.append((statement[index + 1], statement[index + 2]))
                nets.append(pins)
            statement = []
    return components, nets


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def named_unit(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else None


# Give each cell without a unit in its name the unit of the nearest named cell that it feeds,
# or else of the nearest named cell that feeds it
def attribute_units(components, nets, outputs):
    drivers = {}
    loads = defaultdict(list)
    for pins in nets:
        driver = None
        readers = []
        for inst, pin in pins:
            if inst == "PIN" or inst not in components:
                continue
            if pin in outputs.get(components[inst], ()):
                driver = inst
            else:
                readers.append(inst)
        for reader in readers:
            if driver:
                drivers.setdefault(reader, []).append(driver)
                loads[driver].append(reader)
    unit = {name: named_unit(name) for name in components}
    for links in (drivers, loads):
        queue = deque(name for name, value in unit.items() if value)
        while queue:
            name = queue.popleft()
            for other in links.get(name, ()):
                if unit.get(other) is None:
                    unit[other] = unit[name]
                    queue.append(other)
    return {name: value or "top" for name, value in unit.items()}


def class_estimate(counts, sizes, height):
    # For each cell in use, the narrowest barred cell of the same function and flavor
    by_function = defaultdict(list)
    for master, (width, _) in sizes.items():
        match = SIZE.match(master)
        if match:
            by_function[(match["function"], match["flavor"])].append((match["size"], width))
    saving = defaultdict(float)
    users = defaultdict(int)
    examples = defaultdict(set)
    for master, count in counts.items():
        match = SIZE.match(master)
        if not match or master not in sizes:
            continue
        width = sizes[master][0]
        best = width
        for label, pattern in BARRED_CLASSES:
            smaller = [w for size, w in by_function[(match["function"], match["flavor"])] if pattern.match(size)]
            if smaller and min(smaller) < width:
                saving[label] += count * (width - min(smaller)) * height
                users[label] += count
                examples[label].add(match["function"])
                best = min(best, min(smaller))
        if best < width:
            saving["any"] += count * (width - best) * height
            users["any"] += count
    only_barred = defaultdict(set)
    for (function, _), entries in by_function.items():
        kept = [size for size, _ in entries if not any(pattern.match(size) for _, pattern in BARRED_CLASSES)]
        if not kept:
            for size, _ in entries:
                for label, pattern in BARRED_CLASSES:
                    if pattern.match(size):
                        only_barred[label].add(function)
    return saving, users, examples, only_barred


def main():
    parser = argparse.ArgumentParser(description="Sum the standard-cell area of a DEF by unit, kind and class.")
    parser.add_argument("def_file")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))))
    parser.add_argument("--core", type=float, default=53504.0, help="core area in um2")
    parser.add_argument("--macros", type=float, default=21301.0, help="macro area in um2")
    args = parser.parse_args()

    if not args.lef:
        print("FAIL area: no cell LEF found")
        return 1
    sizes, outputs = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    if not components or not nets:
        print(f"FAIL area: no components or nets in {args.def_file}")
        return 1

    # Sum the standard cells, leaving out macros and physical cells
    cells = {name: master for name, master in components.items()
             if not PHYSICAL.match(master) and not master.startswith("fake")}
    strangers = sorted({master for master in cells.values() if master not in sizes})
    if strangers:
        print(f"FAIL area: masters in no cell LEF: {', '.join(strangers[:5])}")
        return 1
    units = attribute_units(cells, nets, outputs)
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, master in cells.items():
        width, height = sizes[master]
        table[units[name] if not name.startswith("spare_") else "spares"][kind_of(name, master)] += width * height
        counts[master] += 1

    # Print the unit by kind table
    total = sum(sum(row.values()) for row in table.values())
    print(f"area: {args.def_file}")
    print(f"{'unit':<24}" + "".join(f"{kind:>13}" for kind in KIND_ORDER) + f"{'total':>11}")
    for unit in sorted(table, key=lambda key: -sum(table[key].values())):
        row = table[unit]
        print(f"{unit:<24}" + "".join(f"{row.get(kind, 0.0):13.1f}" for kind in KIND_ORDER) + f"{sum(row.values()):11.1f}")
    print(f"{'all':<24}" + "".join(f"{sum(row.get(kind, 0.0) for row in table.values()):13.1f}" for kind in KIND_ORDER)
          + f"{total:11.1f}")
    utilization = 100.0 * (total + args.macros) / args.core
    print(f"area: {len(cells)} cells, {total:.1f} um2 of standard cells, {utilization:.2f}% of the core with the macros")

    # Estimate what each barred class would save on this netlist
    height = next(iter(sizes.values()))[1]
    saving, users, examples, only_barred = class_estimate(counts, sizes, height)
    print(f"{'barred class':<28}{'cells':>8}{'um2 at most':>13}  functions")
    for label, _ in BARRED_CLASSES:
        functions = ", ".join(sorted(examples[label])[:12])
        print(f"{label:<28}{users[label]:8d}{saving[label]:13.1f}  {functions}")
        if only_barred[label]:
            print(f"{'':<28}{'':8}{'':13}  only in this class: {', '.join(sorted(only_barred[label]))}")
    print(f"{'any barred class':<28}{users['any']:8d}{saving['any']:13.1f}  each cell at its narrowest barred size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
