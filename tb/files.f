rtl/dtlb_pkg.sv
rtl/dtlb_sync.sv
rtl/dtlb_reset_sync.sv
rtl/dtlb_clock_gate.sv
rtl/dtlb_sram_256x128.sv
rtl/dtlb_sram_128x64.sv
rtl/dtlb_reg_port.sv
rtl/dtlb_regs.sv
rtl/dtlb_port.sv
rtl/dtlb_replay_queue.sv
rtl/dtlb_utlb.sv
rtl/dtlb_mtlb.sv
rtl/dtlb_walk_cache.sv
rtl/dtlb_walker.sv
rtl/dtlb_maf.sv
rtl/dtlb_walk_unit.sv
rtl/dtlb_maint.sv
rtl/dtlb.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/dtlb_ref_pkg.sv
tb/dtlb_tb.sv
