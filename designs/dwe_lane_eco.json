{
  "top": "dwe_lane",
  "files": [
    "build/eco/rtl/dwe_pkg.sv",
    "build/eco/rtl/dwe_sram_256x64.sv",
    "build/eco/rtl/dwe_clock_gate.sv",
    "build/eco/rtl/dwe_lane.sv",
    "build/eco/rtl/dwe_lane_accum.sv",
    "build/eco/rtl/dwe_lane_banks.sv",
    "build/eco/rtl/dwe_lane_clamp.sv",
    "build/eco/rtl/dwe_lane_fill.sv",
    "build/eco/rtl/dwe_lane_filter.sv",
    "build/eco/rtl/dwe_lane_probe.sv",
    "build/eco/rtl/dwe_lane_queue.sv",
    "build/eco/rtl/dwe_lane_tags.sv",
    "build/eco/rtl/dwe_lane_texel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwe_eco_tb",
    "files": [
      "build/eco/rtl/dwe_pkg.sv",
      "build/eco/rtl/dwe_top_pkg.sv",
      "build/eco/rtl/dwe_ahb_regs.sv",
      "build/eco/rtl/dwe_cross_receive.sv",
      "build/eco/rtl/dwe_cross_send.sv",
      "build/eco/rtl/dwe_dispatch.sv",
      "build/eco/rtl/dwe_dispatch_select.sv",
      "build/eco/rtl/dwe_divide.sv",
      "build/eco/rtl/dwe_fill_distribute.sv",
      "build/eco/rtl/dwe_frame_control.sv",
      "build/eco/rtl/dwe_isqrt.sv",
      "build/eco/rtl/dwe_miss_arbiter.sv",
      "build/eco/rtl/dwe_pipe_stage.sv",
      "build/eco/rtl/dwe_reorder.sv",
      "build/eco/rtl/dwe_reset_control.sv",
      "build/eco/rtl/dwe_setup.sv",
      "build/eco/rtl/dwe_setup_cells.sv",
      "build/eco/rtl/dwe_setup_footprint.sv",
      "build/eco/rtl/dwe_setup_loader.sv",
      "build/eco/rtl/dwe_setup_pixels.sv",
      "build/eco/rtl/dwe_spine_flags.sv",
      "build/eco/rtl/dwe_spine_register.sv",
      "build/eco/rtl/dwe_square_sum.sv",
      "build/eco/rtl/dwe_sync.sv",
      "build/eco/rtl/dwe_top.sv",
      "tb/dwe_tb_ahb.sv",
      "tb/dwe_tb_fetch.sv",
      "tb/dwe_tb_mesh.sv",
      "tb/dwe_tb_reset.sv",
      "tb/dwe_tb_sink.sv",
      "tb/dwe_tb.sv",
      "tb/eco/dwe_eco_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pixel_root=tests/cases/eco/",
      "+test=misses +pixel_root=tests/cases/eco/",
      "+test=core_reset +pixel_root=tests/cases/eco/",
      "+test=fabric_reset +pixel_root=tests/cases/eco/",
      "+test=both_resets +pixel_root=tests/cases/eco/",
      "+test=late_fill +pixel_root=tests/cases/eco/",
      "+test=rotated +pixel_root=tests/cases/eco/",
      "+test=frames +pixel_root=tests/cases/eco/",
      "+test=config +pixel_root=tests/cases/eco/",
      "+test=clamp +pixel_root=tests/cases/eco/",
      "+test=lane_stall +pixel_root=tests/cases/eco/",
      "+test=fabric_reset_status +pixel_root=tests/cases/eco/"
    ],
    "timescale": "1ns/1ps",
    "instance": "u_bench.dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dwe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
