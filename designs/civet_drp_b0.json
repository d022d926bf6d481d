{
  "top": "civet_drp",
  "files": [
    "rtl/drp_pkg.sv",
    "rtl/civet_drp.sv",
    "rtl/drp_clock_gate.sv",
    "rtl/drp_regfile_64x64.sv",
    "rtl/drp_reset_sync.sv",
    "build/eco/rtl/drp_slice.sv",
    "rtl/drp_slice_bank.sv",
    "rtl/drp_slice_counters.sv",
    "build/eco/rtl/drp_slice_fifo.sv",
    "build/eco/rtl/drp_slice_window.sv",
    "rtl/drp_sram_256x64.sv",
    "rtl/drp_switch.sv",
    "rtl/drp_switch_alloc.sv",
    "rtl/drp_switch_arbiter.sv",
    "rtl/drp_switch_input.sv",
    "build/eco/rtl/drp_switch_lane.sv",
    "rtl/drp_switch_xbar.sv",
    "rtl/drp_top_input.sv",
    "rtl/drp_top_lane.sv",
    "rtl/drp_top_regs.sv",
    "rtl/drp_top_sequencer.sv",
    "rtl/drp_top_stats.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "civet_drp_tb",
    "files": [
      "macros/fakeram_256x64.v",
      "macros/fakeregfile_64x64.v",
      "tb/civet_drp_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=stalls +seed=3",
      "+test=chunks +seed=4",
      "+test=tables +seed=5",
      "+test=epoch +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=reset_both +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12 +phases=24"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/drp_ref.py",
  "macros": [
    "drp_slice",
    "drp_switch",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/civet_drp/config.mk",
    "sdc": [
      "sdc/civet_drp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
