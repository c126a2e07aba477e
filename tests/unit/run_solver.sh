#!/usr/bin/env bash
# Builds and runs the solver unit testbench at SOLVER_MACS = 2 and 1.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SOLVER_BUILD:-$root/build/solver}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
status=0

for macs in ${SOLVER_MACS_LIST:-2 1}; do
  out=$build/unit_macs$macs
  mkdir -p "$out"
  # Kit models of the clock gate cell and the SRAM macro, read where they are installed
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 4 \
    +define+FUNCTIONAL -GSOLVER_MACS=$macs \
    --top-module abf_solver_tb -Mdir "$out" -o abf_solver_tb \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$root"/rtl/common/abf_clock_gate.sv "$root"/rtl/common/abf_reset_stage.sv "$root"/rtl/common/abf_sram_64x64.sv \
    "$root"/rtl/top/abf_solver_multiplier.sv "$root"/rtl/top/abf_solver_mac.sv "$root"/rtl/top/abf_solver_newton.sv "$root"/rtl/top/abf_solver_operand.sv \
    "$root"/rtl/top/abf_solver_engine.sv "$root"/rtl/top/abf_solver_readout.sv \
    "$root"/rtl/top/abf_solver.sv "$root/tests/unit/abf_solver_tb.sv" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
  echo "SOLVER_MACS = $macs"
  (cd "$root" && "$out/abf_solver_tb") | tee "$out/run.log"
  tail -n 5 "$out/run.log" | grep -q "^BENCH PASS" || status=1
done
exit $status
