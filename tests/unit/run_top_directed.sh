#!/usr/bin/env bash
# Usage: tests/unit/run_top_directed.sh [RUN ...]   (default: every run)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${DIRECTED_BUILD:-$root/build/tests/top_directed}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(record_wait bank_phases fabric_reset_phase phase_sweep engine_offset loading status_beat norm_pairs latency steer_reset)
mkdir -p "$build"

# Behavioural clock gate cell, as in tests/run_bench.sh
cat > "$build/sg13g2_slgcp_1.sv" <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL

# One build thread and a single-threaded model
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module abf_top_directed_tb -Mdir "$build/obj" -j 1 \
  "$build/sg13g2_slgcp_1.sv" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tests/unit/abf_top_directed_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log" >&2
  echo "run_top_directed: build failed, see $build/build.log" >&2
  exit 1
}

status=0
for run in "${runs[@]}"; do
  "$build/obj/Vabf_top_directed_tb" "+test=$run" +period_ns=7.272 > "$build/$run.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$run.log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no verdict"
  grep -E '^FIGURE' "$build/$run.log" | sed "s/^/$run: /" || true
  echo "$run: $verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
