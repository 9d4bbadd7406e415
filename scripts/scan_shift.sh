#!/bin/bash
set -euo pipefail

netlist=${SCAN_NETLIST:-build/final/mendoza_ace.v}
work=${SCAN_WORK:-build/scan}
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# cell models with a flip-flop delay
# With zero-delay flip-flops, Icarus lets a flop behind a longer clock branch take its neighbour's new
# value, so the run-time copy of the models gives every Q output 10 ps.
sed -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.01 (Q\2, /' \
    "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #0.01 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v"

# chain lengths in the netlist
# A chain that cannot be traced still goes to the simulation, which then has no length to match.
trace=0
python3 tests/scan_chains.py "$netlist" > "$work/chains.txt" || trace=1
cat "$work/chains.txt"
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $3 }' "$work/chains.txt")

# flush every chain
iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.v "$netlist" "$work/sg13g2_stdcell.v" \
    "$models/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/scan_shift.log"
grep -q '^PASS scan shift' "$work/scan_shift.log" && [ $trace -eq 0 ]
