#!/usr/bin/env bash
# Four-state reset simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset
build=${BUILD_DIR:-$root/build/checks/reset}
seeds=${SEEDS:-"1 2"}
design=${DESIGN_JSON:-$root/design.json}
mkdir -p "$build"

[ -n "${SIM_CMD:-}" ] || { echo "FAIL reset: SIM_CMD is not set (run through make)"; echo "0 passed, 1 failed"; exit 1; }

# List the RTL, taking a replacement for any file named in RTL_OVERRIDE
local_gates=0
sequence_flops=0
{
  for file in $(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))"); do
    case $file in
      /*) ;;
      *) file=$root/$file ;;
    esac
    [ "$(basename "$file")" = local_clock_gate.sv ] && local_gates=1
    replacement=""
    for override in ${RTL_OVERRIDE:-}; do
      [ "$(basename "$override")" = "$(basename "$file")" ] && replacement=$override
    done
    if [ -n "$replacement" ]; then
      echo "reset: taking $replacement for $file" >&2
      file=$replacement
    fi
    echo "$file"
    if [ "$(basename "$file")" = command_handshake_dsp.sv ] && grep -q command_sequence "$file"; then
      sequence_flops=1
    fi
  done
  for model in DFFASRHQNx1_ASAP7_75t_R ICGx2_ASAP7_75t_R fakeram_256x128 fakeregfile_64x64; do
    echo "$root/tb/models/$model.sv"
  done

  # Reset each domain again with the local clock gates closed, where the design has them
  if [ "$local_gates" = 1 ]; then
    echo "+define+RESET_LOCAL_GATES"
    echo "+incdir+$here"
    echo "$here/local_gate_probe.sv"
  fi

  # Reset each domain again with the command sequence flops unknown, where the design has them
  if [ "$sequence_flops" = 1 ]; then
    echo "+define+RESET_SEQUENCE_FLOPS"
    echo "+incdir+$here"
  fi
  echo "$here/reset_x_tb.sv"
} > "$build/files.f"
[ "$local_gates" = 0 ] || echo "reset: local clock gates in the design, adding a reset of each domain with them closed"
[ "$sequence_flops" = 0 ] || echo "reset: command sequence flops in the design, adding a reset of each domain with them unknown"

# Run each seed from an unknown start
passed=0
failed=0
for seed in $seeds; do
  echo "reset: seed $seed"
  if $SIM_CMD -f "$build/files.f" --top reset_x_tb --threads "${THREADS:-4}" +seed=$seed > "$build/run_$seed.log" 2>&1 \
      && grep -q "^reset: no unknown output" "$build/run_$seed.log" \
      && { [ "$local_gates" = 0 ] || grep -q "^reset: every local gate closed" "$build/run_$seed.log"; } \
      && { [ "$sequence_flops" = 0 ] || grep -q "^reset: every sequence flop known" "$build/run_$seed.log"; }; then
    grep -E "^reset:" "$build/run_$seed.log"
    passed=$((passed + 1))
  else
    grep -E "^reset:|FAIL|note:|rror" "$build/run_$seed.log" | head -n 30
    echo "FAIL seed $seed"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
