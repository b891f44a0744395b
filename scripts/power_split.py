#!/usr/bin/env python3
"""Workload power by group and by unit"""

import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(ROOT, "signoff", "blesbok_itr.limits.toml")
SRAM_CELL = "fakeram_256x128"
COEFFICIENT_CELL = "fakeregfile_64x64"
COEFFICIENT_CLOCKS = {"rclk": "read clock (rclk)", "wclk": "write clock (wclk)"}
CLOCK_PORTS = ["clk_dsp", "clk_fe", "clk_fab"]
BANKED_UNITS = ("u_capture_buffer", "u_output_buffer")
TOLERANCE_MW = 0.01
# Clock-pin energy is read at this input slew. The kit's flop tables change by about 2% between 10 and 80 ps.
NOMINAL_SLEW_NS = 0.020

GROUPS = [
    ("sram_clock", "256x128 SRAM clock pins"),
    ("coefficient_clock", "Coefficient SRAM clocks"),
    ("macro_other", "Other macro pins"),
    ("macro_leakage", "Macro leakage"),
    ("macro_allowance", "Fixed macro allowance"),
    ("clock_tree", "Clock tree and gates"),
    ("register_clock", "Register clock pins"),
    ("logic", "Other logic"),
    ("leakage", "Standard-cell leakage"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBRARY_FILES = re.compile(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]")
CELL_HEAD = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w\\]")
DEF_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNIT_PREFIX = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CAP_UNITS = {"f": 1.0, "mf": 1e-3, "uf": 1e-6, "nf": 1e-9, "pf": 1e-12, "ff": 1e-15}


class InputError(Exception):
    pass


def progress(text):
    print(f"power split: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# Read the sign-off folder

def require(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} is missing ({path})")
    return path


def check_power_log(path):
    with open(path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise InputError(f"{path} does not end with SCRIPT FINISHED, so the power step did not finish")


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        return report.get("name", "?"), float(figures["power_mw"]), float(figures.get("workload_ns", "nan"))
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} holds no power_mw figure ({error})")


def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)["power"]["macro_mw"]
        return {cell: float(value) for cell, value in table.items()}
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path} gives no [power] macro_mw table ({error})")


def read_instances(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.endswith(b"\n"):
        raise InputError(f"{path} is truncated: the last line has no newline")
    lines = data.decode().split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path} line {number} has a field that is not a number")
        # Internal power may dip just below zero, as the kit's tables of some small cells do at
        # low slew, but no other part and no total may.
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                or min(switching, leakage, total) < 0:
            raise InputError(f"{path} line {number} has a negative or non-finite power")
        if abs(total - internal - switching - leakage) > 1e-5 * total + 1e-12:
            raise InputError(f"{path} line {number}: total_w is not the sum of its parts")
        name = plain(fields[0])
        if name in rows:
            raise InputError(f"{path} line {number} repeats the instance {name}")
        rows[name] = (fields[1], internal, switching, leakage)
    return rows


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise InputError(f"{path} is truncated: the last line has no newline")
    number = 0
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path} line {number} is not an activity line: {line[:80]}")
        try:
            density, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path} line {number} has an activity that is not a number: {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, probability)
    else:
        raise InputError(f"{path} ends before the block that applies the activity")
    if lines[-1].strip() != "}" or any(ACTIVITY_LINE.match(line) for line in lines[number:]):
        raise InputError(f"{path} has activity lines after the block that applies them, or no end to that block")
    if not activity:
        raise InputError(f"{path} holds no activity line")
    return activity


def read_library_list(path):
    with open(path) as handle:
        match = LIBRARY_FILES.search(handle.read())
    if not match:
        raise InputError(f"{path} names no Liberty files")
    return re.findall(r'"([^"]*)"', match.group(1))


