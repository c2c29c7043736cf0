#!/bin/bash
# Runs the project's tests in order and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAILED in $((SECONDS - start)) s"
    fi
}

tools() {
    local missing=0
    for tool in python3 make verilator yosys openroad sta signoff iverilog; do
        if ! command -v "$tool" > /dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    [ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME" ] || { echo "FLOW_HOME is not set to the flow"; missing=1; }
    [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "PDK_ROOT has no ihp-sg13g2"; missing=1; }
    return $missing
}

signoff_verdict() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    grep -v '^        note' "$log" | tail -25
    [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log"
}

mkdir -p build/ci

# FUNCTION
step tools tools
step model python3 model/test_model.py
step control_x scripts/check_control_x.sh
step signoff-function signoff_verdict signoff/tfb_chip.toml build/ci/function.log \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$threads"

# ECO 1 SOURCES
# The patches apply to a copy of the sources, and the patched bench passes on the patched RTL.
step eco-sources make eco-sources
step eco-model python3 build/eco1/src/model/test_model.py
step signoff-eco1-bench signoff_verdict signoff/tfb_chip_eco1.toml build/ci/eco1_bench.log \
    --only lock,design,bench --out build/signoff/ci-eco1-bench -j "$threads"

# FLOW THROUGH GLOBAL PLACEMENT
step flow make place timing-place THREADS="$threads"
step signoff-early signoff_verdict signoff/tfb_chip.toml build/ci/early.log \
    --early build/flow/place.odb --out build/signoff/ci-early -j "$threads"
step floorplan make check-floorplan THREADS="$threads"

# SPARES CHECK ON A BAD COPY
# The floorplan check must fail at its spares line on a copy of the placed database without one spare group. A
# check that stops before that line fails this step as well.
spares_caught() {
    local copy=build/ci/place_without_spares.odb
    local log=build/ci/floorplan_without_spares.log
    rm -f "$copy"
    DROP_SOURCE=build/flow/place.odb DROP_COPY="$copy" openroad -no_init -exit tests/cases/drop_spare_group.tcl \
        > build/ci/drop_spare_group.log 2>&1 || { tail -5 build/ci/drop_spare_group.log; return 1; }
    [ -f "$copy" ] || { echo "no copy written"; return 1; }
    CHECK_DB="$copy" openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL) |^floorplan check' "$log"
    [ $status -ne 0 ] && grep -q '^FAIL  spares ' "$log"
}
step spares-caught spares_caught

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
