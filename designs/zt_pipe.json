{
  "top": "zt_pipe",
  "files": [
    "rtl/zt_clock_gate.sv",
    "rtl/zt_d32f_key.sv",
    "rtl/zt_depth_store.sv",
    "rtl/zt_early_test.sv",
    "rtl/zt_fill.sv",
    "rtl/zt_final_test.sv",
    "rtl/zt_key_compare.sv",
    "rtl/zt_key_range4.sv",
    "rtl/zt_pass_mask.sv",
    "rtl/zt_pipe.sv",
    "rtl/zt_pipe_in.sv",
    "rtl/zt_quad_range.sv",
    "rtl/zt_queue.sv",
    "rtl/zt_sram_128x64.sv",
    "rtl/zt_tile_tags.sv",
    "sim/fakeram7_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "zt_slice_tb",
    "instance": "dut.u_pipe0",
    "files": [
      "rtl/zt_cb_merge.sv",
      "rtl/zt_clock_gate.sv",
      "rtl/zt_ctl_core.sv",
      "rtl/zt_dist.sv",
      "rtl/zt_l2_arb.sv",
      "rtl/zt_notice.sv",
      "rtl/zt_regs.sv",
      "rtl/zt_rob.sv",
      "rtl/zt_slice.sv",
      "rtl/zt_sram_256x32.sv",
      "rtl/zt_sram_256x64.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_256x32.sv",
      "tb/zt_tb_pkg.sv",
      "tb/zt_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/compare_vectors.hex",
      "tests/cases/cex_bound_widen_during_fill.txt",
      "tests/cases/cex_commit_overtakes_direct.txt",
      "tests/cases/cex_count_updates_one_cycle.txt",
      "tests/cases/cex_direct_overtakes_pending.txt",
      "tests/cases/cex_fill_overtakes_writeback.txt",
      "tests/cases/cex_forward_back_to_back.txt",
      "tests/cases/cex_rob_full_stalled_pipe.txt",
      "tests/cases/cex_stale_tag_return.txt",
      "tests/cases/cex_victim_candidate_increment.txt",
      "tests/cases/cex_victim_in_flight.txt"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=order_storm +seed=3",
      "+test=functions +vectors=tests/cases/compare_vectors.hex +seed=4",
      "+test=bounds +seed=5",
      "+test=thrash +seed=6",
      "+test=rob_full +seed=7",
      "+test=backpressure +seed=8",
      "+test=core_reset +seed=9",
      "+test=ctl_reset +seed=10",
      "+test=registers +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zt_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/zt_pipe.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
