#!/bin/bash
# usage: tests/lags_check.sh OUTPUT [RTL_FOLDER]
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$(mkdir -p "${1:?output folder}" && cd "$1" && pwd)
rtl=$(cd "${2:-rtl}" && pwd)
lags=3
jobs=${CHECK_JOBS:-4}

# vectors made for LAGS = 3
python3 tests/generate_cases.py --lags $lags --output "$out/tests/cases" || exit 1

# the top with its default changed, everything else as in the tree
sed "s/^    parameter LAGS = 1\$/    parameter LAGS = $lags/" "$rtl/mendoza_ace.v" > "$out/mendoza_ace.v"
if ! grep -q "^    parameter LAGS = $lags\$" "$out/mendoza_ace.v"; then
    echo "FAIL lags_check: no LAGS default found in $rtl/mendoza_ace.v"
    exit 1
fi

sources=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    case $file in
        rtl/mendoza_ace.v) sources="$sources $out/mendoza_ace.v" ;;
        rtl/*) sources="$sources $rtl/${file#rtl/}" ;;
    esac
done

# the kit's cell models are built from primitives that Verilator cannot read, so the one cell that the
# RTL instantiates is modelled here by its function, a latch open while the clock is low
cat > "$out/clock_gate_cell.v" <<'EOF'
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    logic enabled;

    always_latch
        if (!CLK)
            enabled = GATE | SCE;

    assign GCLK = CLK & enabled;

endmodule
EOF

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -j "$jobs" --Mdir "$out/obj" --top-module mendoza_ace_tb -o bench \
    "$out/clock_gate_cell.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" $sources \
    "$root/tb/mendoza_ace_tb.sv" > "$out/build.log" 2>&1
if [ ! -x "$out/obj/bench" ]; then
    tail -n 20 "$out/build.log"
    echo "FAIL lags_check: the bench did not build at LAGS = $lags"
    exit 1
fi

# the bench reads tests/cases from its working folder
failed=0
for test in gaps phase; do
    (cd "$out" && timeout 300 obj/bench +test=$test +period_ns=7.14) > "$out/$test.log" 2>&1
    if grep -q '^BENCH PASS' "$out/$test.log"; then
        echo "PASS lags_check: +test=$test at LAGS = $lags"
    else
        grep -m 5 -i 'error\|mismatch\|fatal' "$out/$test.log"
        echo "FAIL lags_check: +test=$test at LAGS = $lags (log $out/$test.log)"
        failed=1
    fi
done
exit $failed
