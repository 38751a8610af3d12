#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh : build the testbench with Verilator and run every run
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

runs_all="workload mixed profiles config reset tap tap_states bist bist_reset bist_stop bist_status clocks"
profiles=""
rtl_dir="rtl"
check_cases=0
while [ $# -gt 0 ]; do
    case "$1" in
        --profiles) profiles="$2"; shift 2 ;;
        --rtl) rtl_dir="$2"; shift 2 ;;
        --check-cases) check_cases=1; shift ;;
        -*) echo "run.sh: unknown option $1" >&2; exit 2 ;;
        *) break ;;
    esac
done
runs="${*:-$runs_all}"

# Cases up to date with the model
if [ "$check_cases" = 1 ]; then
    rm -rf build/bench/cases_check
    python3 model/generate.py --out build/bench/cases_check || exit 1
    if ! diff -r -q tests/cases build/bench/cases_check; then
        echo "run.sh: tests/cases differ from the model's output" >&2
        exit 1
    fi
    echo "cases match the model"
fi

# Sources. The bench may not override parameters, so another PROFILES value
# is built from a copy of the RTL with the default changed.
build="build/bench/${profiles:+profiles}${profiles:-rtl}"
mkdir -p "$build"
if [ -n "$profiles" ]; then
    rm -rf "$build/rtl"
    cp -r "$rtl_dir" "$build/rtl"
    hits=$(grep -l -E 'parameter[[:space:]]+(integer[[:space:]]+)?PROFILES[[:space:]]*=' "$build"/rtl/*.v)
    if [ -z "$hits" ]; then
        echo "run.sh: no PROFILES parameter found in $rtl_dir" >&2
        exit 1
    fi
    for file in $hits; do
        sed -i -E "s/(parameter[[:space:]]+(integer[[:space:]]+)?PROFILES[[:space:]]*=[[:space:]]*)[0-9]+/\1$profiles/" "$file"
    done
    rtl_dir="$build/rtl"
    cases="tests/cases/profiles$profiles"
else
    cases="tests/cases"
fi
sources=$(ls "$rtl_dir"/macros/*.v "$rtl_dir"/*.v 2>/dev/null)

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module phv_tb -Mdir "$build/obj" -o phv_tb -j "${BENCH_JOBS:-8}" \
    $sources tb/phv_tb.sv > "$build/verilator.log" 2>&1
if [ ! -x "$build/obj/phv_tb" ]; then
    tail -30 "$build/verilator.log" >&2
    echo "run.sh: build failed, see $build/verilator.log" >&2
    exit 1
fi

# Runs
status=0
total_start=$(date +%s.%N)
for run in $runs; do
    folder="$cases"
    [ -d "$cases/$run" ] || folder="tests/cases"
    start=$(date +%s.%N)
    "$build/obj/phv_tb" "+test=$run" "+cases=$folder" "+period_ns=0.943" > "$build/$run.log" 2>&1
    finish=$(date +%s.%N)
    last=$(grep -v -E '^(- |$)' "$build/$run.log" | tail -1)
    seconds=$(echo "$finish - $start" | bc)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$run.log"; then
        printf "%-12s PASS  %6.2f s\n" "$run" "$seconds"
    else
        printf "%-12s FAIL  %6.2f s  (%s)\n" "$run" "$seconds" "$build/$run.log"
        status=1
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total        %6.2f s\n" "$total"
exit $status
