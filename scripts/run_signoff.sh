#!/bin/bash
# Runs the whole sign-off and the project's own checks on one level's final database, and ends with a pass/fail
# count. LEVEL is tfb_chip (the base, the default) or tfb_chip_eco1 (the metal-only ECO on it).
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
level=${LEVEL:-tfb_chip}
case $level in
    tfb_chip)
        flow=build/flow
        design=design.json
        rtl=rtl
        ;;
    tfb_chip_eco1)
        flow=build/eco1
        design=eco/design.json
        rtl=build/eco1/src/rtl
        ;;
    *)
        echo "unknown level $level"
        exit 2
        ;;
esac
# The ECO changes no chain and adds no hold buffer, so both levels take the base's stitching and hold lists.
base=build/flow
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

checks=build/checks/$level
mkdir -p "$checks"
signoff_dir=build/signoff/$level

# SIGN-OFF
# Every whole run writes its figures to runs/signoff.csv.
# SIGNOFF OPEN (every miss listed in signoff/pending) counts as a pass here, and SIGNOFF PASS is the goal.
whole_run() {
    signoff run "signoff/$level.toml" --record --out "$signoff_dir" -j "$threads" > "$checks/signoff.log" 2>&1
    local status=$?
    grep -v '^        note' "$checks/signoff.log" | tail -60
    [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\)' "$checks/signoff.log"
}
step signoff whole_run

# OWN CHECKS
clocks() {
    local corner
    for corner in slow fast; do
        local spef
        spef=$(ls "$signoff_dir"/parasitics/*"$corner"*.spef 2>/dev/null | head -1)
        [ -n "$spef" ] || { echo "no $corner SPEF in $signoff_dir/parasitics"; return 1; }
        DB=$flow/final.odb CORNER=$corner SPEF=$spef \
            openroad -no_init -threads "$threads" -exit scripts/check_clocks.tcl > "$checks/clocks_$corner.log" 2>&1 \
            || { tail -40 "$checks/clocks_$corner.log"; return 1; }
        tail -40 "$checks/clocks_$corner.log"
    done
}
# The hold buffers of the tree stage, of global routing and of both ECO rounds
hold_lists() {
    echo "$1/reports/hold_buffers.txt $1/reports/hold_buffers_groute.txt $1/reports/hold_buffers_eco_repair.txt $1/reports/hold_buffers_eco.txt"
}
hold_buffers() {
    DB=$flow/final.odb LIST="$(hold_lists $base)" \
        openroad -no_init -exit scripts/check_hold_buffers.tcl
}
step scan scripts/check_scan.sh "$flow/final.v" "$base/reports/scan_chains.txt"
step control_x env CONTROL_X_RTL="$rtl" CONTROL_X_OUT="build/control_x/$level" scripts/check_control_x.sh
step netlist_latency env DESIGN="$design" scripts/check_netlist_latency.sh "$flow/final.v"
step irq_path scripts/check_irq_path.sh "$flow/final.v"
step clock_targets clocks
step hold_buffer_area hold_buffers
step dc_current python3 scripts/check_dc_current.py "$signoff_dir/ir" "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
    --db "$flow/final.odb" --work "$checks/dc_current"
if [ "$level" = tfb_chip ]; then
    step floorplan env CHECK_DB=$flow/final.odb CHECK_STAGE=final \
        openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl
else
    step floorplan env CHECK_DB=$flow/final.odb CHECK_STAGE=final CHECK_USED_SPARES=$flow/reports/used_spares.txt \
        openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl

    # The spares line must fail on a copy of the ECO's database with one spare joined that the ECO does not list.
    unlisted_spare_caught() {
        local copy=$checks/unlisted_spare.odb
        JOIN_SOURCE=$flow/final.odb JOIN_COPY=$copy openroad -no_init -exit tests/cases/connect_unlisted_spare.tcl \
            > "$checks/connect_unlisted_spare.log" 2>&1 || { tail -5 "$checks/connect_unlisted_spare.log"; return 1; }
        CHECK_DB=$copy CHECK_STAGE=final CHECK_USED_SPARES=$flow/reports/used_spares.txt \
            openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl > "$checks/floorplan_unlisted.log" 2>&1
        local status=$?
        grep '^FAIL  spares ' "$checks/floorplan_unlisted.log"
        [ $status -ne 0 ] && grep -q '^FAIL  spares ' "$checks/floorplan_unlisted.log"
    }
    step unlisted_spare_caught unlisted_spare_caught
    # The kit's stricter antenna reading: no gate over a ratio of 220.
    strict_antenna() {
        scripts/strict_antenna.sh "$PWD/$flow/final.gds" tfb_chip "$PWD/$checks/strict_antenna" | tee "$checks/strict_antenna.txt"
        grep -q '^STRICT ANTENNA MARKERS [0-9]*, OVER 220 0$' "$checks/strict_antenna.txt"
    }
    step strict_antenna strict_antenna
fi

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
