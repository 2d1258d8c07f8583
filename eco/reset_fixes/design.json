{
  "top": "turin_mvdr",
  "files": [
    "build/reset_fixes/src/rtl/clock_gate.sv",
    "build/reset_fixes/src/rtl/tie_cell.sv",
    "build/reset_fixes/src/rtl/sram_128x64.sv",
    "build/reset_fixes/src/rtl/reset_ctrl.sv",
    "build/reset_fixes/src/rtl/register_file.sv",
    "build/reset_fixes/src/rtl/channel_crossbar.sv",
    "build/reset_fixes/src/rtl/complex_multiplier.sv",
    "build/reset_fixes/src/rtl/mac_lane.sv",
    "build/reset_fixes/src/rtl/recip_unit.sv",
    "build/reset_fixes/src/rtl/exponent_table.sv",
    "build/reset_fixes/src/rtl/covariance_store.sv",
    "build/reset_fixes/src/rtl/normalizer.sv",
    "build/reset_fixes/src/rtl/solve_engine.sv",
    "build/reset_fixes/src/rtl/sequencer.sv",
    "build/reset_fixes/src/rtl/mvdr_core.sv",
    "build/reset_fixes/src/rtl/host_ctrl.sv",
    "build/reset_fixes/src/rtl/steering_store.sv",
    "build/reset_fixes/src/rtl/sample_ingest.sv",
    "build/reset_fixes/src/rtl/sample_buffer.sv",
    "build/reset_fixes/src/rtl/beam_output.sv",
    "build/reset_fixes/src/rtl/turin_mvdr.sv"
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
      "build/reset_fixes/src/tb/turin_mvdr_tb_pkg.sv",
      "build/reset_fixes/src/tb/turin_mvdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/reset_fixes/cases"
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
