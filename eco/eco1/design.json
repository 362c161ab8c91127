{
  "top": "nemours_bc",
  "files": [
    "build/eco1/src/rtl/nbc_clock_gate.sv",
    "build/eco1/src/rtl/nbc_sync.sv",
    "build/eco1/src/rtl/nbc_reset_sync.sv",
    "build/eco1/src/rtl/nbc_sram_256x256.sv",
    "build/eco1/src/rtl/nbc_sram_64x256.sv",
    "build/eco1/src/rtl/nbc_apb_regs.sv",
    "build/eco1/src/rtl/nbc_sample_slice.sv",
    "build/eco1/src/rtl/nbc_frontend.sv",
    "build/eco1/src/rtl/nbc_ctc_decoder.sv",
    "build/eco1/src/rtl/nbc_mac_lane.sv",
    "build/eco1/src/rtl/nbc_mac_array.sv",
    "build/eco1/src/rtl/nbc_weight_store.sv",
    "build/eco1/src/rtl/nbc_act_store.sv",
    "build/eco1/src/rtl/nbc_requant.sv",
    "build/eco1/src/rtl/nbc_squeeze.sv",
    "build/eco1/src/rtl/nbc_sequencer.sv",
    "build/eco1/src/rtl/nemours_bc.sv"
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
      "build/eco1/src/tb/nbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/eco1/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=random +seed=1 +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=random +seed=2 +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=t256 +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=short +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=framing +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=backpressure +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=core_reset +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=apb_reset +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=apb +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/",
      "+test=short_core_reset +cases=eco/eco1/cases/",
      "+test=slice +pclk_ns=2.5 +load_pclk=clk +cases=eco/eco1/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/nbc_model.py",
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
