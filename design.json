{
  "top": "vyatka_dfu",
  "files": [
    "rtl/accum_node_walk.v",
    "rtl/apply_coefficients.v",
    "rtl/apply_datapath.v",
    "rtl/apply_lane.v",
    "rtl/apply_output_fifo.v",
    "rtl/band_manager.v",
    "rtl/bspline_weight.v",
    "rtl/clock_gate.v",
    "rtl/correction_store.v",
    "rtl/fp_addcmp.v",
    "rtl/fp_fma.v",
    "rtl/fp_multiplier.v",
    "rtl/fp_recip_seed.v",
    "rtl/fp_to_fixed.v",
    "rtl/int_to_fp.v",
    "rtl/leading_zeros.v",
    "rtl/line_buffer.v",
    "rtl/moment_banks.v",
    "rtl/moment_update.v",
    "rtl/pixel_front.v",
    "rtl/reg_bridge.v",
    "rtl/reg_core_registers.v",
    "rtl/reg_port.v",
    "rtl/reset_sync.v",
    "rtl/sample_window.v",
    "rtl/sampler_dot_queue.v",
    "rtl/solver_burst.v",
    "rtl/solver_cluster.v",
    "rtl/solver_loader.v",
    "rtl/solver_regfile.v",
    "rtl/solver_schedule.v",
    "rtl/solver_sequencer.v",
    "rtl/solver_store.v",
    "rtl/spot_accumulator.v",
    "rtl/spot_fifo.v",
    "rtl/spot_sampler.v",
    "rtl/spot_table.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/stream_skid.v",
    "rtl/stream_slice.v",
    "rtl/sync_bit.v",
    "rtl/vyatka_dfu.v",
    "rtl/weighted_mean.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vyatka_dfu_tb",
    "files": [
      "tb/vyatka_dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=backpressure",
      "+test=dense",
      "+test=sparse",
      "+test=rmw",
      "+test=malformed",
      "+test=floor",
      "+test=noise",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfu.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
