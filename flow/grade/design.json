{
  "top": "lvp",
  "files": [
    "build/grade/src/rtl/lvp.sv",
    "build/grade/src/rtl/lvp_apb.sv",
    "build/grade/src/rtl/lvp_bank.sv",
    "build/grade/src/rtl/lvp_clock_gate.sv",
    "build/grade/src/rtl/lvp_counters.sv",
    "build/grade/src/rtl/lvp_ctrl_sync.sv",
    "build/grade/src/rtl/lvp_cvu.sv",
    "build/grade/src/rtl/lvp_cvu_entry.sv",
    "build/grade/src/rtl/lvp_init.sv",
    "build/grade/src/rtl/lvp_lookup.sv",
    "build/grade/src/rtl/lvp_queue_entry.sv",
    "build/grade/src/rtl/lvp_reset_sync.sv",
    "build/grade/src/rtl/lvp_return.sv",
    "build/grade/src/rtl/lvp_sram_meta.sv",
    "build/grade/src/rtl/lvp_sram_value.sv",
    "build/grade/src/rtl/lvp_sync.sv",
    "build/grade/src/rtl/lvp_train.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/grade/src/tb/lvp_model.sv",
      "build/grade/src/tb/lvp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=priority+queue+presetn_clk_stop",
      "+test=classify+hit_value+presetn_one_edge",
      "+test=cvu+store_at_write+reset_read_race",
      "+test=apb+freeze_reads+freeze_after_presetn",
      "+test=core_reset+apb_reset+reset_write_race",
      "+test=stride_disable+freeze_full_traffic",
      "+test=stride_mid_traffic+freeze_mid_traffic",
      "+test=stride_resets+freeze_resets+freeze_reset_read",
      "+test=stride_compat+freeze_compat+freeze_pclk_bound",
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
    "config": "flow/grade/config.mk",
    "sdc": [
      "constraints/grade/lvp_flow.sdc"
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
