#!/usr/bin/env python3
"""Timing model change by port group"""

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Reading point of every table, in ps and fF, as in scripts/check_abstract.tcl
# Tables are interpolated linearly there, and extrapolated along their end segment, as the timer
# does. The timer adds an output pin's own capacitance, which stands for the block's wire to the
# port, to the load at the top, so output tables are read at 5 fF plus that capacitance.
INPUT_SLEW_PS = 30.0
OUTPUT_LOAD_FF = 5.0

GROUPS = [
    ("Sample bus", ("fe_*",)),
    ("LLR stream", ("llr_*",)),
    ("AHB-Lite port", ("ahb_*", "irq")),
    ("Resets", ("rst_*",)),
    ("Scan ports", ("scan_*",)),
    ("clk_dsp", ("clk_dsp",)),
    ("clk_fe and clk_fab", ("clk_fe", "clk_fab")),
]

# Rows of each group, in order, with the direction in which a figure gets worse
ROWS = [
    ("setup", max),
    ("hold", max),
    ("recovery", max),
    ("removal", max),
    ("clock to output, late", max),
    ("clock to output, early", min),
    ("output slew", max),
    ("insertion, early", min),
    ("insertion, late", max),
    ("minimum pulse width", max),
    ("minimum period", max),
]
WORST = dict(ROWS)
CONSTRAINT_ROWS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "recovery_falling": "recovery",
    "removal_rising": "removal", "removal_falling": "removal",
    "min_pulse_width": "minimum pulse width",
    "minimum_period": "minimum period",
}
INSERTION_ROWS = {"min_clock_tree_path": "insertion, early", "max_clock_tree_path": "insertion, late"}
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLE = "total_output_net_capacitance"
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CAPACITANCE_UNITS = {"pf": 1e3, "ff": 1.0}

LEXEME = re.compile(r"""
    (?P<space>\s+|\\\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
""", re.S | re.X)
BIT_RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


class InputError(Exception):
    pass


def progress(text):
    print(f"compare models: {text}", file=sys.stderr, flush=True)


