#!/bin/bash
# Builds the lane testbench in Verilator and runs it on the lane vectors of the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/unit}
threads=${LANE_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tests=${*:-"test=cases test=stress,seed=1 test=stress,seed=2 test=slow_solver test=tx_stall"}

mkdir -p "$build"
cd "$root"

# Kit models of the clock gate cell and the SRAM macros, read where they are installed
verilator --binary --timing -j "$threads" --top-module abf_lane_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL \
  --Mdir "$build/obj" -o abf_lane_tb \
  rtl/common/*.sv rtl/lane/*.sv tests/unit/abf_lane_tb.sv \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for run in $tests; do
  args=$(echo "$run" | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g')
  log="$build/${run//[=,]/_}.log"
  timeout 600 "$build/obj/abf_lane_tb" $args +verilator+quiet > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  echo "$run: $verdict"
  grep -E "^gates|^FIGURE|BENCH ERROR" "$log" | head -12 || true
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
