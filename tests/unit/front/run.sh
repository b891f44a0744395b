#!/usr/bin/env bash
# Front-end unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/front
build=${BUILD_DIR:-$root/build/front}
mkdir -p "$build"
passed=0
failed=0

# Lint each unit on its own
lint_unit() {
  local top=$1
  shift
  echo "lint $top"
  if verilator --lint-only -Wall "$here/lint.vlt" "$root/rtl/blesbok_pkg.sv" "$@" --top-module "$top" \
      >"$build/lint_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    cat "$build/lint_$top.log"
    echo "FAIL lint $top"
    failed=$((failed + 1))
  fi
}

lint_unit lms_equalizer "$root/rtl/lms_equalizer.sv"
lint_unit mmse_interpolator "$root/rtl/mmse_interpolator.sv" "$root/rtl/symbol_nco.sv"
lint_unit gain_stage "$root/rtl/gain_stage.sv"

# Build the testbench
echo "build front_tb"
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-WIDTH --top-module front_tb \
    --Mdir "$build/obj" -o front_tb \
    "$root/rtl/blesbok_pkg.sv" "$root/rtl/lms_equalizer.sv" "$root/rtl/symbol_nco.sv" \
    "$root/rtl/mmse_interpolator.sv" "$root/rtl/gain_stage.sv" "$here/front_tb.sv" \
    >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Run each test
run_test() {
  local label=$1
  local name=$2
  shift 2
  local log=$build/$label.log
  echo "run $label"
  if "$build/obj/front_tb" "+test=$name" "$@" >"$log" 2>&1 && grep -q "front_tb: $name PASS" "$log"; then
    grep "^  " "$log"
    passed=$((passed + 1))
  else
    tail -n 25 "$log"
    echo "FAIL $label"
    failed=$((failed + 1))
  fi
}

run_test impulse impulse
run_test period_one period_one
run_test period_skip period_skip
run_test backlog backlog
for seed in 1 2 3 4; do
  run_test "random_$seed" random "+seed=$seed"
done
run_test random_abort random "+seed=5" "+abort=1500"

# Compare with the reference model on its test cases
for name in short16 lock3 offset45 dropout workload; do
  echo "model stimulus $name"
  if python3 "$here/model_stimulus.py" "$root/tests/cases/$name" "$build/model_$name" >"$build/stimulus_$name.log" 2>&1; then
    run_test "model_$name" model "+model=$build/model_$name"
  else
    cat "$build/stimulus_$name.log"
    echo "FAIL model stimulus $name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
