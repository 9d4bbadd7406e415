#!/bin/bash
# Strict antenna check of a GDS.
# The kit's antenna deck counts a net as protected when any diffusion joins it, even one that only a higher
# metal reaches, and sign-off does not look at the nets across the SRAM's edge, whose abstract has no antenna
# values. This check runs a stricter variant of the kit's deck, made at run time in the output folder: a net
# counts as protected only with a diode of more than 0.16 um2, and then has no ratio at all; every other net
# is judged against the ratios of its gates. Every marker fails the check.
# Usage: scripts/antenna_strict.sh [GDS] [TOP] [OUT]
set -euo pipefail
gds=${1:-build/final/mendoza_ace.gds}
top=${2:-mendoza_ace}
out=${3:-build/antenna}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "FAIL antenna_strict: $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in the kit at $deck_dir"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the four edits must have taken, or the kit's deck has changed under this script
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "diode flag not replaced in the deck"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "diode layer not added to the ratios"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "ratio not made diode-aware"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "script_dir not set"

status=0
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$(realpath "$out")/antenna.lyrdb" > "$out/antenna.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "klayout exited with $status, see $out/antenna.log"
[ -s "$out/antenna.lyrdb" ] || fail "no report written, see $out/antenna.log"

python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
categories = [c.findtext('name') for c in root.iter('category')]
if not categories or root.find('items') is None:
    print('FAIL antenna_strict: report has no categories or no item list')
    sys.exit(1)
counts = {}
for item in root.find('items').iter('item'):
    name = (item.findtext('category') or '').strip("'")
    if name not in categories:
        print(f'FAIL antenna_strict: marker in unknown category {name!r}')
        sys.exit(1)
    counts[name] = counts.get(name, 0) + 1
for name in categories:
    if counts.get(name):
        print(f'marker {name}: {counts[name]}')
total = sum(counts.values())
print(f"{'PASS' if total == 0 else 'FAIL'} antenna_strict: {total} markers in {len(categories)} rules")
sys.exit(1 if total else 0)
PY
