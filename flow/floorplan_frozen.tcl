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
# and B towards the compare logic, and the via stacks under every M9 strap cut its tracks. Cells there are held to
# 35% so that the crossings keep their tracks. The boxes start above the macros' halo rows and stop short of the tap
# columns (x 50.98, 100.87 and 118.96), because the placer refuses a fixed cell under a partial blockage.
create_blockage -region {39 87.21 50.9 125} -max_density 35
create_blockage -region {51.3 87.21 58 125} -max_density 35
create_blockage -region {82 87.21 100.5 98} -max_density 35
create_blockage -region {101.2 87.21 118.8 98} -max_density 35
