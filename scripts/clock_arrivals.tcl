source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARRIVALS_DB)
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS
# The functional constraints, with the tree built, so that the clocks are propagated and scan_en is held low.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted, and the timer reads the result back for both corners.
if {[regexp {^[56]_} [file tail $::env(ARRIVALS_DB)]]} {
  set spef [file rootname $::env(ARRIVALS_FILE)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that a functional port reaches, or that reach one, through logic. Clock gates and macros are left out below.
set port_registers {}
foreach port [get_ports {lk0_* lk1_* rs0_* rs1_* wk_* mt_* rg_*}] {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    dict set port_registers [get_full_name $cell] [get_full_name $port]
  }
}

# ARRIVALS
# The arrival of the rising edge at each register's clock pin, midway between its early and late value, for every
# register of each clock at each corner.
set report [open $::env(ARRIVALS_FILE) w]
puts $report "# corner clock register kind arrival_ps port"
foreach clock {clk reg_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $cell]
    set kind [expr {[dict exists $port_registers $name] ? "port" : "core"}]
    set port [expr {$kind eq "port" ? [dict get $port_registers $name] : "-"}]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
      }
      puts $report [format "%s %s %s %s %.3f %s" $corner $clock $name $kind [expr {($early + $late) / 2.0}] $port]
    }
  }
}
close $report
puts "clock arrivals written to $::env(ARRIVALS_FILE)"
