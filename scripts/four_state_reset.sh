#!/usr/bin/env bash
# Usage: scripts/four_state_reset.sh [--rtl DIR] [--work DIR] [--minimum]   (--minimum: every reset at its minimum length)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$root/build/own-checks/four-state
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --minimum) plusargs+=(+minimum_resets); shift ;;
    *) echo "usage: $0 [--rtl DIR] [--work DIR] [--minimum]" >&2; exit 2 ;;
  esac
done
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$kit/sg13g2_sram/verilog
cell_models=$kit/sg13g2_stdcell/verilog

# CLOCK GATE MODEL
# Only the clock gate is taken from the kit's cell models, because Icarus
# reports the edge-sensitive timing paths of most other cells as unsupported.
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cell_models/sg13g2_stdcell.v"
} > "$work/sg13g2_slgcp_1.v"
if ! grep -q endmodule "$work/sg13g2_slgcp_1.v"; then
  echo "FOUR-STATE FAIL: no sg13g2_slgcp_1 in $cell_models/sg13g2_stdcell.v"
  exit 1
fi

# ELABORATION
# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates the
# design as synthesis reads it and writes plain Verilog. Its multiplexers pass
# an unknown select on as unknown, which is stricter than the RTL's if
# statements.
for size in 256x48 64x64 256x64; do
  awk '/^module /{p=1} p&&/`ifdef/{exit} p' "$sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  echo endmodule
done > "$work/macro_ports.v"
printf 'module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);\n  output GCLK;\n  input GATE, CLK, SCE;\nendmodule\n' >> "$work/macro_ports.v"
if ! yosys -q -p "read_verilog -lib $work/macro_ports.v; \
      read_slang $rtl/common/*.sv $rtl/lane/*.sv $rtl/top/*.sv --top abf_top --keep-hierarchy; \
      hierarchy -top abf_top; proc; opt_clean; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $work/abf_top_elaborated.v" \
     > "$work/elaborate.log" 2>&1; then
  echo "FOUR-STATE FAIL: Yosys cannot elaborate the design, see $work/elaborate.log"
  grep -E "error|ERROR" "$work/elaborate.log" | head -20
  exit 1
fi

# COMPILE
sources=("$work/abf_top_elaborated.v"
         "$root/tests/own/four_state_tb.sv"
         "$work/sg13g2_slgcp_1.v" "$cell_models/sg13g2_udp.v"
         "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
         "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
         "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
start=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" \
     > "$work/compile.log" 2>&1; then
  echo "FOUR-STATE FAIL: Icarus cannot read the design, see $work/compile.log"
  grep -E "error|syntax|assert|Segmentation" "$work/compile.log" | grep -v "^\s*:" | sort -u | head -40
  exit 1
fi

# SIMULATE
vvp -n "$work/four_state.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1 || true
grep "^FOUR-STATE" "$work/simulation.log" || true
echo "run time $((SECONDS - start)) s"
if grep -q "^FOUR-STATE FAIL" "$work/simulation.log"; then
  exit 1
fi
if ! grep -q "^FOUR-STATE PASS" "$work/simulation.log"; then
  echo "FOUR-STATE FAIL: the simulation ended without a verdict, see $work/simulation.log"
  exit 1
fi
