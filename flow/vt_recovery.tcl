source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_INPUT_DB)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::output $::env(VT_OUTPUT)
set setup_target $::env(VT_SETUP_TARGET)
set hold_target $::env(VT_HOLD_TARGET)
set chunk_size $::env(VT_CHUNK)
set swap_limit $::env(VT_SWAP_LIMIT)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::output.spef
read_spef $::output.spef

# Hold is judged in both modes, so scan_en is left free for it.
proc worst_hold {} {
  unset_case_analysis [get_ports scan_en]
  set slack [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

proc report_state {label} {
  puts [format "%-24s setup %8.2f ps  hold %7.2f ps" $label [sta::worst_slack -max] [worst_hold]]
}
report_state "before"

# CANDIDATES
# Logic cells only. Clock-tree cells, clock gates and synchronizer flops keep their flavour, and taps, fill and
# decaps have no timing.
set synchronizers {^u_(core|reg)_reset_sync\.|\.u_(ack|req)_sync\.}
array set reason {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    continue
  }
  if {[get_lib_cells -quiet $master] eq ""} {
    continue
  }
  if {[string match ICG* $master]} {
    set reason($name) clock
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    set reason($name) clock
    continue
  }
  if {[regexp $synchronizers $name]} {
    set reason($name) synchronizer
    continue
  }
  lappend candidates $name
}
puts "[llength $candidates] candidate cells, [array size reason] kept by rule"

# Slack of a cell: the worst setup slack of its signal pins at the slow corner.
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flavour_of {name} {
  regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $name] ref_name] -> flavour
  return $flavour
}

# The kit's fast RVT view of these cells has other timing arcs than its slow view, so the fast corner would pass
# some of their arcs by. They stay LVT.
set ::rvt_excluded {HAxp5_* XNOR2x* XOR2x*}

proc swap {name flavour} {
  set cell [get_cells $name]
  regsub {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] "_ASAP7_75t_$flavour" twin
  set lib_cell [get_lib_cells -quiet $twin]
  if {$lib_cell eq ""} {
    return 0
  }
  if {$flavour eq "R"} {
    foreach pattern $::rvt_excluded {
      if {[string match $pattern $twin]} {
        return 0
      }
    }
  }
  replace_cell $cell $lib_cell
  return 1
}

# Each cell's worst setup slack, for the record.
proc write_slack {path} {
  set slack_file [open $path w]
  puts $slack_file "instance\tmaster\tslack_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master] && [get_lib_cells -quiet $master] ne ""} {
      set slack [cell_slack [$inst getName]]
      puts $slack_file "[$inst getName]\t$master\t[expr {$slack >= 1e9 ? "INF" : [format %.2f $slack]}]"
    }
  }
  close $slack_file
}
write_slack $::output.slack_before.tsv

# Pins on the nets of the clock tree from the root down to an instance's clock pins.
proc clock_tree_pins {inst} {
  set pins {}
  set todo {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend todo $pin
    }
  }
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net] {
      lappend pins $load
      if {[get_property $load direction] eq "output"} {
        foreach input [get_pins -quiet -of_objects [$load instance]] {
          if {[get_property $input direction] eq "input" && [get_property $input is_clock]} {
            lappend todo $input
          }
        }
      }
    }
  }
  return $pins
}

