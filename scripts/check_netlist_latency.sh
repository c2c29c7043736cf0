#!/bin/bash
# Runs the bench's latency test on the RTL and on a gate-level netlist and ends with LATENCY PASS or FAIL.
set -u
cd "$(dirname "$0")/.."

limit_seconds=900
threads=4
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=build/gatesim/lib/sg13g2_stdcell_typ.v

# CELL MODELS
# Liberty functions through Yosys. The two clock gates have none and come from tb/gate_models.v, as do the pads.
make_cell_models() {
    [ -f "$liberty" ] || { echo "missing Liberty file $liberty"; return 1; }
    if [ -s "$cell_models" ] && [ "$cell_models" -nt "$liberty" ]; then return 0; fi
    mkdir -p "$(dirname "$cell_models")"
    local partial=$cell_models.$$
    timeout $limit_seconds yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $partial" \
        > "$partial.log" 2>&1 || { cat "$partial.log"; rm -f "$partial" "$partial.log"; return 1; }
    rm -f "$partial.log"
    mv "$partial" "$cell_models"
}

# BENCH SETTINGS
# Files, top and the latency plusargs of the bench, as the design file (DESIGN, design.json by default) gives them.
design_file=${DESIGN:-design.json}
rtl_work=build/gatesim/latency/rtl-$(basename "$design_file" .json)-$(realpath -m "$design_file" | sha1sum | cut -c1-8)
read_design() {
    python3 - "$design_file" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design['bench']
latency = [entry for entry in bench['plusargs'] if entry.split()[0] == '+test=latency']
if len(latency) != 1:
    sys.exit('design.json: no single +test=latency run in bench.plusargs')
print('rtl_files=(' + ' '.join(design['files']) + ')')
print('bench_files=(' + ' '.join(bench['files']) + ')')
print('bench_top=' + bench['top'])
print('plusargs=(' + latency[0] + ')')
print('chip_top=' + design['top'])
EOF
}

