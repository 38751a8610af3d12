#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  $((SECONDS - start)) s"
    fi
    tail -n 15 "$out/$name.log"
}

# Function: cases, bench, coverage and mutants
step cases          sh tb/run.sh --check-cases workload
step top_function   signoff run signoff/phv_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step stage_function signoff run signoff/phv_stage.toml --only lock,design,bench --out "$out/stage_function"
step bench_profiles make bench-profiles

# Tile through placement, its floorplan targets and its constraints
step stage_place    make LEVEL=phv_stage place
step stage_targets  make LEVEL=phv_stage check
step stage_early    signoff run signoff/phv_stage.toml --early build/phv_stage/place.odb --out "$out/stage_early"

# Top constraints on its synthesized netlist
step top_synth      make LEVEL=phv_top synth
step top_early      signoff run signoff/phv_top.toml --early build/phv_top/synth.v --out "$out/top_early"

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
