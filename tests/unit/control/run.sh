#!/usr/bin/env bash
# Control unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
build=${BUILD_DIR:-$root/build/control}
seeds=${SEEDS:-"0 1 2 3 4 5"}
mkdir -p "$build"
passed=0
failed=0

rtl=(
  "$root/rtl/blesbok_pkg.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/reset_catch_sync.sv"
  "$root/rtl/free_clock_gate.sv"
  "$root/rtl/region_clock_gate.sv"
  "$root/rtl/coef_ram_64x64.sv"
  "$root/rtl/ahb_slave.sv"
  "$root/rtl/register_file.sv"
  "$root/rtl/command_handshake_dsp.sv"
  "$root/rtl/status_handshake_dsp.sv"
  "$root/rtl/replay_controller.sv"
)
models=(
  "$root/tb/models/DFFASRHQNx1_ASAP7_75t_R.sv"
  "$root/tb/models/ICGx2_ASAP7_75t_R.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
)

# Lint each unit on its own
lint_unit() {
  local top=$1
  echo "lint $top"
  if verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" "${models[@]}" --top-module "$top" \
      >"$build/lint_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    cat "$build/lint_$top.log"
    echo "FAIL lint $top"
    failed=$((failed + 1))
  fi
}

for top in sync_2ff reset_sync reset_catch_sync free_clock_gate region_clock_gate coef_ram_64x64 \
    ahb_slave register_file command_handshake_dsp status_handshake_dsp replay_controller; do
  lint_unit "$top"
done

# Build the testbench
echo "build control_tb"
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 --build-jobs 2 -Wno-fatal \
    --top-module control_tb --Mdir "$build/obj" -o control_tb \
    "${rtl[@]}" "${models[@]}" "$here/control_tb.sv" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Run each seed. Seed 0 runs the nominal clocks and checks the COMMAND wait bound.
for seed in $seeds; do
  echo "run seed $seed"
  if "$build/obj/control_tb" "+seed=$seed" >"$build/run_$seed.log" 2>&1 \
      && grep -q "^[0-9]* passed, 0 failed" "$build/run_$seed.log"; then
    grep -E "^seed|worst|cut-off|passed" "$build/run_$seed.log"
    passed=$((passed + 1))
  else
    grep -E "FAIL|passed|Error|error" "$build/run_$seed.log" | head -n 40
    echo "FAIL seed $seed"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
