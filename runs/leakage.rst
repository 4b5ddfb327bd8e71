Leakage recovery at 1 GHz
=========================

Release 1.1 closed the 1 GHz revision at +66.4 ps of setup slack at SS (run 1ghz-12). The repair after the clock tree
had taken 14,087 cells to SLVT, worst path first, and gave none back. Each core holds one instance of the block, so
its leakage at the hot corner counts many times over in the chip's budget. The recovery below swaps cells on the
routed database to slower flavours of the same footprint, with the function, pins, outline, macros and every
target of the 1 GHz revision unchanged, and a setup guard of +20 ps at SS in the sign-off.

Leakage figures are the timer's, from a session that has only that corner's Liberty loaded (SLVT, LVT and RVT cells
and the macros), on the flow's own extraction of the routed layout: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
FF at 0.77 V and 0 C. The macros have one typical view, so their 1.03 mW stands in every corner and is an estimate.
``make 1ghz-leakage-report`` writes the tables below, and ``make final-leakage-report`` those of the final
revision. ``LEAKAGE_STAGE`` selects the layout (``6_final`` for that of release 1.1), ``LEAKAGE_WORKLOAD`` a sign-off
run's ``power/instances.tsv`` for the workload power, and ``LEAKAGE_SLACK`` the stage's slack table.

Before the first swap (run leak-0)
----------------------------------

Run leak-0 measured the release 1.1 layout (routed DEF md5 ab18a970) with
``make 1ghz-leakage-report LEAKAGE_STAGE=6_final``. The workload power is that of run 1ghz-12's sign-off, by
instance (``power/instances.tsv``); the sign-off's ``[power]`` table adds 28 mW for the macros' arrays on top, which
gives its 56.0 mW.

=========  =======  ===========  ===========  ===========  ===================
Flavour    Cells    SS (mW)      TT (mW)      FF (mW)      Workload, TT (mW)
=========  =======  ===========  ===========  ===========  ===================
SLVT       14,616   0.783        0.129        0.083        0.776
LVT        45,731   0.617        0.062        0.033        4.437
Macros     8        1.031        1.031        1.031        22.817
Total      60,355   2.431        1.222        1.147        28.031
=========  =======  ===========  ===========  ===========  ===================

The standard cells leaked 1.40 mW at SS, 56% of it in the 24% of cells that are SLVT, and 7.3 times their 0.19 mW
at TT. By unit, at SS: the main TLB 0.61 mW and the walk unit 0.67 mW (each 0.52 mW of macros), logic feeding
several units 0.45 mW, the micro-TLB 0.32 mW, the two lookup ports 0.12 and 0.13 mW, the registers 0.09 mW, and
the maintenance unit and register port 0.01 mW each.

Each cell's slack is the worst setup slack at SS over its signal pins, in the flow's timing (+57.75 ps worst, where
the sign-off read +66.4 ps):

===================  ======  ======
Slack (ps)           SLVT    LVT
===================  ======  ======
40 to 60             34      14
60 to 100            3,398   1,446
100 to 200           9,620   22,879
200 to 500           982     16,753
500 and more         582     4,639
===================  ======  ======

Every SLVT and LVT cell had more than 20 and 40 ps to spare (14,616 SLVT and 45,731 LVT cells), and 14,582 SLVT and
45,717 LVT cells more than 60 ps. Much of that slack is shared, since the cells of one path spend the same margin.

Trial of the RVT cells (run leak-t)
-----------------------------------

RVT cells were new to the block. The stage was run with a limit of 300 swaps a step (535 swaps: SLVT to LVT and
LVT to RVT buffers, inverters, tie cells and AO32 gates), its DEF merged to GDS, and the sign-off command run on it
with every check but the RTL-only ones (``--only`` gatesim, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions). Equivalence, LVS, DRC, slack, power and IR read the RVT cells and passed. Two findings
changed the stage:

