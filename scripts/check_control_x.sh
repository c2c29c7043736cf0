#!/bin/bash
set -u
cd "$(dirname "$0")/.."

root=$PWD
out=${CONTROL_X_OUT:-$root/build/control_x}
rtl_dir=${CONTROL_X_RTL:-rtl}
bench=${CONTROL_X_BENCH:-$root/tb/tfb_control_x.sv}
limit=300

selftest=0
case "${1:-}" in
    "") ;;
    --selftest) selftest=1 ;;
    *) echo "usage: $0 [--selftest]"; exit 2 ;;
esac

# TOOLS AND MODELS
missing=0
for tool in iverilog vvp timeout sed grep cmp; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done

# Icarus 12 and older leave the delayed signals of the cells' timing checks
# undriven, which stops every clock gate, so they are refused.
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || continue
    version=$("$tool" -V 2>&1 | sed -n '1s/.*version \([0-9]*\)\..*/\1/p')
    if [ -z "$version" ] || [ "$version" -lt 13 ]; then
        echo "$tool is not Icarus 13 or later: $(command -v "$tool")"
        missing=1
    fi
done

kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for macro in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$rtl_dir"/*.v | sort -u); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

for file in "$bench" "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing file: $file"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 2

libraries=()
for model in "${models[@]}"; do
    libraries+=(-l "$model")
done

# BUILD AND RUN
# Returns 0 on CONTROL_X PASS, 1 on CONTROL_X FAIL and 2 when there is no
# verdict at all. FUNCTIONAL selects the kit's SRAM models without timing.
check() {
    local name=$1
    local rtl=$2
    local work=$3
    local start=$SECONDS
    local sources=("$rtl"/*.v)

    mkdir -p "$work"
    if [ ! -f "${sources[0]}" ]; then
        echo "$name: no RTL in $rtl"
        return 2
    fi

    # Icarus reports every ifnone path of the cell models as sorry and skips
    # it. Only the specify blocks are affected, which a zero-delay run ignores.
    timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s tfb_control_x -o "$work/tfb_control_x.vvp" \
        "$bench" "${sources[@]}" "${libraries[@]}" > "$work/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        grep -v 'sorry: ifnone' "$work/build.log" | tail -20
        echo "$name: build failed with status $status"
        return 2
    fi

    timeout "$limit" vvp -n "$work/tfb_control_x.vvp" > "$work/run.log" 2>&1
    status=$?
    sed -n '/^kick_blank /,$p' "$work/run.log"
    if [ $status -eq 124 ]; then
        echo "$name: timed out after $limit s"
        return 2
    elif [ $status -ne 0 ]; then
        tail -5 "$work/run.log"
        echo "$name: vvp ended with status $status"
        return 2
    fi

    local verdict
    verdict=$(tail -n 1 "$work/run.log")
    echo "$name: $verdict in $((SECONDS - start)) s"
    case "$verdict" in
        "CONTROL_X PASS") return 0 ;;
        "CONTROL_X FAIL") return 1 ;;
        *) echo "$name: no verdict line"; return 2 ;;
    esac
}

echo "=== real RTL"
check real "$(realpath "$rtl_dir")" "$out/real"
real_status=$?

if [ $selftest -eq 0 ]; then
    exit $real_status
fi

# SELF-TEST
# Each bad copy drops one reset behind a control output. The copy of STATUS
# stays X, which reaches irq once IRQ_MASK is set and spi_miso when STATUS is
# read. Without its reset the divider stays X on dac_clk. The DAC registers
# without theirs are X only until the first dac_clk fall after release, so
# they show only while rst_n is low or in the first few core edges after it.
mutants=(
    "sticky|tfb_regs.v|sticky <= 5'd0;"
    "dac_clk|tfb_out_interp.v|dac_clk <= 1'b0;"
    "kick_blank|tfb_out_interp.v|kick_blank <= 1'b1;"
    "dac_data|tfb_out_interp.v|dac_data <= 16'd0;"
)

selftest_ok=1
if [ $real_status -ne 0 ]; then
    echo "self-test: the real RTL does not pass"
    selftest_ok=0
fi

for mutant in "${mutants[@]}"; do
    IFS='|' read -r name file line <<< "$mutant"
    copy=$out/bad/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.v "$copy/rtl/"

    matches=$(grep -cxF "            $line" "$copy/rtl/$file")
    if [ "$matches" != 1 ]; then
        echo "self-test: '$line' found $matches times in $file, expected once"
        selftest_ok=0
        continue
    fi
    sed -i "\\|^            ${line}\$|d" "$copy/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "self-test: $file unchanged for $name"
        selftest_ok=0
        continue
    fi

    echo "=== bad copy $name: $file without '$line'"
    check "bad $name" "$copy/rtl" "$copy"
    status=$?
    if [ $status -ne 1 ]; then
        echo "self-test: bad copy $name was not caught"
        selftest_ok=0
    fi
done

if [ $selftest_ok -eq 1 ]; then
    echo "SELFTEST PASS"
    exit 0
fi
echo "SELFTEST FAIL"
exit 1
