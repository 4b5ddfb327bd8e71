set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walks back from a macro's inputs through logic to the registers that launch them.
proc launch_registers {macro registers} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $registers [$driver getName]]} {
          dict set found [$driver getName] $driver
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc clock_pin_arrival {inst} {
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# TAPS ON THE CORE TREE
# Nets of the clk tree that buffers alone reach, with an even count of inverters, carry the ungated clock.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
dict set inverted [[lindex $nets 0] getId] 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[dict get $inverted [$net getId]] == 0 && [llength $loads] > 0} {
      set arrival [get_property [sta::db_to_sta_pin [lindex $loads 0]] arrival_max_rise]
      lappend taps [list $net $arrival]
    }
    foreach iterm $loads {
      set cell [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$cell getName] -> kind]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict set inverted [[$out getNet] getId] [expr {[dict get $inverted [$net getId]] ^ ($kind eq "INV")}]
          lappend next [$out getNet]
        }
      }
    }
  }
  set nets $next
}
puts "[llength $taps] nets of the clk tree can take a macro"

# MACRO CLOCK PINS
# Each macro gets a buffer of its own, next to the nearest pin of a tap, so the tap sees one small load. The taps
# whose estimate comes nearest to MACRO_CLOCK_LEAD ahead of the mean of the macro's launch registers are tried in
# turn, and the one with the measured arrival nearest to that aim is kept. Near taps are preferred, because a long
# wire scales with the corners unlike the cells of the register tree.
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] $inst
  }
}

proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# Hangs the macro on the net through a buffer of its own, and returns the arrival at the macro's clock pin.
proc hang_macro {macro net x y} {
  set block [ord::get_db_block]
  set pin [$macro findITerm clk]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    set buffer [[$old getFirstOutput] getInst]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  }
  set name [$macro getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_buffer] "${name}_clock_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  global_connect
  estimate_parasitics -placement
  return [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
}

set ::macro_buffer BUFx8_ASAP7_75t_L
set buffer_delay 20.0   ;# ps at the slow corner
set wire_delay 0.5      ;# ps per um
set lead $::env(MACRO_CLOCK_LEAD)
foreach name $::detached_macros {
  set macro [$block findInst $name]
  set arrivals {}
  foreach register [launch_registers $macro $registers] {
    set arrival [clock_pin_arrival $register]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register launches the inputs of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $lead}]

  lassign [[$macro findITerm clk] getAvgXY] found x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival
    lassign [nearest_pin $net $x $y] distance px py
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    lappend ranked [list [expr {abs($estimate - $target) + 2.0 * max(0.0, $distance - 15.0)}] $net $px $py $distance]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $candidate cost net px py distance
    set measured [hang_macro $macro $net $px $py]
    set miss [expr {abs($measured - $target) + 1.0 * max(0.0, $distance - 15.0)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $px $py $distance $measured]
    }
  }
  lassign $best miss net px py distance
  set measured [hang_macro $macro $net $px $py]
  puts [format "%s: %d launch registers at %.1f ps, aim %.1f, tap %s %.1f um away, clock at %.1f" \
    $name [llength $arrivals] $mean $target [$net getName] $distance $measured]
}

# PORT BUFFERS
# The scan stitch joins a chain's last flop straight to its scan output, and that flop may drive logic as well. Such a
# port gets a buffer of its own, so that logic never meets a port directly.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9]+} [$term getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "port_buffer_$label"]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "port_net_$label"]
  $term disconnect
  $term connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "[$term getName] now has a buffer of its own"
}
global_connect

# CONSTRAINTS AGAIN
# The port budgets count from the tree's mean arrival, which the constraints measure only once the tree is built.
# They are read in functional mode, with scan_en held low as at sign-off, and the later stages keep that mode.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Hold is repaired with scan_en free as well, so that shift paths get their hold buffers. Setup of those paths is left
# to the shift mode's own, looser budgets.
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
