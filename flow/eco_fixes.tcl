source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [centre $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# SPARES
# An unused spare has no output on a net. A spare is taken by kind, nearest to a point, and is then used.
set ::unused {}
set tie_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_(.*)$} [$inst getName] -> kind]} {
    continue
  }
  if {$kind eq "TIELOx1"} {
    lappend tie_cells $inst
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict set ::unused [$inst getName] $kind
  }
}
puts "unused spares before the change: [dict size $::unused], tie cells: [llength $tie_cells]"

proc take_spare {kind x y} {
  set best {}
  dict for {name spare_kind} $::unused {
    if {$spare_kind ne $kind} {
      continue
    }
    set gap [distance [$::block findInst $name] $x $y]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name]
    }
  }
  if {$best eq ""} {
    error "no spare $kind left"
  }
  dict unset ::unused [lindex $best 1]
  return [$::block findInst [lindex $best 1]]
}

# Rewires a pin, and marks the nets on both sides for routing.
set ::touched {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}

set ::uses {}
proc record {inst role} {
  lassign [centre $inst] x y
  lappend ::uses [list [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {$x / 1000.0}]] \
    [format %.2f [expr {$y / 1000.0}]] $role]
}

# TIMING OF THE CHANGED REVISION'S DATABASE
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_INPUT_SPEF)

global_route -start_incremental

# POINTS OF THE CHANGE
set ties {}
set reset_nets {0 {} 1 {}}
set rejoin {}
set file [open $::env(ECO_POINTS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] role name pin level
  switch -glob $role {
    reset_tree {
      dict lappend reset_nets $level [find_net $name]
    }
    access_rejoin {
      lappend rejoin [list [find_inst $name] $pin $level]
    }
    access_reset - sweep_parity_* {
      lappend ties [list $role [find_inst $name] $pin $level]
    }
    default {
      error "unknown role $role"
    }
  }
}
close $file
if {[llength $ties] != 3 || ![llength [dict get $reset_nets 1]] || ![llength $rejoin]} {
  error "[llength $ties] ties, [llength [dict get $reset_nets 1]] nets of the asserted reset and [llength $rejoin]\
    pins that take the reset again found"
}

# RESET JOINED AGAIN
# The core reset is tied off in the register port's access qualifier below. Synthesis let some registers that the
# reset clears rely on the qualifier in reset, so the fanout towards them takes the qualifier with the reset joined
# again, through a spare OR (or AND, where the qualifier is low in reset) next to it.
proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    set gap [distance [[$net getFirstOutput] getInst] $x $y]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return [lindex $best 1]
}

lassign [lindex $rejoin 0] first_gate first_pin level
set qualifier [[$first_gate findITerm $first_pin] getNet]
lassign [centre $first_gate] rx ry
set join_gate [take_spare [expr {$level ? "OR2x2" : "AND2x2"}] $rx $ry]
set reset_net [nearest_net [dict get $reset_nets $level] {*}[centre $join_gate]]
join_pin $join_gate A $qualifier
join_pin $join_gate B $reset_net
set joined [new_net eco_access_in_reset]
join_pin $join_gate Y $joined
record $join_gate "access qualifier [$qualifier getName] with the core reset ([$reset_net getName]) joined again"
foreach entry $rejoin {
  lassign $entry gate pin
  if {[[$gate findITerm $pin] getNet] ne $qualifier} {
    error "[$gate getName]/$pin is not on [$qualifier getName]"
  }
  join_pin $gate $pin $joined
  record $gate "$pin on the access qualifier with the core reset"
}

# TIES
# A pin tied low goes to the tie net of the nearest spare cluster, and a pin tied high to a spare inverter on it.
proc tie_net {level x y} {
  set best {}
  foreach cell $::tie_cells {
    set gap [distance $cell $x $y]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $cell]
    }
  }
  set low [[[lindex $best 1] findITerm L] getNet]
  if {$level == 0} {
    return $low
  }
  set inverter [take_spare INVx2 $x $y]
  join_pin $inverter A $low
  set high [new_net eco_tie_high_[llength $::uses]]
  join_pin $inverter Y $high
  record $inverter "tie high from [$low getName]"
  return $high
}

set roles {
  access_reset "core reset out of the register port's access qualifier"
  sweep_parity_0 "parity error out of the sweep match of walk-cache way 0"
  sweep_parity_1 "parity error out of the sweep match of walk-cache way 1"
}
foreach tie $ties {
  lassign $tie role gate pin level
  set net [tie_net $level {*}[centre $gate]]
  puts "[$gate getName]/$pin ([[$gate getMaster] getName]) from [[[$gate findITerm $pin] getNet] getName] to [$net getName]"
  join_pin $gate $pin $net
  record $gate "$pin tied to $level, [dict get $roles $role]"
}

# FLUSH REGISTER RESET
# The flush register's D is low while scan_en is high. The core reset joins scan_en there through a spare OR, so
# the functional path from wcumissforce is left as it was.
set flush_next [find_net eco_flush_next]
set blocker [[$flush_next getFirstOutput] getInst]
if {![string match NOR2* [[$blocker getMaster] getName]]} {
  error "eco_flush_next is driven by [[$blocker getMaster] getName], not a NOR2"
}
set scan_enable [[$blocker findITerm B] getNet]
lassign [centre $blocker] bx by
set merge [take_spare OR2x2 $bx $by]
set reset_net [nearest_net [dict get $reset_nets 1] {*}[centre $merge]]
join_pin $merge A $scan_enable
join_pin $merge B $reset_net
set block_net [new_net eco_flush_block]
join_pin $merge Y $block_net
join_pin $blocker B $block_net
record $merge "scan_en or the core reset ([$reset_net getName]), which hold the flush register's D low"

# ROUTING
# As in the flush change, the touched nets keep their wires and the router joins their new pins.
puts "[dict size $::touched] nets to route, [llength $::uses] cells changed, [dict size $::unused] spares left"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_fixes.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/fixes_drc.rpt -verbose 1

# TIMING AFTER THE CHANGE
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_spef $output.spef
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# RECORDS
set use_file [open $output.spares.tsv w]
puts $use_file "cell\tmaster\tx_um\ty_um\trole"
foreach use $::uses {
  puts $use_file [join $use "\t"]
}
close $use_file
set net_file [open $output.nets.tsv w]
puts $net_file "net\twire_um\tslack_ps"
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set slack INF
  set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]] -filter "direction == input"]
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
    }
  }
  puts $net_file "$name\t[format %.2f [expr {$length / 1000.0}]]\t[expr {$slack eq "INF" ? $slack : [format %.2f $slack]}]"
}
close $net_file

# DATABASE
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v
