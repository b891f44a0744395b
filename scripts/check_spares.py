#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_g\d+)_")
TIE_MASTER = re.compile(r"^TIELO")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    connections = defaultdict(list)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = (0, 0)
                if "(" in words:
                    at = words.index("(")
                    place = (int(words[at + 1]), int(words[at + 2]))
                components[words[1]] = (words[2], place)
            elif section == "NETS":
                if words[0] == "-":
                    current = {"name": words[1], "use": "SIGNAL", "open": True}
                    nets[current["name"]] = current
                    words = words[2:]
                if current is None:
                    continue
                for index, word in enumerate(words):
                    if word == "+":
                        current["open"] = False
                        if index + 2 < len(words) and words[index + 1] == "USE":
                            current["use"] = words[index + 2]
                    elif word == "(" and current["open"] and index + 3 < len(words) and words[index + 3] == ")":
                        connections[current["name"]].append((words[index + 1], words[index + 2]))
                if words and words[-1] == ";":
                    current = None
    return units, components, nets, connections


def main():
    parser = argparse.ArgumentParser(description="Check that every spare input is tied low by its group and every output is open.")
    parser.add_argument("def_file")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))))
    parser.add_argument("--tie-fanout", type=int, default=16, help="inputs that one tie cell may drive")
    args = parser.parse_args()

    faults = []
    if not args.lef:
        print("FAIL spares: no cell LEF found")
        return 1
    print(f"spares: reading {args.def_file}")
    macros = read_lef(args.lef)
    units, components, nets, connections = read_def(args.def_file)

    # Index every pin of every net
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net
    spares = {name: entry for name, entry in components.items() if SPARE.match(name)}
    if not spares:
        print(f"FAIL spares: no instance named spare_* in {args.def_file}")
        return 1
    groups = defaultdict(list)
    for name in spares:
        groups[SPARE.match(name).group(1)].append(name)

    # A clock net carries USE CLOCK or a clock pin of the design; a scan net reaches a scan port
    # or a scan pin of the design
    def kind_of(net):
        if nets[net]["use"] == "CLOCK":
            return "clock"
        for instance, pin in connections[net]:
            if instance == "PIN" and pin.startswith("scan_"):
                return "scan"
            if instance in spares or instance == "PIN":
                continue
            if pin in ("CLK", "GCLK"):
                return "clock"
            if pin in ("SI", "SE"):
                return "scan"
        return None

    # Judge the pins of each spare
    tie_loads = Counter()
    for name, (master, _) in sorted(spares.items()):
        group = SPARE.match(name).group(1)
        if master not in macros:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        for pin, info in sorted(macros[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            kind = kind_of(net) if net else None
            if kind:
                faults.append(f"{name}/{pin}: on {kind} net {net}")
            if TIE_MASTER.match(master):
                if not net:
                    faults.append(f"{name}/{pin}: tie cell drives nothing")
                continue
            if info["direction"] == "OUTPUT":
                if net:
                    faults.append(f"{name}/{pin}: output on net {net}, should be open")
                continue
            if not net:
                faults.append(f"{name}/{pin}: input unconnected")
                continue
            drivers = [(instance, driver_pin) for instance, driver_pin in connections[net]
                       if instance in components and TIE_MASTER.match(components[instance][0])]
            strangers = [instance for instance, _ in connections[net]
                         if instance == "PIN" or not instance.startswith(group + "_")]
            if len(drivers) != 1 or not drivers[0][0].startswith(group + "_"):
                faults.append(f"{name}/{pin}: net {net} is not driven by one tie-low cell of {group}")
            elif strangers:
                faults.append(f"{name}/{pin}: tie net {net} also reaches {strangers[0]}")
            else:
                tie_loads[drivers[0][0]] += 1
    for tie, loads in sorted(tie_loads.items()):
        if loads > args.tie_fanout:
            faults.append(f"{tie}: drives {loads} inputs, more than {args.tie_fanout}")

    # List the groups with their places and tie fanouts
    rows = []
    for group, names in sorted(groups.items()):
        xs = []
        ys = []
        for name in names:
            master, (x, y) = spares[name]
            width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
            xs.append(x / units + width / 2)
            ys.append(y / units + height / 2)
        fanouts = [tie_loads[name] for name in names if TIE_MASTER.match(spares[name][0])]
        rows.append((group, sum(xs) / len(xs), sum(ys) / len(ys), len(names), max(fanouts, default=0)))
    print(f"{'group':<11} {'x um':>7} {'y um':>7} {'cells':>6} {'tie fanout':>11}")
    for group, x, y, count, fanout in rows:
        print(f"{group:<11} {x:7.1f} {y:7.1f} {count:6d} {fanout:11d}")

    # Count the spares by master
    masters = Counter(master for master, _ in spares.values())
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] * count
               for master, count in masters.items() if master in macros)
    print(f"{'master':<22} {'spares':>7}")
    for master, count in sorted(masters.items()):
        print(f"{master:<22} {count:7d}")
    print(f"spares: {len(groups)} groups, {len(spares)} cells, {area:.1f} um2, "
          f"tie fanout at most {max(tie_loads.values(), default=0)}")

    for fault in faults[:20]:
        print(f"spare fault: {fault}")
    if faults:
        print(f"FAIL spares: {len(faults)} faults")
        return 1
    print("PASS spares: every input tied low by its own group, every output open, none on a clock or scan net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
