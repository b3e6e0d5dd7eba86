{
  "top": "pnce",
  "files": [
    "rtl/pnce.v",
    "rtl/pnce_accumulator.v",
    "rtl/pnce_apb.v",
    "rtl/pnce_axis_in.v",
    "rtl/pnce_axis_out.v",
    "rtl/pnce_cascade.v",
    "rtl/pnce_clock_gate.v",
    "rtl/pnce_cordic.v",
    "rtl/pnce_ctrl.v",
    "rtl/pnce_divider.v",
    "rtl/pnce_lane.v",
    "rtl/pnce_multiplier.v",
    "rtl/pnce_prefix_adder.v",
    "rtl/pnce_refgen.v",
    "rtl/pnce_reset_sync.v",
    "rtl/pnce_slice.v",
    "rtl/pnce_solver.v",
    "rtl/pnce_sram.v",
    "rtl/pnce_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnce_tb",
    "files": [
      "tb/pnce_agent.sv",
      "tb/pnce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=channels +period_ns=0.625",
      "+test=corner_values +period_ns=0.625",
      "+test=chain_ends +period_ns=0.625",
      "+test=tag_errors +period_ns=0.625",
      "+test=apb_change +period_ns=0.625",
      "+test=two_slots +period_ns=0.625",
      "+test=backpressure +seed=3 +period_ns=0.625",
      "+test=idle_gaps +seed=5 +period_ns=0.625",
      "+test=reset_compute +seed=7 +period_ns=0.625",
      "+test=reset_apb +seed=11 +period_ns=0.625",
      "+test=reset_both +seed=13 +period_ns=0.625"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pnce.sdc"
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
