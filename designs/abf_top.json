{
  "top": "abf_top",
  "files": [
    "rtl/common/abf_clock_gate.sv",
    "rtl/common/abf_link_receive.sv",
    "rtl/common/abf_link_send.sv",
    "rtl/common/abf_reset_stage.sv",
    "rtl/common/abf_reset_sync.sv",
    "rtl/common/abf_sram_256x48.sv",
    "rtl/common/abf_sram_256x64.sv",
    "rtl/common/abf_sram_64x64.sv",
    "rtl/common/abf_sync.sv",
    "rtl/lane/abf_beam.sv",
    "rtl/lane/abf_beam_round.sv",
    "rtl/lane/abf_cov.sv",
    "rtl/lane/abf_lane.sv",
    "rtl/lane/abf_lane_rx.sv",
    "rtl/lane/abf_lane_tx.sv",
    "rtl/lane/abf_moment.sv",
    "rtl/lane/abf_store.sv",
    "rtl/top/abf_async_fifo.sv",
    "rtl/top/abf_collector.sv",
    "rtl/top/abf_core_reset.sv",
    "rtl/top/abf_demux.sv",
    "rtl/top/abf_link_arb.sv",
    "rtl/top/abf_link_rx.sv",
    "rtl/top/abf_out_fifo.sv",
    "rtl/top/abf_reg_port.sv",
    "rtl/top/abf_regs.sv",
    "rtl/top/abf_snap_in.sv",
    "rtl/top/abf_solver.sv",
    "rtl/top/abf_solver_engine.sv",
    "rtl/top/abf_solver_mac.sv",
    "rtl/top/abf_solver_multiplier.sv",
    "rtl/top/abf_solver_newton.sv",
    "rtl/top/abf_solver_operand.sv",
    "rtl/top/abf_solver_readout.sv",
    "rtl/top/abf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abf_top_tb",
    "files": [
      "tb/abf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=fullscale",
      "+test=outoforder",
      "+test=steer_update",
      "+test=framing",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=2",
      "+test=reset_reg +seed=3",
      "+test=reset_all +seed=4",
      "+test=registers",
      "+test=random +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/abf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "abf_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/abf_top/config.mk",
    "sdc": [
      "flow/constraints/abf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_gate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
