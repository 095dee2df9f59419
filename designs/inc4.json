{
  "top": "inc4",
  "files": [
    "rtl/inc_sync.sv",
    "rtl/inc_reset_sync.sv",
    "rtl/inc_clock_gate.sv",
    "rtl/inc_sram_256x128.sv",
    "rtl/inc_sram_256x64.sv",
    "rtl/inc_axis_skid.sv",
    "rtl/inc_capture.sv",
    "rtl/inc_symbol_store.sv",
    "rtl/inc_obs_table.sv",
    "rtl/inc_twiddle.sv",
    "rtl/inc_butterfly.sv",
    "rtl/inc_transform.sv",
    "rtl/inc_peak_group.sv",
    "rtl/inc_peak_list.sv",
    "rtl/inc_peak.sv",
    "rtl/inc_fit_multiplier.sv",
    "rtl/inc_fit_divider.sv",
    "rtl/inc_fit_solver.sv",
    "rtl/inc_fit.sv",
    "rtl/inc_sequencer_scatter.sv",
    "rtl/inc_sequencer.sv",
    "rtl/inc_output.sv",
    "rtl/inc_regs.sv",
    "rtl/inc_cdc.sv",
    "rtl/inc.sv",
    "rtl/inc4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inc_tb",
    "files": [
      "tb/inc_tb.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=corners +case=corners_obs",
      "+test=corners +case=corners_peaks",
      "+test=corners +case=corners_scale",
      "+test=schedule +case=corners_loop,iterations,ties,pilots",
      "+test=config",
      "+test=framing",
      "+test=core_reset +mid_iteration",
      "+test=fabric_reset +mid_iteration",
      "+test=overlap"
    ],
    "defines": [
      "INC_TOP_INC4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/inc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
