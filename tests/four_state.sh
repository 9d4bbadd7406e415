#!/usr/bin/env bash
# Usage: tests/four_state.sh [RTL directory]   (default: rtl)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build=$root/build/four_state
log=$build/four_state.log

fail() {
  echo "four_state: $*" >&2
  echo "FOUR_STATE FAIL"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
# the kit's clock gate model clocks through the delayed nets of its $setuphold checks, which Icarus drives only from version 13
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for file in "$root/tb/four_state_tb.v" "$rtl_dir/mendoza_ace.v" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$build"
rm -f "$build/four_state.vvp" "$log"

# the kit's cell models draw "sorry: ifnone" notes from their specify blocks, which are not simulated
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  "$root/tb/four_state_tb.v" "$rtl_dir"/*.v "${models[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/compile.log" >&2; fail "compilation failed, see $build/compile.log"; }

vvp -n "$build/four_state.vvp" > "$log" 2>&1 || fail "simulation failed, see $log"
grep -v '\$finish called' "$log"

verdict=$(grep '^FOUR_STATE ' "$log" | tail -n 1)
[ "$verdict" = "FOUR_STATE PASS" ] || fail "unknown outputs after reset, see $log"
