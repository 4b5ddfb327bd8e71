source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DESIGN
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
read_spef $spef
puts "before the ECO"
report_tns
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# REPAIR
# Cells that stay keep their places. New and resized cells are legalized around them.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept [list $inst [$inst getMaster]]
    $inst setPlacementStatus LOCKED
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
# As after the clock tree, setup is repaired in functional mode and hold with scan_en free as well.
global_route -start_incremental
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach entry $kept {
  lassign $entry inst master
  $inst setPlacementStatus PLACED
}

# WIRES TO REDO
# Nets whose pins changed, or whose cells moved or changed size, lose their wires and are routed again.
set touched {}
foreach entry $kept {
  lassign $entry inst master
  if {[$inst getMaster] ne $master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# PARASITICS AFTER THE ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
read_spef $spef
puts "after the ECO"
report_tns
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
