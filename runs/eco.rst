Spare cells and a metal-only change at 1 GHz
============================================

Release 1.2 is the 1 GHz part with its leakage recovered, at +22.9 ps of setup at SS. Its layout had no spare
cells. We added spare clusters to its base layers in a stage of their own and signed that database off, and then
made a change of the specification on it in metal only: a change of MEMCTL.wcumissforce flushes the micro-TLB, and
ID.revision reads 0x0101 (interface specification, Revision 0x0101). The plan of the spares is in doc/plan.rst
(Spare cells).

Slacks below are the flow's own, with its extraction, at SS in the functional mode for setup and with ``scan_en``
left free for hold, unless a sign-off run is named. The flow reads setup about 1.5 ps below the sign-off on these
databases (run spares-signoff-2).

Spare cells (runs spares-1 to spares-5)
---------------------------------------

Stage 7_spares reads the recovered database (6_vt, DEF md5 81522ced), places 36 clusters of 16 cells in free
sites, routes only the nets that it made or joined, and writes a database of its own. The runs differed in how the
spare flops are clocked and in the setup repair after routing.

=========  ===============================================================  ================  ========  ==========
Run        Change                                                           Setup             Swaps     Leakage SS
=========  ===============================================================  ================  ========  ==========
6_vt       release 1.2, before the stage                                    +25.00            n/a       1.445 mW
spares-1   flops on the leaf of the nearest register, wires rerouted        +11.02            none      n/a
spares-2   the same, leaf wires kept                                        +11.89            none      n/a
spares-3   one flop a leaf, next to one of its sinks; every cell of 300     +21.90, then      1,939     n/a
           paths a round to a faster flavour                                +25.00
spares-4   the same repair, 20 paths a round                                +25.00            1,526     1.534 mW
spares-5   the slowest cell of each failing path, RVT before LVT            +25.01            211       1.454 mW
=========  ===============================================================  ================  ========  ==========

Runs spares-1 and spares-2 had three spare flops on leaf 39 of the core clock, which took its net from 12.9 to
20.4 fF and its sinks' clock 11.6 ps later, on the launch side of the worst path::

    12.85   28.12   35.31  366.84 ^ clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_L)       6_vt
    20.44   40.88   40.17  377.76 ^ clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_L)       spares-1

A timer trial showed that a tied clock pin would not do either: ``check_setup``, which the sign-off's constraint
check reads, lists the spare flops as 36 unclocked register pins. From spares-3 on, each flop goes next to a sink of a leaf that feeds no
other spare. The stage then lost 3.1 ps, and a repair swaps cells of the failing paths to a faster flavour of the
same footprint. Run spares-4's repair swapped 1,288 cells from LVT to SLVT and gave back 88 uW of the recovery at
SS, so run spares-5 swaps only the slowest cell of each path below +25 ps a round, RVT to LVT first.

