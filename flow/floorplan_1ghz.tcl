# BOX EAST OF WAY 0
# At 1 GHz the repairs add buffers among the cells that the western boxes push east, and they crowd the M9 strap
# columns over the east half of way 0, whose via stacks cut the band's horizontal tracks: run 1ghz-1 left edges over
# capacity at x 63.3 to 64.4 um, y 93 to 102 um. A fifth box at the same density covers them. Its edges were set
# around those edges, and boxes a micron wider or taller moved the overflow to the next strap column instead.
set more_crossing_boxes {
  {58.3 66.5 104}
}
source [file dirname [info script]]/floorplan_frozen.tcl