- ``electrical`` failed on slew at two clock gates' SE pins (0.338 ns against 0.32 ns), behind a scan-enable buffer
  that the stage had swapped to RVT. In functional mode the flow's timer holds ``scan_en`` at 0 and gives that net
  no slew, so the stage's own check saw nothing. The stage now reads the slew and capacitance limits with
  ``scan_en`` free, and a swapped driver of a net over a limit goes back.
- In the stage's two-corner session the timer warned (STA-1122) that the kit's fast RVT view of XOR2, XNOR2 and
  HAxp5 has other timing arcs than its slow view, and passed those arcs by at FF. Those cells stay LVT, so that no
  hold path goes untimed.

The flow's timing at SS and FF reads the RVT Liberty through ``ASAP7_USE_VT``, the views are written and read back
from the recovered database (run leak-1: 5.59 ps at SS and 2.73 ps at FF, leakage within 0.2%), and the equivalence
check proved the recovered netlist of run leak-1 equal to the RTL (``make 1ghz-equivalence CHECK_STAGE=6_vt``:
EQUIVALENT, 72,515 candidate instances).

The stage
---------

``make 1ghz-vt-recovery`` runs ``flow/vt_recovery.tcl`` on the 1.1 routed database, after 6_final, which stays as
the router left it:

- Candidates are the logic cells. Clock-tree buffers and every cell that drives a clock net, the clock gates and the
  twelve synchronizer flops keep their flavour. Taps, fill and decaps have no Liberty leakage and are not touched.
- Step one takes SLVT cells to LVT, step two LVT cells to RVT, each in order of slack, largest first, in chunks of
  1,000. After each chunk the design is timed again. While the worst setup slack is below the target, the chunk's
  cells that lie on the 200 worst failing paths, load a net of those paths, or load a clock-tree net above their
  launch or capture flop go back to a retry list. A flop's clock pin loads its leaf net, so a swapped flop can slow
  its neighbours' clock.
- The retry list is then tried one cell at a time, largest slack first, each swap kept only if setup stays at the
  target.
- Slew and capacitance limits are then read with ``scan_en`` free, and hold at FF in both modes is judged. A swapped
  driver of a net over a limit, or a swapped cell on a failing hold path, goes back to its first flavour.
- The stage ends when every candidate has been tried at both steps. Slack only falls as cells are swapped, so a cell
  refused once would be refused again.

``scripts/check_vt_swap.py`` then holds the DEF after the stage to the DEF before it: every line outside the
components is the same, every component keeps its place and orientation, and each changed master is another flavour
of the same cell with the same LEF size, site, pins and obstructions. ``make vt-swap-check-bad-input`` shows it
rejecting an inverter swapped to the next drive strength.

Run leak-1: recovery to +20 ps
------------------------------

