set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# MACROS
# Ways are found by master and by the way index in the instance name.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_way\\?\[(\d+)\\?\]} $name -> way]} {
      error "main-TLB macro $name has no way index"
    }
    lassign $::env(PLAN_MTLB_WAY$way) x y orientation
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {g_way\\?\[(\d+)\\?\]\.u_(tag|data)} $name -> way kind]} {
      error "walk-cache macro $name has no way index or kind"
    }
    lassign $::env(PLAN_WALK_[string toupper $kind]$way) x y orientation
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "placed $placed macros, the floorplan has 8"
}

# CHANNEL MOUTHS
# Soft blockages keep logic out of the channel ends, where the read buses leave the channels.
set mouth 6.0
set mtlb_top [expr {[lindex $::env(PLAN_MTLB_WAY0) 1] + 84.0}]
foreach way {0 2} {
  set west_edge [expr {[lindex $::env(PLAN_MTLB_WAY$way) 0] + 16.72}]
  set east_edge [expr {$west_edge + $::env(PLAN_MTLB_CHANNEL)}]
  set blockage [odb::dbBlockage_create $block [expr {int($west_edge * $dbu)}] [expr {int(($mtlb_top - $mouth) * $dbu)}] \
    [expr {int($east_edge * $dbu)}] [expr {int(($mtlb_top + $mouth) * $dbu)}]]
  $blockage setSoft
}
set walk_bottom [lindex $::env(PLAN_WALK_TAG0) 1]
foreach way {0 1} {
  set west_edge [expr {[lindex $::env(PLAN_WALK_TAG$way) 0] + 16.72}]
  set east_edge [expr {$west_edge + $::env(PLAN_WALK_CHANNEL)}]
  set blockage [odb::dbBlockage_create $block [expr {int($west_edge * $dbu)}] [expr {int(($walk_bottom - $mouth) * $dbu)}] \
    [expr {int($east_edge * $dbu)}] [expr {int(($walk_bottom + $mouth) * $dbu)}]]
  $blockage setSoft
}

# PINS
# Ports are placed in name order, evenly over a stretch of one edge.
proc place_edge_pins {patterns edge from to} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  set names [lsort -unique -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    error "no port matches $patterns"
  }
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list $die_x0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_x1 $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position $die_y0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_y1] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# West: lookup ports, port 0 above port 1, and the scan inputs of the core chains
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_edge_pins {lk0_*} west $middle [expr {$core_y1 - 2.0}]
place_edge_pins {lk1_*} west [expr {$core_y0 + 12.0}] $middle
place_edge_pins {scan_in?[0-6]?} west [expr {$core_y0 + 2.0}] [expr {$core_y0 + 10.0}]

# East: results below the walk-cache macros, and the scan outputs of the core chains
set east_top [expr {$walk_bottom - 2.0}]
set east_middle [expr {($core_y0 + 12.0 + $east_top) / 2.0}]
place_edge_pins {rs0_*} east $east_middle $east_top
place_edge_pins {rs1_*} east [expr {$core_y0 + 12.0}] $east_middle
place_edge_pins {scan_out?[0-6]?} east [expr {$core_y0 + 2.0}] [expr {$core_y0 + 10.0}]

# North, west of the walk cache: core clock, reset and test controls, maintenance, then descriptor reads
set north_end [expr {$::env(PLAN_WALK_WEST) - 2.0}]
set north_split [expr {$core_x0 + 12.0 + ($north_end - $core_x0 - 12.0) * 88.0 / 212.0}]
place_edge_pins {clk rst_n scan_en scan_mode} north [expr {$core_x0 + 2.0}] [expr {$core_x0 + 10.0}]
place_edge_pins {mt_*} north [expr {$core_x0 + 12.0}] $north_split
place_edge_pins {wk_*} north $north_split $north_end

# South, east of the main TLB: register port with its clock, reset and scan chain
set south_start [expr {$::env(PLAN_MTLB_EAST) + 2.0}]
place_edge_pins {reg_clk reg_rst_n scan_in?7? scan_out?7?} south $south_start [expr {$south_start + 8.0}]
place_edge_pins {rg_*} south [expr {$south_start + 10.0}] [expr {$core_x1 - 2.0}]
