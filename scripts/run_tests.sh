#!/bin/bash
# Runs the project's tests and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# The derivative's steps run beside the base's on the cores that the base leaves, when there are two or more, and
# after them otherwise.
spare_cores=$(( $(nproc) - threads ))
if [ $spare_cores -ge 2 ]; then
    t16_threads=$(( spare_cores < threads ? spare_cores : threads ))
    t16_beside=1
else
    t16_threads=$threads
    t16_beside=0
fi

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
    for tool in python3 make verilator yosys openroad sta signoff iverilog klayout; do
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

# BAD COPIES
# The floorplan check must fail at the named line on a copy of a placed database that a script in tests/cases has
# spoiled: without one spare group, with history 1 turned, and for the derivative with its middle-band spares moved
# into the north tier. A check that stops before that line fails the step as well.
bad_copy_caught() {
    local name=$1 case_script=$2 source=$3 line=$4 level=$5
    local copy=build/ci/place_$name.odb
    local log=build/ci/floorplan_$name.log
    rm -f "$copy"
    CASE_SOURCE="$source" CASE_COPY="$copy" openroad -no_init -exit "$case_script" > "build/ci/$name.log" 2>&1 \
        || { tail -5 "build/ci/$name.log"; return 1; }
    [ -f "$copy" ] || { echo "no copy written"; return 1; }
    LEVEL=$level CHECK_DB="$copy" CHECK_CHAINS="$(dirname "$source")/reports/scan_chains.txt" \
        openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL) +$line|^floorplan check" "$log"
    [ $status -ne 0 ] && grep -q "^FAIL  $line " "$log"
}
# DERIVATIVE tfb_chip_t16 AND THE ECO NETLISTS
# Its patched sources, model checks and sign-off's function checks, then the flow through global placement and the
# early run on the placed database. The ECO levels are not placed here, so their early runs take the synthesized
# netlists of their patched sources. On the synthesized netlist the early run fails the two llrf_data exceptions,
# whose paths end on scan inputs that only the placement's stitching joins. The steps write one log and a count of
# their own.
t16_model() {
    local test
    local status=0
    for test in build/t16/src/model/test_model*.py; do
        [ -f "$test" ] || { echo "no model tests in build/t16/src/model"; return 1; }
        echo "$test"
        python3 "$test" || status=1
    done
    return $status
}
t16_steps() {
    passed=0
    failed=0
    failures=()
    echo "derivative steps with $t16_threads threads"
    step t16-sources make t16-sources
    step t16-model t16_model
    step signoff-t16-function signoff_verdict signoff/tfb_chip_t16.toml build/ci/t16_function.log \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci-t16-function -j "$t16_threads"
    step t16-flow make t16-place THREADS="$t16_threads"
    step signoff-t16-early signoff_verdict signoff/tfb_chip_t16.toml build/ci/t16_early.log \
        --early build/t16/place.odb --out build/signoff/ci-t16-early -j "$t16_threads"
    step t16-floorplan make t16-check-floorplan THREADS="$t16_threads"
    step t16-spare-share-caught bad_copy_caught spares_north tests/cases/move_spares_north.tcl build/t16/place.odb \
        "spare share" tfb_chip_t16

    # ECO levels: each patched copy synthesized, and the early run on its netlist
    step eco1-synth make eco-synth THREADS="$t16_threads"
    step signoff-eco1-early signoff_verdict signoff/tfb_chip_eco1.toml build/ci/eco1_early.log \
        --early build/eco1/synth.v --out build/signoff/ci-eco1-early -j "$t16_threads"
    step eco2-synth make eco2-synth THREADS="$t16_threads"
    step signoff-eco2-early signoff_verdict signoff/tfb_chip_eco2.toml build/ci/eco2_early.log \
        --early build/eco2/synth.v --out build/signoff/ci-eco2-early -j "$t16_threads"
    echo "$passed ${failures[*]:-}" > build/ci/t16.count
}

mkdir -p build/ci
rm -f build/ci/t16.log build/ci/t16.count

# ECO SOURCES
# The patches apply to copies of the sources before the derivative's steps start, since those synthesize the copies.
step eco-sources make eco-sources
step eco2-sources make eco2-sources

if [ $t16_beside -eq 1 ]; then
    t16_steps > build/ci/t16.log 2>&1 &
    t16_job=$!
fi

# FUNCTION
step tools tools
step model python3 model/test_model.py
step dc-current-selftest python3 scripts/check_dc_current.py --selftest
step tm2-space-selftest python3 scripts/check_tm2_space.py --selftest build/ci/tm2_space_selftest
step control_x scripts/check_control_x.sh
step signoff-function signoff_verdict signoff/tfb_chip.toml build/ci/function.log \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$threads"

# ECO 1 SOURCES
# The patched bench passes on the patched RTL.
step eco-model python3 build/eco1/src/model/test_model.py
step signoff-eco1-bench signoff_verdict signoff/tfb_chip_eco1.toml build/ci/eco1_bench.log \
    --only lock,design,bench --out build/signoff/ci-eco1-bench -j "$threads"

# ECO 2 SOURCES
step eco2-model python3 build/eco2/src/model/test_model.py
step signoff-eco2-bench signoff_verdict signoff/tfb_chip_eco2.toml build/ci/eco2_bench.log \
    --only lock,design,bench --out build/signoff/ci-eco2-bench -j "$threads"

# FLOW THROUGH GLOBAL PLACEMENT
step flow make place timing-place THREADS="$threads"
step signoff-early signoff_verdict signoff/tfb_chip.toml build/ci/early.log \
    --early build/flow/place.odb --out build/signoff/ci-early -j "$threads"
step floorplan make check-floorplan THREADS="$threads"

# CHECKS ON BAD COPIES
step spares-caught bad_copy_caught without_spares tests/cases/drop_spare_group.tcl build/flow/place.odb spares tfb_chip
step turned-sram-caught bad_copy_caught turned_sram tests/cases/turn_sram.tcl build/flow/place.odb "macro table" tfb_chip

# DERIVATIVE RESULTS
# The derivative's log follows the base's steps, and its count joins theirs. A derivative run that left no count
# has failed.
if [ $t16_beside -eq 1 ]; then
    echo "=== DERIVATIVE tfb_chip_t16, run beside the steps above (build/ci/t16.log)"
    wait $t16_job
else
    echo "=== DERIVATIVE tfb_chip_t16, run after the steps above (build/ci/t16.log)"
    ( t16_steps ) > build/ci/t16.log 2>&1
fi
cat build/ci/t16.log
if [ -s build/ci/t16.count ]; then
    read -r t16_passed t16_failures < build/ci/t16.count
    passed=$((passed + t16_passed))
    for name in $t16_failures; do
        failed=$((failed + 1))
        failures+=("$name")
    done
else
    failed=$((failed + 1))
    failures+=("derivative-count")
    echo "the derivative's steps left no count"
fi

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