With a target of +20.00 ps in the flow's timing the stage swapped 49,977 of 58,903 candidates (SLVT to LVT 8,139,
SLVT to RVT 5,774, LVT to RVT 36,064), in 16.5 minutes at 4 threads. Its timing ended at +20.00 ps setup and
+9.85 ps hold. The sign-off command (run leak-1) passed 25 checks, with leakage at TT down from 1.26 to 1.08 mW and
power from 56.0 to 55.7 mW, but it read +18.4 ps of setup at SS, from ``u_port1.p0_va[22]`` to
``u_port1.p1_result[22]``, below the guard. The flow's extraction read that endpoint 1.6 ps better than the sign-off,
where it had read the worst endpoint of run 1ghz-12 8.6 ps worse. Its single-threaded timing audit of the functional
mode then ran past its hour (588 of 616 ports done) and took ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` with it.

Fix: the stage stops at +25 ps in its own timing, 5 ps above the guard for the difference between the two
extractions, and the 1 GHz configuration sets ``patience = 2``.

Run leak-2: recovery to +25 ps
------------------------------

At commit f1d02c0 the stage swapped 49,625 of 58,903 candidates in 21 minutes at 4 threads, beside other runs:
SLVT to LVT 8,086, SLVT to RVT 5,708, LVT to RVT 35,831. Its timing ended at +25.00 ps setup at SS and +10.64 ps hold
at FF. The DEF check passed on 49,625 same-footprint swaps among 137,054 instances, with everything outside the
components unchanged. Of the 72,699 tries (a cell taken from SLVT to RVT counts twice), 17,364 cells were refused
at their last try. With the 1,444 cells kept by rule, these are the cells left faster than RVT:

==============================================================  ======
Reason                                                          Cells
==============================================================  ======
Swap would take setup at SS below +25 ps (tried one at a time)  13,503
No usable RVT twin (XOR2 2,722, XNOR2 1,137; see leak-t)        3,859
Driver of a net over a slew limit with ``scan_en`` free         2
Clock tree and clock gates, by rule                             1,432
Synchronizer flops, by rule                                     12
Left faster than RVT (822 SLVT, 17,986 LVT)                     18,808
==============================================================  ======

No swap was refused for hold. The 13,503 refused for setup are the cells of the paths that now lie between +25 and
+40 ps (820 SLVT and 13,958 LVT cells there). The XOR2 and XNOR2 cells would have passed the setup target in part,
and are the recovery left by the kit's fast RVT view.

Leakage after the stage, in the same sessions as run leak-0:

=========  =======  ===========  ===========  ===========
Flavour    Cells    SS (mW)      TT (mW)      FF (mW)
=========  =======  ===========  ===========  ===========
SLVT       822      0.088        0.014        0.009
LVT        17,986   0.258        0.026        0.014
RVT        41,539   0.069        0.005        0.003
Macros     8        1.031        1.031        1.031
Total      60,355   1.445        1.076        1.057
=========  =======  ===========  ===========  ===========

The standard cells' leakage at SS fell from 1.400 to 0.414 mW (70%), at TT from 0.191 to 0.045 mW and at FF from
0.116 to 0.026 mW. By unit at SS, the main TLB's logic went from 0.10 to 0.03 mW, the walk unit's from 0.15 to
0.04 mW, logic feeding several units from 0.45 to 0.11 mW, the micro-TLB from 0.32 to 0.11 mW, the lookup ports from
0.12 and 0.13 to 0.04 and 0.05 mW, and the registers from 0.09 to 0.02 mW.

Slack after the stage, by cell (flow's timing):

===================  ======  ======  ======
Slack (ps)           SLVT    LVT     RVT
===================  ======  ======  ======
20 to 40             820     13,958  10,785
40 to 60             0       1,204   5,219
60 to 100            0       1,238   5,693
100 to 200           0       653     7,833
200 to 500           0       693     8,155
500 and more         2       240     3,854
===================  ======  ======  ======

The LVT cells above 40 ps are the XOR2 and XNOR2 cells and the clock tree. The final revision's layout (release
1.0, unchanged) leaks 1.789, 1.112 and 1.076 mW at SS, TT and FF, 0.758 mW of it in its standard cells at SS.

The own checks passed on the leak-2 layout (``make 1ghz-signoff-checks``, with ``make 1ghz-scan-sim 1ghz-xsim
1ghz-check-targets`` run again at commit 387d9e2, whose fix is below): the DEF comparison with the base revision,
the views' read-back (5.84 ps at SS and 2.72 ps at FF, leakage within 0.2% at both corners), the bench with the bound
properties and the 11 planted faults, scan shift through all eight chains (1,596 cycles), the four-state reset (13
control outputs known), the targets (SLVT 1.4%, LVT 29.8%, RVT 68.8% of 60,347 cells; port registers within 10 ps of
the mean arrival) and the swap check.

The first run of those checks failed in the scan shift: ``scripts/checks.mk`` expanded its prerequisites before the
Makefile added the recovered stage to its list of layout stages, so the netlist of 6_final was written and that of
6_vt looked for. Commit 387d9e2 names the stage in the list from the start.
