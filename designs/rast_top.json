{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_pkg.sv",
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_regfile_128x64.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_sram_256x128.sv",
    "rtl/common/rast_sync.sv",
    "rtl/lane/rast_lane.sv",
    "rtl/lane/rast_lane_cordic.sv",
    "rtl/lane/rast_lane_point.sv",
    "rtl/lane/rast_lane_profile.sv",
    "rtl/lane/rast_lane_recip_table.sv",
    "rtl/lane/rast_lane_ring.sv",
    "rtl/lane/rast_lane_seed.sv",
    "rtl/lane/rast_lane_step.sv",
    "rtl/top/rast_accum.sv",
    "rtl/top/rast_back.sv",
    "rtl/top/rast_back_control.sv",
    "rtl/top/rast_broadcast.sv",
    "rtl/top/rast_collect.sv",
    "rtl/top/rast_color_buffer.sv",
    "rtl/top/rast_composite.sv",
    "rtl/top/rast_dispatch.sv",
    "rtl/top/rast_pixel_out.sv",
    "rtl/top/rast_reset.sv",
    "rtl/top/rast_seg_input.sv",
    "rtl/top/rast_top.sv",
    "rtl/top/rast_top_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lane_sweep",
      "+test=pixlink",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=ring",
      "+test=ring_align +seed=3",
      "+test=workload_capsule",
      "+test=workload_quad"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model/tile.py",
  "macros": [
    "rast_lane",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/rast_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}