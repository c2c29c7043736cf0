#!/bin/bash
# Runs the stricter reading of the kit's antenna deck once on a GDS: a gate's diode counts only where a diode of more
# than 0.16 um2 lies on the same net below the metal that is judged, so a driver that only a higher metal joins
# protects nothing. The deck copy is made at run time from the kit's own, in the work folder, and is not kept.
# Usage: scripts/strict_antenna.sh GDS TOPCELL WORK
# Prints the marker count of each rule and the total, and fails when the run or its report is missing.
set -euo pipefail
gds=$1 top=$2 work=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$gds" ] || { echo "ERROR: $gds is missing"; exit 1; }
[ -s "$deck_dir/antenna.drc" ] || { echo "ERROR: the kit's antenna deck is missing"; exit 1; }
mkdir -p "$work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict_antenna.drc"
if cmp -s "$deck_dir/antenna.drc" "$work/strict_antenna.drc"; then
    echo "ERROR: the deck copy did not change; the kit's deck no longer matches the edit"
    exit 1
fi
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    > "$work/strict_antenna.log" 2>&1
[ -s "$work/antenna.lyrdb" ] || { echo "ERROR: no report written"; tail -20 "$work/strict_antenna.log"; exit 1; }
python3 - "$work/antenna.lyrdb" <<'PY'
import re, sys, xml.etree.ElementTree as ET
# Each marker is one gate, with its cumulative ratios as values named sum_*. A ratio up to 220 against the limit of
# 200 is the margin that the kit's stricter reading leaves; the count above it is printed beside the total.
root = ET.parse(sys.argv[1]).getroot()
counts, over, worst = {}, {}, {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    ratios = [float(m.group(1)) for value in item.iter("value")
              for m in [re.search(r"\[#sum_[^\]]*\] float: ([-0-9.eE+]+)", value.text or "")] if m]
    ratio = max(ratios) if ratios else None
    counts[category] = counts.get(category, 0) + 1
    if ratio is None or ratio > 220:
        over[category] = over.get(category, 0) + 1
    if ratio is not None:
        worst[category] = max(worst.get(category, 0.0), ratio)
for category in sorted(counts):
    print(f"{category}: {counts[category]} gates, worst ratio {worst.get(category, float('nan')):.0f}, "
          f"{over.get(category, 0)} over 220 or without a ratio")
print(f"STRICT ANTENNA MARKERS {sum(counts.values())}, OVER 220 {sum(over.values())}")
PY
