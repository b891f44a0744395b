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
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal --top-module front_tb \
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
  local name=$1
  shift
  echo "run $name $*"
  if "$build/obj/front_tb" "+test=$name" "$@" >"$build/$name$*.log" 2>&1 \
      && grep -q "front_tb: $name PASS" "$build/$name$*.log"; then
    grep "^  " "$build/$name$*.log"
    passed=$((passed + 1))
  else
    tail -n 25 "$build/$name$*.log"
    echo "FAIL $name $*"
    failed=$((failed + 1))
  fi
}

run_test impulse
run_test period_one
run_test period_skip
run_test backlog
for seed in 1 2 3 4; do
  run_test random "+seed=$seed"
done
run_test random "+seed=5" "+abort=1500"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
