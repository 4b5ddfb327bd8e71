source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PATHS_DB)
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# SLACK ON THE CHANGED NETS
# Worst setup slack in the functional mode, and worst hold slack with scan_en held low and left free, over the
# pins of each net that the change touched.
proc worst {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string match -nocase *inf* $slack] && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "INF" ? $worst : [format %.2f $worst]}]
}

set nets {}
set file [open $::env(PATHS_NETS)]
gets $file
while {[gets $file line] >= 0} {
  lappend nets [lindex [split $line "\t"] 0]
}
close $file

set rows {}
foreach name $nets {
  set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]]
  lappend rows [list $name [worst $pins slack_max] [worst $pins slack_min]]
}
unset_case_analysis [get_ports scan_en]
set out [open $::env(PATHS_OUTPUT) w]
puts $out "net\tsetup_ps\thold_ps\thold_scan_free_ps"
foreach row $rows {
  lassign $row name setup hold
  set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]]
  puts $out "$name\t$setup\t$hold\t[worst $pins slack_min]"
}
close $out
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
