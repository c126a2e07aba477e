#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

common="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $root/rtl/common/abf_sync.sv $root/rtl/common/abf_reset_sync.sv
  $root/rtl/common/abf_link_send.sv $root/rtl/common/abf_link_receive.sv
  $root/rtl/common/abf_sram_256x64.sv"

infra="$root/rtl/top/abf_core_reset.sv $root/rtl/top/abf_snap_in.sv $root/rtl/top/abf_async_fifo.sv $root/rtl/top/abf_demux.sv
  $root/rtl/top/abf_link_arb.sv $root/rtl/top/abf_link_rx.sv $root/rtl/top/abf_collector.sv
  $root/rtl/top/abf_out_fifo.sv $root/rtl/top/abf_reg_port.sv $root/rtl/top/abf_regs.sv
  $root/tests/unit/abf_top_infra_lane_model.sv $root/tests/unit/abf_top_infra_solver_model.sv $root/tests/unit/abf_top_infra_harness.sv
  $root/tests/unit/abf_top_infra_tb.sv"

output="$root/rtl/top/abf_collector.sv $root/rtl/top/abf_out_fifo.sv $root/tests/unit/abf_out_path_tb.sv"

build_bench() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$1" -Mdir "$build/$1" -o "$1" $common $2 > "$build/$1.build.log" 2>&1 \
    || { cat "$build/$1.build.log"; exit 1; }
}

build_bench abf_top_infra_tb "$infra"
build_bench abf_out_path_tb "$output"

status=0
for bench in abf_top_infra_tb abf_out_path_tb; do
  for seed in ${SEEDS:-1 2 3 4}; do
    "$build/$bench/$bench" +seed=$seed > "$build/$bench.seed$seed.log" 2>&1 || true
    result=$(grep "^BENCH" "$build/$bench.seed$seed.log" | tail -n 1)
    echo "$bench seed $seed: ${result:-no result}"
    case "$result" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
