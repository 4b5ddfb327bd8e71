# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the reg_clk flops, so no chain mixes clocks. Each clock's flops are cut into
# bands by height and run west to east inside a band, from the scan inputs on the west edge to the outputs on the east edge.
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

foreach {clock chains} [list clk $core_chains reg_clk $register_chains] {
  set flops [chain_flops $clock]
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "clock $clock has $count scan flops for [llength $chains] chains"
  }

  set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[flop_location $inst]}]]
  set band_size [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set first 0
  foreach chain $chains {
    set band [lrange $by_height $first [expr {$first + $band_size - 1}]]
    incr first $band_size
    set order [lmap entry [lsort -integer -index 1 [lmap entry $band {list [lindex $entry 0] [lindex $entry 1]}]] {lindex $entry 0}]

    # A chain never ends on a synchronizer stage, whose output would then reach a port.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *u_sync* [[lindex $order $last] getName]]} {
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
