#!/usr/bin/env bash
# Model comparison on damaged timing models
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/compare_models.py
old_views=${1:-$root/views/release_1_2}
new_views=${2:-$root/views/release_1_3}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/compare_models.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

for file in "$old_views/blesbok_itr_slow.lib" "$old_views/blesbok_itr_fast.lib" \
            "$new_views/blesbok_itr_slow.lib" "$new_views/blesbok_itr_fast.lib"; do
    [ -f "$file" ] || { echo "FAIL model comparison test: $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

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

# Write a copy of a model with one fault
damage() {
    python3 - "$@" <<'EOF'
import re
import sys

case, source, target = sys.argv[1:]
text = open(source).read()


def timing(pin, timing_type):
    return re.compile(r'(    pin\("' + re.escape(pin) + r'"\) \{\n(?:(?!    \}\n).*\n)*?)'
                      r'      timing\(\) \{\n[^}]*timing_type : ' + timing_type + r';\n(?:.*\n)*?      \}\n')


def remove(pattern, count=1):
    global text
    text, found = pattern.subn(r"\1", text, count=count)
    if found != count:
        sys.exit(f"damage {case}: the pattern matched {found} times")


if case == "arc_removed":
    remove(timing("fe_valid", "hold_rising"))
elif case == "early_arc_removed":
    remove(timing("llr_data[7]", r'rising_edge;\n        sdf_cond : "[^"]*"'))
elif case == "pin_removed":
    remove(re.compile(r'()    pin\("irq"\) \{\n(?:.*\n)*?    \}\n'))
elif case == "resets_without_arcs":
    for pin in ("rst_fe_n", "rst_dsp_n", "rst_fab_n"):
        remove(timing(pin, "setup_rising"))
elif case == "bad_number":
    text = text.replace('values("', 'values("x', 1)
elif case == "short_row":
    text = re.sub(r'(cell_rise\(template_\d+\) \{\n values\("[^"]*),[^,"]*"', r'\1"', text, count=1)
elif case == "truncated":
    text = text[:len(text) // 2]
elif case == "cut_after_group":
    text = text[:text.index("\n      }\n", len(text) // 2) + 9]
elif case == "cut_in_string":
    text = text[:text.index('values("', len(text) // 3) + 12]
open(target, "w").write(text)
EOF
}

# Run the comparison and keep its exit status and output
run_pair() {
    local name=$1 old=$2 new=$3
    python3 "$script" "$old" "$new" --rst "$scratch/$name.rst" > "$scratch/$name.out" 2> "$scratch/$name.err"
    status=$?
}

# Expect a non-zero exit and a FAIL line that names the fault
expect_failure() {
    local name=$1 old=$2 new=$3 words=$4
    echo "model comparison test: $name"
    run_pair "$name" "$old" "$new"
    if [ "$status" -ne 0 ] && grep -q "^FAIL compare_models.*$words" "$scratch/$name.out"; then
        judge ok "$name: exit $status, $(grep -m1 "^FAIL compare_models.*$words" "$scratch/$name.out")"
    else
        judge bad "$name: exit $status, expected a failure naming '$words'"
        tail -n 3 "$scratch/$name.out" "$scratch/$name.err"
    fi
}

# Compare the intact pair at both corners
for corner in slow fast; do
    old=$old_views/blesbok_itr_$corner.lib
    new=$new_views/blesbok_itr_$corner.lib
    echo "model comparison test: intact $corner pair"
    run_pair "intact_$corner" "$old" "$new"
    if [ "$status" -eq 0 ] && grep -q "^PASS compare_models" "$scratch/intact_$corner.out" \
        && [ "$(grep -c '^   \* - ' "$scratch/intact_$corner.rst")" -gt 20 ]; then
        judge ok "intact $corner pair: $(grep '^PASS compare_models' "$scratch/intact_$corner.out")"
    else
        judge bad "intact $corner pair: exit $status"
        tail -n 3 "$scratch/intact_$corner.out" "$scratch/intact_$corner.err"
    fi
done

# Damage the slow models one fault at a time
old=$old_views/blesbok_itr_slow.lib
new=$new_views/blesbok_itr_slow.lib
for case in arc_removed early_arc_removed pin_removed bad_number short_row truncated cut_after_group cut_in_string; do
    damage "$case" "$new" "$scratch/$case.lib" || { judge bad "$case: the damaged copy was not written"; continue; }
done
damage resets_without_arcs "$old" "$scratch/old_resets_without_arcs.lib"
damage resets_without_arcs "$new" "$scratch/resets_without_arcs.lib"

expect_failure arc_removed "$old" "$scratch/arc_removed.lib" "fe_valid hold_rising from clk_fe (fall_constraint, rise_constraint) is only in $old"
expect_failure arc_added "$scratch/arc_removed.lib" "$new" "fe_valid hold_rising from clk_fe (fall_constraint, rise_constraint) is only in $new"
expect_failure early_arc_removed "$old" "$scratch/early_arc_removed.lib" "llr_data\[7\] rising_edge from clk_dsp with condition 1'b1 (cell_fall, cell_rise, fall_transition, rise_transition) is only in $old"
expect_failure pin_removed "$old" "$scratch/pin_removed.lib" "pin irq is only in $old"
expect_failure resets_without_arcs "$scratch/old_resets_without_arcs.lib" "$scratch/resets_without_arcs.lib" "group Resets has no arcs"
expect_failure bad_number "$old" "$scratch/bad_number.lib" "not a number"
expect_failure short_row "$old" "$scratch/short_row.lib" "do not fill"
expect_failure truncated "$old" "$scratch/truncated.lib" "truncated"
expect_failure cut_after_group "$old" "$scratch/cut_after_group.lib" "ends inside the pin group of line [0-9]*, so it is truncated"
expect_failure cut_in_string "$scratch/cut_in_string.lib" "$new" "truncated"
expect_failure missing_file "$old" "$scratch/missing.lib" "cannot read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
