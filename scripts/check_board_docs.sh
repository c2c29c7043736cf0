#!/bin/bash
# Usage: scripts/check_board_docs.sh [DOC_DIR], with DB, SIGNOFF_DIR and FLOW_DIR as for the generators.
set -uo pipefail
cd "$(dirname "$0")/.."

doc_dir=${1:-doc}
work=${WORK:-build/h_handoff/check}
rm -rf "$work"
mkdir -p "$work"

failed=0
for name in pad_order board_timing clock_report; do
    if ! WORK=$work/$name "scripts/make_$name.sh" "$work/$name.rst" > "$work/$name.log" 2>&1; then
        tail -20 "$work/$name.log"
        echo "$name: FAIL, the table could not be written again"
        failed=1
    elif [ ! -f "$doc_dir/$name.rst" ]; then
        echo "$name: FAIL, $doc_dir/$name.rst does not exist"
        failed=1
    elif ! diff -u "$doc_dir/$name.rst" "$work/$name.rst" > "$work/$name.diff"; then
        head -40 "$work/$name.diff"
        changed=$(grep -c '^[-+][^-+]' "$work/$name.diff")
        echo "$name: FAIL, $doc_dir/$name.rst differs from the final database ($changed lines)"
        failed=1
    else
        echo "$name: PASS"
    fi
done

if [ $failed -ne 0 ]; then
    echo "BOARD DOCS FAIL"
    exit 1
fi
echo "BOARD DOCS PASS"
