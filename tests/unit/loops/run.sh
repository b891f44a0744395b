#!/bin/sh
# Loops unit test

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/loops/unit"
seed="${SEED:-1}"
sources="$root/rtl/blesbok_pkg.sv $root/rtl/dropout_detector.sv $root/rtl/gain_loop.sv $root/rtl/loop_filter.sv $root/rtl/timing_loop.sv"

# lint the unit
echo "lint timing_loop"
verilator --lint-only -Wall --top-module timing_loop "$root/tests/unit/loops/lint.vlt" $sources

# build the testbench
echo "build tb_timing_loop in $work"
mkdir -p "$work"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_timing_loop --Mdir "$work/obj" \
  $sources "$root/tests/unit/loops/tb_timing_loop.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  exit 1
}

# write the reference model trace
echo "model trace in $work/trace"
python3 "$root/tests/unit/loops/make_trace.py" "$work/trace"

# run it
echo "run with seed $seed"
"$work/obj/Vtb_timing_loop" +verilator+seed+"$seed" +trace="$work/trace" | tee "$work/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$work/run.log" || {
  echo "loops unit test failed"
  exit 1
}
