#!/usr/bin/env bash
# Usage: tests/unit/run_top_directed.sh [RUN ...]   (default: every run; RUN/macs1 runs at SOLVER_MACS = 1)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${DIRECTED_BUILD:-$root/build/tests/top_directed}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=("$@")
register_runs=(steer_core_reset_sweep steer_reg_reset_sweep command_reset_skew steer_macro_reset_skew)
if [ ${#runs[@]} -eq 0 ]; then
  runs=(record_wait bank_phases fabric_reset_phase phase_sweep engine_offset loading status_beat norm_pairs latency steer_reset
        "${register_runs[@]}")
  for run in "${register_runs[@]}"; do
    runs+=("$run/macs1")
  done
fi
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
build_model() {
  local dir=$1
  local top=$2
  local rtl=()
  local file
  for file in rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv; do
    if [ "$file" = rtl/top/abf_top.sv ]; then
      rtl+=("$top")
    else
      rtl+=("$file")
    fi
  done
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module abf_top_directed_tb -Mdir "$dir" -j 1 \
    "$build/sg13g2_slgcp_1.sv" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "${rtl[@]}" tests/unit/abf_top_directed_tb.sv > "$dir.log" 2>&1 || {
    tail -20 "$dir.log" >&2
    echo "run_top_directed: build failed, see $dir.log" >&2
    exit 1
  }
}

build_model "$build/obj" rtl/top/abf_top.sv

# SOLVER_MACS = 1 needs a copy of the top with that default, because the testbench passes no parameter
if printf '%s\n' "${runs[@]}" | grep -q '/macs1$'; then
  mkdir -p "$build/macs1"
  sed -E 's/(parameter[^=]*SOLVER_MACS[[:space:]]*=[[:space:]]*)2/\11/' rtl/top/abf_top.sv > "$build/macs1/abf_top.sv"
  if ! grep -Eq 'SOLVER_MACS[[:space:]]*=[[:space:]]*1' "$build/macs1/abf_top.sv"; then
    echo "run_top_directed: SOLVER_MACS default not found in rtl/top/abf_top.sv" >&2
    exit 1
  fi
  build_model "$build/macs1/obj" "$build/macs1/abf_top.sv"
fi

status=0
for run in "${runs[@]}"; do
  model=$build/obj/Vabf_top_directed_tb
  [ "${run%/macs1}" = "$run" ] || model=$build/macs1/obj/Vabf_top_directed_tb
  log=$build/${run//\//_}.log
  "$model" "+test=${run%/macs1}" +period_ns=7.272 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no verdict"
  grep -E '^FIGURE' "$log" | sed "s|^|$run: |" || true
  echo "$run: $verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
