{
  "top": "bet_top",
  "files": [
    "rtl/bet_clock_gate.sv",
    "rtl/bet_sync.sv",
    "rtl/bet_reset_sync.sv",
    "rtl/bet_sram_128x64.sv",
    "rtl/bet_bank.sv",
    "rtl/bet_ingress.sv",
    "rtl/bet_update.sv",
    "rtl/bet_aging.sv",
    "rtl/bet_tracker.sv",
    "rtl/bet_dump_rd.sv",
    "rtl/bet_part.sv",
    "rtl/bet_dist.sv",
    "rtl/bet_apb.sv",
    "rtl/bet_apb_cdc.sv",
    "rtl/bet_regs.sv",
    "rtl/bet_merge.sv",
    "rtl/bet_dump.sv",
    "rtl/bet_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bet_tb",
    "files": [
      "tb/bet_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=hazard",
      "+test=aging",
      "+test=start +sram_fill=ones",
      "+test=start +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +seed=11",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+23 +seed=23 +pclk_ns=10.07 +pclk_phase_ns=6.1",
      "+test=cases +cases=forward_saturate,merge_mix,halve_drain,evict_halve,sweep_age,clear_refill,list_tail",
      "+test=lists"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bet_model.py",
  "macros": [
    "fakeregfile_128x64",
    "bet_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bet_top/setup.tcl",
    "sdc": [
      "constraints/bet_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_burst_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
