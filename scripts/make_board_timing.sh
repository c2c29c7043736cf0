#!/bin/bash
# Usage: scripts/make_board_timing.sh OUT.rst, with DB and SIGNOFF_DIR naming the final database and sign-off's run.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: make_board_timing.sh OUT.rst}
db=${DB:-build/flow/final.odb}
signoff_dir=${SIGNOFF_DIR:-build/signoff/tfb_chip}
work=${WORK:-build/h_handoff/board_timing}
mkdir -p "$work" "$(dirname "$out")"

for corner in slow_1p08V_125C fast_1p32V_m40C; do
    for file in "$db" "$signoff_dir/parasitics/$corner.spef"; do
        if [ ! -s "$file" ]; then
            echo "ERROR: $file is missing"
            exit 1
        fi
    done
    short=${corner%%_*}
    if ! CORNER=$corner DB=$db SPEF=$signoff_dir/parasitics/$corner.spef SDC=constraints/func.sdc \
            OUT=$work/$short.json openroad -no_init -exit scripts/make_board_timing.tcl > "$work/$short.log" 2>&1 \
            || ! grep -q "^board timing $corner:" "$work/$short.log"; then
        grep -v "^\[WARNING STA-16" "$work/$short.log" | tail -20
        exit 1
    fi
done

python3 scripts/make_board_timing.py --slow "$work/slow.json" --fast "$work/fast.json" --db "$db" --out "$out"
