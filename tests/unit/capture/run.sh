#!/usr/bin/env bash
# Capture and output unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/capture
build=${BUILD_DIR:-$root/build/capture}
mkdir -p "$build"
passed=0
failed=0

common=("$root/rtl/blesbok_pkg.sv" "$root/rtl/sync_2ff.sv" "$root/tb/models/fakeram_256x128.sv" "$root/rtl/sram_256x128.sv")
units=(fe_sample_port sample_fifo_read dropout_map capture_writer capture_buffer replay_reader llr_packer output_buffer)

# lint each unit
for unit in "${units[@]}"; do
  echo "lint $unit"
  map=()
  if [ "$unit" = capture_writer ]; then
    map=("$root/rtl/dropout_map.sv")
  fi
  if verilator --lint-only -Wall "$here/lint.vlt" "${common[@]}" "${map[@]}" \
      "$root/rtl/$unit.sv" --top-module "$unit" >"$build/lint_$unit.log" 2>&1; then
    passed=$((passed + 1))
  else
    cat "$build/lint_$unit.log"
    echo "FAIL lint $unit"
    failed=$((failed + 1))
  fi
done

# build the testbench
sources=("${common[@]}")
for unit in "${units[@]}"; do
  sources+=("$root/rtl/$unit.sv")
done
echo "build tb_capture"
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal --top-module tb_capture \
    --Mdir "$build/obj" -o tb_capture "${sources[@]}" "$here/tb_capture.sv" \
    >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# run each test with two seeds
tests=(short_capture map_overflow replay_abort stale_words fifo_overflow backpressure output_overflow fe_reset dsp_reset full_sector)
for name in "${tests[@]}"; do
  for seed in 1 2; do
    log=$build/$name.$seed.log
    echo "run $name seed $seed"
    if "$build/obj/tb_capture" "+test=$name" "+verilator+seed+$seed" >"$log" 2>&1 \
        && grep -q "tb_capture: $name PASS" "$log"; then
      grep "^  " "$log"
      passed=$((passed + 1))
    else
      tail -n 25 "$log"
      echo "FAIL $name seed $seed"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
