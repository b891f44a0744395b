#!/usr/bin/env bash
# Equivalence of release 1.2's RTL, gates held open, with release 1.1's RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
golden_design=${EQUIV_GOLDEN_DESIGN:-$root/eco/design.json}
design=${DESIGN_JSON:-$root/lp/design.json}
define=BLESBOK_GATES_OPEN

fail() {
  echo "FAIL rtl equivalence: $1"
  exit 1
}

# List the sources of a design file, each from the checkout unless its path is absolute
sources_of() {
  python3 - "$1" "$root" <<'EOF' || return 1
import json
import os
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path if os.path.isabs(path) else os.path.join(sys.argv[2], path))
EOF
}

# Check the inputs
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set (run through make)"
command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
[ -f "$golden_design" ] || fail "no design file $golden_design"
[ -f "$design" ] || fail "no design file $design"
mapfile -t golden_sources < <(sources_of "$golden_design")
mapfile -t sources < <(sources_of "$design")
[ "${#golden_sources[@]}" -gt 0 ] || fail "no sources in $golden_design"
[ "${#sources[@]}" -gt 0 ] || fail "no sources in $design"
for file in "${golden_sources[@]}" "${sources[@]}"; do
  [ -f "$file" ] || fail "no source $file (run make eco-src and make lp-src)"
done
gate_file=$(printf '%s\n' "${sources[@]}" | grep '/local_clock_gate\.sv$')
[ -n "$gate_file" ] || fail "the design has no local_clock_gate.sv"
grep -q "ifdef $define" "$gate_file" || fail "$gate_file does not tie its enable high under $define"

# Work in the real folder, since eqcheck refuses a path through a link, with inputs one folder below
mkdir -p "$root/build/checks"
work=${EQUIV_WORK:-$(realpath "$root/build/checks")/equiv_rtl}
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
platform=$(realpath "$PLATFORM_DIR")

# List the slow corner's libraries, standard cells ahead of the macros
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
               SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$(printf "$group" "$vt")")
  done
done
libraries+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeregfile_64x64.lib")
library_flags=$(printf -- "--lib %s " "${libraries[@]}")

# Write the three references: release 1.1, release 1.2, and release 1.2 with every new gate open
echo "rtl equivalence: writing the references"
write_reference() {
  local name=$1
  shift
  gatesyn ref --top blesbok_itr $library_flags --findings "$work/in/$name.findings" --json "$work/in/$name.json" \
    -o "$work/in/$name.v" "$@" > "$work/$name.log" 2>&1 || { tail -n 20 "$work/$name.log"; fail "reference $name"; }
}
write_reference golden "${golden_sources[@]}"
write_reference revised "${sources[@]}"
write_reference open -D "$define" "${sources[@]}"

# Refuse an unknown or undriven value that only release 1.2 brings, since the proof lets an x of
# the golden take any value but says nothing of the revised design's own
for kind in x z undriven; do
  added=$(comm -13 <(grep "^$kind " "$work/in/golden.findings" | sort -u) <(grep "^$kind " "$work/in/open.findings" | sort -u))
  [ -z "$added" ] || { echo "$added"; fail "release 1.2 adds findings of kind $kind"; }
done

# Account for the registers that release 1.2 adds. The define leaves its enable flops unread,
# so the references drop them, and each one must be read by nothing but clock gate enables.
echo "rtl equivalence: accounting for the registers"
python3 - "$work/in/golden.json" "$work/in/revised.json" "$work/in/open.json" <<'EOF' || fail "a register that the define leaves out reaches more than a gate enable"
import json
import sys

# name each register bit by its net
def registers(path):
    module = json.load(open(path))["modules"]["blesbok_itr"]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("_") or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit][0])):
                names[bit] = (name, index, len(net["bits"]))
    found = {}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$") or "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            name, index, width = names.get(bit, ("unnamed", 0, 1))
            found[bit] = name if width == 1 else f"{name}[{index}]"
    return module, found

def words(bits):
    return sorted({bit.split("[")[0] for bit in bits})

_, golden = registers(sys.argv[1])
module, revised = registers(sys.argv[2])
_, opened = registers(sys.argv[3])
golden_names = set(golden.values())
revised_names = set(revised.values())
open_names = set(opened.values())

# follow a bit through logic to the cells and ports that read it
readers = {}
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for bit in bits:
                readers.setdefault(bit, []).append((cell, port))
outputs = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}

def gate_enable_only(start):
    seen = set()
    pending = [start]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            return False
        for cell, port in readers.get(bit, []):
            kind = cell["type"]
            if kind.startswith("$") and "dff" not in kind:
                for name, direction in cell["port_directions"].items():
                    if direction == "output":
                        pending.extend(b for b in cell["connections"][name] if isinstance(b, int))
            elif not (kind.startswith("ICG") and port == "ENA"):
                return False
    return True

added = {bit: name for bit, name in revised.items() if name not in golden_names}
kept = [name for name in added.values() if name in open_names]
left_out = {bit: name for bit, name in added.items() if name not in open_names}
missing = [name for name in golden_names if name not in revised_names]
faults = sorted({name for bit, name in left_out.items() if not gate_enable_only(bit)})