def shown(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


# Read Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LEXEME.match(text, position)
        if not match or (match.lastgroup == "word" and match.group().startswith("/*")):
            if text.startswith(('"', "/*"), position):
                raise InputError(f"{path} line {line}: a string or comment runs to the end, so the file is truncated")
            raise InputError(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def unquote(kind, text):
    return re.sub(r"\\\r?\n", "", text[1:-1]) if kind == "string" else text


def parse_liberty(text, path):
    tokens = tokenize(text, path)
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def token(offset):
        if index + offset >= len(tokens):
            raise InputError(f"{path} ends inside a statement, so it is truncated")
        return tokens[index + offset]

    while index < len(tokens):
        kind, word, line = tokens[index]
        if kind == "mark" and word == "}":
            if len(stack) == 1:
                raise InputError(f"{path} line {line}: a closing brace without a group")
            stack.pop()
            index += 1
            continue
        if kind == "mark" and word == ";":
            index += 1
            continue
        if kind == "mark":
            raise InputError(f"{path} line {line}: '{word}' where a name should stand")
        following = token(1)[1]

        # Take a simple attribute
        if following == ":":
            value_kind, value, _ = token(2)
            if value_kind == "mark":
                raise InputError(f"{path} line {line}: {word} has no value")
            stack[-1].attributes[word] = unquote(value_kind, value)
            index += 3
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            continue
        if following != "(":
            raise InputError(f"{path} line {line}: {word} is followed by '{following}', not ':' or '('")

        # Open a group or take a complex attribute
        args = []
        index += 2
        while token(0)[1] != ")":
            arg_kind, arg, arg_line = tokens[index]
            if arg_kind == "mark" and arg != ",":
                raise InputError(f"{path} line {arg_line}: '{arg}' inside the arguments of {word}")
            if arg != ",":
                args.append(unquote(arg_kind, arg))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][1] == "{":
            group = Group(word, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex[word] = args
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1

    if len(stack) > 1:
        group = stack[-1]
        raise InputError(f"{path} ends inside the {group.kind} group of line {group.line}, so it is truncated")
    return root


def numbers(args, where):
    try:
        return [float(value) for text in args for value in text.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{where}: a value is not a number")


def unit_scale(text, units, path, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise InputError(f"{path}: cannot read the {what} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


class Model:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path} ({error})")
        root = parse_liberty(text, path)
        if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes or root.complex:
            raise InputError(f"{path} holds no single library group")
        library = root.groups[0]

        # Read the units
        self.time_ps = unit_scale(library.attributes.get("time_unit", "1ns"), TIME_UNITS, path, "time_unit")
        load_unit = library.complex.get("capacitive_load_unit", ["1", "pf"])
        self.capacitance_ff = unit_scale("".join(load_unit), CAPACITANCE_UNITS, path, "capacitive_load_unit")

        # Read the templates and bus types
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                         if f"variable_{axis}" in template.attributes]
            where = f"{path} line {template.line} (lu_table_template)"
            indexes = [numbers(template.complex.get(f"index_{axis}", []), where)
                       for axis in range(1, len(variables) + 1)]
            self.templates[template.args[0] if template.args else ""] = (variables, indexes)
        self.types = {}
        for bus_type in library.find("type"):
            try:
                self.types[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            except (IndexError, KeyError, ValueError):
                raise InputError(f"{path} line {bus_type.line}: the bus type has no bit_from and bit_to")

        cells = library.find("cell")
        if len(cells) != 1:
            raise InputError(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0].args[0] if cells[0].args else ""
        self.pins = {}
        self.figures = {}
        self.read_pins(cells[0])

    # Read pins and bus bits
    def read_pins(self, cell):
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    for bit in self.expand(name):
                        self.add_pin(bit, [group], [])
            elif group.kind == "bus":
                self.read_bus(group)

    def expand(self, name):
        match = BIT_RANGE.match(name)
        if not match:
            return [name]
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]

    def read_bus(self, bus):
        name = bus.args[0] if bus.args else ""
        bits = {}
        for pin in bus.find("pin"):
            for pin_name in pin.args:
                full = pin_name if "[" in pin_name else f"{name}[{pin_name}]"
                for bit in self.expand(full):
                    bits[bit] = pin

        # Timing written on the bus itself holds for every bit
        if bus.find("timing"):
            bus_type = bus.attributes.get("bus_type", "")
            if bus_type not in self.types:
                raise InputError(f"{self.path} line {bus.line}: bus {name} has timing but no known bus_type")
            first, last = self.types[bus_type]
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                bits.setdefault(f"{name}[{bit}]", None)
        for bit, pin in bits.items():
            self.add_pin(bit, [pin, bus] if pin else [bus], bus.find("timing"))

    def add_pin(self, name, groups, shared_timing):
        if name in self.pins:
            raise InputError(f"{self.path}: pin {name} is written twice")

        def attribute(key, default=None):
            for group in groups:
                if key in group.attributes:
                    return group.attributes[key]
            return default

        try:
            capacitance = float(attribute("capacitance", "0"))
            edges = {"rise": float(attribute("rise_capacitance", capacitance)),
                     "fall": float(attribute("fall_capacitance", capacitance))}
        except ValueError:
            raise InputError(f"{self.path}: pin {name} has a capacitance that is not a number")
        self.pins[name] = attribute("direction", "")

        shared = self.read_arcs(name, shared_timing, edges)
        own = self.read_arcs(name, groups[0].find("timing") if groups[0].kind == "pin" else [], edges)
        self.figures.update(shared)
        self.figures.update(own)

    # Read the timing arcs
    def read_arcs(self, pin, timings, capacitance):
        figures = {}
        for timing in timings:
            related_pins = timing.attributes.get("related_pin", "").split() or [""]
            timing_type = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            condition = timing.attributes.get("sdf_cond", timing.attributes.get("when", ""))
            for table in timing.groups:
                if table.kind not in DELAY_TABLES + SLEW_TABLES + CONSTRAINT_TABLES:
                    continue
                edge = "rise" if "rise" in table.kind else "fall"
                value = self.read_table(table, pin, capacitance[edge])
                for related in related_pins:
                    key = (pin, related, timing_type, sense, condition, table.kind)
                    if key in figures:
                        raise InputError(f"{self.path} line {table.line}: {describe(key[:5], key[5:])} is written twice")
                    figures[key] = value
        return figures

    def read_table(self, table, pin, pin_capacitance):
        where = f"{self.path} line {table.line} ({pin} {table.kind})"
        template = table.args[0] if table.args else "scalar"
        values = [numbers([row], where) for row in table.complex.get("values", [])]
        if not values:
            raise InputError(f"{where}: the table has no values")
        if template == "scalar":
            if sum(len(row) for row in values) != 1:
                raise InputError(f"{where}: a scalar table holds more than one value")
            return values[0][0] * self.time_ps
        if template not in self.templates:
            raise InputError(f"{where}: the template {template} is not defined")
        variables, indexes = self.templates[template]
        indexes = [numbers(table.complex[f"index_{axis}"], where) if f"index_{axis}" in table.complex
                   else index for axis, index in enumerate(indexes, start=1)]

        if any(later <= earlier for index in indexes for earlier, later in zip(index, index[1:])):
            raise InputError(f"{where}: an index does not rise")

        # Place the reading point on each axis, in the library's units
        point = []
        for variable in variables:
            if variable in SLEW_VARIABLES:
                point.append(INPUT_SLEW_PS / self.time_ps)
            elif variable == LOAD_VARIABLE:
                point.append(OUTPUT_LOAD_FF / self.capacitance_ff + pin_capacitance)
            else:
                raise InputError(f"{where}: cannot read a table over {variable}")

        if len(variables) == 1:
            grid = [value for row in values for value in row]
            if len(grid) != len(indexes[0]):
                raise InputError(f"{where}: {len(grid)} values for {len(indexes[0])} index points")
            return interpolate(indexes[0], grid, point[0]) * self.time_ps
        if len(variables) == 2:
            if len(values) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in values):
                raise InputError(f"{where}: the values do not fill {len(indexes[0])} rows of {len(indexes[1])}")
            column = [interpolate(indexes[1], row, point[1]) for row in values]
            return interpolate(indexes[0], column, point[0]) * self.time_ps
        raise InputError(f"{where}: cannot read a table of {len(variables)} variables")


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and point > index[lower + 1]:
        lower += 1
    fraction = (point - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def describe(arc, tables):
    pin, related, timing_type, sense, condition = arc
    text = f"{pin} {timing_type}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" with condition {condition}"
    return f"{text} ({', '.join(tables)})"


# Group the arcs

def group_of(pin):
    base = pin.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def row_of(key):
    pin, related, timing_type, sense, condition, table = key
    if table in SLEW_TABLES:
        return "output slew"
    if timing_type in INSERTION_ROWS:
        return INSERTION_ROWS[timing_type]
    if table in CONSTRAINT_TABLES:
        return CONSTRAINT_ROWS.get(timing_type)

    # The layout tool writes the early clock-to-output times in a second group of the same arc,
    # marked only by an sdf_cond
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock to output, early" if condition else "clock to output, late"
    return None


def bit_figures(model):
    figures = {}
    for key, value in model.figures.items():
        group, row = group_of(key[0]), row_of(key)
        if group is None:
            raise InputError(f"{model.path}: pin {key[0]} belongs to no port group")
        if row is None:
            raise InputError(f"{model.path}: {describe(key[:5], key[5:])} has a timing type that is not compared")
        slot = figures.setdefault((group, row), {})
        slot[key[0]] = WORST[row](slot[key[0]], value) if key[0] in slot else value
    return figures


# Compare the models

def compare(old, new):
    faults = []
    for name, model, other in ((old.path, old, new), (new.path, new, old)):
        for pin in sorted(set(model.pins) - set(other.pins)):
            faults.append(f"pin {pin} is only in {name}")
        missing = {}
        for key in sorted(set(model.figures) - set(other.figures)):
            if key[0] in other.pins:
                missing.setdefault(key[:5], []).append(key[5])
        for arc, tables in missing.items():
            faults.append(f"{describe(arc, tables)} is only in {name}")
    for pin in sorted(set(old.pins) & set(new.pins)):
        if old.pins[pin] != new.pins[pin]:
            faults.append(f"pin {pin} is an {old.pins[pin]} in {old.path} and an {new.pins[pin]} in {new.path}")
    if faults:
        return faults, []

    old_bits, new_bits = bit_figures(old), bit_figures(new)
    for model, bits in ((old, old_bits), (new, new_bits)):
        for name, _ in GROUPS:
            if not any(group == name for group, _ in bits):
                faults.append(f"group {name} has no arcs in {model.path}")
    if faults:
        return faults, []

    table = []
    for name, _ in GROUPS:
        for row, worst in ROWS:
            if (name, row) not in old_bits:
                continue
            before, after = old_bits[name, row], new_bits[name, row]
            old_worst, new_worst = worst(before.values()), worst(after.values())
            pin = max(sorted(before), key=lambda bit: abs(after[bit] - before[bit]))
            table.append((name, row, old_worst, new_worst, new_worst - old_worst, after[pin] - before[pin], pin))
    return faults, table


# Write the table

HEADINGS = ("Group", "Arc", "Old (ps)", "New (ps)", "Change (ps)", "Largest change of one bit (ps)")


def signed(value):
    text = f"{value:+.1f}"
    return "+0.0" if text == "-0.0" else text


def plain_table(table):
    lines = [f"{'group':<19} {'arc':<23} {'old ps':>8} {'new ps':>8} {'change':>7}  largest bit change"]
    for name, row, old_worst, new_worst, change, bit_change, pin in table:
        lines.append(f"{name:<19} {row:<23} {old_worst:8.1f} {new_worst:8.1f} {signed(change):>7}  {signed(bit_change)} {pin}")
    return "\n".join(lines)


def rst_table(table, old_path, new_path, title):
    lines = [
        f".. Generated by scripts/compare_models.py from {shown(old_path)} and {shown(new_path)}, "
        f"at {INPUT_SLEW_PS:g} ps of input slew and {OUTPUT_LOAD_FF:g} fF of load",
        "",
        f".. list-table::{' ' + title if title else ''}",
        "   :header-rows: 1",
        "   :widths: 18 22 12 12 12 24",
        "",
    ]
    rows = [HEADINGS] + [(name, row, f"{old_worst:.1f}", f"{new_worst:.1f}", signed(change),
                          f"{signed(bit_change)} (``{pin}``)")
                         for name, row, old_worst, new_worst, change, bit_change, pin in table]
    for cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="Liberty model of the earlier release")
    parser.add_argument("new", help="Liberty model of the later release")
    parser.add_argument("--rst", metavar="OUT.rst", help="also write the table as a reStructuredText list-table")
    parser.add_argument("--title", help="title of the list-table")
    args = parser.parse_args()

    try:
        models = []
        for path in (args.old, args.new):
            progress(f"reading {path}")
            model = Model(path)
            progress(f"{model.cell}: {len(model.pins)} pins, {len(model.figures)} tables")
            models.append(model)
        old, new = models
        progress(f"reading every table at {INPUT_SLEW_PS:g} ps of input and clock slew, "
                 f"and at {OUTPUT_LOAD_FF:g} fF plus the pin's own capacitance on outputs")
        faults, table = compare(old, new)
    except InputError as error:
        print(f"FAIL compare_models: {error}", flush=True)
        return 1

    if faults:
        for fault in faults:
            print(f"FAIL compare_models: {fault}")
        print(f"FAIL compare_models: {len(faults)} {'difference' if len(faults) == 1 else 'differences'} between the models")
        return 1

    print(plain_table(table))
    if args.rst:
        try:
            with open(args.rst, "w") as handle:
                handle.write(rst_table(table, args.old, args.new, args.title))
        except OSError as error:
            print(f"FAIL compare_models: cannot write {args.rst} ({error})")
            return 1
        progress(f"wrote {args.rst}")
    print(f"PASS compare_models: {len(old.figures)} tables on {len(old.pins)} pins are in both models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
