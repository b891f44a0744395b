#!/usr/bin/env bash
# Spare check on damaged DEFs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/check_spares.py
def=${1:-${SPARE_DEF:-$root/build/r13/flow/final/blesbok_itr.def}}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/spares.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

if [ ! -f "$def" ]; then
    echo "FAIL spare check test: no DEF $def"
    echo "0 passed, 1 failed"
    exit 1
fi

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

# Write a copy of the DEF with one fault, and print the spare that it hits
damage() {
    python3 - "$1" "$def" "$scratch/damaged.def" <<'EOF'
import re
import sys

case, source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
head, nets, tail = text[:start], text[start:end], text[end:]
masters = dict(re.findall(r"^\s*- (spare_\S+) (\S+)", head, re.M))


def first(prefix):
    return min(name for name, master in masters.items() if master.startswith(prefix))


def add(pin, net):
    global nets
    nets = re.sub(r"^(\s*- " + re.escape(net) + r") ", lambda match: f"{match.group(1)} {pin} ", nets, count=1, flags=re.M)


def net_with(words):
    return re.search(r"^\s*- (\S+) [^;]*?" + re.escape(words), nets, re.M).group(1)


if case == "output":
    spare = first("INV")
    add(f"( {spare} Y )", re.search(r"^\s*- (\S+)", nets, re.M).group(1))
elif case == "input":
    spare = first("INV")
    nets = nets.replace(f" ( {spare} A )", "", 1)
elif case == "tie":
    spare = first("TIELO")
    head = re.sub(r"^\s*- " + re.escape(spare) + r" .*\n", "", head, count=1, flags=re.M)
    nets = nets.replace(f" ( {spare} L )", "", 1)
elif case == "clock":
    spare = first("SDF")
    nets = nets.replace(f" ( {spare} CLK )", "", 1)
    add(f"( {spare} CLK )", net_with("+ USE CLOCK"))
elif case == "scan":
    spare = first("SDF")
    nets = nets.replace(f" ( {spare} SI )", "", 1)
    add(f"( {spare} SI )", net_with("( PIN scan_in[0] )"))
text = head + nets + tail
open(target, "w").write(text)
print(spare)
EOF
}

# The intact DEF must pass
echo "spare check test: checking $def"
python3 "$script" "$def" > "$scratch/intact.out" 2>&1
status=$?
tail -n 2 "$scratch/intact.out"
if [ "$status" -eq 0 ] && grep -q "^PASS spares" "$scratch/intact.out"; then
    judge ok "intact DEF passes"
else
    judge bad "intact DEF passes"
fi

# Each damaged copy must fail, naming the damaged spare and its fault
for case in "output:output on net" "input:input unconnected" "tie:not driven by one tie-low cell" \
            "clock:on clock net" "scan:on scan net"; do
    name=${case%%:*}
    expected=${case#*:}
    spare=$(damage "$name") || { judge bad "$name fault: the copy could not be damaged"; continue; }
    echo "spare check test: $name fault at $spare"
    python3 "$script" "$scratch/damaged.def" > "$scratch/$name.out" 2>&1
    status=$?
    grep "^spare fault" "$scratch/$name.out" | head -n 2
    if [ "$status" -ne 0 ] && grep -q "^FAIL spares" "$scratch/$name.out" \
        && grep "^spare fault" "$scratch/$name.out" | grep -q "$expected"; then
        judge ok "$name fault fails the check"
    else
        judge bad "$name fault fails the check"
    fi
    rm -f "$scratch/damaged.def"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
