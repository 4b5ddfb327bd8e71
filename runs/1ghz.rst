The 1 GHz speed grade
=====================

The 1 GHz revision is the final revision's RTL and bench, laid out at a core period of 1,000 ps in the base revision's
outline, pins and macro placement. The slow corner, the 5% OCV, the 35 ps setup and 8 ps hold uncertainty and every
port budget in picoseconds are those of the final revision. ``CORE_PERIOD=1000`` sets the period in the functional
constraints (``constraints/dtlb_func.sdc``, 1,111 ps without it), and ``make 1ghz-*`` builds the revision in
``build/1ghz``.

The layout differs from the final revision's in two settings. ``flow/floorplan_1ghz.tcl`` places the crossing boxes
as full blockages and adds a fifth over the strap columns east of main-TLB way 0, and ``flow/global_route_1ghz.tcl``
writes the endpoints within 50 ps on global routes for ``scripts/timing_classes.py``. ``signoff/dtlb-1ghz.toml``
signs the revision off with its locked limits (``signoff/dtlb-1ghz.limits.toml``, the final revision's at 1.0 ns),
``eco/design_1ghz.json`` and the same ``[frozen]`` table against the base layout.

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
moved the overflow west, to x 40 and 46 um beside box 1 and way 0, and run 1ghz-5 moved it east, to the strap column
at x 88 um above box 3. We did not locate the edges of runs 1ghz-6 and 1ghz-7. The outcome follows the box edges to
within a micron, because every box edge gathers the cells that the box turns away (see run 1ghz-8 below), and a strap
column every 6 um is never far. Run 1ghz-4 routed with no overflow after
the repairs, and its box went into the revision's floorplan script (run 1ghz-8 below), with its edges typed as set
around the overflow of run 1ghz-1.

Run 1ghz-4 was routed to GDS. Detailed routing and the ECO ended with 0 violations. The flow's extracted slack was
+59.2 ps before the ECO and +50.3 ps after it, whose hold repair took hold from +5.9 to +8.2 ps. The sign-off timer
on that layout (``--only slack,electrical``) gave setup +60.8 ps and hold +8.1 ps, with every slew, capacitance and
fanout limit met.

Untapped wells (run 1ghz-8)
---------------------------

Run 1ghz-8 laid out commit bf5b43c, in which the box of run 1ghz-4 is part of the revision's floorplan script, and
its routed DEF was byte-identical to that of run 1ghz-4 (md5 77b29df494d895454d5ceeb8cb743c47). The full sign-off
failed LVS, and we stopped it there::

   FAIL  lvs          6 of 7 items passed, 558 s
           fail wells: 23 n-wells reach no tap (fill every row): 58.158,100.71 um, 58.158,100.17 um, ...

The fifth box started at x 58.3 um and box 2 ends at x 58 um. The DEF shows inverters and fill in that 0.3 um gap,
and no cell or fill at all inside either box: the detailed placer and the fill step treat a partial blockage as a full
one. The cells in the gap therefore had wells joined to nothing. The same reading explains the pile-up. Global
placement left 15 to 20% of the cells inside the boxes, as their 35% allows, and legalization then put them on the
nearest free rows, which are the boxes' edges (density map of ``3_3_place_gp`` against ``3_5_place_dp``).

Boxes as full blockages (runs 1ghz-9 to 1ghz-11)
------------------------------------------------

==========  =============================================================  ==========  ===========  =========
Run         Change                                                         First pass  After the    Setup
                                                                                       repairs      (ps)
==========  =============================================================  ==========  ===========  =========
1ghz-9      the fifth box against box 2, x 58 to 66.5 um, at 35%           4           4            +22.7
1ghz-10     the four boxes of the final revision as full blockages         2           2            +32.4
1ghz-11     five boxes as full blockages, the fifth against box 2          1           0            +34.6
==========  =============================================================  ==========  ===========  =========

As full blockages the boxes are known to global placement, which spreads the band's cells around them, and the
density of the placed rows then equals that of global placement, at most about 60% in the band. Run 1ghz-11 routed
with 0 violations, at +57.8 ps of setup before and after the ECO, whose hold repair took hold from +3.0 to +7.6 ps.
``flow/floorplan_1ghz.tcl`` sets ``crossing_keepout`` and the fifth box, and the final revision's script places its
own four boxes as before. That script now also stops when two boxes leave a gap without a tap column between them.
With the fifth box of run 1ghz-8 it stops with::

   Error: floorplan.tcl, 117 crossing boxes 51.3 58 125 and 58.3 66.5 104 leave a gap without a tap column

Sign-off (run 1ghz-12)
----------------------

Run 1ghz-12 laid out commit 416ffd1 from synthesis to GDS in 6 minutes at 4 threads. Its routed DEF is
byte-identical to that of run 1ghz-11 (md5 ab18a970f690a94082d46db49e738ba4). The sign-off command ran with
``--record`` at 8 threads in 47 minutes, and the own checks (``make -k 1ghz-signoff-checks``) beside it::

   SIGNOFF PASS dtlb-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=56.031 period_ns=1 setup_slack_ns=0.066429 hold_slack_ns=0.007127 ...

====================================  ====================  ====================
Figure                                final-4 (1,111 ps)    1ghz-12 (1,000 ps)
====================================  ====================  ====================
Setup slack, func, SS                 +73.7 ps              +66.4 ps
Setup slack, shift, SS                +785.8 ps             +782.8 ps
Hold slack, FF, both modes            +6.9 ps               +7.1 ps
Skew at port registers, clk, SS       9.7 ps                9.4 ps
SLVT share (own check)                2.0% of 56,782        24.2% of 60,347
IR drop, worst rail                   1.44%                 1.53% (10.7 mV)
Power, workload run, TT               53.0 mW               56.0 mW
Leakage at TT                         not recorded          1.26 mW
Cells, synthesis and layout           46,633 and 56,782     46,411 and 60,347
Utilization with taps                 58.5%                 59.6%
Global-route overflow, first pass     0                     1 edge, 0 after the repairs
Coverage, lines and branches          99.7%, 97.0%          99.7%, 97.0%
Mutants, all and control              28/30, 15/20          28/30, 15/20
====================================  ====================  ====================

The classes after the fix, from the endpoints that the global-route hook of run 1ghz-12 wrote (global-route
parasitics, every endpoint within 50 ps, worst +34.6 ps): none fails, and the M2 loop into the micro-TLB sets the
margin, as it did in run 1ghz-1.

================================================  =====  ==========  =========  =========  =============
Class (run 1ghz-12, global route)                 Count  Worst (ps)  TNS (ps)   Depth max  Depth median
================================================  =====  ==========  =========  =========  =============
M2 into replay queues and micro-TLB refill        10     +34.6       0          27         25
Range end and maintenance                         1      +39.0       0          17         17
P0 micro-TLB compare and select                   6      +47.3       0          21         21
Upkeep, M1, MS, P1, walker, registers             0
================================================  =====  ==========  =========  =========  =============

The worst setup path is now ``u_mtlb.m2_valid`` into the clock-gate enable of micro-TLB entry 17, the M2 register
into the refill, which was also the worst class at global route. The shift mode's worst path is still the register
port's crossing register (``u_reg_port.request_addr[2]`` to ``access_addr[2]``), and hold is set by ``rg_wdata[10]``
into ``u_reg_port.request_wdata[10]``. The macros' power is 50.8 mW of the 56.0 mW, and the rest grows with the
clock and the SLVT cells. DRC found no marker outside the 20 rules that stock blocks break, on the 59 of 294 windows
that the command draws. The ``[frozen]`` check found no change of ports, pins, pin order or outline.

The own checks passed on the same layout: the DEF comparison with the base revision (641 pins, 8 macros), the view
read-back (largest arc difference 4.36 ps at SS and 2.14 ps at FF, within the bounds), the bound properties over
all 12 bench runs and all 11 planted faults, scan shift through all 8 chains in 1,596 cycles, four-state reset with
13 control outputs known, and the targets (SLVT 24.2%, skew at the port registers within 11 ps of the mean).

Not tried, because no class failed once the flow had repaired it: a region for the micro-TLB, useful skew at the
macros and the replay-queue entries, more sizing or buffering of the long crossings, and any change of the RTL. The
flow's setup margin (10 ps) and hold margin (5 ps) are those of the final revision.

Not run: flat timing with a top, and the models. Paths through the macros, their power and the IR drop rest on the
macros' typical-only view, so those figures are estimates.