# ONE BENCH
# The bench's main process is one coroutine of about 11 MB of C++, which takes 4 minutes at -Os and 25 s at -O0.
# Everything is built at -O0, and the netlist then runs the latency test in a few seconds.
build_bench() {
    local work=$1
    shift
    rm -rf "$work"
    mkdir -p "$work"
    local start=$SECONDS
    timeout $limit_seconds verilator --binary --timing -j $threads --top-module "$bench_top" --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --output-split 20000 --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work" -o bench \
        "${bench_files[@]}" "$@" tb/gate_models.v "$cell_models" "${sram_models[@]}" > "$work/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -x "$work/bench" ]; then
        grep -m 20 '%Error' "$work/build.log"
        tail -5 "$work/build.log"
        [ $status -eq 124 ] && echo "build timed out after $limit_seconds s"
        echo "build in $work failed (status $status)"
        return 1
    fi
    echo "built $work in $((SECONDS - start)) s"
    rm -f "$work"/*.o "$work"/*.gch
}

# Leaves the latency figure of one run in WORK/figure, or fails.
run_bench() {
    local work=$1
    local start=$SECONDS
    rm -f "$work/figure"
    timeout $limit_seconds "$work/bench" "${plusargs[@]}" > "$work/latency.log" 2>&1
    local status=$?
    echo "ran $work in $((SECONDS - start)) s"
    grep -E '^(latency |FIGURE |BENCH )' "$work/latency.log"
    [ $status -eq 124 ] && { echo "bench timed out after $limit_seconds s"; return 1; }
    [ $status -ne 0 ] && { tail -5 "$work/latency.log"; echo "bench ended with status $status"; return 1; }
    grep -q '^BENCH PASS$' "$work/latency.log" || { echo "no BENCH PASS in $work/latency.log"; return 1; }
    local figures
    figures=$(grep -c '^FIGURE latency_cycles [0-9]*$' "$work/latency.log")
    [ "$figures" -eq 1 ] || { echo "$figures latency figures in $work/latency.log"; return 1; }
    grep '^FIGURE latency_cycles ' "$work/latency.log" | awk '{ print $3 }' > "$work/figure"
}

check() {
    local netlist=$1
    local work=build/gatesim/latency/$(basename "$netlist" .v)-$(realpath -m "$netlist" | sha1sum | cut -c1-8)
    [ -f "$netlist" ] || { echo "missing netlist $netlist"; return 1; }
    for tool in python3 yosys verilator timeout; do
        command -v $tool > /dev/null || { echo "missing tool $tool"; return 1; }
    done
    [ -f "$design_file" ] || { echo "missing $design_file"; return 1; }
    local settings
    settings=$(read_design) || return 1
    eval "$settings"
    sram_models=()
    for macro in 64x64 256x16 256x32 256x64; do
        sram_models+=("$sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
    done
    sram_models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for file in "${rtl_files[@]}" "${bench_files[@]}" tb/gate_models.v "${sram_models[@]}"; do
        [ -f "$file" ] || { echo "missing $file"; return 1; }
    done
    grep -q "^module $chip_top\b" "$netlist" || { echo "no module $chip_top in $netlist"; return 1; }
    make_cell_models || { echo "cell models not built"; return 1; }

    build_bench "$rtl_work" "${rtl_files[@]}" || return 1
    build_bench "$work" "$netlist" || return 1
    run_bench "$rtl_work" || { echo "RTL run failed"; return 1; }
    run_bench "$work" || { echo "netlist run failed"; return 1; }
    local rtl_cycles
    local netlist_cycles
    rtl_cycles=$(cat "$rtl_work/figure")
    netlist_cycles=$(cat "$work/figure")

    printf "%-10s %s\n" "run" "latency_cycles" "RTL" "$rtl_cycles" "netlist" "$netlist_cycles"
    [ "$rtl_cycles" = "$netlist_cycles" ] || { echo "the netlist's latency differs from the RTL's"; return 1; }
}

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "LATENCY PASS"
    else
        echo "LATENCY FAIL"
    fi
    return "$1"
}

# SELF-TEST
# The netlist with one flop of the output stage pipeline (sample_stage[5] of tfb_out_interp) replaced by a wire
# from its D to its Q must fail.
selftest() {
    local netlist=$1
    local work=build/gatesim/latency_selftest
    [ -f "$netlist" ] || { echo "missing netlist $netlist"; return 1; }
    mkdir -p $work
    python3 - "$netlist" $work/bypassed.v << 'EOF' || { echo "self-test: netlist not edited"; return 1; }
import re
import sys

netlist_path, output_path = sys.argv[1:3]
text = open(netlist_path).read()
cell = re.compile(r'^\s*sg13g2_s?dfr\w+\s+\\u_core/u_out_interp/sample_stage\[5\]\S*\s*\((.*?)\);\n', re.M | re.S)
match = cell.search(text)
if not match:
    sys.exit('no sample_stage[5] flop in ' + netlist_path)
pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(1)))
wire = f' assign {pins["Q"]} = {pins["D"]};\n'
open(output_path, 'w').write(text[:match.start()] + wire + text[match.end():])
print('bypassed: ' + match.group(0).split()[1] + ',' + wire.rstrip())
EOF
    echo "=== bypassed flop"
    check $work/bypassed.v > $work/bypassed.out 2>&1
    local status=$?
    cat $work/bypassed.out
    if [ $status -ne 0 ] && grep -q '^netlist run failed$\|latency differs' $work/bypassed.out; then
        echo "SELFTEST PASS"
        return 0
    fi
    echo "self-test: the bypassed flop was not caught"
    echo "SELFTEST FAIL"
    return 1
}

# MAIN
if [ "${1:-}" = "--selftest" ]; then
    selftest "${2:-build/flow/final.v}"
    exit $?
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 NETLIST | --selftest [NETLIST]"
    verdict 1
    exit 1
fi
start=$SECONDS
check "$1"
status=$?
echo "$1: $((SECONDS - start)) s in all"
verdict $status
