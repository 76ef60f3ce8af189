{
  "top": "bet_top",
  "files": [
    "build/revision/rtl/bet_clock_gate.sv",
    "build/revision/rtl/bet_sync.sv",
    "build/revision/rtl/bet_reset_sync.sv",
    "build/revision/rtl/bet_sram_128x64.sv",
    "build/revision/rtl/bet_bank.sv",
    "build/revision/rtl/bet_ingress.sv",
    "build/revision/rtl/bet_update.sv",
    "build/revision/rtl/bet_aging.sv",
    "build/revision/rtl/bet_tracker.sv",
    "build/revision/rtl/bet_dump_rd.sv",
    "build/revision/rtl/bet_part.sv",
    "build/revision/rtl/bet_dist.sv",
    "build/revision/rtl/bet_apb.sv",
    "build/revision/rtl/bet_apb_cdc.sv",
    "build/revision/rtl/bet_regs.sv",
    "build/revision/rtl/bet_merge.sv",
    "build/revision/rtl/bet_dump.sv",
    "build/revision/rtl/bet_top.sv"
  ],
  "inc": [
    "build/revision/rtl"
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
      "build/revision/tb/bet_tb.sv"
    ],
    "inc": [
      "build/revision/tb"
    ],
    "data": [
      "build/revision/tests/cases"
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
      "+test=cases +cases_dir=build/revision/tests/cases +cases=forward_saturate,merge_mix,halve_drain,evict_halve,sweep_age,clear_refill,list_tail,revision/peak_decay,revision/dump_mask",
      "+test=lists",
      "+test=peak",
      "+test=mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision/model/bet_model.py",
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