print(f"registers: {len(golden)} bits in release 1.1, {len(revised)} in release 1.2, {len(opened)} with the gates open")
print(f"registers: {len(added)} bits new in release 1.2, {len(kept)} of them kept and compared with the gates open")
for name in words(kept):
    print(f"  compared: {name}")
print(f"registers: {len(left_out)} bits left out with the gates open, {len(faults)} of them read by more than a gate enable")
for name in words(left_out.values()):
    print(f"  left out: {name}")
for name in faults:
    print(f"  read by more than a gate enable: {name}")
print(f"registers: {len(missing)} bits of release 1.1 without a namesake in release 1.2")
for name in words(missing):
    print(f"  renamed or removed: {name}")
sys.exit(1 if faults else 0)
EOF

# Synthesize release 1.2 with the gates open, keeping every register under its RTL name
echo "rtl equivalence: synthesizing release 1.2 with the gates open"
gatesyn --top blesbok_itr $library_flags -D "$define" --registers keep --same-polarity --threads "$threads" \
  --stages "$work/in/stages" -o "$work/in/open_synth.v" "${sources[@]}" > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; fail "synthesis"; }

# Write the tied-open gates of release 1.2's reference as wires, because the checker ran out of
# time through clock gate cells whose enable is the constant 1 and proved the same reference with
# wires in under a minute. A gate whose latch starts open is one of the power-up states that mode
# replace already grants the golden.
python3 - "$work/in/open.v" "$work/in/open_wired.v" <<'EOF' || fail "writing the tied-open gates as wires"
import re
import sys
text = open(sys.argv[1]).read()
gate = re.compile(r"  (ICG\w+) (\\\S+)  \(\n    \.GCLK\(([^)]*)\),\n    \.CLK\(([^)]*)\),\n    \.ENA\(1'h1\),\n    \.SE\(([^)]*)\)\n  \);\n")
wired = []

def wire(match):
    wired.append(match.group(2))
    return f"  assign {match.group(3)} = {match.group(4)};\n"

text = gate.sub(wire, text)
if re.search(r"\.ENA\(1'h1\)", text):
    sys.exit("a clock gate tied open is written in an unexpected form")
open(sys.argv[2], "w").write(text)
print(f"rtl equivalence: {len(wired)} clock gates tied open written as wires")
EOF
cp "$work/in/open.v.boxes" "$work/in/open_wired.v.boxes"

# Write a job that proves a netlist against a reference
# With three asynchronous clocks the pulse and crossing rule must be off, so glitches and
# crossings are left to sign-off's crossing check. Scan is held off by scan_en.
write_job() {
  local golden=$1 candidate=$2
  echo "input_paths:"
  echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
  echo "  - ['in/$candidate.v', 'in/$golden.v.boxes']"
  echo "verilog_design1_top: 'blesbok_itr'"
  echo "verilog_design2_top: 'blesbok_itr'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk_dsp, clk_fe, clk_fab]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "max_reported_differences: 100000"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
}

# Run a job in its own folder; only exit 0 is a proof
compared=()
run_job() {
  local name=$1 golden=$2 what=$3
  mkdir -p "$work/$name/in"
  cp -r "$work/in/$golden.v" "$work/in/$golden.v.boxes" "$work/in/open_synth.v" "$work/in/stages" "$work/$name/in/"
  write_job "$golden" open_synth > "$work/$name/job.yaml"
  echo "rtl equivalence: $what, at most $budget s on $threads threads"
  local start
  start=$(date +%s)
  (cd "$work/$name" && eqcheck --config job.yaml) > "$work/$name/run.log" 2>&1
  local status=$?
  echo "rtl equivalence: exit $status after $(( $(date +%s) - start )) s"
  tail -n 5 "$work/$name/run.log"
  case $status in
    0) ;;
    1) fail "$what: not equivalent (differences in $work/$name/report.json)" ;;
    2) fail "$what: no answer within the budget" ;;
    *) fail "$what: eqcheck could not run the job (exit $status)" ;;
  esac
  local points
  points=$(python3 -c "
import json
report = json.load(open('$work/$name/report.json'))
comparison = report['comparison']
assert report['verdict'] == 'EQUIVALENT' and comparison['differences_found'] == 0
assert comparison['compare_points_compared'] == comparison['compare_points_comparable'] > 0
counted = report['counted']
print(f\"{comparison['compare_points_compared']} points, {counted['outputs_compared']} outputs and {counted['box_pins_compared']} macro pins among them\")
") || fail "$what: the report does not show every point compared"
  echo "rtl equivalence: $what: equal at $points"
  compared+=("${points%% *}")
}

# Prove the synthesis equal to both references, so release 1.2 with the gates open equals release 1.1
run_job golden golden "release 1.1 RTL against the open synthesis"
run_job open open_wired "release 1.2 RTL with the gates open against the open synthesis"
echo "PASS rtl equivalence: release 1.2 RTL with every new gate open equals release 1.1 RTL through one synthesis," \
  "at ${compared[0]} compared points against release 1.1 and ${compared[1]} against release 1.2"