# Read Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = LIBERTY_TOKEN.findall(COMMENT.sub(" ", text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
        elif following == ":":
            value = tokens[index + 2] if index + 2 < len(tokens) else ""
            stack[-1].attributes[token] = value.strip('"')
            index += 3
        elif following == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex[token] = args
        else:
            index += 1
    return root


def numbers(args):
    return [float(value) for text in args for value in text.replace(",", " ").split()]


class Library:
    def __init__(self, path, header):
        self.path = path
        time_unit = header.attributes.get("time_unit", "1ns").strip('"')
        match = re.match(r"([\d.]+)\s*(\w+)", time_unit)
        self.time_s = float(match.group(1)) * UNIT_PREFIX[match.group(2).lower()]
        voltage = re.match(r"([\d.]+)\s*(\w+)", header.attributes.get("voltage_unit", "1V").strip('"'))
        volts = float(voltage.group(1)) * {"v": 1.0, "mv": 1e-3}[voltage.group(2).lower()]
        scale, unit = header.complex.get("capacitive_load_unit", ["1", "pf"])
        self.energy_j = float(scale) * CAP_UNITS[unit.lower()] * volts * volts
        self.templates = {}
        for group in header.groups:
            if group.kind in ("power_lut_template", "lu_table_template") and group.args:
                self.templates[group.args[0]] = numbers(group.complex.get("index_1", []))


