{
  "top": "dtlb",
  "files": [
    "build/eco/src/rtl/dtlb_pkg.sv",
    "build/eco/src/rtl/dtlb_sync.sv",
    "build/eco/src/rtl/dtlb_reset_sync.sv",
    "build/eco/src/rtl/dtlb_clock_gate.sv",
    "build/eco/src/rtl/dtlb_sram_256x128.sv",
    "build/eco/src/rtl/dtlb_sram_128x64.sv",
    "build/eco/src/rtl/dtlb_utlb.sv",
    "build/eco/src/rtl/dtlb_replay_queue.sv",
    "build/eco/src/rtl/dtlb_port.sv",
    "build/eco/src/rtl/dtlb_mtlb.sv",
    "build/eco/src/rtl/dtlb_maf.sv",
    "build/eco/src/rtl/dtlb_walker.sv",
    "build/eco/src/rtl/dtlb_walk_cache.sv",
    "build/eco/src/rtl/dtlb_walk_unit.sv",
    "build/eco/src/rtl/dtlb_maint.sv",
    "build/eco/src/rtl/dtlb_regs.sv",
    "build/eco/src/rtl/dtlb_reg_port.sv",
    "build/eco/src/rtl/dtlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/dtlb_ref_pkg.sv",
      "build/eco/src/tb/dtlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=new_pages,fill_race",
      "+test=walk_cache,nested_walk",
      "+test=maint_race,maint_ops",
      "+test=core_reset_walks,flush_change,flush_keep,flush_window,flush_sweep,revision",
      "+test=reg_resets,flush_refill,flush_resets",
      "+test=faults,registers,wc_parity_sweep,mtlb_stale_multiple",
      "+test=random",
      "+test=va_range,walk_cache_context,table_permissions",
      "+test=stage1_block_inval,range_inval",
      "+test=done_after_walks,split_walk_done,no_fill_window",
      "+test=regime_write,regime_write_sweep,regime_first_stall,refill_pass"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/dtlb_ref_pkg.sv",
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
