Global-route overflow of the final revision
==========================================

The final revision's first global-route pass left 232 gcell edges over their adjusted capacity (run final-1), against
109 in the base revision. The router stopped its rounds once every such edge still had free tracks, and detailed
routing cleared them with no violation, but they were never located. We located them, removed the cause in the final
revision's own settings and reached a first pass with no overflow (run final-4). The base revision's settings are
unchanged.

Where the edges were
--------------------

The router's table after the first pass of run final-1::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              460565        125935           27.34%             2 /  0 / 42
   M3              690919        242427           35.09%             0 /  1 /  7
   M4              543435        228858           42.11%             1 /  0 / 29
   M6              622783        246044           39.51%             1 /  0 / 153
   M7              611712        135727           22.19%             0 /  1 /  1
   Total          3703871       1162174           31.38%             4 /  2 / 232

.. image:: congestion-final-1.png
   :alt: overflowed edges of run final-1 over the floorplan

The picture (``scripts/congestion_map.py`` on a rerun of that first pass) draws the macros grey, the M9 strap columns
as faint stripes and every overflowed edge as a dot in the colour of the layer on which most of its nets cross it (M2
blue, M3 cyan, M4 green, M6 red). That vote puts some M6 edges on M4, so the split by layer above is the router's.
Nearly every edge lies in a strap column, at x 45, 51, 87, 105 and 111 um:

* On M6 over main-TLB ways 0, 1 and 2. The macros block M1 to M4, so M6 is the only layer that runs east-west across
  the macro row. Under each M9 strap the grid's via stacks land on M6 at every macro supply row, and the router counts
  them as obstructions. The 10% held back on M6 then left those columns a track short.
* On M2 and M4 in the band between the tops of the macros (y 85 um) and the walk-cache macros, north of ways 0, 1
  and 2. This band carries the micro-TLB's traffic between its west and east halves and the read data that leaves
  channels A and B for the main-TLB compare logic above way 1 and way 2.

A diagnostic pass with every stack via on M3 to M6 removed left 107 edges, and 4 with M6 held back by nothing too, so
the stacks account for much of the loss but the band is crowded without them. We did not change the grid, whose
stacks carry the rails' current and whose straps are part of the abstract.

Changes, judged at global route
-------------------------------

Each row is a first global-route pass. The probes rerun that pass on the clock-tree database of run final-1 with
other settings, in 8 s. The layouts run from the floorplan with the changed final-revision settings, all with nothing held back on M6;
setup slack is the flow's after the clock tree.

==========  ===============================================================  ==========  ==================================
Run         Change                                                           Overflow    Where the rest was
==========  ===============================================================  ==========  ==================================
final-1     the base revision's settings                                     232 edges   strap columns, as above
probe 1     nothing held back on M6                                          10          M2, M3, M4 above ways 0 and 1
probe 2     and M4 at 0.15, M2 at 0.25                                       10          the same; not taken
layout-1    one box at 35% over the band above ways 0 to 2                   n/a         stopped in detailed placement
layout-2    soft blockages over the two hottest strap columns                19          the neighbouring columns
layout-3    cells held to 35% above way 0 and way 1 (y 87 to 98 um)          6           west of and above that box
layout-4    the box split between the tap columns, y 87 to 98 um             12          the x 45 column, farther north
layout-5    the west box as tall as the band (y 87 to 125 um)                4           above way 2
layout-6    a fourth box above way 2                                         0           none, setup +65.6 ps
==========  ===============================================================  ==========  ==================================

The soft blockages only pushed the crossing traffic to the next strap column, so the partial boxes keep some cells
and spread the rest over the band. The boxes stop short of the tap columns, because the placer refuses a fixed cell
under a partial blockage (DPL-0033 in layout-1, and in a first try of layout-5 whose boxes reached into a
row cut by the macro halo). The final revision's settings are:

