{
  "top": "rast_lane",
  "files": [
    "build/eco3/src/rtl/common/rast_pkg.sv",
    "build/eco3/src/rtl/common/rast_sync.sv",
    "build/eco3/src/rtl/common/rast_clock_gate.sv",
    "build/eco3/src/rtl/lane/rast_lane_recip_table.sv",
    "build/eco3/src/rtl/lane/rast_lane_seed.sv",
    "build/eco3/src/rtl/lane/rast_lane_step.sv",
    "build/eco3/src/rtl/lane/rast_lane_point.sv",
    "build/eco3/src/rtl/lane/rast_lane_cordic.sv",
    "build/eco3/src/rtl/lane/rast_lane_profile.sv",
    "build/eco3/src/rtl/lane/rast_lane_ring.sv",
    "build/eco3/src/rtl/lane/rast_lane.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_lane_tb",
    "files": [
      "build/eco3/src/tb/rast_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ramp",
      "+test=random_a",
      "+test=random_b",
      "+test=extreme",
      "+test=newton",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_handshake",
      "+test=profile_timing",
      "+test=profile_reads",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/eco3.mk",
    "sdc": [
      "constraints/rast_lane.func.sdc"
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
