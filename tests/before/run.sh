#!/usr/bin/env bash
# Runs release 1.5's new tests on an older RTL with release 1.5's bench. Each test must fail
# there: the run passes when every test fails, and fails when any test passes or gives no result.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/checks/before}
design=${DESIGN_JSON:-$root/r13/design.json}
bench_dir=${BENCH_DIR:-$root/build/r15/src/tb}
tests=${TESTS:-fab_reset_data_phase engine_reset_accept engine_reset_short abort_race engine_reset_word}
jobs=${JOBS:-4}
mkdir -p "$build"

fail() {
  echo "FAIL before: $1"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "SIM_CMD is not set (run through make)"

# the older RTL, the cell and macro models, and release 1.5's bench
. "$root/tests/design_files.sh"
reason=$(design_files "$root" "$design" "$build/files.f") || fail "$reason"
for file in ahb_lite_master.sv sample_bus_driver.sv llr_stream_sink.sv blesbok_itr_tb.sv; do
  [ -f "$bench_dir/$file" ] || fail "no bench source $bench_dir/$file"
  echo "$bench_dir/$file" >> "$build/files.f"
done

one_run() {
  test=$1
  log="$build/$test.log"
  (cd "$root" && $SIM_CMD -f "$build/files.f" --top blesbok_itr_tb --threads 1 +test="$test" +cases=tests/cases) > "$log" 2>&1
  failures=$(grep -m1 -oE "$test: [0-9]+ check failures" "$log" | grep -oE '[0-9]+ check' | grep -oE '[0-9]+')
  if grep -q "^BENCH FAIL" "$log"; then
    echo "fails $test: ${failures:-?} check failures"
  elif grep -q "^BENCH PASS" "$log"; then
    echo "PASSES $test: the test does not show the fault"
  else
    echo "NO RESULT $test: $(grep -m1 -iE 'rror' "$log" | cut -c1-160)"
  fi
}
export -f one_run
export build root SIM_CMD

printf '%s\n' $tests | xargs -P "$jobs" -L 1 bash -c 'one_run "$@"' _ | tee "$build/results.txt"
shown=$(grep -c '^fails ' "$build/results.txt")
total=$(printf '%s\n' $tests | wc -l)
echo "$shown of $total tests fail on $(basename "$(dirname "$design")")'s RTL"
[ "$shown" -eq "$total" ]
