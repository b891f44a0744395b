#!/usr/bin/env bash
# Trellis detector unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/detector"
rtl="${RTL_DIR:-$root/rtl}"
work="${BUILD_DIR:-$root/build/detector/unit}"
seed="${SEED:-1}"
threads="${THREADS:-2}"
depth_first="${DEPTH_FIRST:-16}"
depth_last="${DEPTH_LAST:-32}"
depth_step="${DEPTH_STEP:-8}"
cases="${CASES:-known_bits short16 dropout offset45 lock3 workload}"

rtl_files=(
  "$rtl/blesbok_pkg.sv"
  "$rtl/branch_metric_unit.sv"
  "$rtl/acs_unit.sv"
  "$rtl/soft_output_exchange.sv"
  "$rtl/best_state_search.sv"
  "$rtl/trellis_detector.sv"
)

# Lint the detector RTL
echo "lint trellis_detector"
verilator --lint-only -Wall "$here/lint.vlt" "${rtl_files[@]}" --top-module trellis_detector

# Build the testbench
echo "build testbench in $work, depths $depth_first to $depth_last in steps of $depth_step"
mkdir -p "$work"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module detector_tb -GDEPTH_FIRST="$depth_first" -GDEPTH_LAST="$depth_last" -GDEPTH_STEP="$depth_step" \
  --Mdir "$work/obj" -o detector_tb \
  "${rtl_files[@]}" "$here/detector_reference_pkg.sv" "$here/detector_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

passed=0
failed=0

# Run the directed and random tests against the testbench reference
echo "run directed and random tests, seed $seed"
if "$work/obj/detector_tb" +seed="$seed" > "$work/random_$seed.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
grep -E "^(test|  pass|  fail|FAIL|[0-9]+ )" "$work/random_$seed.log" || true

# Run the model cases
depths=$(seq -s, "$depth_first" "$depth_step" "$depth_last")
for name in $cases; do
  echo "run model case $name"
  folder="$work/cases/$name"
  python3 "$here/model_stimulus.py" "$root/tests/cases/$name" "$folder" --depths "$depths"
  if "$work/obj/detector_tb" +case_dir="$folder" > "$work/case_$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(  pass|  fail|FAIL)" "$work/case_$name.log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
