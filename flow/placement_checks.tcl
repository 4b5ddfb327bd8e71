set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set reports $::env(REPORTS_DIR)/checks_${stage}_$mode
file mkdir $reports
set failures {}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS THAT MATCH NOTHING
# Every pattern of every query in the mode's constraints must find something, so each is tried alone as the file is read.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [QUERY_unchecked {*}$options -quiet $pattern]] == 0} {
        lappend ::empty_queries "QUERY $pattern"
      }
    }
    return [QUERY_unchecked {*}$args]
  }]
}
if {$mode eq "func"} {
  unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
  read_sdc $::env(PROJECT_DIR)/constraints/dtlb_func.sdc
} else {
  read_sdc $::env(PROJECT_DIR)/constraints/dtlb_shift.sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_unchecked $query
}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
check_setup -verbose -no_clock -multiple_clock -no_output_delay -unconstrained_endpoints -loops -generated_clocks > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  lappend failures "check_setup found gaps, see $reports/check_setup.rpt"
}

# The raw resets are asynchronous inputs. In functional mode their only constraint is the 1 ns bound, so they alone may
# lack an input delay there.
set asynchronous_inputs [expr {$mode eq "func" ? {rst_n reg_rst_n} : {}}]
check_setup -verbose -no_input_delay > $reports/check_input_delay.rpt
set report [open $reports/check_input_delay.rpt]
foreach line [split [read $report] "\n"] {
  set port [string trim $line]
  if {[string match "  *" $line] && $port ni $asynchronous_inputs} {
    lappend failures "input $port has no input delay"
  }
}
close $report

# TIMING AT GLOBAL PLACEMENT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_wns -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -max -digits 1 > $reports/setup_slack.rpt
report_worst_slack -min -digits 1 > $reports/hold_slack.rpt

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
        }
      }
    }
  }
}
# Before detailed placement the cells are not on their rows yet, so only the grid itself is checked.
set grid_scope {}
if {![regexp {^[3-6]_([5-9]|place|cts|route|final)} $stage]} {
  set grid_scope -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope -error_file $reports/$net.grid.rpt} message]} {
    lappend failures "supply $net is not one connected grid: $message"
  }
}

set summary [open $reports/summary.rpt w]
foreach failure $failures {
  puts $summary "FAIL $failure"
}
close $summary
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "placement checks of $stage in $mode mode passed"