Run spares-5 is the base-layer database (DEF md5 b2ad1781). Its sign-off (run spares-signoff-2, ``make
1ghz-spares-signoff-run``, 6 threads) is recorded below, and ``make 1ghz-spare-check`` passes on it with every
spare unused. Leakage from ``make 1ghz-leakage-report LEAKAGE_STAGE=7_spares`` (timer, one corner a session; the
macros' typical 1.031 mW in every corner):

===========  =============  =============  ==========
Corner       Release 1.2    Spare cells    Added
===========  =============  =============  ==========
SS           1.4450 mW      1.4543 mW      +9.3 uW
TT           1.0760 mW      1.0771 mW      +1.1 uW
FF           1.0573 mW      1.0579 mW      +0.6 uW
===========  =============  =============  ==========

The cells went from 822 SLVT, 17,986 LVT and 41,539 RVT to 845, 18,727 and 41,351: the 576 spares (540 LVT logic
cells and 36 tie cells) and the 211 swaps. Their leakage at SS splits into 7.9 uW more LVT and 1.6 uW more SLVT, less
0.3 uW of RVT.

After the change, ``make eco-leakage-report LEAKAGE_STAGE=8_eco`` (commit fc59a24, on the rebuilt database of
run eco-16) gives 1.4541, 1.0771 and 1.0579 mW at SS, TT and FF, with the same cell counts by flavour (60,931 with
the macros), 0.2 uW less at SS than the spare-cell database; the cause of that difference was not looked into.

The metal-only change (runs eco-1 to eco-16)
--------------------------------------------

Stage 8_eco (``make eco-gds``) reads the spare-cell database, rewires spares and existing nets, and routes only
what changed. The netlist edit is flow/eco_flush.tcl, which finds the registers by name and the nets from their
pins, and scripts/eco_decodes.py, which finds the two address decodes that the revision bit reads by their
function over the eight address registers.

The micro-TLB's 20 valid flops sit in the west strip of the micro-TLB, and their D pins have +25 to +27 ps of
setup. Any gate in front of D misses the guard. The runs show how we got round that:

========  ====================================================================================  ===========
Run       Change                                                                                Setup
========  ====================================================================================  ===========
eco-1     inputs of the valid bits' D cones held through AND and OR gates, by a kill decoded    -376.56
          from the register write (XOR of the wcumissforce flop's D and QN)
eco-2     the kill registered in a spare flop, the flush one edge later (specification          -24.28
          changed to edge W + 1); held inputs with at least 80 ps of slack
eco-3/4   valid bits cleared through their scan mux: SE from scan_en or flush, SI ANDed with    -6.91
          scan_en or keep, the AND gates next to the valid flops
eco-5     the AND gates next to the driver of each SI net                                       +11.29
eco-6     critical SI drivers choose their spare first                                          +23.30
eco-7     the same on the spare-cell database of run spares-5                                   +19.56
eco-8     each AND gate next to the SI net's other pins                                         +20.02
eco-9/10  an SI net whose driver has under 40 ps is tapped through an inverter on it, by a      +22.49
          NOR with block (scan_en nor keep)
eco-11    the same with a 80 ps margin                                                          +22.14
eco-12    eco-10 again: the same database (DEF md5 9a8d8b9f)                                    +22.49
eco-13    the flush register held at 0 in scan mode from the nearest buffered ``scan_mode``     +16.12
eco-14    the same from ``scan_en`` (the wcumissforce flop's SE net)                            +17.98
eco-15    eco-14, and lengthened nets on paths under +25 ps routed again, three rounds          +15.07
eco-16    eco-14 with the touched nets' wires kept, and only their new pins joined              +22.94
========  ====================================================================================  ===========

Run eco-1's kill leaves the wcumissforce flop's D cone at 1,025 ps, so a held input 100 ps ahead of a valid bit's D
cannot meet it. Registering the kill (eco-2) fixes its arrival, but the 41 held inputs took spares up to 33 um
away, and one such spare cost 118 ps on a path with 94 ps. The scan mux leaves the D paths alone, except
that with SE no longer constant the timer takes the larger of the D pin's setup arcs (22.9 ps against 16.5 ps). The
SI nets of most valid flops also carry function, so each tap is a stub on a live net. Run eco-12's database failed
the sign-off's slew limit on the ``scan_mode`` port net, which the change had stretched over 219 um (0.40 ns at SS).
Runs eco-13 to eco-15 show the router's reach: with the wires of the 78 touched nets destroyed, run eco-14 also
moved 69 untouched nets by more than 0.3 fF, up to +2.7 fF on a BUFx3 net of port 1's result path, and rerouting the
moved nets again made it worse. Run eco-16 keeps the touched nets' wires, as the spare-cell stage does with the
clock leaves, and the router joins the new pins and clears the shorts in six passes with no violation left.

The design review of the change (doc/design_review.rst, Review of revision 0x0101 and the spare cells) found the
scan capture fault that eco-13 and eco-14 fix, and the spare stage's over-repair that spares-5 fixes.

Run eco-16 is the changed revision (DEF md5 6c1cdc98). It uses 30 spares and leaves 510, with 36 tie cells:

=========  ======  ====  ======================================================================
Kind       Placed  Used  Use
=========  ======  ====  ======================================================================
XOR2x1     36      1     keep_next: D of the wcumissforce flop against its QN
NOR2x1     36      4     the flush register's D gated by scan_en, two SI taps, the ID decode
DFFHQNx1   36      1     the flush register, clocked from leaf 57 of the core clock
BUFx4      36      1     the keep trunk to the micro-TLB, 178 um
INVx2      72      1     flush, from keep, for the SE select
OR2x2      36      2     SE select (scan_en or flush), SI pass (scan_en or keep)
AOI21x1    36      2     an SI tap through an inverter, the block net (scan_en nor keep)
AND2x2     72      6     SI gates
OA21x2     72      8     SI gates
AO21x1     36      4     SI gates, and read data bit 16's next state with the revision bit
=========  ======  ====  ======================================================================

The flush register is on no scan chain and has no reset. The scan shift and the four-state reset checks run on
this netlist, but a scan pattern cannot load or observe it, so a stuck-at fault on it, on the keep trunk or on the
SE select of the valid flops is not covered by scan test. The capture cycle after a shift always finds it at 0.

Slack of the 78 nets that the change touched, from ``make eco-eco-path-report`` (flow's extraction, each corner's
Liberty alone, functional mode; hold with ``scan_en`` held and left free):

=======  ==========  ==========  ==============
Corner   Setup       Hold        Hold, scan
=======  ==========  ==========  ==============
SS       +31.25 ps   +80.97 ps   +80.97 ps
TT       +301.82 ps  +50.95 ps   +50.95 ps
FF       +451.14 ps  +35.75 ps   +35.75 ps
=======  ==========  ==========  ==============

The longest touched nets are the keep trunk (178 um) and the scan_en nets that lost the valid flops' SE pins (up to
134 um). runs/eco-paths.tsv gives each net's wire length and slacks, as the make target wrote them.

Cells by their worst setup slack at SS, from the leakage reports with each stage's slack (the same bins as in
runs/leakage.rst):

===========  =========================  =========================  =========================
Slack (ps)   6_vt (release 1.2)         7_spares (spares-5)        8_eco (eco-16)
             SLVT / LVT / RVT           SLVT / LVT / RVT           SLVT / LVT / RVT
===========  =========================  =========================  =========================
below 20     0 / 0 / 0                  0 / 0 / 0                  0 / 0 / 0
20 to 40     820 / 13,958 / 10,785      839 / 13,778 / 10,282      839 / 13,798 / 10,319
40 to 60     0 / 1,204 / 5,219          4 / 1,515 / 5,387          4 / 1,498 / 5,364
60 to 100    0 / 1,238 / 5,693          0 / 1,264 / 5,743          0 / 1,262 / 5,753
100 to 200   0 / 653 / 7,833            0 / 673 / 7,932            0 / 668 / 7,914
200 to 500   0 / 693 / 8,155            0 / 681 / 8,149            0 / 689 / 8,144
500 and up   2 / 240 / 3,854            2 / 816 / 3,858            2 / 812 / 3,857
===========  =========================  =========================  =========================

No cell fell below +20 ps in the flow's timing at either stage. The spares join the 500-and-up bin, where their
tied inputs leave them.

The second metal-only change (runs fix-1 to fix-7)
--------------------------------------------------

Three faults of revision 0x0101 were mended after its sign-off, in eco/reset_sweep.patch (doc/design_review.rst, E9
to E12):

- The register port qualified an access with the raw core reset, which its synchronizer asserts asynchronously.
  The qualifier is the load enable of ``core_ack``, ``access_pending``, ``core_rdata`` and, through the low-half
  write, ``stage_data`` and its clock gate, and none of those is reset, so a reset asserted just before the
  completing edge could leave them split between their old and new values. The term goes, because ``init_busy``
  blocks the access from the next cycle.
- The flush register takes the core reset through wcumissforce's next state, so the reset now clears it too.
- A walk-cache sweep matched any way with bad parity and invalidated it unlogged, whatever its VMID. That term goes.

``scripts/check_reset_reach.py`` holds a netlist to the rule that the core reset reaches the data or enable pin of a
register only where it clears that register (``make reset-reach``). On the base revision's synthesized netlist it
fails on the 67 registers and the clock gate of the access qualifier (``make reset-reach-bad-input``), and on
revision 0x0101's layout before this change also on the flush register::

    FAIL u_reg_port.core_ack$_DFFE_PP_: the core reset reaches D, which it does not clear
    FAIL u_regs.u_stage_gate.u_icg: the core reset reaches ENA and does not hold the gate open
    1092 register and clock-gate pins reached by the core reset from _009339_: 1015 registers cleared by it, 9 clock gates held open, 68 not

Stage 9_fix (``make eco-gds``, flow/eco_fixes.tcl) reads the database of run eco-16 and rewires it; the points come
from scripts/eco_fix_points.py, which finds them by function on that database's netlist. The parity pins of the two
sweep matches were tied off in every run (way 0's OAI21 to 1 through a spare inverter on a tie net, way 1's AO21 to
the nearest tie net), and the flush register's D takes the reset through a spare OR beside ``scan_en``. The runs
differ in the access qualifier:

=======  =========================================================================================  ===========
Run      Access qualifier                                                                           Setup
=======  =========================================================================================  ===========
fix-1    the reset pin of the qualifier's OR3 tied to 0                                             +22.94
fix-2    a copy of the inverse qualifier from its three terms, two spare ORs beside the split       +5.69
fix-3    the same, each OR next to the drivers of its terms                                         +20.32
fix-4    the terms read through the inverters on them, NAND of the inverses                         +19.92
fix-5    fix-4 with ``init_busy`` read from its buffered net at the split                           +19.95
fix-6    fix-1, and the reset joined again through a spare OR in front of the register-file decode  +22.94
fix-7    fix-6, with the reset joined again for every register that loses it                        +22.94
=======  =========================================================================================  ===========

Run fix-1 met timing, but its layout failed the reset check on 37 registers that the reset does clear in the RTL:
``errmem[40]``, ``[42]`` and ``[44]``, ``g_regime[3].value[31:0]`` and ``memctl_entries[2]`` and ``[3]``. Synthesis
had built their reset from the qualifier being low in reset, for example ``memctl_entries[2]``'s D as
AO32(not written, reset released, Q; staged data, written), with no reset on the write term. Tied off at the source,
the reset would no longer win over a write in the edge where it asserts, so the netlist would differ from the RTL.
Runs fix-2 to fix-5 kept the qualifier for those registers and built a reset-free copy for the 67 others, but every
copy took timing from the register port's critical paths, whose terms have +27 to +31 ps: 40 um more wire on the
BUFx2 after ``access_pending`` (fix-2), 12 um (fix-3), 0.4 fF of coupling on an INVx1 net of the diagnostic read-out
from the copy's wire west of the split (fix-4), or 11 um on the INVx3 of ``init_busy`` (fix-5). Run fix-6 turns it
round: the qualifier loses the reset for all its loads, and the one net of its fanout that leads only to the 37
registers (the inverse qualifier at pin C of the decode's OR4) takes it with the reset joined again by a spare OR
next to that gate, from a net of the reset's buffer tree beside it. The finder checks that this gives the net as it
was for every value of the qualifier's terms, in reset and out of it.

The sign-off of run fix-6 (run eco-signoff-3) failed equiv on one register::

    FAIL  equiv        5 of 6 items passed, 804 s
            fail registers: 1 of 9462 registers' next states differ from the synthesised netlist: u_regs.regime_drain

``regime_drain``'s D is AND2(qualifier, regime write), so its reset came through the qualifier alone. With the
reset tied off there, the reset no longer reaches it, and both the finder, which counted only registers that the
reset still reached and no longer cleared, and the reset check, which looks only at what the reset reaches, missed
it. Run fix-7's finder counts every register that the reset clears as laid out and no longer clears with the tie:
38, reached through two pins of the inverse qualifier, the decode's OR4 and the inverter in front of
``regime_drain``'s AND, which the same spare OR now drives. ``signoff run signoff/dtlb-1ghz-eco.toml --only equiv``
then passed (6 of 6 items). A register that loses its reset is therefore found by equivalence, not by the reset
check.

Run fix-7 is the changed revision (DEF md5 e8a95f65). It changes 8 cells, 3 of them spares (507 left besides the 36
tie cells), and 13 nets:

==================  =========  =======================================================================
Cell                Master     Use
==================  =========  =======================================================================
remap19534          OR3x2      B tied to 0: the core reset out of the access qualifier
spare_31_11_OR2x2   OR2x2      the inverse qualifier with the core reset joined again
_055495_            OR4x2      C on that net, for the register-file decode
rebuffer15913       INVx1      A on that net, for ``regime_drain``
_072555_            OAI21x1    B tied to 1: parity out of walk-cache way 0's sweep match
spare_26_13_INVx2   INVx2      the tie-high of way 0, from a spare tie net
_072781_            AO21x1     B tied to 0: parity out of walk-cache way 1's sweep match
spare_34_11_OR2x2   OR2x2      ``scan_en`` or the core reset, into the flush register's NOR
==================  =========  =======================================================================

The router joined the new pins in the incremental route with no violation left. The flow's worst setup slack at SS
stayed at +22.94 ps and hold at +10.64 ps. Over the 88 nets that the two changes touched, ``make eco-eco-path-report``
gives setup of at least +30.99 ps at SS (way 1's parity net), +250.03 ps at TT and +365.25 ps at FF, and hold of at
least +80.97, +50.95 and +35.75 ps, the same with ``scan_en`` free; runs/eco-paths.tsv now holds that table. The
reset check passes on this layout (``make eco-reset-reach-layout``)
and on the changed RTL synthesized again (``make eco-reset-reach``, 1,024 pins and 1,015 registers)::

    1025 register and clock-gate pins reached by the core reset from _009339_: 1016 registers cleared by it, 9 clock gates held open, 0 not
    PASS

The scan chains were not touched by either change. The last flop of each chain of this layout, traced back from
each ``scan_out`` pin through its port buffers, is the one that the stitch recorded, and none is a synchronizer
stage:

=====  ============  ===================================================
Chain  Clock         Last flop
=====  ============  ===================================================
0      clk           ``u_port1.rs_pa[1]``
1      clk           ``u_port1.rs_pa[21]``
2      clk           ``u_port0.rs_tag[4]``
3      clk           ``u_mtlb.fill_entry_held[105]``
4      clk           ``u_walk_unit.u_maf.g_entry[1].walk_q[32]``
5      clk           ``u_regs.g_regime[2].value[30]``
6      clk           ``u_walk_unit.u_walk_cache.result_next[33]``
7      reg_clk       ``u_reg_port.request_wdata[0]``
=====  ============  ===================================================

The stitch's rule against a synchronizer at a chain's end, and the floorplan check's test of it, had matched the
substring ``u_sync``, which neither ``u_reg_port.u_ack_sync`` nor ``u_reg_port.u_req_sync`` holds. Both now match
the reset and handshake synchronizers, the check rejects a chain record that ends on ``u_ack_sync.stage1``
(``make check-bad-input``, accepted before), and every routed DEF of the base, final and 1 GHz revisions and of the
spare-cell database came out byte-identical after the change (run fix-rebuild).

Equivalence
-----------

The sign-off's equiv check proves the netlist of the changed revision's routed DEF against its RTL synthesized
again (``files.synth``), and its rtl check holds the same netlist to the RTL. The project's own equivalence job
on the routed netlist (``make eco-equivalence CHECK_STAGE=8_eco``, run eco-eq-1 on run eco-6's database) ended
INCONCLUSIVE after 15.7 minutes: no relation between the registers was found and the report asks for the reset.
That job is meant for placed netlists, on which CI runs it, and it stays open for a routed one.

Sign-off
--------

Run spares-signoff-1 (spare-cell database of run spares-4) was stopped after 18 checks: its ``[frozen]`` table
listed fill as an exception, which the check refuses because it never counts fill as a moved cell. Run
spares-signoff-2 (``make 1ghz-spares-signoff-run``, 6 threads, 1 h 31 min) signed off run spares-5's database with
ports, pins, pin order, outline and placement frozen against release 1.2. Every check passed except record, which
had no row yet for the new configuration. Run record-spares (commit c9a9e97, ``signoff run
signoff/dtlb-1ghz-spares.toml --record -j 7``, 1 h 40 min) signed the same database off again on a build made afresh
later from a clean build folder, whose five routed DEFs were byte-identical to those of runs freeze-2, 1ghz-12, leak-2, spares-5
and eco-16: SIGNOFF PASS, 29 checks passed, the record check not applicable while it writes, and the 18 rows
``dtlb-1ghz-spares`` of ``runs/signoff.csv`` written. Its figures equal those of spares-signoff-2 to the last digit
given here. Revision 0x0101's column is that of run record-eco (below):

==============================  ==================  ==================  ==================
Figure                          Release 1.2         Spare cells         Revision 0x0101
==============================  ==================  ==================  ==================
Setup at SS, functional         +22.9 ps            +26.5 ps            +26.6 ps
Setup at TT and FF              +162.1, +218.8 ps   +163.8, +217.9 ps   +163.4, +219.0 ps
Hold at FF, both modes          +9.9 ps             +9.9 ps             +9.9 ps
Hold at SS and TT               +30.5, +16.7 ps     +30.5, +16.7 ps     +30.5, +16.7 ps
Shift setup at SS               +710.2 ps           +710.4 ps           +710.4 ps
Cells placed                    60,347              60,923              60,923
Utilization                     59.6%               59.8%               59.8%
Cells added, resized, moved     n/a                 576, 211, 0         0 (base layers)
Static IR drop, VDD             1.53%               1.53% (10.7 mV)     1.53% (10.7 mV)
Power, workload run, TT         55.69 mW            55.75 mW            55.75 mW
Leakage at TT (sign-off)        1.08 mW             1.082 mW            1.082 mW
Nets rerouted (sign-off)        n/a                 132                 121
Clock skew, port skew at SS     25.6, 10.3 ps       186.7, 11.0 ps      187.4, 11.9 ps
==============================  ==================  ==================  ==================

The clock skew that the sign-off reports rose from 25.6 to 186.7 ps with the spare cells, and it comes from the spare
flops alone. The sign-off's arrivals at SS (``timing/func/SS/sta.tsv`` of run record-spares) put 10 of the 36 spare
flops 91 to 176 ps ahead of the clock's mean arrival of 344 ps: spare_14_0 at 168 ps, spare_20_0 at 172, spare_8_0,
spare_21_0, spare_5_0 and spare_4_0 at 201 to 219, and spare_24_0, spare_30_0, spare_27_0 and spare_23_0 at 250 to
253. The stage joins a spare flop to a net that the tree builder named as a leaf (``clknet_leaf_*``), but some of
those nets drive clock gates and other leaf buffers: spare_14_0's net, ``clknet_leaf_0_clk``, feeds four leaf buffers
and the clock gates of micro-TLB entries 6, 8, 10, 11 and 19, and the spare flop is its only register. The other 26
arrive within 11 ps of the mean, the register ports' skew stayed at 11 ps, and an unused spare launches and captures
nothing, so no limit moved. The flop that the change uses, spare_34_0, is one of the 26 (344 ps at SS). A later change
that takes one of the ten must time it with its early clock; the review lists this as E8.

The sign-off reads setup 1.5 ps above the flow on the spare-cell database and 3.7 ps above it on the changed
revision. The flow's worst path there (+22.9 ps) runs from port 0's VA register to its result register; the
sign-off's worst path at SS starts at the main TLB's M2 stage (``u_mtlb.m2_kind[0]``).

Run record-eco (commit c9a9e97, ``signoff run signoff/dtlb-1ghz-eco.toml --record -j 7``, beside record-spares) signed
off the rebuilt layout of run eco-16 with ``base_layers`` frozen against the spare-cell database. 26 checks passed,
frozen, lvs, slack, power, ir, drc, bench, coverage, mutants and rtl among them, and size, equiv and gatesim failed,
each with ``files.synth: there is no file build/eco/synth/dtlb.v``: ``make eco-gds`` had never synthesized the changed
RTL, and the earlier build had that netlist from a synthesis run outside that goal. It wrote 17 of the 18 record rows.
Commit fc59a24 makes the layout goal synthesize it (46,264 cells), and run record-eco-2 (``--record --only
size,equiv,gatesim``, 8 threads) passed those three on the same layout and wrote the row ``synth_cells``. Every check
has therefore passed on this layout, but over two runs. The layout after the second change gave SIGNOFF PASS in one
run (eco-signoff-4, below).

Run eco-signoff-2 (``make eco-signoff-run``, 6 threads) signed off run eco-16's layout with ``base_layers`` frozen
against the spare-cell database. It passed its first 16 checks (frozen, lvs, electrical, slack and equiv among them)
before it was stopped to run the record, and its own checks ran on to the end (24 min 35 s, all passed): the DEF
comparison with the base revision, the read-back of every view (slow model within 5.83 ps of the netlist, fast within
2.72 ps, leakage 1.4541 against 1.4562 mW at SS and 1.0579 against 1.0578 mW at FF), the bound properties over the
twelve bench runs, the 11 planted faults rejected, the spare check, scan shift through all eight chains over 1,596
cycles, the four-state reset, and the targets (SLVT 1.4% of 60,923 cells, LVT 30.7%, RVT 67.9%; port skew 22 ps at
SS). Run eco-signoff-1, on run eco-12's layout, had failed electrical on the stretched ``scan_mode`` net.

The changed revision's bench, coverage and mutants ran in run eco-rtl-2 (``--only lock,design,bench,coverage,mutants``,
4 threads): all passed, the seven new tests in two of the twelve bench runs, and the mutants with the survivors of
the final revision. Run eco-rtl-1 had failed design, with 14 bench runs against the limit of 12.

Run eco-signoff-4 (commit 7c15926, ``make eco-signoff-run SIGNOFF_THREADS=8``, 18 min for the sign-off and 5 min for
the own checks) signed off run fix-7's layout, the changed revision with both metal-only changes, in one run: SIGNOFF
PASS, 30 checks passed, record among them (every figure within 2% of the rows of run record-eco), and antenna,
rebuilt, levels and faults not applicable. ``base_layers`` stayed frozen against the spare-cell database, with 0
cells added, moved or resized and 131 nets rerouted. Its own checks all passed: the DEF comparison, the views' read
back (slow view's leakage 1.4541 mW), the bound properties over the twelve bench runs and the 11 planted faults, the
spare check, scan shift through the eight chains over 1,596 cycles, the four-state reset, the targets, and both reset
checks.

==============================  ==================  ==================
Figure                          Run record-eco      Run eco-signoff-4
==============================  ==================  ==================
Setup at SS, functional         +26.6 ps            +26.6 ps
Setup at TT and FF              +163.4, +219.0 ps   +161.9, +219.0 ps
Hold at FF, both modes          +9.9 ps             +9.9 ps
Shift setup at SS               +710.4 ps           +710.5 ps
Static IR drop, VDD             1.53% (10.7 mV)     1.53% (10.7 mV)
Power, workload run, TT         55.75 mW            55.75 mW
Coverage, lines and branches    99.7%, 97.1%        99.7%, 97.3%
Mutants, all and control        28 of 30, 15 of 20  28 of 30, 16 of 20
Clock skew, port skew at SS     187.4, 11.9 ps      187.4, 11.9 ps
Nets rerouted                   121                 131
Leakage at SS, TT, FF (timer)   1.4541, 1.0771,     1.4541, 1.0771,
                                1.0579 mW           1.0579 mW
==============================  ==================  ==================

The worst path at SS now runs from the walker's ``exe_index[0]`` to an address pin of walk-cache way 1's tag macro,
through the macro's typical-only view, so it is an estimate. The leakage is that of ``make eco-leakage-report`` on
the same build (stage 9_fix).
