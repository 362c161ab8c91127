{
  "top": "nemours_bc",
  "files": [
    "rtl/nbc_clock_gate.sv",
    "rtl/nbc_sync.sv",
    "rtl/nbc_reset_sync.sv",
    "rtl/nbc_sram_256x256.sv",
    "rtl/nbc_sram_64x256.sv",
    "rtl/nbc_apb_regs.sv",
    "rtl/nbc_sample_slice.sv",
    "rtl/nbc_frontend.sv",
    "rtl/nbc_ctc_decoder.sv",
    "rtl/nbc_mac_lane.sv",
    "rtl/nbc_mac_array.sv",
    "rtl/nbc_weight_store.sv",
    "rtl/nbc_act_store.sv",
    "rtl/nbc_requant.sv",
    "rtl/nbc_squeeze.sv",
    "rtl/nbc_sequencer.sv",
    "rtl/nemours_bc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
    "top": "nbc_tb",
    "files": [
      "tb/nbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pclk_ns=2.5 +load_pclk=clk",
      "+test=random +seed=1 +pclk_ns=2.5 +load_pclk=clk",
      "+test=random +seed=2 +pclk_ns=2.5 +load_pclk=clk",
      "+test=t256 +pclk_ns=2.5 +load_pclk=clk",
      "+test=short +pclk_ns=2.5 +load_pclk=clk",
      "+test=framing +pclk_ns=2.5 +load_pclk=clk",
      "+test=backpressure +pclk_ns=2.5 +load_pclk=clk",
      "+test=core_reset +pclk_ns=10 +load_pclk=clk",
      "+test=apb_reset +pclk_ns=10 +load_pclk=clk",
      "+test=apb +pclk_ns=10 +load_pclk=clk",
      "+test=short_core_reset",
      "+test=slice +pclk_ns=2.5 +load_pclk=clk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nemours_bc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_timestep",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
