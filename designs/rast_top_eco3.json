{
  "top": "rast_top",
  "files": [
    "build/eco3/src/rtl/common/rast_pkg.sv",
    "build/eco3/src/rtl/common/rast_clock_gate.sv",
    "build/eco3/src/rtl/common/rast_regfile_128x64.sv",
    "build/eco3/src/rtl/common/rast_reset_sync.sv",
    "build/eco3/src/rtl/common/rast_sram_256x128.sv",
    "build/eco3/src/rtl/common/rast_sync.sv",
    "build/eco3/src/rtl/common/rast_sync_clear.sv",
    "build/eco3/src/rtl/lane/rast_lane.sv",
    "build/eco3/src/rtl/lane/rast_lane_cordic.sv",
    "build/eco3/src/rtl/lane/rast_lane_point.sv",
    "build/eco3/src/rtl/lane/rast_lane_profile.sv",
    "build/eco3/src/rtl/lane/rast_lane_recip_table.sv",
    "build/eco3/src/rtl/lane/rast_lane_ring.sv",
    "build/eco3/src/rtl/lane/rast_lane_seed.sv",
    "build/eco3/src/rtl/lane/rast_lane_step.sv",
    "build/eco3/src/rtl/top/rast_accum.sv",
    "build/eco3/src/rtl/top/rast_back.sv",
    "build/eco3/src/rtl/top/rast_back_control.sv",
    "build/eco3/src/rtl/top/rast_broadcast.sv",
    "build/eco3/src/rtl/top/rast_collect.sv",
    "build/eco3/src/rtl/top/rast_color_buffer.sv",
    "build/eco3/src/rtl/top/rast_composite.sv",
    "build/eco3/src/rtl/top/rast_dispatch.sv",
    "build/eco3/src/rtl/top/rast_pixel_out.sv",
    "build/eco3/src/rtl/top/rast_reset.sv",
    "build/eco3/src/rtl/top/rast_seg_input.sv",
    "build/eco3/src/rtl/top/rast_top.sv",
    "build/eco3/src/rtl/top/rast_top_ring.sv"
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
      "build/eco3/src/tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +then=lane_write_long_reset",
      "+test=random +seed=1 +then=drained_clear",
      "+test=random +seed=2 +then=drained_release",
      "+test=lane_sweep +then=power_up_word",
      "+test=pixlink +then=drained_pixlink",
      "+test=reset_core +then=drained_fill",
      "+test=reset_ring +then=drained_resets",
      "+test=reset_min +seed=1 +then=drained_first",
      "+test=ring +then=lane_write_short_reset",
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
    "config": "flow/eco/eco3.mk",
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