class Cell:
    def __init__(self, name, library, group):
        self.name = name
        self.library = library
        self.pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        for bus in group.find("bus"):
            self.pins[bus.args[0]] = bus
        self.terms = {}
        self.sequential = bool(group.find("ff") or group.find("latch"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        inputs = [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "input"]
        outputs = [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "output"]
        self.outputs = outputs
        self.clock_pins = [name for name in inputs if self.pins[name].attributes.get("clock") == "true"
                           or self.pins[name].attributes.get("clock_gate_clock_pin") == "true"]
        self.buffer = False
        if len(inputs) == 1 and len(outputs) == 1 and not self.sequential:
            function = re.sub(r"[\s()]", "", self.pins[outputs[0]].attributes.get("function", ""))
            self.buffer = function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def direction(self, pin):
        base = pin.split("[")[0]
        group = self.pins.get(pin) or self.pins.get(base)
        return group.attributes.get("direction") if group else None

    def energy_terms(self, pin, slew_ns):
        key = (pin, slew_ns)
        if key not in self.terms:
            terms = []
            for power in self.pins[pin].find("internal_power"):
                if "related_pin" in power.attributes:
                    continue
                tables = [self.table_value(table, slew_ns) for table in power.groups if table.kind in ("rise_power", "fall_power")]
                if tables:
                    when = WhenExpression(power.attributes["when"]) if "when" in power.attributes else None
                    terms.append((when, sum(tables) / len(tables) * self.library.energy_j))
            self.terms[key] = terms
        return self.terms[key]

    def pin_energy(self, pin, instance, activity, slew_ns, missing):
        # Weight each state's mean of rise and fall energy by the chance of that state, as the power step does
        energy = 0.0
        for when, joules in self.energy_terms(pin, slew_ns):
            energy += joules * (when.probability(instance, activity, missing) if when else 1.0)
        return energy

    def table_value(self, table, slew_ns):
        values = numbers(table.complex.get("values", []))
        if len(values) == 1 or not values:
            return values[0] if values else 0.0
        index = numbers(table.complex["index_1"]) if "index_1" in table.complex else self.library.templates.get(table.args[0] if table.args else "", [])
        if len(index) < 2:
            return values[0]
        if len(index) != len(values):
            raise InputError(f"{self.name} has a clock-pin energy table of more than one dimension")
        slew = slew_ns * 1e-9 / self.library.time_s
        lower = 0
        while lower < len(index) - 2 and slew > index[lower + 1]:
            lower += 1
        fraction = (slew - index[lower]) / (index[lower + 1] - index[lower])
        return values[lower] + fraction * (values[lower + 1] - values[lower])


class WhenExpression:
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            raise InputError(f"cannot read the Liberty condition {text}")
        self.position = 0
        source = self.either()
        if self.position != len(self.tokens):
            raise InputError(f"cannot read the Liberty condition {text}")
        self.function = eval(f"lambda chance: {source}")

    def probability(self, instance, activity, missing):
        def chance(pin):
            key = f"{instance}.{pin}"
            if key in activity:
                return activity[key][1]
            missing.add(key)
            return 0.5
        return self.function(chance)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        value = self.both()
        while self.peek() in ("+", "|"):
            self.position += 1
            value = f"(1 - (1 - {value}) * (1 - {self.both()}))"
        return value

    def both(self):
        value = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            value = f"({value} * {self.exclusive()})"
        return value

    def exclusive(self):
        value = self.factor()
        while self.peek() == "^":
            self.position += 1
            other = self.factor()
            value = f"({value} + {other} - 2 * {value} * {other})"
        return value

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            value = f"(1 - {self.factor()})"
        elif token == "(":
            value = self.either()
            if self.peek() != ")":
                raise InputError(f"cannot read the Liberty condition {self.text}")
            self.position += 1
        elif token in ("0", "1"):
            value = token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = f"chance({token!r})"
        else:
            raise InputError(f"cannot read the Liberty condition {self.text}")
        while self.peek() == "'":
            self.position += 1
            value = f"(1 - {value})"
        return value


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"the Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        heads = list(CELL_HEAD.finditer(text))
        if not heads:
            continue
        header = parse_liberty(text[:heads[0].start()]).groups
        library = Library(path, header[0] if header else Group("library", []))
        for number, head in enumerate(heads):
            name = head.group(1)
            if name in wanted and name not in cells:
                end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
                group = parse_liberty(text[head.start():end]).groups[0]
                cells[name] = Cell(name, library, group)
    return cells


# Read the netlist

def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = VERILOG_TOKEN.findall(LINE_COMMENT.sub(" ", COMMENT.sub(" ", text)))
    if tokens.count("module") != 1:
        raise InputError(f"{path} is not a flat netlist of one module")
    tokens.append(";")

    def is_name(token):
        return token[0] == "\\" or token[0].isalpha() or token[0] == "_"

    def net_at(position):
        if not is_name(tokens[position]):
            return None, position + 1
        name = plain(tokens[position])
        position += 1
        if tokens[position] == "[" and tokens[position + 2] == "]":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return name, position

    def closing(position):
        depth = 0
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    return position
            position += 1

    instances = {}
    aliases = []
    ports = {}
    index = tokens.index("module")
    index = tokens.index(";", index) + 1
    while index < len(tokens) and tokens[index] != "endmodule":
        token = tokens[index]
        end = tokens.index(";", index)
        if token in ("input", "output", "inout"):
            for position in range(index + 1, end):
                if is_name(tokens[position]) and tokens[position] not in ("wire", "reg", "signed"):
                    ports[plain(tokens[position])] = plain(tokens[position])
        elif token == "assign":
            left, position = net_at(index + 1)
            right, after = net_at(position + 1) if tokens[position] == "=" else (None, position)
            if left and right and after == end:
                aliases.append((left, right))
        elif token in ("wire", "reg", "tri", "supply0", "supply1"):
            pass
        elif is_name(token):
            position = index + 1
            if tokens[position] == "#":
                position = closing(position + 1) + 1
            name = plain(tokens[position])
            last = closing(position + 1)
            end = tokens.index(";", last)
            pins = {}
            position += 2
            while position < last:
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    stop = closing(position + 2)
                    net, after = net_at(position + 3) if position + 3 < stop else (None, stop)
                    if net and after == stop:
                        pins[pin] = net
                    elif tokens[position + 3] == "{" and tokens[stop - 1] == "}":
                        bits = []
                        cursor = position + 4
                        while cursor < stop - 1:
                            net, cursor = net_at(cursor)
                            bits.append(net)
                            if tokens[cursor] == ",":
                                cursor += 1
                        for number, net in enumerate(bits):
                            if net:
                                pins[f"{pin}[{len(bits) - 1 - number}]"] = net
                    position = stop + 1
                else:
                    position += 1
            instances[name] = (token, pins)
        index = end + 1
    return instances, ports, aliases


def read_def(path):
    instances = {}
    ports = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[plain(words[1])] = (words[2], {})
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    connecting = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if connecting:
                    head = line.split(" + ")[0] if " + " in line else line
                    if line.lstrip().startswith("+"):
                        head = ""
                    for owner, pin in DEF_PAIR.findall(head):
                        if owner == "PIN":
                            ports[plain(pin)] = net
                        elif plain(owner) in instances:
                            instances[plain(owner)][1][plain(pin)] = net
                    if head != line or line.rstrip().endswith(";"):
                        connecting = False
    return instances, ports, []


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in BANKED_UNITS and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# Split the power

def trace_clocks(instances, ports, aliases, cells):
    # Merge assigned nets, then list every pin on each net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[root(net)].append((name, pin))

    tree = {}
    sinks = {}
    others = 0
    for port in CLOCK_PORTS:
        if port not in ports:
            raise InputError(f"the netlist has no clock port {port}")
        queue = deque([(root(ports[port]), None, None)])
        seen = set()
        while queue:
            net, driver, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell = cells.get(instances[name][0])
                if cell is None or cell.direction(pin) != "input":
                    continue
                if cell.buffer or (cell.gate and pin in cell.clock_pins):
                    below = gate
                    if cell.gate and gate is None:
                        below = unit_of(name) or name
                    tree[name] = (port, below, driver)
                    for output in cell.outputs:
                        if output in instances[name][1]:
                            queue.append((root(instances[name][1][output]), name, below))
                elif pin in cell.clock_pins:
                    sinks[(name, pin)] = (port, gate, driver)
                else:
                    others += 1
    return tree, sinks, others, loads, root


def tree_shares(tree, sinks, power):
    # Share each tree cell's power equally among the clock pins below it
    below = defaultdict(int)
    for (name, pin), (port, gate, driver) in sinks.items():
        while driver is not None:
            below[driver] += 1
            driver = tree[driver][2]
    share = {}

    def accumulated(name):
        if name is None:
            return 0.0
        if name not in share:
            upper = accumulated(tree[name][2])
            share[name] = upper + (power[name] / below[name] if below[name] else 0.0)
        return share[name]

    for name in tree:
        accumulated(name)
    stranded = sum(power[name] for name in tree if not below[name])
    return {key: accumulated(driver) for key, (port, gate, driver) in sinks.items()}, stranded


def fanout_units(instances, cells, loads, root, named_unit):
    # Give a cell without hierarchy in its name to the units of the named cells it feeds
    memo = {}
    outputs = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell:
            outputs[name] = [root(pins[pin]) for pin in cell.outputs if pin in pins]

    def resolve(start):
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            followers = [load for net in outputs.get(name, []) for load, pin in loads[net] if load != name]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for follower in followers:
                    if named_unit(follower) is None and follower not in memo and follower not in active:
                        stack.append((follower, False))
            else:
                units = set()
                for follower in followers:
                    unit = named_unit(follower)
                    if unit is not None:
                        units.add(unit)
                    else:
                        units |= memo.get(follower, set())
                memo[name] = frozenset(units)
                active.discard(name)
        return memo[start]

    return resolve


def split(args):
    folder = args.folder.rstrip("/")
    if not os.path.isdir(folder):
        raise InputError(f"the sign-off folder {folder} is missing")
    report_path = require(os.path.join(folder, "report.json"), "report.json")
    instances_path = require(os.path.join(folder, "power", "instances.tsv"), "power/instances.tsv")
    log_path = require(os.path.join(folder, "power", "power.log"), "power/power.log")
    script_path = require(os.path.join(folder, "power", "power.tcl"), "power/power.tcl")
    activity_path = require(os.path.join(folder, "activity", "activity.tcl"), "activity/activity.tcl")
    macro_paths = [os.path.join(folder, "power", f"macro{number}.lib") for number in range(2)]
    for path in macro_paths:
        require(path, os.path.relpath(path, folder))
    netlist_path = args.netlist or os.path.join(folder, "layout", "final.v")
    require(netlist_path, "the netlist")

    check_power_log(log_path)
    name, power_mw, workload_ns = read_report(report_path)
    allowance_table = read_allowance(args.limits)
    progress(f"reading {instances_path}")
    rows = read_instances(instances_path)
    progress(f"{len(rows)} instances, sign-off power_mw {power_mw:.3f}")

    # Hold the table to sign-off's total before splitting it
    macro_cells = set()
    for path in macro_paths:
        with open(path, errors="replace") as handle:
            macro_cells.update(CELL_HEAD.findall(handle.read()))
    allowance_w = sum(allowance_table.get(cell, 0.0) * 1e-3 for cell, *_ in rows.values() if cell in macro_cells)
    table_mw = 1e3 * (sum(internal + switching + leakage for cell, internal, switching, leakage in rows.values()) + allowance_w)
    if abs(table_mw - power_mw) > TOLERANCE_MW:
        raise InputError(f"instances.tsv with the macro allowance sums to {table_mw:.3f} mW, "
                         f"sign-off's power_mw is {power_mw:.3f} mW")

    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)
    progress(f"{len(activity)} annotated pins")

    progress(f"reading {netlist_path}")
    instances, ports, aliases = read_netlist(netlist_path)
    if len(rows) < len(instances):
        raise InputError(f"instances.tsv has {len(rows)} rows, fewer than the {len(instances)} leaf instances of the netlist")
    for instance in instances:
        if instance not in rows:
            raise InputError(f"the netlist instance {instance} has no row in instances.tsv")
    for instance, (cell, internal, switching, leakage) in rows.items():
        if instance not in instances and internal + switching > 0:
            raise InputError(f"instances.tsv row {instance} draws power but is not in the netlist, so they are of different layouts")
    progress(f"{len(instances)} netlist instances, all in instances.tsv")

    libraries = args.liberty or [path for path in read_library_list(script_path)
                                 if not re.fullmatch(r"macro\d+\.lib", os.path.basename(path))]
    libraries = macro_paths + libraries
    wanted = {cell for cell, *_ in rows.values()}
    progress(f"reading {len(libraries)} Liberty files")
    cells = read_cells(libraries, wanted)
    for instance, (cell, pins) in instances.items():
        if not pins:
            continue
        if cell not in cells:
            raise InputError(f"no Liberty file read defines {cell} (instance {instance})")
        for pin in pins:
            if cells[cell].direction(pin) is None:
                raise InputError(f"the Liberty view of {cell} has no pin {pin} (instance {instance})")

    progress("tracing " + ", ".join(CLOCK_PORTS))
    tree, sinks, others, loads, root = trace_clocks(instances, ports, aliases, cells)
    gates = sum(1 for instance in tree if cells[instances[instance][0]].gate)
    progress(f"{len(tree)} clock tree cells ({gates} gates), {len(sinks)} clock pins, {others} other loads on clock nets")

    # Split each instance into its groups
    groups = defaultdict(float)
    coefficient_clocks = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: {"count": 0, "clock": 0.0, "tree": 0.0})
    dynamic = {}
    missing = set()
    still = []
    slew = args.clock_slew_ns
    unnamed = []
    for instance, (cell_name, internal, switching, leakage) in rows.items():
        cell = cells.get(cell_name)
        unit = unit_of(instance)
        if cell_name in macro_cells:
            clock_w = {}
            for pin in cell.clock_pins:
                density = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
                clock_w[pin] = cell.pin_energy(pin, instance, activity, slew, missing) * density
            if sum(clock_w.values()) > internal * (1 + 1e-6):
                raise InputError(f"the clock-pin estimate of {instance} exceeds its internal power, so the Liberty units are misread")
            if cell_name == SRAM_CELL:
                groups["sram_clock"] += sum(clock_w.values())
            elif cell_name == COEFFICIENT_CELL:
                groups["coefficient_clock"] += sum(clock_w.values())
                for pin, watts in clock_w.items():
                    coefficient_clocks[pin] += watts
            else:
                groups["macro_other"] += sum(clock_w.values())
            groups["macro_other"] += internal + switching - sum(clock_w.values())
            groups["macro_leakage"] += leakage
            macro_allowance = allowance_table.get(cell_name, 0.0) * 1e-3
            groups["macro_allowance"] += macro_allowance
            units[unit or "top"]["macro"] += internal + switching + leakage
            units[unit or "top"]["allowance"] += macro_allowance
            continue

        groups["leakage"] += leakage
        if instance in tree:
            port, gate, driver = tree[instance]
            groups["clock_tree"] += internal + switching
            dynamic[instance] = internal + switching
            units[f"{port} tree, {gate or 'root'}"]["logic"] += internal + switching + leakage
            continue
        clock_w = 0.0
        if cell is not None and cell.sequential:
            for pin in cell.clock_pins:
                density = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
                clock_w += cell.pin_energy(pin, instance, activity, slew, missing) * density
            record = registers[unit or "top"]
            record["count"] += 1
            record["clock"] += clock_w
            others_still = all(activity.get(f"{instance}.{pin}", (0.0, 0.0))[0] == 0.0
                               for pin in instances.get(instance, ("", {}))[1] if pin not in cell.clock_pins)
            if others_still and clock_w > 0 and internal > 0:
                still.append(clock_w / internal)
        groups["register_clock"] += clock_w
        groups["logic"] += internal + switching - clock_w
        if unit is None and instances.get(instance, ("", {}))[1]:
            unnamed.append((instance, internal + switching + leakage))
        elif unit is None:
            units["top"]["logic"] += internal + switching + leakage
        else:
            units[unit]["logic"] += internal + switching + leakage

    # Give the clock tree's power to the registers below it
    shares, stranded = tree_shares(tree, sinks, dynamic)
    for (instance, pin), watts in shares.items():
        cell = cells[instances[instance][0]]
        if cell.sequential:
            registers[unit_of(instance) or "top"]["tree"] += watts

    # Place the cells without hierarchy by their fan-out
    progress(f"placing {len(unnamed)} cells without hierarchy by their fan-out")
    def named_unit(instance):
        return (unit_of(instance) or "top") if instance in tree else unit_of(instance)

    resolve = fanout_units(instances, cells, loads, root, named_unit)
    for instance, watts in unnamed:
        targets = sorted(resolve(instance)) or ["top"]
        for unit in targets:
            units[unit]["logic"] += watts / len(targets)

    total_mw = 1e3 * sum(groups.values())
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        raise InputError(f"the groups add up to {total_mw:.3f} mW, sign-off's power_mw is {power_mw:.3f} mW")
    return {
        "name": name,
        "power_mw": power_mw,
        "workload_ns": workload_ns,
        "groups": {key: 1e3 * groups[key] for key, label in GROUPS},
        "coefficient_clocks": {pin: 1e3 * watts for pin, watts in sorted(coefficient_clocks.items())},
        "units": {unit: {key: 1e3 * value for key, value in parts.items()} for unit, parts in units.items()},
        "registers": registers,
        "tree_cells": len(tree),
        "stranded_mw": 1e3 * stranded,
        "unnamed": len(unnamed),
        "unnamed_mw": 1e3 * sum(watts for instance, watts in unnamed),
        "missing": len(missing),
        "still": still,
        "slew_ns": slew,
    }


