#!/usr/bin/env bash
# Four-state reset simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset
build=${BUILD_DIR:-$root/build/checks/reset}
seeds=${SEEDS:-"1 2"}
design=${DESIGN_JSON:-$root/design.json}
netlist=${RESET_NETLIST:-}
mkdir -p "$build"

fail() {
  echo "FAIL reset: $1"
  echo "0 passed, 1 failed"
  exit 1
}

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

# Take a routed netlist in place of the RTL when one is given
netlist_options=""
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set (run through make)"
  echo "reset: simulating the routed netlist $netlist"
  mv "$build/files.f" "$build/rtl.f"

  # Collect the cell models as the scan shift run does
  # The kit's flop models update in the active region and race a zero-delay clock tree, so the
  # scan flops get the scan run's own model. Every other cell is the kit's.
  mkdir -p "$build/cells"
  rm -f "$build"/cells/*
  python3 "$root/tests/scan/kit_cells.py" "$PLATFORM_DIR/verilog/stdcell" "$build/cells/kit_cells.v" --skip SDFH || fail "kit cells"
  for master in $(grep -o 'SDFHx[0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    sed "s/SDFHx1_ASAP7_75t_R/$master/" "$root/tests/scan/models/SDFHx1_ASAP7_75t_R.sv" > "$build/cells/$master.sv"
  done

  # Rename the netlist's top, so that the testbench reaches it through a wrapper
  sed 's/^module blesbok_itr (/module blesbok_itr_routed (/' "$netlist" > "$build/netlist.v"
  grep -q '^module blesbok_itr_routed (' "$build/netlist.v" || fail "no module blesbok_itr in $netlist"

  # Map the probes onto the netlist, and drop any that it lacks entirely
  probe_files=""
  [ "$local_gates" = 0 ] || probe_files="$probe_files --local-gates $here/local_gates.svh"
  [ "$sequence_flops" = 0 ] || probe_files="$probe_files --sequence-flops $here/sequence_flops.svh"
  python3 "$here/netlist_probes.py" "$build/netlist.v" "$build/probes" --rtl "$build/rtl.f" \
    --kit-cells "$build/cells/kit_cells.v" $probe_files || fail "netlist probes"
  if [ "$local_gates" = 1 ] && [ ! -f "$build/probes/local_gate_probes.svh" ]; then
    echo "reset: no local gate of the design found in the netlist, leaving out the resets with them closed"
    local_gates=0
  fi
  if [ "$sequence_flops" = 1 ] && [ ! -f "$build/probes/sequence_flop_probes.svh" ]; then
    echo "reset: no sequence flop of the design found in the netlist, leaving out the resets with them unknown"
    sequence_flops=0
  fi

  # List the netlist with the probe files of tests/reset/netlist, which take the names of the RTL
  # ones and come first on the include path
  {
    ls "$build"/cells/*
    echo "$root/tb/models/fakeram_256x128.sv"
    echo "$root/tb/models/fakeregfile_64x64.sv"
    echo "$build/netlist.v"
    echo "$here/netlist/blesbok_itr.sv"
    [ "$local_gates" = 0 ] || echo "+define+RESET_LOCAL_GATES"
    [ "$sequence_flops" = 0 ] || echo "+define+RESET_SEQUENCE_FLOPS"
    echo "+incdir+$here/netlist"
    echo "+incdir+$build/probes"
    echo "$here/reset_x_tb.sv"
  } > "$build/files.f"
  netlist_options="+nospecify --timescale 1ns/1ps"
fi

# Run each seed from an unknown start
passed=0
failed=0
for seed in $seeds; do
  echo "reset: seed $seed"
  if $SIM_CMD -f "$build/files.f" --top reset_x_tb --threads "${THREADS:-4}" $netlist_options +seed=$seed \
      > "$build/run_$seed.log" 2>&1 \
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
