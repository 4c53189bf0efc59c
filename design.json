{
  "top": "dwe_top",
  "files": [
    "rtl/dwe_pkg.sv",
    "rtl/dwe_top_pkg.sv",
    "rtl/dwe_ahb_regs.sv",
    "rtl/dwe_clock_gate.sv",
    "rtl/dwe_cross_receive.sv",
    "rtl/dwe_cross_send.sv",
    "rtl/dwe_dispatch.sv",
    "rtl/dwe_dispatch_select.sv",
    "rtl/dwe_divide.sv",
    "rtl/dwe_fill_distribute.sv",
    "rtl/dwe_frame_control.sv",
    "rtl/dwe_isqrt.sv",
    "rtl/dwe_lane.sv",
    "rtl/dwe_lane_accum.sv",
    "rtl/dwe_lane_banks.sv",
    "rtl/dwe_lane_clamp.sv",
    "rtl/dwe_lane_fill.sv",
    "rtl/dwe_lane_filter.sv",
    "rtl/dwe_lane_probe.sv",
    "rtl/dwe_lane_queue.sv",
    "rtl/dwe_lane_tags.sv",
    "rtl/dwe_lane_texel.sv",
    "rtl/dwe_miss_arbiter.sv",
    "rtl/dwe_pipe_stage.sv",
    "rtl/dwe_reorder.sv",
    "rtl/dwe_reset_control.sv",
    "rtl/dwe_setup.sv",
    "rtl/dwe_setup_cells.sv",
    "rtl/dwe_setup_footprint.sv",
    "rtl/dwe_setup_loader.sv",
    "rtl/dwe_setup_pixels.sv",
    "rtl/dwe_spine_flags.sv",
    "rtl/dwe_spine_register.sv",
    "rtl/dwe_square_sum.sv",
    "rtl/dwe_sram_256x64.sv",
    "rtl/dwe_sync.sv",
    "rtl/dwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dwe_tb",
    "files": [
      "tb/dwe_tb_ahb.sv",
      "tb/dwe_tb_fetch.sv",
      "tb/dwe_tb_mesh.sv",
      "tb/dwe_tb_reset.sv",
      "tb/dwe_tb_sink.sv",
      "tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=late_fill",
      "+test=rotated",
      "+test=frames",
      "+test=config",
      "+test=clamp",
      "+test=lane_stall",
      "+test=fabric_reset_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dwe_model.py",
  "macros": [
    "fakeram_256x64",
    "dwe_lane",
    "dwe_setup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
