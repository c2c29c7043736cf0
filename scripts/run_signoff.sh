#!/bin/bash
# Runs the whole sign-off and the project's own checks on one level's final database, and ends with a pass/fail
# count and the level's verdict line. LEVEL is tfb_chip (the base, the default), tfb_chip_eco1 (the metal-only ECO
# on it), tfb_chip_eco2 (the second, on ECO 1) or tfb_chip_t16 (the derivative, built through every stage in a folder
# of its own).
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
level=${LEVEL:-tfb_chip}
case $level in
    tfb_chip)
        flow=build/flow
        design=design.json
        rtl=rtl
        bench=tb
        reports=build/flow/reports
        ;;
    tfb_chip_eco1)
        # The ECOs change no chain and add no hold buffer, so they take the base's stitching and hold lists.
        flow=build/eco1
        design=eco/design.json
        rtl=build/eco1/src/rtl
        bench=build/eco1/src/tb
        reports=build/flow/reports
        ;;
    tfb_chip_eco2)
        flow=build/eco2
        design=eco/eco2_design.json
        rtl=build/eco2/src/rtl
        bench=build/eco2/src/tb
        reports=build/flow/reports
        ;;
    tfb_chip_t16)
        flow=build/t16
        design=t16/design.json
        rtl=build/t16/src/rtl
        bench=build/t16/src/tb
        reports=build/t16/reports
        ;;
    *)
        echo "unknown level $level"
        exit 2
        ;;
esac
own_flow=$flow

# FOLDERS
# Copies can stand in for the level's folders: LEVEL_FLOW_DIR (final database, netlist and GDS), LEVEL_REPORTS_DIR
# (chains and hold lists), LEVEL_SIGNOFF_DIR (sign-off's run) and LEVEL_CHECKS_DIR (this script's logs). STEPS
# names the steps to run, all by default; the others are listed as not run, and the verdict says so.
flow=${LEVEL_FLOW_DIR:-$flow}
reports=${LEVEL_REPORTS_DIR:-$reports}
signoff_dir=${LEVEL_SIGNOFF_DIR:-build/signoff/$level}
checks=${LEVEL_CHECKS_DIR:-build/checks/$level}
control_x_out=build/control_x/$level
[ -n "${LEVEL_CHECKS_DIR:-}" ] && control_x_out=$checks/control_x
mkdir -p "$checks"

# The flow's library script reads the SRAM LEFs from FLOW_DIR, and the floorplan check the macro table of LEVEL.
export FLOW_DIR=$flow
export LEVEL=$level

steps=${STEPS:-}
passed=0
failed=0
failures=()
not_run=()

