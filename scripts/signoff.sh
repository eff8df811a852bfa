#!/usr/bin/env bash
# Rebuilds both levels to GDS, signs each off (partition first) and runs the
# project's own checks; ends with every step's verdict and time.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_run
mkdir -p "$OUT"
RECORD=${SIGNOFF_RECORD:-}
: > "$OUT/steps.tsv"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name ($(date -u +%H:%M:%S))"
    if "$@" > "$OUT/$name.log" 2>&1; then
        printf '%s\tpass\t%s\n' "$name" $((SECONDS - start)) >> "$OUT/steps.tsv"
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        printf '%s\tFAIL\t%s\n' "$name" $((SECONDS - start)) >> "$OUT/steps.tsv"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log"
    fi
}

# Only SIGNOFF PASS counts, as the command's report gives it.
verdict() {
    local config=$1
    shift
    signoff run "$config" "$@" $RECORD
    python3 - "$config" <<'PY'
import json, pathlib, sys
name = pathlib.Path(sys.argv[1]).stem
report = json.loads(pathlib.Path(f"build/signoff/{name}/report.json").read_text())
verdict = report.get("verdict")
print(f"{name}: SIGNOFF {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
PY
}

# PARTITION
step layout-port make ci-port views-port

# The partition's sign-off and the top's layout share only the views, so
# they run side by side, as do the top's sign-off and the own checks.
step signoff-port verdict signoff/fch_port.toml -j 8 &
step layout-top make ci-top-route final-top gds-top views-top
wait

# TOP
step signoff-top verdict signoff/fch_top.toml -j 10 &

# OWN CHECKS
step netlist-sim make netlist-sim
step checks make checks-port checks-top
step budgets make budgets-top budgets-top-fault
step power make power
step handoff make handoff
wait

# IR at a power scale reads the power tables of both sign-off runs.
step ir make ir-scaled ir-scaled-fault

echo
column -t "$OUT/steps.tsv"
failures=$(awk '$2 == "FAIL" {print $1}' "$OUT/steps.tsv" | tr '\n' ' ')
[ -z "$failures" ] || { echo "failed: $failures"; exit 1; }
echo "every step passed"
