#!/usr/bin/env bash
# Forced endpoints of the ECO
#
# Builds the patch and its first stage, proves the patched database against the patched
# synthesis register by register, and adds every endpoint that differs to
# eco/forced_endpoints.txt, until the proof passes. The random patterns of the cone comparison
# can miss a change that needs many bits at once (an address decode, a state code); the proof
# finds it, and the endpoint is then rebuilt whole.
set -u
eco_dir=${ECO_DIR:-build/eco}
rounds=${ROUNDS:-6}
for round in $(seq 1 "$rounds"); do
  echo "forced endpoints: round $round"
  make "$eco_dir/flow/1_patch.odb" ECO_DIR="$eco_dir" > "$eco_dir/find_forced_$round.log" 2>&1 \
    || { tail -20 "$eco_dir/find_forced_$round.log"; exit 1; }
  if env DESIGN_JSON=eco/design.json EQUIV_DB="$eco_dir/flow/1_patch.odb" EQUIV_STAGES="$eco_dir/synth/stages" \
      EQUIV_SYNTH="$eco_dir/synth/synth.v" EQUIV_BUDGET_S=1200 ${EQUIV_JOB:?run through make eco-forced} > "$eco_dir/find_forced_equiv_$round.log" 2>&1; then
    echo "forced endpoints: the patched database equals the patched synthesis"
    exit 0
  fi
  report=build/checks/equiv/layout/report.json
  [ -f "$report" ] || { tail -20 "$eco_dir/find_forced_equiv_$round.log"; exit 1; }
  added=$(python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
names = [f["golden"].rsplit(":", 1)[0] if f["golden"].endswith(":data") else f["golden"] for f in report["diagnosis"]["failing"]]
known = {line.split("#")[0].strip() for line in open("eco/forced_endpoints.txt")}
new = [n for n in names if n not in known]
with open("eco/forced_endpoints.txt", "a") as handle:
    for name in new:
        handle.write(name + "\n")
print(len(new))
PY
)
  echo "forced endpoints: $added added"
  [ "$added" -gt 0 ] || { echo "forced endpoints: the proof fails on endpoints already forced"; exit 1; }
done
echo "forced endpoints: no proof after $rounds rounds"
exit 1
