Power grid, via stacks and congestion
=====================================

The first global routes of the placed design overflowed badly (run route-D, 1,102 overflowed edges, 0.8% of the die
over capacity). The hot spots were over the middle main-TLB macros and the north mouth of channel A, mostly on
horizontal layers, and the vertical layers were short under every M9 strap.

The cause of the vertical shortage was the grid itself. The stock via stacks from the M2 rails to the M9 straps were
as wide as the strap, which put 1.52 um pads on M3 to M8 at every rail and closed the vertical tracks under 27% of the
core's width. We limited the rail stacks and the macros' M4 to M9 stacks to four cut columns (0.37 um pads). M8
straps of 1.6 um could not be used with rail-to-M9 stacks, because they cover rails of both supplies (PDN-0179), so the
M8 straps are 0.144 um wide and sit in the gap between two rails, 1.08 um apart by supply, with M9 straps of 1.6 um at
a 12 um pitch. Both supplies pass the grid check with this grid.

The first detailed route then stopped at once on the walk-cache macros (DRT-0073): none of their 552 pins had an
access point, because the macro row at y = 107.19 um put the M4 pins 12 nm off the M4 tracks. The floorplan script now
snaps that row down onto the track grid.

Per-layer global-route adjustments (M2 0.3, M3 0.25, M4 0.2, M5 to M7 0.1) replaced the stock 0.25 on every layer.

============  ==========  =====================  ================
Run           Overflow    Share of die over 100%  Detailed route
============  ==========  =====================  ================
route-D       1,102       0.8%                    not started
route-E       1,184       0.2%                    not started
route-F       93          0.2%                    not started
route-G       154         0.1%                    0 violations
route-H       142         0.1%                    0 violations
============  ==========  =====================  ================

The overflow left is local to the north-west corner of main-TLB way 1, where its read-data pins meet channel A, and
moved between 93 and 154 from run to run. We routed through it, which is a departure from routing only with no
overflow. Every detailed route since has ended with no router violation. A wider soft blockage beside the pin corners
or a wider channel A were not tried.
