#!/usr/bin/env python3
"""Reset probes on a routed netlist"""

import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
CELL = re.compile(r"^\s*(\w+)\s+\\(\S+)\s+\(", re.M)
LATCH = re.compile(r"altos_latch\s*\(\s*(\w+)")
REGISTER = re.compile(r"`RESET_\w+\((\S+)\)")
CONDITION = re.compile(r"if \((domain == .*)\) begin")
WRAPPER = "dut.u_routed"


def read_rtl(listing):
    modules = {}
    with open(listing) as handle:
        for line in handle:
            path = line.strip()
            if not path.endswith(".sv") or not os.path.isfile(path):
                continue
            with open(path) as source:
                text = re.sub(r"//[^\n]*", "", source.read())
            for name, body in MODULE.findall(text):
                modules[name] = body
    return modules


def instances_of(modules, top, wanted):
    # Walk the plain instances from the top, which is enough to reach every clock gate wrapper
    found = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, name in INSTANCE.findall(modules.get(module, "")):
            if kind not in modules:
                continue
            path = prefix + name
            if kind == wanted:
                found.append(path)
            else:
                pending.append((kind, path + "."))
    return sorted(found)


def read_netlist(path):
    # Keep the instances with hierarchical names, which the flat netlist escapes
    with open(path) as handle:
        return {name: master for master, name in CELL.findall(handle.read())}


def latch_nets(kit_cells):
    # Find the latch output of each clock gate model in the kit
    nets = {}
    with open(kit_cells) as handle:
        for name, body in MODULE.findall(handle.read()):
            match = LATCH.search(body)
            if name.startswith("ICG") and match:
                nets[name] = match.group(1)
    return nets


def register_bits(cells, path):
    # A register keeps its RTL name, with a bit index and the kind of flop (u_x.count[3]$_DFFE_PP_).
    # Only the scan flops have a model with a state that can be made unknown.
    pattern = re.compile(re.escape(path) + r"(\[\d+\])*(\$_\w+)?$")
    bits = [name for name in cells if pattern.match(name)]
    if not bits or any(not cells[name].startswith("SDFH") for name in bits):
        return []
    return sorted(bits)


def flop(name):
    return f"{WRAPPER}.\\{name} .state"


def listed_registers(probe_file):
    # Take each register of an RTL probe file with the domain test above it
    registers = []
    condition = None
    with open(probe_file) as handle:
        for line in handle:
            match = CONDITION.search(line)
            if match:
                condition = match.group(1)
            match = REGISTER.search(line)
            if match and condition and not line.lstrip().startswith("`define"):
                registers.append((condition, match.group(1)))
    return registers


def register_task(task, cells, registers, left_out):
    lines = [f"  task automatic {task}(input string domain, input bit deposit, inout int listed, inout int unknown);"]
    mapped = 0
    for condition, path in registers:
        bits = register_bits(cells, path)
        if not bits:
            left_out.append(f"register {path}")
            continue
        mapped += 1
        lines.append(f"    // {path}")
        lines.append(f"    if ({condition}) begin")
        lines.append("      if (deposit) begin")
        for bit in bits:
            lines.append(f"        force {flop(bit)} = 1'bx;")
            lines.append(f"        release {flop(bit)};")
        values = ", ".join(flop(bit) for bit in bits)
        lines.append(f"      end else if ($isunknown({{{values}}})) begin")
        lines.append(f"        $display(\"FAIL %s: %s is still unknown\", phase, \"{path}\");")
        lines.append("        unknown++;")
        lines.append("      end")
        lines.append("      listed++;")
        lines.append("    end")
    lines.append("  endtask")
    return lines, mapped


def local_gate_probes(args, cells, output, left_out):
    modules = read_rtl(args.rtl)
    gates = instances_of(modules, args.top, "local_clock_gate")
    nets = latch_nets(args.kit_cells)
    lines = ["// Local gate probes on the routed netlist", ""]

    # Sample the latch of each clock gate cell under the name that the RTL probe reports
    lines.append("  always @(sample_gates) begin")
    mapped_gates = 0
    for gate in gates:
        master = cells.get(gate + ".u_icg")
        if master not in nets:
            left_out.append(f"local gate {gate}")
            continue
        mapped_gates += 1
        lines.append(f"    gate_latched[\"reset_x_tb.dut.{gate}.u_reset_probe\"] = {WRAPPER}.\\{gate}.u_icg .{nets[master]};")
    lines.append("  end")
    lines.append("")

    registers = listed_registers(args.local_gates)
    task, mapped_registers = register_task("netlist_gated_registers", cells, registers, left_out)
    lines += task
    lines.append("")

    # Read a one-bit register by its RTL name, or z where the netlist lacks it
    lines.append("  function automatic logic netlist_flag(input string path);")
    for _, path in registers:
        bits = register_bits(cells, path)
        if len(bits) == 1:
            lines.append(f"    if (path == \"{path}\") return {flop(bits[0])};")
    lines.append("    return 1'bz;")
    lines.append("  endfunction")

    print(f"reset: {mapped_gates} of {len(gates)} local gates and {mapped_registers} of {len(registers)} "
          "registers behind them found in the netlist")
    if mapped_gates == 0:
        return
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")


def sequence_flop_probes(args, cells, output, left_out):
    registers = listed_registers(args.sequence_flops)
    task, mapped = register_task("netlist_sequence_registers", cells, registers, left_out)
    print(f"reset: {mapped} of {len(registers)} sequence flops found in the netlist")
    if mapped == 0:
        return
    with open(output, "w") as out:
        out.write("// Sequence flop probes on the routed netlist\n\n" + "\n".join(task) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("output", help="folder for the probe files")
    parser.add_argument("--rtl", required=True, help="file list of the RTL that the netlist was built from")
    parser.add_argument("--top", default="blesbok_itr")
    parser.add_argument("--kit-cells", required=True, help="cell models written by kit_cells.py")
    parser.add_argument("--local-gates", help="RTL probe file of the local gates")
    parser.add_argument("--sequence-flops", help="RTL probe file of the sequence flops")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        print(f"reset: no cells in {args.netlist}")
        return 2
    os.makedirs(args.output, exist_ok=True)
    for name in ("local_gate_probes.svh", "sequence_flop_probes.svh"):
        if os.path.exists(os.path.join(args.output, name)):
            os.remove(os.path.join(args.output, name))

    # Map each probe, and name what the netlist lacks
    left_out = []
    if args.local_gates:
        local_gate_probes(args, cells, os.path.join(args.output, "local_gate_probes.svh"), left_out)
    if args.sequence_flops:
        sequence_flop_probes(args, cells, os.path.join(args.output, "sequence_flop_probes.svh"), left_out)
    for probe in left_out:
        print(f"reset: {probe} is not in the netlist, left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
