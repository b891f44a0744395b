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
work=$(realpath "$root/build/checks")/equiv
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

# Write the job
# Scan is held off by scan_en. With three asynchronous clocks the pulse and crossing rule must be
# off, so glitches and crossings are left to sign-off's crossing check.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'blesbok_itr'"
  echo "verilog_design2_top: 'blesbok_itr'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk_dsp, clk_fe, clk_fab]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  [ -z "$hints" ] || echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check; only exit 0 is a proof
echo "equivalence: checking, at most $budget s on $threads threads"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
tail -n 15 "$work/run.log"
case $status in
  0) echo "PASS equivalence: placed netlist equals the RTL" ;;
  1) fail "not equivalent (differences in $work/report.json)" ;;
  2) fail "no answer within the budget" ;;
  *) fail "eqcheck could not run the job (exit $status)" ;;
esac
