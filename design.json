{
  "top": "mrc",
  "files": [
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_bank.sv",
    "rtl/mrc_crossbar.sv",
    "rtl/mrc_capture.sv",
    "rtl/mrc_lane_fetch.sv",
    "rtl/mrc_lane_window.sv",
    "rtl/mrc_lane_interpolator.sv",
    "rtl/mrc_lane.sv",
    "rtl/mrc_combiner.sv",
    "rtl/mrc_equalizer.sv",
    "rtl/mrc_sova_branch.sv",
    "rtl/mrc_sova_acs.sv",
    "rtl/mrc_sova_exchange.sv",
    "rtl/mrc_sova.sv",
    "rtl/mrc_output.sv",
    "rtl/mrc_ahb_slave.sv",
    "rtl/mrc_cdc.sv",
    "rtl/mrc_control.sv",
    "rtl/mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mrc_tb",
    "files": [
      "model/mrc_model_pkg.sv",
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rotation +seed=2",
      "+test=timing_loop +seed=3",
      "+test=backpressure +seed=4 +hclk_ps=4031 +hclk_offset_ps=2170",
      "+test=core_reset +seed=5",
      "+test=core_reset +seed=6 +hclk_ps=3968 +hclk_offset_ps=730",
      "+test=fabric_reset +seed=7",
      "+test=fabric_reset +seed=8 +hclk_ps=4023 +hclk_offset_ps=3310",
      "+test=errors +seed=9",
      "+test=errors +seed=10 +hclk_ps=3987 +hclk_offset_ps=410",
      "+test=random +seed=11",
      "+test=random +seed=12 +hclk_ps=4013 +hclk_offset_ps=1870"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mrc_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