# Cells of a set that lie on the worst paths below a target, or load a net of such a path or of its launch and
# capture clocks, since their input capacitance slows the net's driver.
proc cells_on_failing_paths {delay chunk target} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack] {
    set pins {}
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      set inst [$end instance]
      if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
        lappend pins {*}[clock_tree_pins $inst]
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend pins $pin
      if {[get_property $pin direction] eq "output"} {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]
      }
    }
    foreach pin $pins {
      # The database escapes the brackets in instance names, and the timer does not.
      set name [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
      if {[dict exists $chunk $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# A cell swapped twice keeps its first flavour in the record.
proc record_swap {name from to} {
  if {[dict exists $::swapped $name]} {
    set from [lindex [dict get $::swapped $name] 0]
  }
  dict set ::swapped $name [list $from $to]
  dict unset ::refused $name
}

# The swap limit of a step serves only for small trials of the stage.
proc step_swaps {to} {
  return [llength [lsearch -all -index 1 [dict values $::swapped] $to]]
}

# SWAPS
# Each step takes the cells of one flavour to the next slower one, in chunks of the cells with the most slack first.
# Cells on paths that a chunk takes below the setup target go back and are tried again one at a time.
set ::swapped {}
set ::refused {}
set tried 0
foreach {from to} {SL L L R} {
  set order {}
  foreach name $candidates {
    if {[flavour_of $name] eq $from} {
      lappend order [list $name [cell_slack $name]]
    }
  }
  set order [lsort -real -decreasing -index 1 $order]
  puts "step $from -> $to: [llength $order] cells"
  set retry {}
  for {set start 0} {$start < [llength $order] && [step_swaps $to] < $swap_limit} {incr start $chunk_size} {
    set chunk {}
    foreach entry [lrange $order $start [expr {$start + $chunk_size - 1}]] {
      set name [lindex $entry 0]
      if {[step_swaps $to] + [dict size $chunk] >= $swap_limit} {
        break
      }
      incr tried
      if {[swap $name $to]} {
        dict set chunk $name $from
      } else {
        dict set ::refused $name "no usable $to twin"
      }
    }
    while {[sta::worst_slack -max] < $setup_target} {
      set back [cells_on_failing_paths max $chunk $setup_target]
      if {$back eq ""} {
        set names [dict keys $chunk]
        set back [lrange $names [expr {[llength $names] / 2}] end]
      }
      foreach name $back {
        swap $name $from
        dict unset chunk $name
        lappend retry $name
      }
    }
    dict for {name flavour} $chunk {
      record_swap $name $from $to
    }
    puts [format "  chunk at %6d: %5d kept, %5d to retry, setup %7.2f ps" $start [dict size $chunk] [llength $retry] \
      [sta::worst_slack -max]]
  }

  set retry_order {}
  foreach name $retry {
    lappend retry_order [list $name [cell_slack $name]]
  }
  set kept 0
  set count 0
  foreach entry [lsort -real -decreasing -index 1 $retry_order] {
    set name [lindex $entry 0]
    if {[incr count] % 2000 == 0} {
      puts [format "  retried %6d, kept %6d, setup %7.2f ps" $count $kept [sta::worst_slack -max]]
    }
    if {[step_swaps $to] >= $swap_limit} {
      break
    }
    swap $name $to
    if {[sta::worst_slack -max] < $setup_target} {
      swap $name $from
      dict set ::refused $name setup
    } else {
      record_swap $name $from $to
      incr kept
    }
  }

  puts "  retried [llength $retry_order] cells one at a time, kept $kept"
  report_state "after $from -> $to"
}

# ELECTRICAL LIMITS
# A slower driver must not break a slew or capacitance limit. The limits are read with scan_en free, because the
# timer gives a held net no slew and the scan-enable tree would pass unseen. A swapped driver of a net that breaks
# a limit goes back to its first flavour.
proc limit_violators {} {
  report_check_types -max_slew -max_capacitance -violators -digits 2 > $::output.limits.rpt
  set drivers {}
  set count 0
  foreach line [split [read [set channel [open $::output.limits.rpt]]] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr count
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        dict set drivers [string map {[ \\[ ] \\]} [get_full_name [$other instance]]] 1
      }
    }
  }
  close $channel
  return [list $count [dict keys $drivers]]
}

unset_case_analysis [get_ports scan_en]
while 1 {
  lassign [limit_violators] count drivers
  set back {}
  foreach name $drivers {
    if {[dict exists $::swapped $name]} {
      lappend back $name
    }
  }
  puts "$count pins over a slew or capacitance limit, [llength $back] of their drivers swapped"
  if {![llength $back]} {
    break
  }
  foreach name $back {
    lassign [dict get $::swapped $name] first
    swap $name $first
    dict unset ::swapped $name
    dict set ::refused $name slew
  }
}
set_case_analysis 0 [get_ports scan_en]

# HOLD
# Judged once, at the end, because leaving scan_en free times the design again. A swap that left hold below its
# target goes back.
while {[worst_hold] < $hold_target} {
  unset_case_analysis [get_ports scan_en]
  set back [cells_on_failing_paths min $::swapped $hold_target]
  set_case_analysis 0 [get_ports scan_en]
  if {$back eq ""} {
    error "hold below the target with no swapped cell on the failing paths"
  }
  foreach name $back {
    lassign [dict get $::swapped $name] first
    swap $name $first
    dict unset ::swapped $name
    dict set ::refused $name hold
  }
}
report_state "after"
write_slack $::output.slack_after.tsv

# RECORDS
set swap_file [open $::output.swaps.tsv w]
puts $swap_file "instance\tbefore\tafter"
dict for {name flavours} $::swapped {
  lassign $flavours from to
  set master [get_property [get_cells $name] ref_name]
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$from" before
  puts $swap_file "$name\t$before\t$master"
}
close $swap_file
set refused_file [open $::output.refused.tsv w]
puts $refused_file "instance\tmaster\treason"
dict for {name why} $::refused {
  puts $refused_file "$name\t[get_property [get_cells $name] ref_name]\t$why"
}
foreach name [array names reason] {
  puts $refused_file "$name\t[get_property [get_cells $name] ref_name]\t$reason($name)"
}
close $refused_file
puts "tried $tried, swapped [dict size $::swapped], refused [dict size $::refused], kept by rule [array size reason]"

# DATABASE
write_db $::output.odb
write_def $::output.def
write_verilog -remove_cells [find_physical_only_masters] $::output.v
