#!/bin/bash
# Checks irq's pad on a netlist and on a copy with a gate before the pad, and ends with IRQ CHECK PASS or FAIL.
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
work=${WORK:-build/checks/irq_path}
libraries=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib
check=(python3 scripts/check_irq_path.py --port irq --register '^\\u_core/u_regs/irq\$'
       --liberty "$libraries/sg13g2_stdcell_slow_1p08V_125C.lib"
       --liberty "$libraries/sg13g2_io_slow_1p08V_3p0V_125C.lib")

fail() {
    echo "$1"
    echo "IRQ CHECK FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$work"

# FINAL NETLIST
"${check[@]}" "$netlist" | tee "$work/final.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the netlist's irq path is not one register and buffers"

# COPY WITH A GATE
# An and2 with both inputs on the pad's net is still a gate, and the check must reject it.
pad_net=$(grep -A1 'u_pad_n04_irq (' "$netlist" | grep -o '\.c2p([^)]*)' | sed 's/\.c2p(\(.*\))/\1/')
[ -n "$pad_net" ] || fail "no c2p connection found on u_pad_n04_irq"
sed -e "/u_pad_n04_irq (/s/\.c2p($pad_net)/.c2p(irq_gate_probe_out)/" \
    -e "s/^endmodule/ wire irq_gate_probe_out;\n sg13g2_and2_1 irq_gate_probe (.A($pad_net), .B($pad_net), .X(irq_gate_probe_out));\nendmodule/" \
    "$netlist" > "$work/gated.v"
grep -q 'irq_gate_probe (' "$work/gated.v" || fail "the gate was not added to the copy"
if "${check[@]}" "$work/gated.v" > "$work/gated.log"; then
    cat "$work/gated.log"
    fail "the check passed a copy with a gate before the pad"
fi
grep -q 'irq_gate_probe is a sg13g2_and2_1, which is not a buffer' "$work/gated.log" \
    || { cat "$work/gated.log"; fail "the copy failed for another reason than the added gate"; }
echo "copy with a gate before the pad: rejected ($(tail -2 "$work/gated.log" | head -1))"
echo "IRQ CHECK PASS"
