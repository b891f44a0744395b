#!/usr/bin/env bash
# Scan shift simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
build=${BUILD_DIR:-$root/build/checks/scan}
database=${SCAN_DB:-$root/build/flow/8_place_detail.odb}
seed=${SEED:-1}
mkdir -p "$build"

fail() {
  echo "FAIL scan shift: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the inputs
[ -n "${PNR_CMD:-}" ] || fail "PNR_CMD is not set (run through make)"
[ -n "${SIM_CMD:-}" ] || fail "SIM_CMD is not set (run through make)"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set (run through make)"
[ -f "$database" ] || fail "no database $database"

# Trace the chains in the database and write its netlist
echo "scan shift: tracing the chains of $database"
if ! env SCAN_DB="$database" SCAN_OUT="$build" $PNR_CMD "$here/chains.tcl" > "$build/chains.log" 2>&1; then
  grep -E "^(FAIL|chain|Error)" "$build/chains.log"
  fail "chain trace"
fi
grep "^chain" "$build/chains.log"

# Take another netlist when one is given, with the chains of the database
netlist=${SCAN_NETLIST:-$build/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# Collect the cell models
# The kit's flop models update in the active region and race a zero-delay clock tree, so the
# scan flops get a model of their own. Every other cell is the kit's.
mkdir -p "$build/cells"
rm -f "$build"/cells/*
python3 "$here/kit_cells.py" "$PLATFORM_DIR/verilog/stdcell" "$build/cells/kit_cells.v" --skip SDFH || fail "kit cells"
for master in $(grep -o 'SDFHx[0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  sed "s/SDFHx1_ASAP7_75t_R/$master/" "$here/models/SDFHx1_ASAP7_75t_R.sv" > "$build/cells/$master.sv"
done
{
  ls "$build"/cells/*
  echo "$root/tb/models/fakeram_256x128.sv"
  echo "$root/tb/models/fakeregfile_64x64.sv"
  echo "$netlist"
  echo "$here/scan_shift_tb.sv"
} > "$build/files.f"

# Shift a pattern through all eight chains
echo "scan shift: simulating $netlist"
lengths=$(awk '{printf "+flops_%d=%d +inversions_%d=%d ", $1, $2, $1, $3}' "$build/chains.txt")
$SIM_CMD -f "$build/files.f" --top scan_shift_tb --threads "${THREADS:-4}" +nospecify --timescale 1ns/1ps +seed=$seed $lengths \
  > "$build/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) chain|^chain [0-9]+ cycle|scan shift:" "$build/sim.log"

# Judge the run
passed=$(grep -c "^PASS chain" "$build/sim.log")
failed=$((8 - passed))
if [ "$status" -ne 0 ] || ! grep -q "^scan shift: all chains passed" "$build/sim.log"; then
  grep -iE "error" "$build/sim.log" | head -n 5
  [ "$failed" -gt 0 ] || failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