# Write the tables

def rst_table(header, rows, footer=None):
    every = [header] + rows + ([footer] if footer else [])
    widths = [max(len(str(row[column])) for row in every) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if footer:
        lines += [rule.replace("=", "-"), line(footer)]
    return "\n".join(lines + [rule])


def tables(result):
    total = result["power_mw"]
    text = [f"Power split of {result['name']}: {total:.3f} mW on the workload "
            f"({result['workload_ns'] / 1000:.1f} us), as sign-off measured it.", ""]

    group_rows = []
    for key, label in GROUPS:
        value = result["groups"][key]
        group_rows.append([label, f"{value:.3f}", f"{100 * value / total:.1f}%"])
        if key == "coefficient_clock":
            for pin, watts in result["coefficient_clocks"].items():
                group_rows.append([f"   of which {COEFFICIENT_CLOCKS.get(pin, pin)}", f"{watts:.3f}", f"{100 * watts / total:.1f}%"])
    text += ["Power by group", "", rst_table(["Group", "mW", "Share"], group_rows,
                                              ["Total", f"{sum(result['groups'].values()):.3f}", "100.0%"]), ""]

    unit_rows = []
    ordered = sorted(result["units"].items(), key=lambda item: -sum(item[1].values()))
    for unit, parts in ordered:
        value = sum(parts.values())
        unit_rows.append([unit, f"{parts.get('macro', 0.0):.3f}", f"{parts.get('allowance', 0.0):.3f}",
                          f"{parts.get('logic', 0.0):.3f}", f"{value:.3f}", f"{100 * value / total:.1f}%"])
    sums = [sum(parts.get(key, 0.0) for parts in result["units"].values()) for key in ("macro", "allowance", "logic")]
    text += ["Power by unit", "", rst_table(["Unit", "Macros", "Allowance", "Cells", "mW", "Share"], unit_rows,
                                             ["Total"] + [f"{value:.3f}" for value in sums] + [f"{sum(sums):.3f}", "100.0%"]), ""]

    register_rows = []
    for unit, record in sorted(result["registers"].items(), key=lambda item: -(item[1]["clock"] + item[1]["tree"])):
        count = record["count"]
        register_rows.append([unit, count, f"{1e3 * record['clock']:.3f}", f"{1e6 * record['clock'] / count:.2f}",
                              f"{1e3 * record['tree']:.3f}", f"{1e6 * record['tree'] / count:.2f}"])
    count = sum(record["count"] for record in result["registers"].values())
    clock = sum(record["clock"] for record in result["registers"].values())
    tree = sum(record["tree"] for record in result["registers"].values())
    text += ["Registers by unit", "",
             rst_table(["Unit", "Registers", "Clock pins mW", "uW each", "Tree share mW", "uW each"], register_rows,
                       ["Total", count, f"{1e3 * clock:.3f}", f"{1e6 * clock / max(count, 1):.2f}",
                        f"{1e3 * tree:.3f}", f"{1e6 * tree / max(count, 1):.2f}"]), ""]

    still = sorted(result["still"])
    method = (f"Register clock pins are each register's clock-pin internal energy in the kit's typical Liberty, "
              f"read at {1000 * result['slew_ns']:.0f} ps of input slew and weighted by the state probabilities "
              f"as the power step weights them, times the pin's toggle rate.")
    if still:
        method += (f" On the {len(still)} registers whose clock alone toggles, this is {100 * still[len(still) // 2]:.1f}% "
                   f"of sign-off's internal power (median, {100 * still[0]:.1f}% to {100 * still[-1]:.1f}%).")
    ports = ", ".join(CLOCK_PORTS[:-1]) + " and " + CLOCK_PORTS[-1]
    method += (f" The clock tree is the {result['tree_cells']} buffers, inverters and gates reached from {ports}, "
               f"and each of them shares its power equally among the clock pins below it. "
               f"The {result['unnamed']} cells without hierarchy in their names ({result['unnamed_mw']:.3f} mW) "
               f"are given in equal parts to the units whose named cells they feed, or to top where they feed none.")
    text += ["Method", "", method, ""]
    return "\n".join(text)


def write_csv(result, folder):
    os.makedirs(folder, exist_ok=True)
    total = result["power_mw"]
    with open(os.path.join(folder, "groups.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "label", "mw", "share"])
        for key, label in GROUPS:
            writer.writerow([key, label, f"{result['groups'][key]:.6f}", f"{result['groups'][key] / total:.6f}"])
        for pin, watts in result["coefficient_clocks"].items():
            writer.writerow([f"coefficient_clock.{pin}", COEFFICIENT_CLOCKS.get(pin, pin), f"{watts:.6f}", f"{watts / total:.6f}"])
    with open(os.path.join(folder, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "macro_mw", "allowance_mw", "cells_mw", "mw", "share"])
        for unit, parts in sorted(result["units"].items()):
            value = sum(parts.values())
            writer.writerow([unit] + [f"{parts.get(key, 0.0):.6f}" for key in ("macro", "allowance", "logic")]
                            + [f"{value:.6f}", f"{value / total:.6f}"])
    with open(os.path.join(folder, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "registers", "clock_pins_mw", "tree_share_mw"])
        for unit, record in sorted(result["registers"].items()):
            writer.writerow([unit, record["count"], f"{1e3 * record['clock']:.6f}", f"{1e3 * record['tree']:.6f}"])


def parse_target(text):
    match = re.match(r"^\s*(.+?)\s*<=\s*([0-9.]+)\s*$", text)
    if not match:
        raise InputError(f"the target {text} is not of the form GROUP<=MW")
    wanted = match.group(1).lower()
    for key, label in GROUPS:
        if wanted in (key, label.lower()):
            return key, label, float(match.group(2))
    raise InputError(f"the target {text} names no group (one of {', '.join(key for key, label in GROUPS)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a sign-off output folder, such as build/signoff/blesbok_itr-eco")
    parser.add_argument("--netlist", help="the layout's Verilog netlist or DEF (default: the folder's layout/final.v)")
    parser.add_argument("--limits", default=LIMITS, help="limits file with the [power] macro_mw table")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeatable (default: those the power step read)")
    parser.add_argument("--clock-slew-ns", type=float, default=NOMINAL_SLEW_NS, help="input slew at which clock-pin energy is read")
    parser.add_argument("--target", action="append", default=[], help="GROUP<=MW, repeatable")
    parser.add_argument("-o", "--output", help="also write the tables to this file")
    parser.add_argument("--csv", help="also write groups.csv, units.csv and registers.csv into this folder")
    args = parser.parse_args()

    try:
        targets = [parse_target(text) for text in args.target]
        result = split(args)
    except (InputError, OSError) as error:
        print(f"FAIL power_split: {error}", flush=True)
        return 2

    text = tables(result)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if args.csv:
        write_csv(result, args.csv)

    if result["stranded_mw"]:
        progress(f"{result['stranded_mw']:.3f} mW of clock tree drives no clock pin and is shared with no register")
    if result["missing"]:
        progress(f"{result['missing']} pins in Liberty conditions have no activity and were taken at probability 0.5")

    status = 0
    for key, label, limit in targets:
        value = result["groups"][key]
        verdict = "PASS" if value <= limit else "FAIL"
        print(f"{verdict} power_split target {key}: {value:.3f} mW, at most {limit:.3f} mW")
        status = status or (0 if verdict == "PASS" else 1)
    print(f"PASS power_split: {len(GROUPS)} groups add up to sign-off's {result['power_mw']:.3f} mW" if status == 0
          else f"FAIL power_split: a target is exceeded")
    return status


if __name__ == "__main__":
    sys.exit(main())
