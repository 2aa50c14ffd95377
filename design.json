{
  "top": "lae",
  "files": [
    "rtl/lae_apb_regs.sv",
    "rtl/lae_clock_gate.sv",
    "rtl/lae_fetch.sv",
    "rtl/lae_fetch_current.sv",
    "rtl/lae_fetch_drain.sv",
    "rtl/lae_fetch_linear.sv",
    "rtl/lae_fetch_port.sv",
    "rtl/lae_fetch_record.sv",
    "rtl/lae_fetch_stream.sv",
    "rtl/lae_fetch_window.sv",
    "rtl/lae_fetch_window_order.sv",
    "rtl/lae_intra.sv",
    "rtl/lae_prop.sv",
    "rtl/lae_prop_amount.sv",
    "rtl/lae_prop_bank.sv",
    "rtl/lae_prop_drain.sv",
    "rtl/lae_qp.sv",
    "rtl/lae_reset_sync.sv",
    "rtl/lae_sad.sv",
    "rtl/lae_sad_engine.sv",
    "rtl/lae_sad_rate.sv",
    "rtl/lae_sad_select.sv",
    "rtl/lae_seq.sv",
    "rtl/lae_sram_128x64.sv",
    "rtl/lae_sram_256x128.sv",
    "rtl/lae_sram_256x64.sv",
    "rtl/lae_sync.sv",
    "rtl/lae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "lae_tb",
    "files": [
      "tb/models/AO22x1_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/INVx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/lae_axi_memory.sv",
      "tb/lae_axi_checker.sv",
      "tb/lae_bench.sv",
      "tb/lae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=functional",
      "+test=chain",
      "+test=backpressure",
      "+test=stress",
      "+test=axi_error",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=pauses"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lae_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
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
    "figure": "block_engine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
