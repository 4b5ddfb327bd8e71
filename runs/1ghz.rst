The 1 GHz speed grade
=====================

The 1 GHz revision is the final revision's RTL and bench, laid out at a core period of 1,000 ps in the base revision's
outline, pins and macro placement. The slow corner, the 5% OCV, the 35 ps setup and 8 ps hold uncertainty and every
port budget in picoseconds are those of the final revision. ``CORE_PERIOD=1000`` sets the period in the functional
constraints, and ``make 1ghz-*`` builds the revision in ``build/1ghz``.

Failing classes before the first fix (run 1ghz-1)
-------------------------------------------------

Run 1ghz-1 took the final revision's settings unchanged to 1,000 ps, through placement and global routing. Synthesis
gave 46,411 cells (46,633 at 1,111 ps), with a worst slack of -142.8 ps on ideal clocks and fan-out wires, from
``u_mtlb.m2_hit`` through the replay-queue wake-up into ``u_port1.u_queue.g_entry[0].state_held[1]``. Synthesis
maps to LVT almost only (51 SLVT cells), because it prices SLVT above its leakage.

The placed design, timed with ideal clocks and placement parasitics before any timing repair
(``make 1ghz-timing-classes ENDPOINTS_STAGE=3_place``), had 305 failing endpoints. ``scripts/timing_classes.py`` sorts
them by startpoint and endpoint into the classes of the plan. Depth counts the combinational cells of the worst path
to each endpoint, buffers and inverters included.

================================================  =====  ==========  =========  =========  =============
Class                                             Count  Worst (ps)  TNS (ps)   Depth max  Depth median
================================================  =====  ==========  =========  =========  =============
P0 micro-TLB compare and select                   97     -104.1      -5,535     23         18
Micro-TLB upkeep (use bits, invalidation, error)  50     -168.5      -6,469     25         21
M1 macro read, tag compare, parity, way select    6      -58.5       -106       14         13
M2 into replay queues and micro-TLB refill        60     -71.3       -1,846     25         20
MS set address into the macros                    17     -41.8       -368       22         21
P1 crossing to the east edge                      0
Walker and walk cache                             0
Range end and maintenance                         0
Registers and diagnostic read                     73     -168.7      -3,783     21         18
Other                                             2      -5.8        -9         14         14
================================================  =====  ==========  =========  =========  =============

The worst of each class were the micro-TLB entries into ``p1_result`` (P0), the entries into the use bits
``u_utlb.used`` (upkeep), a macro's ``rd_out`` into ``u_mtlb.m2_hit`` (M1), ``u_mtlb.m2_kind`` into the replay-queue
state (M2), the replay-queue pointer into the macros' ``addr_in`` (MS) and ``u_mtlb.m2_valid`` into
``u_regs.diag_word``, the diagnostic read-out of a main-TLB entry (registers).

The flow's repair after the clock tree then met every class. It works on the failing paths worst first and, for each
cell on a path, tries an SLVT twin of the same footprint, a larger size or a buffer, and keeps the move that gains the
most. With the period at 1,000 ps it took 14,087 of 59,170 standard cells to SLVT (23.8%), against 2.0% at 1,111 ps.
At global route the worst setup slack was +32.8 ps with no failing endpoint, and hold at FF +6.4 ps. The 26 endpoints
within 50 ps were the M2 result into the micro-TLB entries' clock-gate enables (9, worst +32.8 ps, depth 25), the M2
register into the diagnostic read-out (16, +34.4 ps, depth 26) and one P0 path (+43.2 ps, depth 19).

What was left was routing. The first global-route pass left 4 edges over capacity, and the repairs' incremental
rounds 10, all at x 63.3 to 64.4 um and y 93 to 102 um, in the band north of main-TLB way 0. That is the M9 strap column
at x 64 um, whose via stacks cut the band's horizontal tracks. The density map of the clock-tree database shows why:
the two western boxes at 35% hold almost no cells, and the cells that they push east fill x 58 to 62 um to 70 to 90%
of the rows, against about 50% in the rest of the band. At 1,111 ps the same pile-up routed, but the 1 GHz repair adds
buffers there.

Fix, judged at global route
---------------------------

Timing needed no fix, so the runs below change only what crowds the strap column. Each laid the revision out from the
floorplan to global routing in about 4 minutes at 4 threads. Overflow is counted in gcell edges over their adjusted
capacity, each of which still had free tracks. Slack is the flow's at global route.

========  ====================================================================  ==========  ===========  =========
Run       Change                                                                First pass  After the    Setup
                                                                                            repairs      (ps)
========  ====================================================================  ==========  ===========  =========
1ghz-1    the final revision's settings                                         4           10           +32.8
1ghz-2    three more incremental rounds after the repairs                       4           4            +32.8
1ghz-3    a box at 35% over the mouth of channel A, x 58.3 to 75.5, to y 104    6           2            +25.9
1ghz-4    a box at 35% over the strap columns only, x 58.3 to 66.5, to y 104    3           0            +30.5
1ghz-5    the western boxes continued to way 0's halo, x 58 to 65.48, to y 125  2           2            +30.9
1ghz-6    the same to x 66.48                                                   6           7            +30.7
1ghz-7    the same to y 98                                                      12          9            +19.7
========  ====================================================================  ==========  ===========  =========

The extra rounds of run 1ghz-2 stopped at 4 edges, so the cause is where the cells stand, not the router. Run 1ghz-3
moved the pile-up and its overflow west, to the west edge of box 1, and runs 1ghz-5 to 1ghz-7 moved it to the strap
columns at x 82 and 88 um. The outcome follows the box edges to within a micron, because every box edge gathers the
cells that the box turns away, and a strap column every 6 um is never far. Run 1ghz-4 routed with no overflow after
the repairs, and we kept its box. Its edges are typed in ``flow/floorplan_1ghz.tcl``, as set around the overflow of
run 1ghz-1, and the flow checks them against the tap columns as it does the final revision's boxes.

Run 1ghz-4 was routed to GDS. Detailed routing and the ECO ended with 0 violations. The flow's extracted slack was
+59.2 ps before the ECO and +50.3 ps after it, whose hold repair took hold from +5.9 to +8.2 ps. The sign-off timer
on that layout (``--only slack,electrical``) gave setup +60.8 ps and hold +8.1 ps, with every slew, capacitance and
fanout limit met.

Sign-off (run 1ghz-8)
---------------------

Run 1ghz-8 laid out commit bf5b43c, in which the box of run 1ghz-4 is part of the 1 GHz revision's floorplan script,
from synthesis to GDS in 6 minutes at 4 threads. The routed DEF is byte-identical to that of run 1ghz-4
(md5 77b29df494d895454d5ceeb8cb743c47).
