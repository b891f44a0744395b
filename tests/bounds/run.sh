#!/usr/bin/env bash
# Bus wait bounds and the sample FIFO's clock ratio, measured on the RTL at several clk_dsp periods
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/checks/bounds}
design=${DESIGN_JSON:-$root/r15/design.json}
jobs=${JOBS:-4}
wait_periods=${WAIT_PERIODS:-0.889 1.4 2.5 5.0 8.7 12.6 20.0}
fifo_runs=${FIFO_RUNS-3.0:0.7 3.5:0.5 4.0:0.37 4.0:1.9 4.0:3.1 4.1:0.5 4.4:0.5 20.0:0.5}
extra=${BOUNDS_PLUSARGS:-}
mkdir -p "$build"

fail() {
  echo "FAIL bounds: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "SIM_CMD is not set (run through make)"

# the RTL and the cell and macro models
. "$root/tests/design_files.sh"
reason=$(design_files "$root" "$design" "$build/files.f") || fail "$reason"

: > "$build/jobs.txt"
for period in $wait_periods; do echo "wait_bounds $period -" >> "$build/jobs.txt"; done
for run in $fifo_runs; do echo "fifo_ratio ${run%:*} ${run#*:}" >> "$build/jobs.txt"; done

one_run() {
  bench=$1; period=$2; phase=$3
  log="$build/${bench}_${period}_${phase}.log"
  $SIM_CMD -f "$build/files.f" "$root/tests/bounds/${bench}_tb.sv" --top "${bench}_tb" --threads 1 \
      +period="$period" ${phase#-} $extra > "$log" 2>&1
  status=$?
  summary=$(grep -m1 -E "^clk_dsp" "$log")
  if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
    echo "pass $bench $period: $summary"
  else
    echo "FAIL $bench $period: $summary $(grep -m3 -E '^CHECK FAILED|^FAIL|rror' "$log" | tr '\n' ' ' | cut -c1-300)"
  fi
}
export -f one_run
export build root SIM_CMD extra

sed -i 's/ \([0-9.]*\)$/ +phase=\1/' "$build/jobs.txt"
xargs -P "$jobs" -L 1 bash -c 'one_run "$@"' _ < "$build/jobs.txt" | tee "$build/results.txt"

passed=$(grep -c '^pass ' "$build/results.txt")
failed=$(grep -c '^FAIL ' "$build/results.txt")
total=$(wc -l < "$build/jobs.txt")
[ $((passed + failed)) -eq "$total" ] || { echo "FAIL bounds: $((total - passed - failed)) runs gave no result"; failed=$((total - passed)); }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
