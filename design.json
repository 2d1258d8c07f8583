{
  "top": "turin_mvdr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tie_cell.sv",
    "rtl/sram_128x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/register_file.sv",
    "rtl/channel_crossbar.sv",
    "rtl/complex_multiplier.sv",
    "rtl/mac_lane.sv",
    "rtl/recip_unit.sv",
    "rtl/exponent_table.sv",
    "rtl/covariance_store.sv",
    "rtl/normalizer.sv",
    "rtl/solve_engine.sv",
    "rtl/sequencer.sv",
    "rtl/mvdr_core.sv",
    "rtl/host_ctrl.sv",
    "rtl/steering_store.sv",
    "rtl/sample_ingest.sv",
    "rtl/sample_buffer.sv",
    "rtl/beam_output.sv",
    "rtl/turin_mvdr.sv"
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
      "tb/turin_mvdr_tb_pkg.sv",
      "tb/turin_mvdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