* ``flow/fastroute_final.tcl``: M6 holds back nothing. The other layers keep the base revision's values.
* ``flow/floorplan_frozen.tcl``: four boxes at 35% density, x 39 to 50.9 and 51.3 to 58 um from y 87.2 to 125 um
  (west of way 0 and north of it), and x 82 to 100.5 and 101.2 to 118.8 um from y 87.2 to 98 um (above ways 1 and 2).
* ``flow/global_route_final.tcl``: one more incremental round after the repairs, then the base revision's report.

Run final-4
-----------

Run final-4 laid out commit 23d6be5 (the settings above and the RTL fix of review finding F1) in the frozen floorplan.
The first global-route pass ended with no overflow after 15 rounds::

   Total          3788613       1136580           30.00%             0 /  0 /  0

The repairs after it added about 1,100 hold buffers. Their incremental rounds left 4 and then 2 edges over capacity,
each with free tracks, and the extra round after them stored no congestion markers (GRT-1279), so detailed routing
started with none. Detailed routing and the ECO ended with 0 violations and 0 antenna violations. The congestion map
of the first pass is empty (``make final-congestion-map``).

==================================  ==============  ==============
Figure                              final-1         final-4
==================================  ==============  ==============
First-pass overflow                 232 edges       0
Overflow after the repairs          126 edges       2 edges, 0 after the extra round
Setup slack at global route, SS     not recorded    +35.3 ps
Router violations after the ECO     0               0
Utilization with taps               58.7%           59%
==================================  ==============  ==============

Not done: the micro-TLB is placed in two halves, one at the lookup pins and one at the result pins (doc/layout.png),
and their traffic is what crowds the band. A fence for the micro-TLB might remove the cause, but it changes the timing
of both lookup paths and was not tried.

Boxes by query (run boxes-1)
----------------------------

``flow/floorplan_frozen.tcl`` now finds the objects that bound the boxes instead of typing every coordinate. It takes
the top of the main-TLB macros (master ``fakeram_256x128``) and the halo, and starts the band at the first whole row
above them, y 87.21 um. The tap columns are computed from the tap rule, one tap every 462 sites (24.948 um) from the
start of the row. Two of them, at x 50.976 and 100.872 um, fall where the boxes are split, and the flow stops if a box
comes within a site of a tap column. The density is read from ``CROSSING_DENSITY`` (35 when it is not set), and 0
or an empty value places no boxes.

The west, east and top edges of the boxes are still typed, as they were set by hand in layouts 3 to 6. We found no
rule of the floorplan that gives them. The splits leave 0.076 and 0.216 um to the tap at x 50.976, and 0.372 and
0.220 um to the one at x 100.872, and the tops lie 39.96 and 139.96 rows above the band bottom. A rule such as one site
clear of every tap, or a whole number of rows, moves edges by 10 to 320 nm. The DEF records the boxes to the
nanometre, so such a rule would change the layout.

Run boxes-1 laid the final revision out with this script from synthesis to the filled DEF, at 4 threads, in
5 minutes. The functional constraints now take the core period from ``CORE_PERIOD``, which was not set, so the
clock kept its 1,111 ps. The floorplan log reads::

   crossing boxes at 35%: {39.000 87.210 50.900 125.000} {51.300 87.210 58.000 125.000} {82.000 87.210 100.500 98.000} {101.200 87.210 118.800 98.000}

==================================  ====================================  ====================================
Figure                              final-4                               boxes-1
==================================  ====================================  ====================================
Box bottom                          typed, y 87.21 um                     first row above the halo, y 87.210 um
Tap clearance                       kept by hand                          checked, at least one site
First-pass overflow                 0                                     0
Routed DEF, md5                     908bc7e6ac050ec4ffe668d6dc788fd3      908bc7e6ac050ec4ffe668d6dc788fd3
==================================  ====================================  ====================================

The routed DEF is byte-identical to the released DEF of the final revision, so neither the script nor the core
period setting moves the layout. The sign-off command was not run on it again. Other values of ``CROSSING_DENSITY``
(0, empty and 20) were tried on the floorplan script alone, outside the flow, and were not laid out.
