source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(LEAKAGE_DB)
# A layout before the leakage recovery has no RVT cells in its database.
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach library $::env(LEAKAGE_LIBERTY) {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(LEAKAGE_OUTPUT)].spef
write_spef $spef
read_spef $spef

# POWER BY INSTANCE
# Every instance with a Liberty cell, the macros included. Taps, fill and decaps have none.
set output [file rootname $::env(LEAKAGE_OUTPUT)]
set cells [open $output.cells.tsv w]
puts $cells "instance\tmaster"
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[get_lib_cells -quiet [[$inst getMaster] getName]] ne ""} {
    lappend instances [get_cells [$inst getName]]
    puts $cells "[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $cells
write_verilog -remove_cells [find_physical_only_masters] $output.v
report_power
report_power -instances $instances -digits 6 > $::env(LEAKAGE_OUTPUT)
puts "[llength $instances] instances written to $::env(LEAKAGE_OUTPUT)"
