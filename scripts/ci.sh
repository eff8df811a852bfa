#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
: > "$OUT/steps.tsv"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$OUT/$name.log" 2>&1; then
        printf '%s\tpass\t%s\n' "$name" $((SECONDS - start)) >> "$OUT/steps.tsv"
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        printf '%s\tFAIL\t%s\n' "$name" $((SECONDS - start)) >> "$OUT/steps.tsv"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log"
    fi
}

# Setup and hold slack of a stage must be met, or stay within the worst
# slack that signoff/pending lists under LEVEL_STAGE_setup or
# LEVEL_STAGE_hold as [worst_ps=VALUE]; a row whose miss is gone fails too.
# Before the clock tree (placement) the clocks are ideal and hold is repaired
# only after the tree is built, so hold there is printed and not judged.
# PENDING and STAGE_REPORT stand in for the list and the report in fault runs.
stage_slack() {
    local level=$1 stage=$2
    local kinds="setup hold"
    [ "$stage" = place ] && kinds=setup
    local report=${STAGE_REPORT:-build/$level/$stage/wns.rpt}
    local setup hold status=0
    setup=$(awk '/^wns max/ {print $3}' "$report") || return 1
    hold=$(awk '/^worst slack min/ {print $4}' "$report") || return 1
    [ -n "$setup" ] && [ -n "$hold" ] || { echo "no slack figures in $report"; return 1; }
    echo "$level $stage: setup WNS $setup ps, worst hold $hold ps"
    [ "$kinds" = setup ] && echo "hold not judged at $stage: ideal clocks, hold is repaired after the clock tree"
    for kind in $kinds; do
        local value=$setup figures=()
        [ $kind = hold ] && value=$hold
        awk -v w="$value" 'BEGIN {exit !(w < 0)}' && figures=("worst_ps=$value")
        python3 scripts/checks/pending.py judge --pending "${PENDING:-signoff/pending}" \
            --key "${level}_${stage}_${kind}" "${figures[@]}" || status=1
    done
    return $status
}

# Fault runs of the stage slack check on the released layout's report: a row
# smaller than a miss must fail, as must a row whose miss is gone. The miss is
# made by lowering the report's setup WNS below zero.
stage_slack_fault() {
    local level=$1 stage=$2 dir=$OUT/fault/slack
    mkdir -p "$dir"
    awk '/^wns max/ {$3 = "-2.00"} {print}' "build/$level/$stage/wns.rpt" > "$dir/wns_miss.rpt"
    printf '%s_%s_setup  [worst_ps=-1.0]  fault run: a row smaller than the miss\n' "$level" "$stage" > "$dir/smaller"
    printf '%s_%s_setup  [worst_ps=-1.0]  fault run: a row whose miss is gone\n' "$level" "$stage" > "$dir/gone"
    local failed=0
    if STAGE_REPORT=$dir/wns_miss.rpt PENDING=$dir/smaller stage_slack "$level" "$stage"; then
        echo "the stage slack check passed a setup miss of 2.0 ps against a row of 1.0 ps"; failed=1
    fi
    if [ "$(awk '/^wns max/ {print ($3 < 0)}' "build/$level/$stage/wns.rpt")" = 1 ]; then
        echo "the released report misses setup, so the row-gone run is not made"; failed=1
    elif PENDING=$dir/gone stage_slack "$level" "$stage"; then
        echo "the stage slack check passed a row whose miss is gone"; failed=1
    fi
    [ $failed = 0 ] && echo "the stage slack check failed both: a row smaller than the miss, and a row whose miss is gone"
    return $failed
}

# The plan check must fail on a placed partition with one macro turned round.
plan_check_fault() {
    local bad=$OUT/fault/fch_port.def
    mkdir -p "$(dirname "$bad")"
    sed -e 's/\(u_bank1.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
        build/fch_port/place/fch_port.def > "$bad"
    if python3 scripts/check_plan.py fch_port "$bad" "${PORT_PLAN_ARGS[@]}"; then
        echo "the plan check passed a macro facing west"
        return 1
    fi
    echo "the plan check caught the macro facing west"
}

