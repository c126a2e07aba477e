#!/usr/bin/env bash
# Usage: tests/unit/run_top_directed.sh [RUN ...]   (default: every run; RUN/macs1 runs at SOLVER_MACS = 1,
#        RUN/random from random flop and memory values, once a seed, RANDOM_SEEDS="N ..." for other seeds)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${DIRECTED_BUILD:-$root/build/tests/top_directed}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=("$@")
reset_runs=(steer_core_reset_sweep steer_reg_reset_sweep command_reset_skew steer_macro_reset_skew overlap_reset_sweep
            power_up_minimum mom_reset_valid overlap_release)
if [ ${#runs[@]} -eq 0 ]; then
  runs=(record_wait bank_phases fabric_reset_phase phase_sweep engine_offset loading status_beat norm_pairs latency steer_reset
        "${reset_runs[@]}" power_up_minimum/random)
  for run in "${reset_runs[@]}"; do
    runs+=("$run/macs1")
  done
fi

# Seeds of the random runs, each with its first clk_reg edge in ns. Seeds 336 and 17611 start
# the register port with a request on its way to the core side. Seeds from RANDOM_SEEDS keep
# the default edge.
random_seeds=(1 2 3 4 5 6 7 8 336 17611)
reg_phases=(31.7 0.5 39.5 10.0 20.0 30.0 5.3 25.9 31.7 31.7)
if [ -n "${RANDOM_SEEDS:-}" ]; then
  read -r -a random_seeds <<< "$RANDOM_SEEDS"
  reg_phases=()
  for seed in "${random_seeds[@]}"; do
    reg_phases+=(31.7)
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
  shift 2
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
    --top-module abf_top_directed_tb -Mdir "$dir" -j 1 "$@" \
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
if printf '%s\n' "${runs[@]}" | grep -Eq '/macs1(/|$)'; then
  mkdir -p "$build/macs1"
  sed -E 's/(parameter[^=]*SOLVER_MACS[[:space:]]*=[[:space:]]*)2/\11/' rtl/top/abf_top.sv > "$build/macs1/abf_top.sv"
  if ! grep -Eq 'SOLVER_MACS[[:space:]]*=[[:space:]]*1' "$build/macs1/abf_top.sv"; then
    echo "run_top_directed: SOLVER_MACS default not found in rtl/top/abf_top.sv" >&2
    exit 1
  fi
  build_model "$build/macs1/obj" "$build/macs1/abf_top.sv"
fi

# Random start values need the edge that an asynchronous reset already low at time 0 gives in
# an event-driven simulator. Without it a flop keeps its random value until its first clock.
if printf '%s\n' "${runs[@]}" | grep -q '/random$'; then
  if printf '%s\n' "${runs[@]}" | grep -q '/macs1/random$'; then
    echo "run_top_directed: RUN/random runs at SOLVER_MACS = 2 only" >&2
    exit 1
  fi
  mkdir -p "$build/random"
  build_model "$build/random/obj" rtl/top/abf_top.sv --x-initial unique --x-initial-edge
fi

status=0
run_model() {
  local label=$1
  local model=$2
  local test=$3
  shift 3
  local log=$build/${label//\//_}.log
  local verdict
  "$model" "+test=$test" +period_ns=7.272 "$@" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no verdict"
  grep -E '^FIGURE' "$log" | sed "s|^|$label: |" || true
  echo "$label: $verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
}

for run in "${runs[@]}"; do
  name=${run%/random}
  test=${name%/macs1}
  model=$build/obj/Vabf_top_directed_tb
  [ "$test" = "$name" ] || model=$build/macs1/obj/Vabf_top_directed_tb
  if [ "$name" = "$run" ]; then
    run_model "$run" "$model" "$test"
    continue
  fi
  for index in "${!random_seeds[@]}"; do
    seed=${random_seeds[$index]}
    run_model "$run/seed$seed" "$build/random/obj/Vabf_top_directed_tb" "$test" +verilator+rand+reset+2 "+verilator+seed+$seed" \
      "+reg_first_rise_ns=${reg_phases[$index]}"
  done
done
exit $status
