lassign $argv file_list sdc_file out_dir utlb_entries
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# LIBRARIES
# Slow corner, LVT first for the flops, then SLVT. The macros come last because the first file sets the units.
foreach vt {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef]

# CELLS
# Every flop must have a scan twin with the same output, so DFFHQx4 (Q only) and the low-phase flops are barred.
# The placer's barred sizes are kept out here too. The full adder's sum output is slow and weak, and made the main-TLB parity
# trees 90 ps late after placement, so XOR trees are built from two-input gates.
# SLVT cells cost more than their leakage alone so that they stay under a third of the cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_layout_estimate -figures {leak_price 0.5}

# REGISTERS
# Registers stay one to one with the RTL, with their own polarity, for the equivalence check and the RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top dtlb -parameter UTLB_ENTRIES=$utlb_entries {*}[split [string trim [read [open $file_list]]]]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_wns > $out_dir/wns.rpt
write_netlist $out_dir/dtlb.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
