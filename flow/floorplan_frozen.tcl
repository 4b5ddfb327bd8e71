# The flow has read die, rows, macros, pins and channel blockages from FLOORPLAN_DEF, which holds the base
# revision's floorplan. Nothing is placed here, but the floorplan must be complete before taps and grid go in.
set block [ord::get_db_block]

# MACROS
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    error "macro [$inst getName] has no place in the frozen floorplan"
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "the frozen floorplan places $placed macros, the design has 8"
}

# PINS
set unplaced {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin in the frozen floorplan: [lrange $unplaced 0 9]"
}

# CHANNEL MOUTHS
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft != 4} {
  error "the frozen floorplan has $soft soft blockages, the base has 4"
}
puts "frozen floorplan: $placed macros, [llength [$block getBTerms]] ports, $soft soft blockages, [llength [$block getRows]] rows"

# CROSSINGS ABOVE THE MAIN TLB
# The band north of the main-TLB macros carries the micro-TLB's traffic east and the read data that leaves channels A
# and B towards the compare logic, and the via stacks under every M9 strap cut its tracks. Cells there are held to a
# lower density so that the crossings keep their tracks. CROSSING_DENSITY of 0 or empty places no boxes.
set crossing_density 35
if {[info exists ::env(CROSSING_DENSITY)]} {
  set crossing_density $::env(CROSSING_DENSITY)
}
if {$crossing_density eq "" || $crossing_density == 0} {
  puts "crossing boxes: none"
  return
}

# Band bottom
# A box that reaches into a row cut by the macro halo covers that row's endcaps, so the band starts at the first
# whole row above the halo.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(PLAN_HALO) * $dbu)}]
set mtlb_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set mtlb_top [expr {max($mtlb_top, [[$inst getBBox] yMax])}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_bottom [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set band_bottom [expr {$row_bottom + (($mtlb_top + $halo - $row_bottom + $row_height - 1) / $row_height) * $row_height}]
set band_row {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $band_bottom} {
    set band_row $row
  }
}
if {$band_row eq {}} {
  error "no row starts at the band bottom, y [expr {$band_bottom / double($dbu)}]"
}

# Tap columns
# The taps are placed after this step, so their columns are computed from the tap rule, one tap every 25 um of whole
# sites from the start of the row.
set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set tap_step [expr {(25 * $dbu / $site_width) * $site_width}]
set band_x0 [[$band_row getBBox] xMin]
set band_x1 [[$band_row getBBox] xMax]
set tap_columns {}
for {set x [expr {$band_x0 + $tap_step}]} {$x + $tap_width <= $band_x1} {incr x $tap_step} {
  lappend tap_columns $x
}

# Boxes
# West, east and top (um) of each box were set by hand around the overflowed edges of the closure layouts, and no
# rule of the floorplan gives them. The placer refuses a fixed cell under a partial blockage, so a box that comes
# within a site of a tap column stops the flow here.
set crossing_boxes {
  {39 50.9 125}
  {51.3 58 125}
  {82 100.5 98}
  {101.2 118.8 98}
}
if {[info exists more_crossing_boxes]} {
  lappend crossing_boxes {*}$more_crossing_boxes
}
# The detailed placer and the fill step treat a partial blockage as a full one, so the boxes hold no cells and no
# fill. Cells in a gap between two boxes then form wells that reach no tap, unless a tap column stands in the gap.
set sorted_boxes [lsort -real -index 0 $crossing_boxes]
foreach box [lrange $sorted_boxes 0 end-1] next [lrange $sorted_boxes 1 end] {
  set gap_west [expr {round([lindex $box 1] * $dbu)}]
  set gap_east [expr {round([lindex $next 0] * $dbu)}]
  if {$gap_east == $gap_west} {
    continue
  }
  set tapped 0
  foreach x $tap_columns {
    if {$x >= $gap_west && $x + $tap_width <= $gap_east} {
      set tapped 1
    }
  }
  if {!$tapped} {
    error "crossing boxes $box and $next leave a gap without a tap column"
  }
}

# A revision may place the boxes as full blockages (crossing_keepout), so that global placement already plans
# without them and the cells that it would leave inside are not legalized onto the boxes' edges.
set placed_boxes {}
foreach box $crossing_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] west east top
  foreach x $tap_columns {
    if {$west < $x + $tap_width + $site_width && $east > $x - $site_width} {
      error "crossing box $box is within a site of the tap column at x [expr {$x / double($dbu)}]"
    }
  }
  set region [lmap value [list $west $band_bottom $east $top] {format %.3f [expr {$value / double($dbu)}]}]
  if {[info exists crossing_keepout] && $crossing_keepout} {
    create_blockage -region $region
  } else {
    create_blockage -region $region -max_density $crossing_density
  }
  lappend placed_boxes "{$region}"
}
if {[info exists crossing_keepout] && $crossing_keepout} {
  puts "crossing boxes as full blockages: [join $placed_boxes { }]"
} else {
  puts "crossing boxes at $crossing_density%: [join $placed_boxes { }]"
}
