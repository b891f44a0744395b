#!/usr/bin/env python3
"""Blesbok-ITR floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENT_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPINE_GROUPS = [
    ("samples", "clk_fe", "rst_fe_n", ("fe_",)),
    ("LLR stream", "clk_dsp", "rst_dsp_n", ("llr_",)),
    ("AHB-Lite", "clk_fab", "rst_fab_n", ("ahb_", "irq")),
    ("test", None, None, ("scan_",)),
]
# clk_dsp enters between these two bits, at the middle of the LLR group, where the trunk starts
CLOCK_SPLITS = {"clk_dsp": ("llr_data[63]", "llr_data[64]")}
CHAIN_CLOCKS = ["clk_fe", "clk_fab"] + ["clk_dsp"] * 6


class Checker:
    def __init__(self, listed=None, pending=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.listed = listed or {}
        self.pending = set(pending)

    # A miss of an item named with --listed counts as open only while its key stands in
    # signoff/pending, as sign-off treats its own listed misses
    def judge(self, name, ok, detail):
        key = self.listed.get(name)
        if ok:
            self.passed += 1
            word = "PASS"
        elif key and key in self.pending:
            self.open += 1
            word = "OPEN"
            detail += f" (listed in signoff/pending as {key})"
        else:
            self.failed += 1
            word = "FAIL"
            if key:
                detail += f" (no row {key} in signoff/pending)"
        print(f"{word} {name}: {detail}", flush=True)

    def summary(self):
        return f"{self.passed} passed, {self.failed} failed" + (f", {self.open} open" if self.open else "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                    pin_sides.setdefault(macro, set()).add(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_sides


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set), "blockages": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        name, master = text.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            design["components"][name] = (master, 0, 0, "N")
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if layer and place:
            design["pins"][name] = {
                "layer": layer.group(1),
                "x": int(place.group(1)) + int(layer.group(2)),
                "y": int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) // 2,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
            }
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "SPECIALNETS":
        name = text.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["special_layers"][name].add(layer)
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if "PLACEMENT" in text and rect:
            design["blockages"].append(tuple(int(value) for value in rect.groups()))


def boxes(design, sizes, blocks_only):
    result = {}
    dbu = design["dbu"]
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            continue
        is_block = master.startswith("fake")
        if is_block != blocks_only:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, master, orient)
    return result


def core_box(design, margin):
    die = [value / design["dbu"] for value in design["die"]]
    return die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin


def check_outline(checker, design, sizes, settings):
    margin = float(settings["core_margin"])
    x1, y1, x2, y2 = core_box(design, margin)
    cells = boxes(design, sizes, False)
    macros = boxes(design, sizes, True)
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values() if not box[4].startswith("TAPCELL"))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    core_area = (x2 - x1) * (y2 - y1)
    start = (cell_area + macro_area) / core_area
    target = float(settings["utilization"])
    checker.judge("utilization", abs(start - target) <= 0.01,
                  f"{100 * start:.1f}% of the core from {cell_area:.0f} um2 of scan netlist cells "
                  f"and {macro_area:.0f} um2 of macros (plan {100 * target:.0f}%)")
    die = [value / design["dbu"] for value in design["die"]]
    fixed_die = [float(value) for value in settings["die_area"].split()]
    fixed_core = [float(value) for value in settings["core_area"].split()]
    same = all(abs(a - b) < 0.001 for a, b in zip(die + [x1, y1, x2, y2], fixed_die + fixed_core))
    checker.judge("outline", same,
                  f"die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), "
                  f"core ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}); fixed outline die {fixed_die}, core {fixed_core}")
    ratio = (y2 - y1) / (x2 - x1)
    checker.judge("aspect", abs(ratio - float(settings["aspect"])) <= 0.01,
                  f"core {x2 - x1:.2f} by {y2 - y1:.2f} um, height {ratio:.3f} times the width")


def narrow_gaps(macros, core, limit):
    gaps = []
    items = list(macros.values())
    for a in items:
        for b in items:
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and 0 < b[0] - a[2] < limit:
                gaps.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if overlap_x > 0 and 0 < b[1] - a[3] < limit:
                gaps.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
        edges = ((core[3] - a[3], (a[0], a[3], a[2], core[3])),
                 (a[1] - core[1], (a[0], core[1], a[2], a[1])),
                 (core[2] - a[2], (a[2], a[1], core[2], a[3])),
                 (a[0] - core[0], (core[0], a[1], a[0], a[3])))
        for size, gap in edges:
            if 0 < size < limit:
                gaps.append(gap)
    return gaps


def check_keepouts(checker, design, sizes, settings):
    macros = boxes(design, sizes, True)
    cells = boxes(design, sizes, False)
    halo = float(settings["macro_halo"])
    limit = float(settings["narrow_gap"])
    core = core_box(design, float(settings["core_margin"]))
    in_halo = []
    for name, cell in cells.items():
        if cell[4].startswith("TAPCELL"):
            continue
        for macro in macros.values():
            if cell[0] < macro[2] + halo and cell[2] > macro[0] - halo and cell[1] < macro[3] + halo and cell[3] > macro[1] - halo:
                in_halo.append(name)
                break
    checker.judge("keep-out halo", not in_halo,
                  f"{len(in_halo)} cells within {halo} um of a macro" + (f", such as {in_halo[0]}" if in_halo else ""))
    gaps = narrow_gaps(macros, core, limit)
    in_gap = []
    for name, cell in cells.items():
        centre_x = (cell[0] + cell[2]) / 2
        centre_y = (cell[1] + cell[3]) / 2
        if any(gap[0] <= centre_x <= gap[2] and gap[1] <= centre_y <= gap[3] for gap in gaps):
            in_gap.append(name)
    checker.judge("narrow gaps", not in_gap,
                  f"{len(gaps)} gaps under {limit} um beside macros hold {len(in_gap)} cells"
                  + (f", such as {in_gap[0]}" if in_gap else ""))


def check_macros(checker, design, sizes, pin_sides, settings):
    macros = boxes(design, sizes, True)
    core = core_box(design, float(settings["core_margin"]))
    rams = {name: box for name, box in macros.items() if box[4] == "fakeram_256x128"}
    rows = sorted({round(box[1], 1) for box in rams.values()}, reverse=True)
    columns = sorted({round(box[0], 1) for box in rams.values()})
    east = max(box[2] for box in rams.values()) if rams else 0
    checker.judge("macro array", len(rams) == 15 and len(rows) == 3 and len(columns) == 5 and core[2] - east < 1.0,
                  f"{len(rams)} SRAMs in {len(rows)} rows and {len(columns)} columns, east edge {core[2] - east:.2f} um from the core's")
    expected = {}
    for name in rams:
        capture = re.search(settings["capture_macro_regexp"], name)
        output = re.search(settings["output_macro_regexp"], name)
        if capture:
            index = int(capture.group(1))
            expected[name] = (0 if index < 5 else 2, index % 5)
        elif output:
            expected[name] = (1, int(output.group(1)))
    misplaced = [name for name, box in rams.items()
                 if name not in expected or len(rows) != 3 or len(columns) != 5
                 or (rows.index(round(box[1], 1)), columns.index(round(box[0], 1))) != expected[name]]
    checker.judge("macro rows", not misplaced,
                  "capture 0-4 north, output 0-4 in the middle, capture 5-9 south, index rising to the east"
                  + (f"; misplaced: {', '.join(misplaced[:3])}" if misplaced else ""))
    blocked = []
    for name, box in macros.items():
        side = ORIENT_PIN_SIDE.get(box[5])
        edges = pin_sides.get(box[4], set())
        if side is None or edges != {0.0}:
            blocked.append(f"{name} ({box[5]})")
            continue
        edge = box[0] if side == "west" else box[2]
        for other_name, other in macros.items():
            if other_name == name or min(box[3], other[3]) - max(box[1], other[1]) <= 0:
                continue
            gap = edge - other[2] if side == "west" else other[0] - edge
            if 0 <= gap < float(settings["macro_channel"]) - 0.01:
                blocked.append(f"{name} ({box[5]}) faces {other_name} {gap:.2f} um away")
    checker.judge("macro pin edges", not blocked,
                  "every macro's pin edge faces the logic or a channel of at least "
                  f"{settings['macro_channel']} um" + (f"; {blocked[0]}" if blocked else ""))


def spine_group(port):
    for index, (name, clock, reset, prefixes) in enumerate(SPINE_GROUPS):
        if port in (clock, reset) or port.startswith(prefixes):
            return index
    return None


def check_pins(checker, design):
    dbu = design["dbu"]
    west = design["die"][0]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signals.items() if abs(pin["x"] - west) > 1.0 * dbu]
    checker.judge("pin side", not off_edge and signals,
                  f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the west edge"
                  + (f"; off: {', '.join(off_edge[:3])}" if off_edge else ""))
    order = sorted(signals, key=lambda name: -signals[name]["y"])
    faults = []
    groups = [spine_group(name) for name in order]
    if None in groups:
        faults.append(f"{order[groups.index(None)]} belongs to no group")
    elif groups != sorted(groups):
        turn = next(index for index in range(1, len(groups)) if groups[index] < groups[index - 1])
        faults.append(f"{order[turn]} comes after {order[turn - 1]}")
    for index, (name, clock, reset, prefixes) in enumerate(SPINE_GROUPS):
        members = [port for port, group in zip(order, groups) if group == index]
        if clock in CLOCK_SPLITS:
            above, below = CLOCK_SPLITS[clock]
            at = order.index(clock)
            if members[:1] != [reset] or order[at - 1] != above or order[at + 1] != below:
                faults.append(f"{name} group does not open with {reset} and take {clock} between {above} and {below}")
        elif clock and members[:2] != [clock, reset]:
            faults.append(f"{name} group does not open with {clock} and {reset}")
    buses = defaultdict(list)
    for position, name in enumerate(name for name in order if name not in CLOCK_SPLITS):
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((position, int(match.group(2))))
    for bus, bits in buses.items():
        positions = [position for position, bit in bits]
        if [bit for position, bit in bits] != list(range(len(bits))) or positions != list(range(positions[0], positions[0] + len(bits))):
            faults.append(f"{bus} is not contiguous in ascending bit order from north")
    checker.judge("pin order", not faults,
                  "samples, LLR stream, AHB-Lite and test from north to south, clock and reset first (clk_dsp at the middle of the LLR data), buses from bit 0"
                  + (f"; {faults[0]}" if faults else ""))
    top = max(int(layer[1:]) for layer in (pin["layer"] for pin in signals.values())) if signals else 0
    checker.judge("pin layers", signals and top <= 7, f"signal pins up to M{top}")


def check_layers(checker, design, settings):
    top_signal = int(settings["routing_layers"].split("-")[1][1:])
    checker.judge("routing layers", top_signal <= 7, f"signals routed on {settings['routing_layers']}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    grid = design["special_layers"]
    complete = all({"M8", "M9"} <= grid.get(net, set()) for net in ("VDD", "VSS"))
    checker.judge("supply layers", supply_pins == {"M9"} and complete,
                  f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}, "
                  f"VDD straps on {', '.join(sorted(grid.get('VDD', set())))}")


def check_vt(checker, design):
    cells = [master for master, x, y, orient in design["components"].values()
             if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    checker.judge("SLVT share", share <= 0.25, f"{100 * share:.1f}% of {len(cells)} cells are SLVT (limit 25%)")


def check_scan(checker, design):
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pins_of[instance][pin] = net
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance != "PIN" and pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
                driver[net] = instance
            elif instance == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver.setdefault(net, "PIN:" + pin)
            else:
                loads[net].append((instance, pin))

    def source(net):
        for _ in range(64):
            origin = driver.get(net)
            if origin is None or origin.startswith("PIN:"):
                return origin
            master = components[origin][0]
            if master.startswith("ICG"):
                net = pins_of[origin].get("CLK")
            elif PASS_THROUGH.match(master):
                net = pins_of[origin].get("A")
            else:
                return origin
        return None

    def scan_loads(net, depth=0):
        found = [instance for instance, pin in loads[net] if pin == "SI" and instance in scan]
        if depth < 8:
            for instance, pin in loads[net]:
                if pin == "A" and PASS_THROUGH.match(components.get(instance, ("",))[0]):
                    found += scan_loads(pins_of[instance].get("Y"), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        for instance, pin in loads[net]:
            if instance == "PIN" and pin == port:
                return True
            if depth < 8 and pin == "A" and PASS_THROUGH.match(components.get(instance, ("",))[0]):
                if reaches_port(pins_of[instance].get("Y"), port, depth + 1):
                    return True
        return False

    flops = {name for name, entry in components.items() if entry[0].startswith(("SDF", "DFF"))}
    plain = sorted(name for name in flops if components[name][0].startswith("DFFHQ"))
    checker.judge("scan flops", not plain,
                  f"{len(flops) - len(plain)} of {len(flops)} flops are scan or set-reset flops"
                  + (f"; plain: {plain[0]}" if plain else ""))
    scan = {name for name in flops if components[name][0].startswith("SDF")}
    domain = {name: source(pins_of[name].get("CLK")) for name in scan}
    first_stages = {name for name in scan
                    if source(pins_of[name].get("D")) in domain and domain[source(pins_of[name].get("D"))] != domain[name]}
    seen = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = pins_of["PIN"].get(f"scan_in[{chain}]")
        members = []
        ended = False
        for _ in range(len(scan) + 1):
            if net is None:
                break
            if reaches_port(net, f"scan_out[{chain}]"):
                ended = True
                break
            following = scan_loads(net)
            if len(following) != 1:
                break
            members.append(following[0])
            net = pins_of[following[0]].get("QN")
        clocks = {domain[member] for member in members}
        last_ok = bool(members) and members[-1] not in first_stages
        seen.update(members)
        checker.judge(f"scan chain {chain}", ended and clocks == {"PIN:" + clock} and last_ok,
                      f"{len(members)} flops from scan_in[{chain}] to scan_out[{chain}] on "
                      f"{', '.join(sorted(value or 'no clock' for value in clocks)) or 'nothing'}"
                      + ("" if ended else ", does not reach its output")
                      + ("" if last_ok else ", ends on a synchronizer's first stage"))
    # Spare flops stay off the chains, their scan pins tied with the rest
    spares = {name for name in scan if name.startswith("spare_")}
    checker.judge("scan coverage", seen == scan - spares,
                  f"{len(seen - spares)} of {len(scan - spares)} scan flops on a chain"
                  + (f", {len(spares - seen)} spare flops off the chains" if spares else "")
                  + (f"; spare on a chain: {sorted(seen & spares)[0]}" if seen & spares else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, pins, macros and scan chains of a layout.")
    flow_dir = os.environ.get("FLOW_DIR", os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--scan-def", default=os.path.join(flow_dir, "5_scan_replace.def"))
    parser.add_argument("--placed-def", default=os.path.join(flow_dir, "8_place_detail.def"))
    parser.add_argument("--listed", action="append", default=[], metavar="ITEM=KEY",
                        help="an item whose miss is open while KEY stands in signoff/pending")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()

    listed = dict(item.split("=", 1) for item in arguments.listed)
    pending = []
    if listed:
        with open(os.path.join(ROOT, "signoff", "pending")) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    checker = Checker(listed, pending)
    for path in (arguments.scan_def, arguments.placed_def):
        if not os.path.exists(path):
            checker.judge("input", False, f"{path} is missing")
            print(checker.summary())
            return 1

    settings = read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    lef = os.path.join(arguments.platform, "lef")
    lef_files = [os.path.join(lef, name) for name in os.listdir(lef)
                 if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    sizes, pin_sides = read_lef_sizes(lef_files)

    print(f"reading {arguments.scan_def}", flush=True)
    check_outline(checker, read_def(arguments.scan_def), sizes, settings)
    print(f"reading {arguments.placed_def}", flush=True)
    placed = read_def(arguments.placed_def)
    check_keepouts(checker, placed, sizes, settings)
    check_macros(checker, placed, sizes, pin_sides, settings)
    check_pins(checker, placed)
    check_layers(checker, placed, settings)
    check_vt(checker, placed)
    check_scan(checker, placed)
    print(checker.summary())
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
