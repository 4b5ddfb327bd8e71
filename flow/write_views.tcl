set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The 1 GHz revision's views come from the database after its leakage recovery.
if {[info exists ::env(VIEWS_DB)]} {
  read_db $::env(VIEWS_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)

# CONSTRAINTS FOR THE TIMING MODEL
# The model would count the input ports' driving cell into every arc, so it is written from a copy of the
# constraints without set_driving_cell.
set source [open $::env(FUNCTIONAL_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $::env(OBJECTS_DIR)/model_$view_corner.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so both corners' files come from it.
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dtlb_$view_corner.spef
read_spef $views/dtlb_$view_corner.spef

# TIMING MODEL
write_timing_model -library_name dtlb_$view_corner $views/dtlb_$view_corner.lib

# LEAKAGE
# The 1 GHz part's models carry the block's leakage at their corner, the macros' typical figure included. The
# model writer leaves it out, so it is taken from the power report and put into the cell.
if {[info exists ::env(VIEWS_LEAKAGE)]} {
  report_power -digits 6 > $views/dtlb_$view_corner.power
  set report [open $views/dtlb_$view_corner.power]
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} [read $report] -> leakage
  close $report
  set model [open $views/dtlb_$view_corner.lib]
  set text [read $model]
  close $model
  set text [regsub {(\n  cell \("dtlb"\) \{\n)} $text "\\1    cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];\n"]
  set model [open $views/dtlb_$view_corner.lib w]
  puts -nonewline $model $text
  close $model
  puts "leakage at $view_corner: [format %.4f [expr {$leakage * 1e3}]] mW"
}
report_worst_slack -max
report_worst_slack -min

# LAYOUT VIEWS
# These do not depend on the corner and are written once, from the slow session.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dtlb.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/dtlb.v
}
