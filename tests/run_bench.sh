#!/usr/bin/env bash
# Usage: tests/run_bench.sh [RUN ...]   (a RUN is a plusargs entry such as "+test=stall", default all)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench}
threads=${BENCH_THREADS:-4}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Sources, and the runs of the design file
rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
bench=(tb/*.sv)
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("designs/abf_top.json"))["bench"]["plusargs"]]')
if [ $# -gt 0 ]; then
  runs=("$@")
fi
# Behavioural clock gate cell for Verilator, in place of the kit's UDP model
cat > "$build/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
macros=("$build/sg13g2_slgcp_1.sv"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v")

# SOLVER_MACS = 1 needs a copy of the top with that default, because the bench passes no parameter
mkdir -p "$build/macs1"
sed -E 's/(parameter[^=]*SOLVER_MACS[[:space:]]*=[[:space:]]*)2/\11/' rtl/top/abf_top.sv > "$build/macs1/abf_top.sv"
if ! grep -Eq 'SOLVER_MACS[[:space:]]*=[[:space:]]*1' "$build/macs1/abf_top.sv"; then
  echo "run_bench: SOLVER_MACS default not found in rtl/top/abf_top.sv" >&2
  exit 1
fi
rtl_macs1=()
for file in "${rtl[@]}"; do
  if [ "$file" = rtl/top/abf_top.sv ]; then
    rtl_macs1+=("$build/macs1/abf_top.sv")
  else
    rtl_macs1+=("$file")
  fi
done

build_model() {
  local dir=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module abf_top_tb -Mdir "$dir" -j "$threads" "$@" "${bench[@]}" > "$dir.log" 2>&1 || {
    tail -20 "$dir.log" >&2
    echo "run_bench: build failed, see $dir.log" >&2
    exit 1
  }
}

build_model "$build/macs2" "${macros[@]}" "${rtl[@]}"
if [ $# -eq 0 ]; then
  build_model "$build/macs1/obj" "${macros[@]}" "${rtl_macs1[@]}"
fi

# Runs, each with the clk_core period added last as signoff does
failed=0
run_one() {
  local model=$1
  local label=$2
  local plusargs=$3
  local log start end verdict
  log="$build/$(echo "$label $plusargs" | tr -c 'A-Za-z0-9_=\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$model" $plusargs +period_ns=7.272 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no verdict"
  printf '%-8s %-26s %6.1f s  %s\n' "$label" "$plusargs" "$(echo "$end - $start" | bc)" "$verdict"
  [ "$verdict" = "BENCH PASS" ] || failed=1
}

for plusargs in "${runs[@]}"; do
  run_one "$build/macs2/Vabf_top_tb" "macs=2" "$plusargs"
done
if [ $# -eq 0 ]; then
  run_one "$build/macs1/obj/Vabf_top_tb" "macs=1" "+test=stall"
fi
exit $failed
