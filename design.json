{
  "top": "lvp",
  "files": [
    "rtl/lvp.sv",
    "rtl/lvp_apb.sv",
    "rtl/lvp_bank.sv",
    "rtl/lvp_clock_gate.sv",
    "rtl/lvp_counters.sv",
    "rtl/lvp_ctrl_sync.sv",
    "rtl/lvp_cvu.sv",
    "rtl/lvp_cvu_entry.sv",
    "rtl/lvp_init.sv",
    "rtl/lvp_lookup.sv",
    "rtl/lvp_queue_entry.sv",
    "rtl/lvp_reset_sync.sv",
    "rtl/lvp_return.sv",
    "rtl/lvp_sram_meta.sv",
    "rtl/lvp_sram_value.sv",
    "rtl/lvp_sync.sv",
    "rtl/lvp_train.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "lvp_tb",
    "files": [
      "tb/lvp_model.sv",
      "tb/lvp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=priority",
      "+test=queue",
      "+test=classify",
      "+test=hit_value",
      "+test=cvu",
      "+test=store_at_write",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cvu.m",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lvp_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "On Augmenting Trace Cache for High-Bandwidth Value Prediction (Lee and Yew)"
    ]
  }
}
