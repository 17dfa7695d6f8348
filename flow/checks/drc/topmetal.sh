#!/bin/bash
# TOP METAL SPACING CHECK (TM2.bR)
# Signoff's DRC leaves out the kit's recommended rules, among them TM2.bR (5 um beside a TopMetal2 line wider than
# 5 um over a parallel run of more than 50 um), which the top's wide supply straps can break, and the kit's own deck
# does not mark it in KLayout 0.30.8 (topmetal2_wide.drc). This runs topmetal2_wide.drc on the level's GDS with the
# kit's rule values. Every marker fails the check.
# Usage: topmetal.sh GDS TOPCELL OUTDIR
set -u
gds=${1:?GDS}; top=${2:?top cell}; out=${3:?output folder}
here=$(cd "$(dirname "$0")" && pwd -P)
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
fail() { echo "CHECK FAIL drc_topmetal2 $top: $*"; exit 1; }
[ -s "$gds" ] || fail "no GDS $gds"
[ -s "$rules" ] || fail "no kit rule values $rules"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
gds=$(realpath "$gds")
report=$out/$top.lyrdb
rm -f "$report"
klayout -b -r "$here/topmetal2_wide.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd rules="$rules" \
  > "$out/$top.log" 2>&1 || { tail -n 5 "$out/$top.log"; fail "klayout stopped (log $out/$top.log)"; }
[ -s "$report" ] || fail "no report written"
grep -q "^TM2.bR: space 5.0 um beside lines wider than 5.0 um over runs above 50.0 um" "$out/$top.log" \
  || fail "rule values not read as the kit's (log $out/$top.log)"
polygons=$(sed -n 's/^TopMetal2 polygons: //p' "$out/$top.log")
[ -n "$polygons" ] && [ "$polygons" -gt 0 ] || fail "no TopMetal2 shape read from $gds"
python3 - "$report" "$top" <<'PY'
import sys
import xml.etree.ElementTree as ET
report, top = sys.argv[1], sys.argv[2]
root = ET.parse(report).getroot()
items = root.find('items')
if items is None:
    print(f"CHECK FAIL drc_topmetal2 {top}: report has no items section"); sys.exit(1)
found = items.findall('item')
for item in found:
    print(f"drc_topmetal2 {top}: {item.findtext('category', '?').strip(chr(39))} {item.findtext('values/value', '').strip()}")
print(f"CHECK {'PASS' if not found else 'FAIL'} drc_topmetal2 {top}: {len(found)} markers")
sys.exit(0 if not found else 1)
PY
