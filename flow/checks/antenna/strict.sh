#!/bin/bash
# STRICT ANTENNA CHECK
# The kit's antenna deck counts a gate as protected when any diode joins its net, at whatever metal, and signoff's
# antenna check reads the partition as an abstract without antenna areas. This check runs a copy of the kit's deck,
# made at run time in the build folder, in which a gate counts as protected only where a diode of more than
# 0.16 um2 joins its net on the layer being judged, on the level's GDS. Every item it reports fails the check.
# Usage: strict.sh GDS TOPCELL OUTDIR
set -u
gds=${1:?GDS}; top=${2:?top cell}; out=${3:?output folder}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "CHECK FAIL antenna_strict $top: $*"; exit 1; }
[ -s "$gds" ] || fail "no GDS $gds"
[ -s "$deck_dir/antenna.drc" ] || fail "no kit antenna deck in $deck_dir"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
gds=$(realpath "$gds")
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# The three edits must each have taken, or the copy is the kit's deck.
grep -q "put('has_diode', 0)" "$deck" || fail "deck edit 1 did not apply"
grep -q '"d" => diode, var =>' "$deck" || fail "deck edit 2 did not apply"
grep -q 'area(d) > 0.16 ? 0 : area(' "$deck" || fail "deck edit 3 did not apply"
report=$out/$top.lyrdb
rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$out/$top.log" 2>&1 \
  || { tail -n 5 "$out/$top.log"; fail "klayout stopped (log $out/$top.log)"; }
[ -s "$report" ] || fail "no report written"
python3 - "$report" "$top" <<'PY'
import sys, collections
import xml.etree.ElementTree as ET
report, top = sys.argv[1], sys.argv[2]
root = ET.parse(report).getroot()
items = root.find('items')
if items is None:
    print(f"CHECK FAIL antenna_strict {top}: report has no items section"); sys.exit(1)
count = collections.Counter(i.findtext('category', '?').strip("'") for i in items.findall('item'))
for category, n in sorted(count.items()):
    print(f"antenna_strict {top}: {category} {n}")
total = sum(count.values())
print(f"CHECK {'PASS' if total == 0 else 'FAIL'} antenna_strict {top}: {total} items")
sys.exit(0 if total == 0 else 1)
PY
