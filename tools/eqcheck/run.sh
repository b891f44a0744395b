#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tools/eqcheck
database=${EQUIV_DB:-$root/build/flow/8_place_detail.odb}
stages=${EQUIV_STAGES:-$root/build/flow/synth/stages}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
design=${DESIGN_JSON:-$root/design.json}

fail() {
  echo "FAIL equivalence: $1"
  exit 1
}

# Check the inputs
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set (run through make)"
[ -f "$database" ] || fail "no database $database"
command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"

# Work in the real folder, since eqcheck refuses a path through a link, with inputs one folder below
mkdir -p "$root/build/checks"
work=${EQUIV_WORK:-$(realpath "$root/build/checks")/equiv}
mkdir -p "$(dirname "$work")"
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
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

# Write the reference from the RTL, without the scan outputs
echo "equivalence: writing the reference"
read -r -a sources <<< "$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")"
(
  cd "$root"
  gatesyn ref --top blesbok_itr $(printf -- "--lib %s " "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
) > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "reference"; }

# Write the placed netlist, or take the one given, and take the scan outputs off a copy
if [ -n "${EQUIV_NETLIST:-}" ]; then
  echo "equivalence: taking the netlist $EQUIV_NETLIST"
  cp "$EQUIV_NETLIST" "$work/in/placed.v" || fail "no netlist $EQUIV_NETLIST"
else
  echo "equivalence: writing the netlist of $database"
  env EQUIV_DB="$database" EQUIV_NETLIST="$work/in/placed.v" laypnr -exit "$here/write_netlist.tcl" \
    > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; fail "netlist"; }
fi
python3 "$here/remove_port.py" "$work/in/placed.v" scan_out "$work/in/net.v" || fail "scan_out removal"

# Take the synthesis stages as hints, when they are there
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  echo "equivalence: no synthesis stages in $stages, running without hints"
fi

# Write a job; the second argument pairs the registers one to one, for two netlists of one synthesis
# Scan is held off by scan_en. With three asynchronous clocks the pulse and crossing rule must be
# off, so glitches and crossings are left to sign-off's crossing check.
write_job() {
  local golden=$1 candidate=$2 paired=$3 job_hints=$4
  echo "input_paths:"
  echo "  - ['$golden', 'in/ref.v.boxes']"
  echo "  - ['$candidate', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'blesbok_itr'"
  echo "verilog_design2_top: 'blesbok_itr'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  if [ "$paired" = paired ]; then
    echo "registers: paired"
  else
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
  fi
  echo "clock: [clk_dsp, clk_fe, clk_fab]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  [ -z "$job_hints" ] || echo "$job_hints"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "max_reported_differences: 100000"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
}

# Run a job in its own folder; only exit 0 is a proof
run_job() {
  local name=$1 what=$2
  echo "equivalence: $what, at most $budget s on $threads threads"
  local start
  start=$(date +%s)
  (cd "$work/$name" && eqcheck --config job.yaml) > "$work/$name/run.log" 2>&1
  local status=$?
  echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
  tail -n 15 "$work/$name/run.log"
  case $status in
    0) echo "equivalence: $what: equal" ;;
    1) fail "$what: not equivalent (differences in $work/$name/report.json)" ;;
    2) fail "$what: no answer within the budget" ;;
    *) fail "$what: eqcheck could not run the job (exit $status)" ;;
  esac
}

# Prove the netlist equal to the RTL at once, or, after a functional ECO, in two steps: the
# patched synthesis against the RTL, then the ECO netlist against that synthesis register by
# register, since the ECO keeps every register's name and the synthesis stages describe only
# the logic that synthesis built
if [ -z "${EQUIV_SYNTH:-}" ]; then
  write_job in/ref.v in/net.v free "$hints" > "$work/job.yaml"
  run_job . "placed netlist against the RTL"
  echo "PASS equivalence: placed netlist equals the RTL"
else
  python3 "$here/remove_port.py" "$EQUIV_SYNTH" scan_out "$work/in/synth.v" || fail "scan_out removal from $EQUIV_SYNTH"
  for step in synthesis layout; do
    mkdir -p "$work/$step/in"
    cp "$work"/in/ref.v* "$work"/in/synth.v "$work/$step/in/"
  done
  [ -z "$hints" ] || mv "$work/in/stages" "$work/synthesis/in/stages"
  cp "$work/in/net.v" "$work/layout/in/"
  write_job in/ref.v in/synth.v free "$hints" > "$work/synthesis/job.yaml"
  run_job synthesis "synthesis netlist against the RTL"
  write_job in/synth.v in/net.v paired "" > "$work/layout/job.yaml"
  run_job layout "placed netlist against the synthesis netlist"

  # Accept unpaired registers only as the layout's spare flops, which have no counterpart in
  # synthesis and reach no compared point
  python3 - "$work/layout/report.json" "$work/layout/in/net.v" <<'PAIRS' || fail "unpaired registers in the layout step"
import json
import re
import sys

report = json.load(open(sys.argv[1]))
golden, candidate = report["registers"]["unpaired"]
spares = len(re.findall(r"^\s*SDF\w*\s+\\?spare_\S+\s*\(", open(sys.argv[2]).read(), re.M))
print(f"equivalence: {report['registers']['paired']} registers paired, unpaired {golden} in synthesis "
      f"and {candidate} in the layout, which holds {spares} spare flops")
sys.exit(0 if golden == 0 and candidate == spares else 1)
PAIRS
  echo "PASS equivalence: placed netlist equals the RTL, through the synthesis netlist"
fi
