#!/usr/bin/env bash
# Power-up runs from random start states
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/checks/powerup}
design=${DESIGN_JSON:-$root/r15/design.json}
seeds=${SEEDS:-16}
jobs=${JOBS:-4}
mkdir -p "$build"

fail() {
  echo "FAIL powerup: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "SIM_CMD is not set (run through make)"
[ -n "${SIM_RANDOM_START:-}" ] || fail "SIM_RANDOM_START is not set (run through make)"
case $SIM_RANDOM_START in *SEED*) ;; *) fail "SIM_RANDOM_START has no SEED in it" ;; esac

# List the RTL, the cell and macro models and the bench
. "$root/tests/design_files.sh"
reason=$(design_files "$root" "$design" "$build/files.f") || fail "$reason"
bench=${POWERUP_BENCH:-$(dirname "$(grep '/rtl/blesbok_itr.sv$' "$build/files.f")")/../tb/blesbok_itr_powerup_tb.sv}
[ -f "$bench" ] || fail "no power-up bench beside the RTL ($bench)"
echo "$bench" >> "$build/files.f"

# Run every test and case from each seed's start state
runs="powerup_llr:- powerup_bus:idle powerup_bus:read_in_reset powerup_bus:read_after_reset
      powerup_engine_reset:release powerup_engine_reset:command"
: > "$build/jobs.txt"
for run in $runs; do
  for seed in $(seq 1 "$seeds"); do
    echo "${run%%:*} ${run#*:} $seed" >> "$build/jobs.txt"
  done
done
echo "powerup: $(wc -l < "$build/jobs.txt") runs, $seeds seeds each, $jobs at a time"

one_run() {
  test=$1; case_name=${2#-}; seed=$3
  log="$build/${test}${case_name:+_$case_name}_$seed.log"
  start=${SIM_RANDOM_START//SEED/$seed}
  $SIM_CMD -f "$build/files.f" --top blesbok_itr_powerup_tb --threads 1 $start \
      +test=$test ${case_name:++case=$case_name} +seed=$seed > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$log"; then
    echo "pass $test ${case_name:--} seed $seed"
  else
    echo "FAIL $test ${case_name:--} seed $seed: $(grep -m1 -E '^FAIL [a-z_/]+ [a-z_A-Z]+:|rror' "$log" | cut -c1-160)"
  fi
}
export -f one_run
export build SIM_CMD SIM_RANDOM_START

xargs -P "$jobs" -L 1 bash -c 'one_run "$@"' _ < "$build/jobs.txt" | tee "$build/results.txt"

# Count the results, and fail on any run that did not pass
passed=$(grep -c '^pass ' "$build/results.txt")
failed=$(grep -c '^FAIL ' "$build/results.txt")
total=$(wc -l < "$build/jobs.txt")
[ $((passed + failed)) -eq "$total" ] || { echo "FAIL powerup: $((total - passed - failed)) runs gave no result"; failed=$((total - passed)); }
for run in $runs; do
  test=${run%%:*}; case_name=${run#*:}
  echo "powerup: $test $case_name: $(grep -c "^FAIL $test $case_name " "$build/results.txt") of $seeds seeds failed"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
