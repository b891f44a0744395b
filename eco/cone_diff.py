#!/usr/bin/env python3
"""Functional ECO patch from two flat netlists

Compares the routed release database's netlist with the patched synthesis netlist endpoint by
endpoint (register inputs, clock-gate enables, macro inputs and output ports). An endpoint whose
fan-in cone differs, or that is new, gets the patched netlist's cone. Nets of that cone whose
logic the layout already has are taken from the layout, so that only new logic is built. The result is a
Tcl file of data that eco/eco.tcl applies to the routed database.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
GATE_CELL = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk"}
SUPPORT_LIMIT = 18
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    match = re.match(r"^([A-Za-z0-9]+?)(x\d+|xp\d+|x\d+p\d+)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_directions(lef_files):
    outputs = defaultdict(set)
    macro = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                    outputs[macro].add(pin.split("[")[0])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = []
        self.parse(text, outputs)

    @staticmethod
    def bits(tokens):
        """Expand a port expression into bit nets, most significant first."""
        if tokens and tokens[0] == "{":
            inner = tokens[1:-1]
            parts = []
            depth = 0
            current = []
            for token in inner:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in "{(["
                depth -= token in "})]"
                current.append(token)
            if current:
                parts.append(current)
            result = []
            for part in parts:
                result += Netlist.bits(part)
            return result
        if len(tokens) == 1 and "'" in tokens[0]:
            width, value = tokens[0].split("'")
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0]])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if len(tokens) == 1:
            return [tokens[0]]
        raise ValueError(f"unparsed expression {' '.join(tokens)}")

    def parse(self, text, outputs):
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = 1
                if words and words[0] == "[":
                    width = int(words[1]) - int(words[3]) + 1
                    words = words[5:]
                for name in [w for w in words if w != ","]:
                    widths[name] = width
                    if token != "wire":
                        self.ports[name] = (token, width)
                position = end + 1
                continue
            if token == "assign":
                end = tokens.index(";", position)
                self.aliases.append(tokens[position + 1:end])
                position = end + 1
                continue
            if token in ("module", "endmodule"):
                position = tokens.index(";", position) + 1 if token == "module" else position + 1
                continue
            master = token
            name = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"unexpected text near {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == "."
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                depth = 1
                cursor = position + 3
                while depth:
                    depth += tokens[cursor] == "("
                    depth -= tokens[cursor] == ")"
                    cursor += 1
                expression = tokens[position + 3:cursor - 1]
                if expression:
                    nets = self.bits(expression)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                position = cursor
            position += 2
            self.insts[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.widths = widths

    def port_bits(self, direction):
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width == 1:
                yield name
            else:
                for index in range(width):
                    yield f"{name}[{index}]"


class Simulation:
    """Random simulation of every net, with leaves named by register, macro or port.

    Each leaf takes a pseudo-random vector drawn from its name, so that the same leaf has the
    same vector in both netlists, and two nets with equal vectors are taken to be equal. The
    patched layout is proved against the patched netlist afterwards, which catches a wrong take.
    """

    def __init__(self, netlist, functions, words):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.memo = {}
        self.inputs = set(netlist.port_bits("input"))

    def leaf(self, net):
        if net.startswith("1'b"):
            return net
        if net in self.inputs:
            return f"port:{net}"
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        master = self.netlist.insts[name][0]
        if SEQUENTIAL.match(master):
            return f"seq:{name}:{pin}"
        return None

    def leaf_vector(self, leaf):
        if leaf == "1'b0":
            return np.zeros(self.words, dtype=np.uint64)
        if leaf == "1'b1":
            return np.full(self.words, np.uint64(0xFFFF_FFFF_FFFF_FFFF))
        # A fifth of the patterns is uniform, and the others lean to ones or to zeros by 7/8 and
        # 31/32, so that conditions on many bits at once (a counter at its end, a state code)
        # are met too
        seed = int.from_bytes(hashlib.sha1(leaf.encode()).digest()[:8], "little")
        draws = np.random.default_rng(seed).integers(0, 2 ** 64, (5, self.words), dtype=np.uint64)
        fifth = self.words // 5
        vector = draws[0].copy()
        for part, reduce, count in ((1, np.bitwise_or, 3), (2, np.bitwise_and, 3), (3, np.bitwise_or, 5), (4, np.bitwise_and, 5)):
            span = slice(fifth * part, fifth * (part + 1) if part < 4 else self.words)
            vector[span] = reduce.reduce(draws[:count, span], axis=0)
        return vector

    def fold(self, net, memo, at_leaf, at_gate):
        """Walk a net's cone leaves first, giving each leaf at_leaf(leaf) and each gate output
        at_gate(master, pin, {input pin: value}), and keep every value in memo."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = at_leaf(leaf)
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[name]
            inputs = {p: n for p, n in pins.items() if p.split("[")[0] not in OUTPUTS[master]}
            pending = [n for n in inputs.values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = at_gate(master, out_pin, {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    def gate_value(self, master, pin, values, words):
        function = self.functions.get((master, pin))
        if function is None:
            sys.exit(f"cone diff: no function for {master}/{pin}")
        return function(values, words)

    def of(self, net):
        return self.fold(net, self.memo, self.leaf_vector,
                         lambda master, pin, values: self.gate_value(master, pin, values, self.words))

    def key(self, net):
        return hashlib.sha1(self.of(net).tobytes()).hexdigest()

    def support(self, net, limit):
        """Leaves of a net's cone, or None when there are more than limit."""
        def union(master, pin, values):
            leaves = set()
            for value in values.values():
                if value is None:
                    return None
                leaves |= value
                if len(leaves) > limit:
                    return None
            return frozenset(leaves)
        memo = self.__dict__.setdefault("support_memo", {})
        return self.fold(net, memo, lambda leaf: frozenset() if leaf.startswith("1'b") else frozenset([leaf]), union)

    def exhaustive(self, net, leaves):
        """The net's value on every assignment of the given leaves."""
        count = len(leaves)
        patterns = 1 << count
        words = max(1, patterns // 64)
        index = np.arange(words * 64, dtype=np.uint64)
        vectors = {}
        for position, leaf in enumerate(leaves):
            bits = ((index >> np.uint64(position)) & np.uint64(1)).reshape(words, 64)
            vectors[leaf] = np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1)
        for constant in ("1'b0", "1'b1"):
            vectors[constant] = self.leaf_vector(constant)[:1].repeat(words)
        result = self.fold(net, {}, vectors.__getitem__,
                           lambda master, pin, values: self.gate_value(master, pin, values, words))
        if patterns < 64:
            result = result & np.uint64((1 << patterns) - 1)
        return result

    def ones(self, net):
        return int(np.unpackbits(self.of(net).view(np.uint8)).sum())


def read_functions(lib_files):
    """Compile the output functions of the combinational cells."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if "IQ" in text:
                        continue
                    functions[(cell, pin)] = compile_function(text)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = int(expression.strip())
        return lambda pins, words: np.full(words, np.uint64(0xFFFF_FFFF_FFFF_FFFF if value else 0))
    code = compile(expression, "<liberty>", "eval")

    def evaluate(pins, words):
        return eval(code, {}, {name: pins[name] for name in names})
    return evaluate


OUTPUTS = {}


def outputs_of(master):
    return OUTPUTS[master]


def endpoints(netlist):
    """Yield (kind, name, pin, net) for every endpoint."""
    for name, (master, pins) in netlist.insts.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUTS[master]:
                continue
            yield ("pin", name, pin, net)
    for port in netlist.port_bits("output"):
        yield ("port", port, "", port)


def db_name(name):
    """Database spelling of a netlist name: escaped names keep their brackets escaped."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random patterns")
    parser.add_argument("--force", help="endpoints to rebuild in full, one register or port a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    OUTPUTS.update(outputs)
    print(f"cone diff: reading {args.released}", flush=True)
    old = Netlist(args.released, outputs)
    print(f"cone diff: reading {args.patched}", flush=True)
    new = Netlist(args.patched, outputs)
    print(f"cone diff: reading {args.layout}", flush=True)
    layout = Netlist(args.layout, outputs)
    for netlist in (old, new):
        if netlist.aliases:
            sys.exit("cone diff: a synthesis netlist with assign statements is not handled")
    for master, _ in list(old.insts.values()) + list(new.insts.values()) + list(layout.insts.values()):
        if master not in outputs:
            sys.exit(f"cone diff: no LEF pin directions for {master}")
    # Compare against the routed database itself: the flow's repair renamed and re-polarized
    # nets, so a net of the release netlist may carry another function under the same name there
    functions = read_functions(args.lib)
    old_sig = Simulation(layout, functions, args.words)
    new_sig = Simulation(new, functions, args.words)
    patterns = 64 * args.words

    # Compare the endpoints
    old_points = {(k, n, p): net for k, n, p, net in endpoints(layout)}
    new_points = {(k, n, p): net for k, n, p, net in endpoints(new)}
    changed = []
    added_insts = set()
    for key, net in sorted(new_points.items()):
        kind, name, pin = key
        if kind == "port" and name.startswith("scan_out"):
            continue
        if kind == "pin" and name not in layout.insts:
            added_insts.add(name)
            changed.append(key)
        elif key not in old_points:
            changed.append(key)
        elif new_sig.key(net) != old_sig.key(old_points[key]):
            changed.append(key)
    # Rebuild the listed endpoints whole, taking nothing from the layout inside their cones
    forced = set()
    if args.force:
        for line in open(args.force):
            word = line.split("#")[0].strip()
            if word:
                forced.add(word)
    by_plain_name = {name.lstrip("\\").replace("\\", ""): key for key in new_points for name in [key[1]]}
    for word in sorted(forced):
        key = by_plain_name.get(word)
        if key is None:
            key = ("port", word, "") if ("port", word, "") in new_points else None
        if key is None:
            sys.exit(f"cone diff: forced endpoint {word} is not in the patched netlist")
        for point in new_points:
            if point[1] == key[1] and point[2] not in CLOCK_PINS and point not in changed:
                changed.append(point)
    forced_keys = {point for point in changed if point[1].lstrip("\\").replace("\\", "") in forced or point[1] in forced}
    removed_insts = sorted(n for n, (m, _) in old.insts.items() if SEQUENTIAL.match(m) and n not in new.insts)
    missing = [n for n in new.insts if SEQUENTIAL.match(new.insts[n][0]) and n in old.insts and n not in layout.insts]
    if missing:
        sys.exit(f"cone diff: {len(missing)} registers of the synthesis are missing in the layout, such as {missing[0]}")
    for name in sorted(added_insts):
        if not re.match(r"^DFFHQN", new.insts[name][0]):
            sys.exit(f"cone diff: new sequential cell {name} ({new.insts[name][0]}) is not a plain flop")
    for kind, name, pin in changed:
        if pin in CLOCK_PINS and name not in added_insts:
            sys.exit(f"cone diff: the clock of {name} changed, which the patch does not handle")

    # Index the released nets by their vectors
    # Only nets that the routed database still drives can be taken, and none whose value is
    # nearly constant on the random patterns, since such a match could be chance.
    print(f"cone diff: {len(changed)} endpoints differ; indexing the released nets", flush=True)
    by_signature = {}
    for net in layout.driver:
        master = layout.insts[layout.driver[net][0]][0]
        if SEQUENTIAL.match(master) or net.startswith("1'b"):
            continue
        if 64 <= old_sig.ones(net) <= patterns - 64:
            by_signature.setdefault(old_sig.key(net), net)

    # Collect the patched cones down to logic that the released netlist has
    built = {}
    reused = {}
    new_gates = []
    built_insts = set()
    refuted = [0]
    unproved = [0]

    def take(net, whole=False):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in built or current in reused:
                continue
            if current.startswith("1'b"):
                reused[current] = ("const", current[-1])
                continue
            leaf = new_sig.leaf(current)
            if leaf is not None and leaf.startswith("seq:"):
                _, name, pin = leaf.split(":", 2)
                reused[current] = ("iterm", name, pin)
                continue
            if leaf is not None and leaf.startswith("port:"):
                reused[current] = ("port", current)
                continue
            if leaf is not None:
                sys.exit(f"cone diff: {current} has no driver in the patched netlist")
            # Take a layout net only where the two cones are proved equal over every value of
            # their joint leaves; a match on random patterns alone can be chance
            signature = new_sig.key(current)
            if signature in by_signature and not whole:
                candidate = by_signature[signature]
                leaves_new = new_sig.support(current, SUPPORT_LIMIT)
                leaves_old = old_sig.support(candidate, SUPPORT_LIMIT)
                if leaves_new is not None and leaves_old is not None and len(leaves_new | leaves_old) <= SUPPORT_LIMIT:
                    joint = sorted(leaves_new | leaves_old)
                    if np.array_equal(new_sig.exhaustive(current, joint), old_sig.exhaustive(candidate, joint)):
                        reused[current] = ("net", candidate)
                        continue
                    refuted[0] += 1
                else:
                    unproved[0] += 1
            name, out_pin = new.driver[current]
            master, pins = new.insts[name]
            built[current] = name
            if name in built_insts:
                continue
            built_insts.add(name)
            new_gates.append(name)
            for pin, input_net in pins.items():
                if pin.split("[")[0] not in outputs[master]:
                    stack.append(input_net)

    for kind, name, pin in sorted(changed, key=lambda point: point not in forced_keys):
        if pin in CLOCK_PINS:
            continue
        take(new_points[(kind, name, pin)], (kind, name, pin) in forced_keys)
    for name in sorted(added_insts):
        for pin, net in new.insts[name][1].items():
            if pin.split("[")[0] in outputs[new.insts[name][0]]:
                continue
            if pin not in CLOCK_PINS:
                take(net)

    # Write the patch as Tcl data
    net_index = {}

    def net_ref(net):
        if net in reused:
            return " ".join(tcl_word(db_name(word)) for word in reused[net])
        if net not in net_index:
            net_index[net] = f"eco_net_{len(net_index)}"
        return f"new {net_index[net]}"

    lines = ["# generated by eco/cone_diff.py; do not edit", "set eco_flops {}", "set eco_gates {}",
             "set eco_endpoints {}", "set eco_removed {}"]
    for name in sorted(added_insts):
        master, pins = new.insts[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                kind_of_root, root = clock_root(new, net)
                connections.append(f"{{{pin} clock {kind_of_root} {tcl_word(db_name(root))}}}")
            else:
                connections.append(f"{{{pin} {net_ref(net)}}}")
        lines.append(f"lappend eco_flops [list {tcl_word(db_name(name))} {master} [list {' '.join(connections)}]]")
    for index, name in enumerate(sorted(new_gates)):
        master, pins = new.insts[name]
        connections = []
        for pin, net in sorted(pins.items()):
            # An output whose net the released logic already drives gets a net of its own
            if pin.split("[")[0] in outputs[master] and net in reused:
                connections.append(f"{{{pin} new eco_unread_{index}_{pin}}}")
            else:
                connections.append(f"{{{pin} {net_ref(net)}}}")
        lines.append(f"lappend eco_gates [list eco_cell_{index} {master} [list {' '.join(connections)}]]")
    for kind, name, pin in changed:
        if pin in CLOCK_PINS or (kind == "pin" and name in added_insts):
            continue
        net = new_points[(kind, name, pin)]
        lines.append(f"lappend eco_endpoints [list {kind} {tcl_word(db_name(name))} {tcl_word(pin)} [list {net_ref(net)}]]")
    for name in removed_insts:
        lines.append(f"lappend eco_removed {tcl_word(db_name(name))}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summarize
    by_module = defaultdict(int)
    for kind, name, pin in changed:
        module = name.lstrip("\\").split(".")[0] if kind == "pin" else "ports"
        by_module[module] += 1
    report = [f"released endpoints {len(old_points)}, patched endpoints {len(new_points)}",
              f"changed or new endpoints {len(changed)}, new flops {len(added_insts)}, removed flops {len(removed_insts)}",
              f"new gates {len(new_gates)}, nets taken from the released logic {sum(1 for r in reused.values() if r[0] == 'net')}",
              f"endpoints rebuilt whole {len(forced_keys)}",
              f"random matches refuted by the exhaustive check {refuted[0]}, too wide to prove {unproved[0]}"]
    report += [f"  {module}: {count} endpoints" for module, count in sorted(by_module.items())]
    report += [f"  endpoint {kind} {name} {pin}" for kind, name, pin in changed]
    report += [f"  removed {name}" for name in removed_insts]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:3 + len(by_module)]), flush=True)


def clock_root(netlist, net):
    """Name the clock gate or port that drives a clock net."""
    for _ in range(16):
        if net in netlist.ports:
            return "port", net
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"cone diff: clock net {net} has no driver")
        name, _ = driver
        master, pins = netlist.insts[name]
        if GATE_CELL.match(master):
            return "gate", name
        if function_of(master) == "BUF":
            net = pins["A"]
            continue
        sys.exit(f"cone diff: clock net {net} is driven by {name} ({master})")
    sys.exit(f"cone diff: clock net {net} is too deep")


if __name__ == "__main__":
    main()