CELLS='$FLOW_HOME/platforms/asap7/lef'
PORT_PLAN_ARGS=(--settings flow/port/config.mk
                --lef "$CELLS/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$CELLS/asap7sc7p5t_28_R_1x_220121a.lef"
                --lef "$CELLS/fakeram_256x64.lef")
TOP_PLAN_ARGS=(--settings flow/port/config.mk,flow/top/top.mk
               --lef "$CELLS/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$CELLS/asap7sc7p5t_28_R_1x_220121a.lef"
               --lef "$CELLS/fakeram_256x64.lef" --lef build/fch_port/views/fch_port.lef)

# BENCHES
# The bench groups need no layout, so they run beside the flows: 3 and 8
# jobs here and 4 threads in the flows fill 15 cores.
step bench-port signoff run signoff/fch_port.toml --only lock,design,bench,coverage,mutants -j 3 --out $OUT/bench-port &
step bench-top signoff run signoff/fch_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $OUT/bench-top &

# PARTITION
# The partition's views and GDS are built here, so that its checks and the
# top's flow, which run side by side, find every partition stage done.
step flow-port make ci-port views-port gds-port

port_checks() {
    step eq-port make eq-port
    step eq-port-fault make eq-port-fault
    step checks-port make checks-port
    step sim-port make scan-port reset-x-port bist-port start-port
    step sim-port-fault make scan-port-fault reset-x-port-fault bist-port-fault start-port-fault
    step early-port signoff run signoff/fch_port.toml --early build/fch_port/place/fch_port.def --out $OUT/early-port
    step slack-port-place stage_slack fch_port place
    step slack-port-eco stage_slack fch_port eco
    step slack-port-final stage_slack fch_port final
    step eco-check-fault make eco-check-fault
    step abstract-fault make abstract-fault
    step plan-port python3 scripts/check_plan.py fch_port build/fch_port/place/fch_port.def "${PORT_PLAN_ARGS[@]}"
    step plan-fault plan_check_fault
}
port_checks &
port_group=$!

# TOP
step flow-top make ci-top-route final-top gds-top views-top
wait $port_group

# The top's checks run in three groups side by side.
top_early() {
    step early-top signoff run signoff/fch_top.toml --early build/fch_top/place/fch_top.def --out $OUT/early-top
}
top_checks() {
    step checks-top make checks-top
    step checks-faults make checks-faults
    step route-checks-fault make route-checks-fault
    step budgets make budgets-top budgets-top-fault
}
top_rest() {
    step handoff make handoff
    step handoff-fault make handoff-fault
    step sources-top make check-sources-top
    step sources-top-fault make sources-top-fault
    step eq-top make eq-top
    step eq-top-fault make eq-top-fault
    step slack-top-place stage_slack fch_top place
    step slack-top-groute stage_slack fch_top groute
    step slack-top-route stage_slack fch_top route
    step slack-top-eco stage_slack fch_top eco
    step slack-top-fault stage_slack_fault fch_top eco
    step plan-top python3 scripts/check_plan.py fch_top build/fch_top/place/fch_top.def "${TOP_PLAN_ARGS[@]}"
    step sim-top make scan-top reset-x-top bist-top start-top
    step ready-toggle make ready-toggle
    step birsp-credit make birsp-credit
    step birsp-credit-fault make birsp-credit-fault
    step sim-top-fault make scan-top-fault reset-x-top-fault bist-top-fault start-top-fault
}
top_early &
top_checks &
top_rest

wait
echo
passed=$(awk '$2 == "pass"' "$OUT/steps.tsv" | wc -l)
failed=$(awk '$2 == "FAIL"' "$OUT/steps.tsv" | wc -l)
[ "$failed" -eq 0 ] || echo "failed: $(awk '$2 == "FAIL" {print $1}' "$OUT/steps.tsv" | tr '\n' ' ')"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
