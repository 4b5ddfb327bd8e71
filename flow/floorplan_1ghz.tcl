# CROSSING BOXES AT 1 GHZ
# The detailed placer moved the cells that global placement had left in the boxes onto the boxes' edges, and at 1 GHz
# the repairs' buffers there overflowed the M9 strap column at x 64 um (run 1ghz-1). Here the boxes are full
# blockages, which global placement plans around, and a fifth box continues box 2 over that strap column.
set crossing_keepout 1
set more_crossing_boxes {
  {58 66.5 104}
}
source [file dirname [info script]]/floorplan_frozen.tcl
