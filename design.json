{
  "top": "dtlb",
  "files": [
    "rtl/dtlb_pkg.sv",
    "rtl/dtlb_sync.sv",
    "rtl/dtlb_reset_sync.sv",
    "rtl/dtlb_clock_gate.sv",
    "rtl/dtlb_sram_256x128.sv",
    "rtl/dtlb_sram_128x64.sv",
    "rtl/dtlb_utlb.sv",
    "rtl/dtlb_replay_queue.sv",
    "rtl/dtlb_port.sv",
    "rtl/dtlb_mtlb.sv",
    "rtl/dtlb_maf.sv",
    "rtl/dtlb_walker.sv",
    "rtl/dtlb_walk_cache.sv",
    "rtl/dtlb_walk_unit.sv",
    "rtl/dtlb_maint.sv",
    "rtl/dtlb_regs.sv",
    "rtl/dtlb_reg_port.sv",
    "rtl/dtlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtlb_tb",
    "files": [
      "tb/dtlb_ref_pkg.sv",
      "tb/dtlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=new_pages",
      "+test=fill_race",
      "+test=walk_cache",
      "+test=nested_walk",
      "+test=maint_race",
      "+test=maint_ops",
      "+test=core_reset_walks",
      "+test=reg_resets",
      "+test=faults",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dtlb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dtlb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cavium BDK AP system-register definitions"
    ]
  }
}
