#!/bin/bash
# bash scripts/fill_compare.sh FILLED_FINAL REFERENCE_FINAL
set -u
filled=$1
reference=$2
status=0

for file in "$filled/mendoza_ace.def" "$reference/mendoza_ace.def" "$filled/mendoza_ace.v" "$reference/mendoza_ace.v"; do
    if [ ! -s "$file" ]; then
        echo "FAIL fill compare: $file is missing or empty"
        exit 1
    fi
done

# DEF without its fill
fills=$(awk '/^FILLS / { print $2 }' "$filled/mendoza_ace.def")
if [ -z "$fills" ]; then
    echo "FAIL fill compare: DEF $filled/mendoza_ace.def has no FILLS section"
    exit 1
fi
unfilled=$(mktemp)
awk '/^FILLS / { skip = 1 } !skip { print } /^END FILLS/ { skip = 0 }' "$filled/mendoza_ace.def" > "$unfilled"
if cmp -s "$unfilled" "$reference/mendoza_ace.def"; then
    echo "PASS fill compare: DEF without its $fills fill shapes equals $reference/mendoza_ace.def"
else
    echo "FAIL fill compare: DEF without its fill differs from $reference/mendoza_ace.def, first at:" \
        "$(diff "$unfilled" "$reference/mendoza_ace.def" | head -n 2 | tr '\n' ' ')"
    status=1
fi
rm -f "$unfilled"

# netlists
for netlist in mendoza_ace.v mendoza_ace_power.v; do
    if cmp -s "$filled/$netlist" "$reference/$netlist"; then
        echo "PASS fill compare: netlist $netlist equals $reference/$netlist"
    else
        echo "FAIL fill compare: netlist $netlist differs from $reference/$netlist"
        status=1
    fi
done
exit $status
