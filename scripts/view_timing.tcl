set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# The kit's Liberty has timing groups on output pins, which the timer ignores with a warning for each.
suppress_msg 1212

# DESIGN
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $views/dtlb.v
link_design dtlb
read_spef $views/dtlb_$corner.spef

# The timing model must be readable by the timer. It is read after linking, so the netlist keeps its own dtlb.
read_liberty $views/dtlb_$corner.lib

# CONSTRAINTS
# The timing model is written from the functional constraints without set_driving_cell, so they are read here
# without it too.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# clk and reg_clk are asynchronous, and every crossing has its own bound.
suppress_msg 1010

# ARCS
# Setup and hold at an input: the data delay from the pin to the worst register, against that register's clock
# latency and check. Clock to output: the arrival at the pin from the clock edge. Each is the worst over all paths
# of one data edge, at one slew on every input pin.
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc measure {port slew out} {
  set pin [get_ports $port]
  set load [expr {[sta::port_ext_pin_cap $pin max] * 1e15}]
  set found 0
  foreach edge {rise fall} {
    foreach delay {max min} {
      set worst {}
      if {[get_property $pin direction] eq "input"} {
        set arc [expr {$delay eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -${edge}_from $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
      } else {
        set arc $delay
        set ends [find_timing_paths -${edge}_to $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
      }
      foreach end $ends {
        set points [get_property $end points]
        set start [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        if {$arc eq "setup" && [$end is_check]} {
          set clock [get_name [get_property $end endpoint_clock]]
          set value [expr {$arrival - $start - [ps [$end target_clk_delay]] + [ps [$end margin]]}]
        } elseif {$arc eq "hold" && [$end is_check]} {
          set clock [get_name [get_property $end endpoint_clock]]
          set value [expr {[ps [$end target_clk_delay]] - ($arrival - $start) + [ps [$end margin]]}]
        } elseif {$arc in {max min} && [$end is_output_delay]} {
          set clock [get_name [get_property $end startpoint_clock]]
          set value $arrival
        } else {
          continue
        }
        if {[dict exists $worst $clock]} {
          set value [expr {$arc eq "min" ? min($value, [dict get $worst $clock]) : max($value, [dict get $worst $clock])}]
        }
        dict set worst $clock $value
      }
      dict for {clock value} $worst {
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $port $clock $arc $edge $slew $load $value]
        incr found
      }
    }
  }

  # A port without paths, such as an unread input, must have no arcs in the model either.
  if {!$found} {
    puts $out [format "%s\t-\tnone\t-\t%s\t%.3f\t0" $port $slew $load]
  }
}

set out [open $::env(VIEW_ARCS) w]
puts $out "port\tclock\tarc\tedge\tslew_ps\tload_ff\tvalue_ps"
set inputs {}
set outputs {}
foreach port $::env(VIEW_PORTS) {
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
# Both slews are points of the model's tables, at the clock pins as at the data pins.
foreach slew {0 40} {
  set_input_transition $slew [all_inputs]
  foreach port $inputs {
    measure $port $slew $out
  }
}

# The model's setup and hold arcs hold the block's derates, but its delay arcs don't: the top derates them like those
# of any cell. Clock to output is therefore measured without derates.
unset_timing_derate
foreach slew {0 40} {
  set_input_transition $slew [all_inputs]
  foreach port $outputs {
    measure $port $slew $out
  }
}
close $out
puts "wrote [llength $::env(VIEW_PORTS)] ports' arcs at $corner to $::env(VIEW_ARCS)"

# LEAKAGE
# The netlist's leakage at this corner, for a model that carries it.
if {[info exists ::env(VIEW_LEAKAGE)]} {
  report_power -digits 6 > $::env(VIEW_LEAKAGE).power
  set report [open $::env(VIEW_LEAKAGE).power]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} [read $report] -> leakage]} {
    puts "FAIL no total in the power report"
    exit 1
  }
  close $report
  set out [open $::env(VIEW_LEAKAGE) w]
  puts $out $leakage
  close $out
  puts "leakage of the netlist at $corner: $leakage W"
}
