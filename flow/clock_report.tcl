set stage $::env(REPORT_STAGE)
set report_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_${stage}_$report_corner.rpt w]

proc clock_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [get_property $pin arrival_max_rise]
}

proc register_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      return $iterm
    }
  }
  return ""
}

# Follows nets through logic from the given nets, forward to register inputs or back to register outputs.
proc reach_registers {nets registers direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# REGISTERS BY CLOCK
# Macros and clock gates are no sinks of the register tree.
set registers {}
set by_clock {}
foreach clock {clk reg_clk} {
  foreach cell [all_registers -cells -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [register_clock_pin $inst]
    if {$pin eq ""} {
      continue
    }
    dict set registers [$inst getName] $inst
    dict set by_clock $clock [$inst getName] [clock_arrival $pin]
  }
}

puts $report "Stage $stage, corner $report_corner, arrivals of the rising edge at clock pins (late, ps)"
puts $report ""
puts $report "INSERTION DELAY"
puts $report [format "%-10s %8s %8s %8s %8s %8s" clock registers min mean max spread]
set means {}
dict for {clock arrivals} $by_clock {
  lassign [statistics [dict values $arrivals]] count low mean high
  dict set means $clock $mean
  puts $report [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock $count $low $mean $high [expr {$high - $low}]]
}

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, through logic alone. The test controls are
# constant in functional mode, and the raw resets have no port budget, so their registers are left out.
puts $report ""
puts $report "SKEW AT PORT REGISTERS (from the clock's mean arrival)"
puts $report [format "%-10s %8s %8s %8s %8s" clock registers earliest latest worst]
set port_registers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {clk reg_clk scan_en scan_mode rst_n reg_rst_n}} {
    continue
  }
  set direction [expr {[$term getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach inst [reach_registers [list $net] $registers $direction] {
    dict set port_registers [$inst getName] 1
  }
}
dict for {clock arrivals} $by_clock {
  set offsets {}
  foreach name [dict keys $port_registers] {
    if {[dict exists $arrivals $name]} {
      lappend offsets [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  puts $report [format "%-10s %8d %8.1f %8.1f %8.1f" $clock [llength $offsets] $earliest $latest \
    [expr {max(abs($earliest), abs($latest))}]]
}

# MACROS
# Each macro's clock arrival against the mean of the registers that launch its inputs, the worst hold slack at its
# inputs, and the buffers that stand in series on its input nets: those of hold repair, and the others, which may be
# shared by several macros.
puts $report ""
puts $report "MACROS"
puts $report [format "%-52s %8s %8s %8s %8s %8s %8s" macro clock launch lead hold "hold buf" "other"]
set total_buffers 0
set clock_arrivals [dict get $by_clock clk]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_clock [clock_arrival [$inst findITerm clk]]
  set inputs {}
  set buffers 0
  set others 0
  set launch {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    lappend inputs [sta::db_to_sta_pin $iterm]
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB|DLY)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {[string match hold* [[$driver getInst] getName]]} {
        incr buffers
      } else {
        incr others
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach register [reach_registers [list [$iterm getNet]] $registers back] {
      if {[dict exists $clock_arrivals [$register getName]]} {
        dict set launch [$register getName] [dict get $clock_arrivals [$register getName]]
      }
    }
  }
  set launch_mean [lindex [statistics [dict values $launch]] 2]
  set hold INF
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
      set hold [format %.1f $slack]
    }
  }
  incr total_buffers $buffers
  puts $report [format "%-52s %8.1f %8.1f %8.1f %8s %8d %8d" [$inst getName] $macro_clock $launch_mean \
    [expr {$launch_mean - $macro_clock}] $hold $buffers $others]
}
puts $report "hold buffers on macro inputs: $total_buffers"

# SLACK
puts $report ""
puts $report "SLACK"
puts $report "setup worst [sta::format_time [sta::worst_slack_cmd max] 1] total [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold worst [sta::format_time [sta::worst_slack_cmd min] 1] total [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/paths_${stage}_${report_corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/paths_${stage}_${report_corner}_hold.rpt
puts [read [open $::env(REPORTS_DIR)/clock_${stage}_$report_corner.rpt]]
