{
  "top": "turin_mvdr",
  "files": [
    "build/steer_refusal/src/rtl/clock_gate.sv",
    "build/steer_refusal/src/rtl/tie_cell.sv",
    "build/steer_refusal/src/rtl/sram_128x64.sv",
    "build/steer_refusal/src/rtl/reset_ctrl.sv",
    "build/steer_refusal/src/rtl/register_file.sv",
    "build/steer_refusal/src/rtl/channel_crossbar.sv",
    "build/steer_refusal/src/rtl/complex_multiplier.sv",
    "build/steer_refusal/src/rtl/mac_lane.sv",
    "build/steer_refusal/src/rtl/recip_unit.sv",
    "build/steer_refusal/src/rtl/exponent_table.sv",
    "build/steer_refusal/src/rtl/covariance_store.sv",
    "build/steer_refusal/src/rtl/normalizer.sv",
    "build/steer_refusal/src/rtl/solve_engine.sv",
    "build/steer_refusal/src/rtl/sequencer.sv",
    "build/steer_refusal/src/rtl/mvdr_core.sv",
    "build/steer_refusal/src/rtl/host_ctrl.sv",
    "build/steer_refusal/src/rtl/steering_store.sv",
    "build/steer_refusal/src/rtl/sample_ingest.sv",
    "build/steer_refusal/src/rtl/sample_buffer.sv",
    "build/steer_refusal/src/rtl/beam_output.sv",
    "build/steer_refusal/src/rtl/turin_mvdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "turin_mvdr_tb",
    "files": [
      "build/steer_refusal/src/tb/turin_mvdr_tb_pkg.sv",
      "build/steer_refusal/src/tb/turin_mvdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/steer_refusal/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing",
      "+test=registers",
      "+test=loading",
      "+test=no_steering",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=cfg_reset +verilator+rand+reset+2 +verilator+seed+2",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=extremes",
      "+test=crossing_resets +verilator+rand+reset+2 +verilator+seed+4",
      "+test=front_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvdr_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