step() {
    local name=$1
    shift
    if [ -n "$steps" ] && [[ " $steps " != *" $name "* ]]; then
        not_run+=("$name")
        return
    fi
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

echo "level $level: database $flow/final.odb, chains and hold lists in $reports, sign-off in $signoff_dir, $threads threads"

# SIGN-OFF
# Every whole run writes its figures to runs/signoff.csv.
# SIGNOFF OPEN (every miss listed in signoff/pending) counts as a pass here, and SIGNOFF PASS is the goal. The
# configuration names the level's own files, so a copy in LEVEL_FLOW_DIR cannot be judged whole.
signoff_verdict="sign-off not run"
whole_run() {
    if [ "$flow" != "$own_flow" ]; then
        echo "signoff/$level.toml judges $own_flow, not $flow"
        signoff_verdict="sign-off not run on $flow"
        return 1
    fi
    signoff run "signoff/$level.toml" --record --out "$signoff_dir" -j "$threads" > "$checks/signoff.log" 2>&1
    local status=$?
    grep -v '^        note' "$checks/signoff.log" | tail -60
    signoff_verdict=$(grep -o '^SIGNOFF [A-Z]*' "$checks/signoff.log" | tail -1)
    [ -n "$signoff_verdict" ] || signoff_verdict="sign-off gave no verdict (status $status)"
    [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\)' "$checks/signoff.log"
}
step signoff whole_run

# OWN CHECKS
scan() {
    scripts/check_scan.sh "$flow/final.v" "$reports/scan_chains.txt" || return 1
    [ "$level" = tfb_chip_t16 ] || return 0

    # The derivative's CTRL[4] register is ordinary logic, so exactly one chain must hold it.
    local chains
    chains=$(awk '/^chain / { chain = $2 } /^  u_core\/u_regs\/ctrl_offset_binary(\$| |$)/ { print chain }' \
        "$reports/scan_chains.txt")
    echo "CTRL[4] register (u_core/u_regs/ctrl_offset_binary) on chain: ${chains:-none}"
    [ "$(grep -c . <<< "$chains")" -eq 1 ]
}
# Both corners run, and a failure at slow does not hide the fast corner's figures.
clocks() {
    local corner
    local status=0
    for corner in slow fast; do
        local spef
        spef=$(ls "$signoff_dir"/parasitics/*"$corner"*.spef 2>/dev/null | head -1)
        [ -n "$spef" ] || { echo "no $corner SPEF in $signoff_dir/parasitics"; return 1; }
        DB=$flow/final.odb CORNER=$corner SPEF=$spef \
            openroad -no_init -threads "$threads" -exit scripts/check_clocks.tcl > "$checks/clocks_$corner.log" 2>&1 \
            || status=1
        tail -40 "$checks/clocks_$corner.log"
    done
    return $status
}
# The hold buffers of the tree stage, of global routing and of both ECO rounds
hold_buffers() {
    DB=$flow/final.odb LIST="$reports/hold_buffers.txt $reports/hold_buffers_groute.txt \
        $reports/hold_buffers_eco_repair.txt $reports/hold_buffers_eco.txt $reports/hold_buffers_eco_close.txt" \
        openroad -no_init -exit scripts/check_hold_buffers.tcl
}
step scan scan
step control_x env CONTROL_X_RTL="$rtl" CONTROL_X_BENCH="$bench/tfb_control_x.sv" CONTROL_X_OUT="$control_x_out" \
    scripts/check_control_x.sh
step netlist_latency env DESIGN="$design" scripts/check_netlist_latency.sh "$flow/final.v"
step irq_path env WORK="$checks/irq_path" scripts/check_irq_path.sh "$flow/final.v"
step clock_targets clocks
step hold_buffer_area hold_buffers
step dc_current python3 scripts/check_dc_current.py "$signoff_dir/ir" "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
    --db "$flow/final.odb" --work "$checks/dc_current"

# FLOORPLAN
floorplan() {
    local used=()
    [[ $level = tfb_chip_eco* ]] && used=(CHECK_USED_SPARES="$flow/reports/used_spares.txt")
    env CHECK_DB="$flow/final.odb" CHECK_STAGE=final CHECK_CHAINS="$reports/scan_chains.txt" "${used[@]}" \
        openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl
}
step floorplan floorplan

# The spares line must fail on a copy of the ECO's database with one spare joined that the ECO does not list.
unlisted_spare_caught() {
    local copy=$checks/unlisted_spare.odb
    JOIN_SOURCE=$flow/final.odb JOIN_COPY=$copy openroad -no_init -exit tests/cases/connect_unlisted_spare.tcl \
        > "$checks/connect_unlisted_spare.log" 2>&1 || { tail -5 "$checks/connect_unlisted_spare.log"; return 1; }
    CHECK_DB=$copy CHECK_STAGE=final CHECK_CHAINS=$reports/scan_chains.txt \
        CHECK_USED_SPARES=$flow/reports/used_spares.txt \
        openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl > "$checks/floorplan_unlisted.log" 2>&1
    local status=$?
    grep '^FAIL  spares ' "$checks/floorplan_unlisted.log"
    [ $status -ne 0 ] && grep -q '^FAIL  spares ' "$checks/floorplan_unlisted.log"
}
[[ $level = tfb_chip_eco* ]] && step unlisted_spare_caught unlisted_spare_caught

# ANTENNAS
# The kit's stricter reading on the new layout of the ECO and the derivative: no gate over a ratio of 220.
strict_antenna() {
    scripts/strict_antenna.sh "$PWD/$flow/final.gds" tfb_chip "$PWD/$checks/strict_antenna" | tee "$checks/strict_antenna.txt"
    grep -q '^STRICT ANTENNA MARKERS [0-9]*, OVER 220 0$' "$checks/strict_antenna.txt"
}
[ "$level" != tfb_chip ] && step strict_antenna strict_antenna

# TOPMETAL2 SPACE
# The kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um),
# which sign-off's DRC leaves out: the kit's topmetal2 table with its recommended rules, and the rule without
# shielding, at every level.
step tm2_space python3 scripts/check_tm2_space.py "$PWD/$flow/final.gds" tfb_chip "$PWD/$checks/tm2_space"

# VERDICT
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
if [ ${#not_run[@]} -gt 0 ]; then
    echo "not run: ${not_run[*]}"
fi
echo "$passed passed, $failed failed"
summary="$passed of $((passed + failed)) steps passed"
[ $failed -gt 0 ] && summary="$summary, failed: ${failures[*]}"
[ ${#not_run[@]} -gt 0 ] && summary="$summary; PARTIAL, not run: ${not_run[*]}"
echo "VERDICT $level: $signoff_verdict; $summary"
[ $failed -eq 0 ]
