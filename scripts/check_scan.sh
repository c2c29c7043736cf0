#!/bin/bash
# Shifts a pseudo-random sequence through every scan chain of a gate-level netlist and ends with SCAN PASS or FAIL.
set -u
cd "$(dirname "$0")/.."

limit_seconds=900
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=build/gatesim/lib/sg13g2_stdcell_typ.v

fail() {
    echo "$*"
    echo "SCAN FAIL"
    exit 1
}

# CELL MODELS
# Liberty functions through Yosys. The two clock gates have none and come from tb/gate_models.v.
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

# CHAIN FILE
# Writes the bench include: chain lengths, the delay each chain must show at dac_data and, for every flop, how
# many strobes old the bit it holds must be. A bit is driven 10 ns after a rising edge, each flop takes it at its
# next active edge and the tester strobes 30 ns after the rising edge. A falling-edge flop at a chain head takes the
# bit in the same cycle, so such a chain shows its length less one at dac_data.
write_include() {
    python3 - "$1" "$2" "$3" << 'EOF'
import re
import sys

netlist_path, chains_path, include_path = sys.argv[1:4]
header = re.compile(r'^chain (\d) domain (core|adc|spi) in llrf_data\[(\d)\] out dac_data\[(\d)\] length (\d+)$')
member = re.compile(r'^  (\S+)( falling)?$')

chains = {}
current = None
for number, line in enumerate(open(chains_path).read().splitlines(), 1):
    match = header.match(line)
    if match:
        chain, domain, bit_in, bit_out, length = match.groups()
        if not chain == bit_in == bit_out or chain in chains:
            sys.exit(f'{chains_path}:{number}: bad chain header: {line}')
        current = chains[chain] = {'domain': domain, 'length': int(length), 'flops': []}
        continue
    match = member.match(line)
    if match and current is not None:
        current['flops'].append((match.group(1).replace('\\', ''), bool(match.group(2))))
        continue
    sys.exit(f'{chains_path}:{number}: unparsed line: {line}')

if sorted(chains) != [str(chain) for chain in range(8)]:
    sys.exit(f'{chains_path}: chains {sorted(chains)} listed, 0 to 7 expected')
for chain, entry in sorted(chains.items()):
    if len(entry['flops']) != entry['length']:
        sys.exit(f'{chains_path}: chain {chain} lists {len(entry["flops"])} flops under length {entry["length"]}')

flops_in_netlist = set()
for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(', open(netlist_path).read(), re.M):
    flops_in_netlist.add(match.group(2).lstrip('\\'))
every_flop = [name for entry in chains.values() for name, _ in entry['flops']]
missing = [name for name in every_flop if name not in flops_in_netlist]
if missing:
    sys.exit(f'{len(missing)} listed flops are not cells of {netlist_path}, the first is {missing[0]}')
if len(set(every_flop)) != len(every_flop):
    sys.exit(f'{chains_path}: a flop is listed twice')

def next_edge(time, offset):
    return ((time - offset) // 40 + 1) * 40 + offset

if len(every_flop) > 8192:
    sys.exit(f'{len(every_flop)} flops listed, the bench holds 8192')
lines = ['// Written by scripts/check_scan.sh from ' + chains_path, 'task automatic load_chains();']
sample = ['task automatic sample_flops();']
index = 0
for chain in range(8):
    entry = chains[str(chain)]
    time = 10
    lines.append(f'    first[{chain}] = {index};')
    for name, falling in entry['flops']:
        time = next_edge(time, 20 if falling else 0)
        age = (time - 30) // 40 + 1
        lines.append(f'    age[{index}] = {age};')
        sample.append(f'    probe[{index}] = {{probe[{index}][PROBE_STROBES-2:0], dut.\\{name} .Q}};')
        lines.append(f'    flop_name[{index}] = "{name}";')
        index += 1
    lines.append(f'    length[{chain}] = {entry["length"]};')
    lines.append(f'    expected[{chain}] = {age};')
lines.append('endtask')
sample.append('endtask')
with open(include_path, 'w') as include:
    include.write('\n'.join(lines + [''] + sample) + '\n')
for chain in range(8):
    entry = chains[str(chain)]
    print(f'chain {chain}: {entry["domain"]}, {entry["length"]} flops')
EOF
}

# ONE RUN
run_check() {
    local netlist=$1
    local chains=$2
    local work=$3
    [ -f "$netlist" ] || { echo "missing netlist $netlist"; return 1; }
    [ -f "$chains" ] || { echo "missing chain file $chains"; return 1; }
    for tool in python3 yosys iverilog vvp timeout; do
        command -v $tool > /dev/null || { echo "missing tool $tool"; return 1; }
    done
    local sram_models=()
    for macro in 64x64 256x16 256x32 256x64; do
        sram_models+=("$sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
    done
    sram_models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for file in tb/tfb_scan_tb.sv tb/gate_models.v "${sram_models[@]}"; do
        [ -f "$file" ] || { echo "missing $file"; return 1; }
    done

    rm -rf "$work"
    mkdir -p "$work"
    make_cell_models || { echo "cell models not built"; return 1; }
    write_include "$netlist" "$chains" "$work/scan_chains.svh" || { echo "chain file not usable"; return 1; }

    local start=$SECONDS
    timeout $limit_seconds iverilog -g2012 -DFUNCTIONAL -I "$work" -s tfb_scan_tb -o "$work/scan.vvp" \
        tb/tfb_scan_tb.sv "$netlist" tb/gate_models.v "$cell_models" "${sram_models[@]}" > "$work/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || grep -q -i 'error' "$work/build.log"; then
        tail -20 "$work/build.log"
        echo "build failed (status $status)"
        return 1
    fi
    echo "built in $((SECONDS - start)) s"

    start=$SECONDS
    timeout $limit_seconds vvp -n "$work/scan.vvp" > "$work/scan.log" 2>&1
    status=$?
    echo "simulated in $((SECONDS - start)) s"
    grep -E '^(chain |sequence |[0-9]+ bits|  )' "$work/scan.log"
    [ $status -eq 124 ] && { echo "simulation timed out after $limit_seconds s"; return 1; }
    [ $status -ne 0 ] && { tail -5 "$work/scan.log"; echo "simulation ended with status $status"; return 1; }
    local verdict
    verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$work/scan.log" | tail -1)
    [ -n "$verdict" ] || { tail -5 "$work/scan.log"; echo "no verdict line in $work/scan.log"; return 1; }
    [ "$verdict" = "SCAN PASS" ]
}

# SELF-TEST
# Two bad inputs, each of which must fail: the chain file with one flop taken out of chain 0, and the netlist with
# the scan input of the middle flop of chain 0 tied back to its own Q. The second must be caught at that very flop.
selftest() {
    local netlist=$1
    local chains=$2
    local work=build/gatesim/scan_selftest
    local failures=0
    [ -f "$netlist" ] && [ -f "$chains" ] || { echo "missing $netlist or $chains"; return 1; }
    mkdir -p $work

    awk '/^chain 0 / { $NF = $NF - 1; print; getline; next } { print }' "$chains" > $work/short_chains.txt
    echo "=== chain 0 listed one flop short"
    run_check "$netlist" $work/short_chains.txt $work/short > $work/short.out 2>&1
    local status=$?
    cat $work/short.out
    if [ $status -eq 0 ] || ! grep -q '^SCAN FAIL$' $work/short/scan.log; then
        echo "self-test: the short chain file was not caught"
        failures=$((failures + 1))
    fi

    local target
    target=$(python3 - "$netlist" "$chains" $work/held.v << 'EOF'
import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]
lines = open(chains_path).read().splitlines()
length = int(lines[0].split()[-1])
name = lines[1 + length // 2].split()[0].replace('\\', '')
text = open(netlist_path).read()
cell = re.compile(r'(^\s*sg13g2_\w+\s+\\?' + re.escape(name) + r'\s*\()(.*?)(\);)', re.M | re.S)
match = cell.search(text)
pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(2)))
body = re.sub(r'\.SCD\([^()]*\)', lambda scd: '.SCD(' + pins['Q'] + ')', match.group(2))
open(output_path, 'w').write(text[:match.start(2)] + body + text[match.end(2):])
print(name)
EOF
    ) || { echo "self-test: netlist not edited"; return 1; }
    echo "=== $target: scan input tied to its own Q"
    run_check $work/held.v "$chains" $work/held > $work/held.out 2>&1
    status=$?
    cat $work/held.out
    if [ $status -eq 0 ] || ! grep -q -F "chain 0 sequence breaks at flop" $work/held.out \
        || ! grep -A1 -F "chain 0 sequence breaks at flop" $work/held.out | grep -q -F "$target"; then
        echo "self-test: the held scan input was not caught at $target"
        failures=$((failures + 1))
    fi

    if [ $failures -eq 0 ]; then
        echo "SELFTEST PASS"
    else
        echo "SELFTEST FAIL"
    fi
    [ $failures -eq 0 ]
}

# MAIN
if [ "${1:-}" = "--selftest" ]; then
    selftest "${2:-build/flow/final.v}" "${3:-build/flow/reports/scan_chains.txt}"
    exit $?
fi
[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 NETLIST [CHAINS] | --selftest [NETLIST [CHAINS]]"
netlist=$1
chains=${2:-build/flow/reports/scan_chains.txt}
work=build/gatesim/scan/$(basename "$netlist" .v)-$(realpath -m "$netlist" | sha1sum | cut -c1-8)
start=$SECONDS
run_check "$netlist" "$chains" "$work"
status=$?
echo "$netlist: $((SECONDS - start)) s in all, log in $work/scan.log"
if [ $status -eq 0 ]; then
    echo "SCAN PASS"
else
    echo "SCAN FAIL"
fi
exit $status
