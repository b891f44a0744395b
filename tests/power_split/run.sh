#!/usr/bin/env bash
# Power split on damaged sign-off folders
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=${POWER_SPLIT:-$root/scripts/power_split.py}
source=${1:-$root/build/signoff/blesbok_itr-eco}
netlist=${2:-$root/build/eco/flow/final/blesbok_itr.v}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/power_split.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

for file in report.json power/instances.tsv power/power.log power/power.tcl power/macro0.lib power/macro1.lib activity/activity.tcl; do
    [ -f "$source/$file" ] || { echo "FAIL power split test: $source/$file is missing"; echo "0 passed, 1 failed"; exit 1; }
done
[ -f "$netlist" ] || { echo "FAIL power split test: $netlist is missing"; echo "0 passed, 1 failed"; exit 1; }

# Copy the files that the split reads
echo "power split test: copying $source"
intact=$scratch/intact
mkdir -p "$intact/power" "$intact/activity"
cp "$source/report.json" "$intact/"
cp "$source"/power/{instances.tsv,power.log,power.tcl,macro0.lib,macro1.lib} "$intact/power/"
cp "$source/activity/activity.tcl" "$intact/activity/"
cp "$netlist" "$scratch/netlist.v"

passed=0
failed=0
judge() {
    if [ "$1" = ok ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Run the split on a copy, damaged by the given command run inside it
run_case() {
    local name=$1 damage=$2
    shift 2
    local folder=$scratch/$name
    cp -al "$intact" "$folder"
    (cd "$folder" && eval "$damage")
    python3 "$script" "$folder" --netlist "$scratch/netlist.v" --limits "$root/signoff/blesbok_itr.limits.toml" "$@" > "$scratch/$name.out" 2> "$scratch/$name.err"
    status=$?
}

# Expect a non-zero exit and one FAIL line that names the fault
expect_failure() {
    local name=$1 damage=$2 words=$3
    shift 3
    echo "power split test: $name"
    run_case "$name" "$damage" "$@"
    if [ "$status" -ne 0 ] && grep -q "^FAIL power_split.*$words" "$scratch/$name.out"; then
        judge ok "$name: exit $status, $(grep -m1 '^FAIL power_split' "$scratch/$name.out")"
    else
        judge bad "$name: exit $status, expected a failure naming '$words'"
        tail -n 3 "$scratch/$name.out"
    fi
}

# Replace a file by a damaged copy, so the intact copy keeps its own
rewrite() {
    "${@:2}" < "$1" > "$1.new" && mv "$1.new" "$1"
}

echo "power split test: intact copy"
run_case intact_run "true"
if [ "$status" -eq 0 ] && grep -q "^PASS power_split" "$scratch/intact_run.out"; then
    judge ok "intact copy: $(grep '^PASS power_split' "$scratch/intact_run.out")"
else
    judge bad "intact copy: exit $status"
    tail -n 3 "$scratch/intact_run.out"
fi

expect_failure missing_folder "true; rm -rf '$scratch/missing_folder'" "folder"
expect_failure deleted_table "rm power/instances.tsv" "instances.tsv is missing"
expect_failure cut_mid_line "rewrite power/instances.tsv head -c -40" "no newline"
expect_failure short_last_line "rewrite power/instances.tsv sed '\$s/\t[^\t]*\t[^\t]*\$//'" "fields"
expect_failure wrong_field_count "rewrite power/instances.tsv sed '5000s/\t/ /'" "fields"
expect_failure negative_total "rewrite power/instances.tsv sed '6000s/\t[^\t]*\$/\t-1e-6/'" "negative"
expect_failure rows_dropped "rewrite power/instances.tsv head -n -2000" "sums to"
expect_failure netlist_rows_dropped "rewrite power/instances.tsv grep -v TIE" "no row in instances.tsv"
expect_failure unfinished_log "rewrite power/power.log grep -v 'SCRIPT FINISHED'" "SCRIPT FINISHED"
expect_failure bad_activity "rewrite activity/activity.tcl sed '1000s/} *\$/ 0.5/'" "not an activity line"
expect_failure target_exceeded "true" "target" --target "sram_clock<=0"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
