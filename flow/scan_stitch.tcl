# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the reg_clk flops, so no chain mixes clocks. Flops on one clock net (the
# output of one clock gate, or the ungated clock) stay next to each other in a chain. A shift path between two gated
# branches shares only the top of the clock tree, so the derates on the rest of both branches cost it a hold buffer.
# The groups are cut into bands by height, one band a chain, and run west to east inside a band, from the scan inputs on
# the west edge to the outputs on the east edge. The tree is not built yet, so a group is the net on its clock pins.
set block [ord::get_db_block]
set core_chains {0 1 2 3 4 5 6}
set register_chains {7}

proc chain_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {entries index} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry $index}]] / double([llength $entries])}
}

# Orders the flops of one clock net in columns, up one column and down the next, and starts at the corner of the group
# nearest to the point given.
proc column_order {entries from_x from_y} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $entries])}]
  set columns [expr {max(1, round($width / $pitch))}]

  set best ""
  foreach west_first {1 0} {
    foreach up_first {1 0} {
      set keyed {}
      foreach entry $entries {
        lassign $entry inst x y
        set column [expr {min($columns - 1, int(double($x - $x0) * $columns / $width))}]
        if {!$west_first} {
          set column [expr {$columns - 1 - $column}]
        }
        set rising [expr {($column % 2 == 0) == $up_first}]
        lappend keyed [list $column [expr {$rising ? $y : -$y}] $entry]
      }
      set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
      lassign [lindex $order 0] inst x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $order]
      }
    }
  }
  return [lindex $best 1]
}

# Joins a port to the net of a pin, and takes away whatever drove or buffered the port before.
proc join_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL" && $old ne $net} {
    $port disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isBuffer]} {
          foreach out [$buffer getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] == 1 && [llength [[$out getNet] getBTerms]] == 0} {
              set dangling [$out getNet]
              odb::dbInst_destroy $buffer
              odb::dbNet_destroy $dangling
              break
            }
          }
        }
      }
    }
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length inversion scan_in scan_out"
set chain_members {}
set synchronizers {^u_(core|reg)_reset_sync\.|\.u_(ack|req)_sync\.}

foreach {clock chains} [list clk $core_chains reg_clk $register_chains] {
  set flops [chain_flops $clock]
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "clock $clock has $count scan flops for [llength $chains] chains"
  }

  # The groups fill the bands from the lowest up, and a group that a band boundary cuts is split by height.
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[flop_location $inst]]
  }
  set by_height [lsort -real -index 1 [lmap {net entries} $groups {list $net [mean $entries 2]}]]
  set band_size [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set bands {}
  set band {}
  foreach group $by_height {
    set entries [lsort -integer -index 2 [dict get $groups [lindex $group 0]]]
    while {[llength $entries]} {
      set room [expr {$band_size - [tcl::mathop::+ 0 {*}[lmap piece $band {llength $piece}]]}]
      lappend band [lrange $entries 0 $room-1]
      set entries [lrange $entries $room end]
      if {[llength [lindex $band end]] == $room} {
        lappend bands $band
        set band {}
      }
    }
  }
  if {[llength $band]} {
    lappend bands $band
  }

  foreach chain $chains band $bands {
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    # Pieces of groups west to east
    set order {}
    foreach piece [lsort -real -index 0 [lmap piece $band {list [mean $piece 1] $piece}]] {
      set piece [column_order [lindex $piece 1] $x $y]
      lassign [lindex $piece end] inst x y
      lappend order {*}[lmap entry $piece {lindex $entry 0}]
    }

    # A chain never ends on a synchronizer stage, whose output would then reach a port.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $synchronizers [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    join_port "scan_out\[$chain\]" $previous

    # Every scan flop stores and drives the complement of its scan input.
    set length [llength $order]
    puts $report "$chain $clock $length [expr {$length % 2 ? "odd" : "even"}] scan_in\[$chain\] scan_out\[$chain\]"
    dict set chain_members $chain [lmap inst $order {$inst getName}]

    # Clock net changes
    set changes 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      incr changes [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
    }
    puts "chain $chain on $clock: $length flops, $changes changes of clock net"
  }
}

dict for {chain names} $chain_members {
  puts $report "\n# chain $chain"
  foreach name $names {
    puts $report $name
  }
}
close $report

# Every scan flop must be on a chain.
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan flop [$inst getName] is on no chain"
    }
    incr stitched
  }
}
puts "$stitched scan flops stitched into [dict size $chain_members] chains"
