#!/bin/bash
# Usage: scripts/make_pad_order.sh OUT.rst, with DB naming the final database.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: make_pad_order.sh OUT.rst}
db=${DB:-build/flow/final.odb}
work=${WORK:-build/h_handoff/pad_order}
if [ ! -s "$db" ]; then
    echo "ERROR: $db is missing"
    exit 1
fi
mkdir -p "$work" "$(dirname "$out")"

if ! DB=$db OUT=$out openroad -no_init -exit scripts/make_pad_order.tcl > "$work/pad_order.log" 2>&1 \
        || ! grep -q "^pad order:" "$work/pad_order.log"; then
    tail -20 "$work/pad_order.log"
    exit 1
fi
tail -1 "$work/pad_order.log"
