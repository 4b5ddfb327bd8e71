Runs
====

Each row is one run of the flow at the commit named. Runs marked "before 6efe693" ran on working copies of the flow
scripts that 6efe693 committed. Slacks are in picoseconds at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the clock uncertainty. Before the clock
tree the clocks are ideal, so hold figures there are not meaningful. Cells and cell area are those of synthesis
(Liberty areas, without the macros' 7,063 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - synth-16
     - 3f796b1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,099
     - n/a
     - n/a
   * - place-1
     - 3f796b1 (20 entries)
     - detailed placement
     - -89.1
     - -4,376
     - n/a
     - n/a
     - n/a
     - 41,150
     - 6,115
     - 56.0%
   * - place-2
     - 81719c5
     - detailed placement
     - +3.1
     - 0
     - n/a
     - n/a
     - n/a
     - 42,061
     - 6,207
     - 56.3%
   * - route-D
     - before 6efe693
     - global route
     - +15.6
     - n/a
     - +10.0
     - 1,102
     - n/a
     - n/a
     - n/a
     - 60%
   * - route-G
     - before 6efe693
     - routed, ECO, final
     - +31.5
     - 0
     - +8.2
     - 154
     - 0
     - n/a
     - n/a
     - 60%
   * - route-H
     - 6efe693
     - routed, ECO, final, views
     - +90.3
     - 0
     - +8.7
     - 142
     - 0
     - n/a
     - n/a
     - 60%
   * - freeze-1
     - 24bd3c2, earlier chain order
     - routed, ECO, final, views, sign-off
     - +98.1
     - 0
     - +9.1
     - 161
     - 0
     - 41,943 (57,770 routed)
     - 6,206
     - 58.2%
   * - freeze-2
     - 24bd3c2
     - routed, ECO, final, views, sign-off
     - +86.3
     - 0
     - +10.0
     - 109
     - 0
     - 41,943 (50,698 routed)
     - 6,206
     - 56.1%
   * - final-1
     - a92b128
     - routed, ECO, final, views, sign-off (final revision)
     - +112.0
     - 0
     - +10.0
     - 232
     - 0
     - 45,992 (56,385 routed)
     - 6,709
     - 58.7%
   * - final-2
     - 668138a
     - sign-off of the final-1 layout with the twelve-run bench
     - +112.0
     - 0
     - +10.0
     - 232
     - 0
     - 45,992 (56,385 routed)
     - 6,709
     - 58.7%
   * - final-3
     - c370c60
     - sign-off of the final-1 layout with two more tests
     - +112.0
     - 0
     - +10.0
     - 232
     - 0
     - 45,992 (56,385 routed)
     - 6,709
     - 58.7%
   * - layout-1
     - before 23d6be5
     - detailed placement failed (DPL-0033, taps under a partial blockage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - layout-2
     - before 23d6be5
     - global route, soft blockages over two strap columns (final revision)
     - +55.6
     - 0
     - n/a
     - 19
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - layout-3
     - before 23d6be5
     - global route, two boxes at 35% density
     - +49.5
     - 0
     - n/a
     - 6
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - layout-4
     - before 23d6be5
     - global route, four boxes at 35% between the tap columns
     - +55.4
     - 0
     - n/a
     - 12
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - layout-5
     - before 23d6be5
     - global route, west box as tall as the band
     - +50.5
     - 0
     - n/a
     - 4
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - layout-6
     - before 23d6be5
     - global route, a fourth box above way 2
     - +65.6
     - 0
     - n/a
     - 0
     - n/a
     - 45,992
     - 6,709
     - n/a
   * - final-4
     - 23d6be5
     - routed, ECO, final, views, sign-off (final revision, own global-route settings)
     - +73.7
     - 0
     - +6.9
     - 0
     - 0
     - 46,633 (56,782 routed)
     - 6,757
     - 58.5%
   * - release-1 (base)
     - 61e9ece
     - clean clone, routed, views, sign-off
     - +86.3
     - 0
     - +10.0
     - 109
     - 0
     - 41,943 (50,698 routed)
     - 6,206
     - 56.1%
   * - release-1 (final)
     - 61e9ece
     - clean clone, routed, views, sign-off and --release
     - +73.7
     - 0
     - +6.9
     - 0
     - 0
     - 46,633 (56,782 routed)
     - 6,757
     - 58.5%
   * - 1ghz-1
     - ac497e9
     - global route, the final revision's settings at 1,000 ps
     - +32.8
     - 0
     - +6.4
     - 4 (10 after the repairs)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-2
     - 318824a
     - global route, three more incremental rounds
     - +32.8
     - 0
     - +6.4
     - 4 (4)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-3
     - before bf5b43c
     - global route, a box over the mouth of channel A
     - +25.9
     - 0
     - +5.0
     - 6 (2)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-4
     - before bf5b43c
     - routed, ECO, final; sign-off timer only
     - +60.8
     - 0
     - +8.1
     - 3 (0)
     - 0
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-5
     - before bf5b43c
     - global route, the western boxes continued to way 0's halo
     - +30.9
     - 0
     - +6.7
     - 2 (2)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-6
     - before bf5b43c
     - global route, the same a micron wider
     - +30.7
     - 0
     - +5.7
     - 6 (7)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-7
     - before bf5b43c
     - global route, the same to y 98 um
     - +19.7
     - 0
     - +6.2
     - 12 (9)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-8
     - bf5b43c
     - routed, views, sign-off stopped after LVS failed (untapped wells)
     - +60.8
     - 0
     - +8.1
     - 3 (0)
     - 0
     - 46,411 (59,292 routed)
     - 6,759
     - 59.1%
   * - 1ghz-9
     - before 416ffd1
     - global route, the fifth box against box 2
     - +22.7
     - 0
     - +5.3
     - 4 (4)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-10
     - before 416ffd1
     - global route, the four boxes as full blockages
     - +32.4
     - 0
     - +7.0
     - 2 (2)
     - n/a
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-11
     - before 416ffd1
     - routed, ECO, final, five boxes as full blockages
     - +57.8
     - 0
     - +7.6
     - 1 (0)
     - 0
     - 46,411
     - 6,759
     - n/a
   * - 1ghz-12
     - 416ffd1
     - routed, ECO, final, views, sign-off (1 GHz revision)
     - +66.4
     - 0
     - +7.1
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - release-2 (base)
     - e4fcc0f
     - clean clone, routed, views, sign-off
     - +86.3
     - 0
     - +10.0
     - 109
     - 0
     - 41,943 (50,698 routed)
     - 6,206
     - 56.1%
   * - release-2 (final)
     - e4fcc0f
     - clean clone, routed, views, sign-off
     - +73.7
     - 0
     - +6.9
     - 0
     - 0
     - 46,633 (56,782 routed)
     - 6,757
     - 58.5%
   * - release-2 (1 GHz)
     - e4fcc0f
     - clean clone, routed, views, sign-off and --release
     - +66.4
     - 0
     - +7.1
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - leak-0
     - 05d8fa8 (working copy)
     - leakage report of the 1ghz-12 layout (flow's timing)
     - +57.8
     - 0
     - +7.6
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - leak-t
     - 05d8fa8 (working copy)
     - 300 swaps a step, sign-off without the RTL checks (electrical failed)
     - +57.8
     - 0
     - +7.6
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - leak-1
     - 05d8fa8
     - recovery to +20 ps, views, sign-off (setup and audit failed)
     - +18.4
     - 0
     - +9.6
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - leak-2
     - f1d02c0
     - recovery to +25 ps (flow's timing), views, own checks
     - +25.0
     - 0
     - +10.6
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - release-3 (1 GHz)
     - 5d29a84
     - clean clone, routed, recovery, views, sign-off and --release
     - +22.9
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - release-4 (base)
     - dbc91e3
     - clean clone, routed, views, sign-off
     - +86.3
     - 0
     - +10.0
     - 109
     - 0
     - 41,943 (50,698 routed)
     - 6,206
     - 56.1%
   * - release-4 (final)
     - dbc91e3
     - clean clone, routed, views, sign-off
     - +73.7
     - 0
     - +6.9
     - 0
     - 0
     - 46,633 (56,782 routed)
     - 6,757
     - 58.5%
   * - release-4 (1 GHz)
     - dbc91e3
     - clean clone, routed, recovery, views, sign-off and --release (release 1.2)
     - +22.9
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - record-4 (1 GHz)
     - dbc91e3
     - sign-off with ``--record`` on run release-4's build (the record of release 1.2)
     - +22.9
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,347 routed)
     - 6,759
     - 59.6%
   * - spares-5
     - edadd58
     - spare cells on leak-2's database, tie-offs routed, 211 Vt swaps
     - +25.0
     - 0
     - +10.6
     - 1 (0)
     - 0
     - 46,411 (60,923 routed)
     - 6,759
     - 59.8%
   * - spares-signoff-2
     - edadd58
     - sign-off of spares-5 (placement frozen against release 1.2); record missing
     - +26.5
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,923 routed)
     - 6,759
     - 59.8%
   * - eco-16
     - b262ff7
     - revision 0x0101 in metal only on spares-5's database
     - +22.9
     - 0
     - +10.6
     - 1 (0)
     - 0
     - 46,411 synthesized again (60,923 routed)
     - 6,759
     - 59.8%
   * - eco-signoff-2
     - b262ff7
     - sign-off of eco-16 (base layers frozen), stopped after 16 checks; own checks passed
     - +26.6
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,923 routed)
     - 6,759
     - 59.8%
   * - rebuild-1
     - c9a9e97
     - every layout built afresh in a new session (base, 1 GHz, recovery, spares, change); DEFs byte-identical to
       freeze-2, 1ghz-12, leak-2, spares-5 and eco-16
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as those runs
     - n/a
     - n/a
   * - record-spares
     - c9a9e97
     - sign-off with ``--record`` of rebuild-1's spare-cell database (rows ``dtlb-1ghz-spares``)
     - +26.5
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,923 routed)
     - 6,759
     - 59.8%
   * - record-eco
     - c9a9e97
     - sign-off with ``--record`` of rebuild-1's revision 0x0101: FAIL on size, equiv and gatesim (no resynthesized
       netlist in the build); 17 of 18 rows written
     - +26.6
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 (60,923 routed)
     - 6,759
     - 59.8%
   * - record-eco-2
     - fc59a24
     - ``--record --only size,equiv,gatesim`` on the same build with the netlist synthesized (46,264 cells): 3
       passed, the 18th row written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,264 synthesized again (60,923 routed)
     - n/a
     - n/a
   * - clocks-1ghz
     - fc59a24
     - ``--only clocks`` on the rebuilt 1 GHz database, to compare its clock skew with the spare-cell database's;
       stopped after 2 h 10 min, in the timing audit, to free the machine for release 1.3: no result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-5
     - f594bde
     - clean clone, every layout rebuilt (six DEFs byte-identical), five sign-offs started with ``--release``;
       stopped after 1 h 25 min of sign-off with 9 to 15 checks passed in each and none failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as runs freeze-2, final-4, leak-2, spares-5 and eco-16
     - n/a
     - n/a
   * - fix-rebuild
     - d590dce
     - every layout built again after the scan stitch's synchronizer rule changed; DEFs byte-identical to
       freeze-2, final-4, 1ghz-12, leak-2, spares-5 and eco-16
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as those runs
     - n/a
     - n/a
   * - fix-1
     - before 59f718e
     - second metal-only change on eco-16: ties at the access qualifier's reset and both sweep matches' parity;
       the reset check fails on 37 registers whose reset synthesis built through the qualifier
     - +22.94
     - 0
     - +10.64
     - 1 (0)
     - 0
     - 46,299 synthesized again (60,923 routed)
     - 6,765
     - 59.8%
   * - fix-2
     - before 59f718e
     - reset-free copy of the qualifier from its terms, two spare ORs beside the split
     - +5.69
     - n/a
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - fix-3
     - before 59f718e
     - the same, each OR next to its terms' drivers
     - +20.32
     - 0
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - fix-4
     - before 59f718e
     - the terms read through their inverters (AND and NAND)
     - +19.92
     - 0
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - fix-5
     - before 59f718e
     - fix-4 with ``init_busy`` read at the split
     - +19.95
     - 0
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - fix-6
     - 59f718e
     - fix-1 with the reset joined again through a spare OR in front of the register-file decode; both reset
       checks pass (DEF md5 a7ece69f)
     - +22.94
     - 0
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - eco-signoff-3
     - 59f718e
     - sign-off of fix-6, stopped after equiv failed on ``u_regs.regime_drain``, whose reset was lost
     - n/a
     - n/a
     - n/a
     - 1 (0)
     - 0
     - 46,299 synthesized again (60,923 routed)
     - 6,765
     - 59.8%
   * - fix-7
     - after 59f718e
     - fix-6 with the reset joined again for all 38 registers that lose it, at two pins; ``--only equiv`` passes
       (DEF md5 e8a95f65)
     - +22.94
     - 0
     - +10.64
     - 1 (0)
     - 0
     - as fix-1
     - 6,765
     - 59.8%
   * - eco-signoff-4
     - 7c15926
     - sign-off of fix-7 (base layers frozen against spares-5): SIGNOFF PASS, 30 checks; own checks passed
     - +26.6
     - 0
     - +9.9
     - 1 (0)
     - 0
     - 46,411 synthesized again (60,923 routed)
     - 6,765
     - 59.8%
   * - release-6
     - 4f71a74
     - clean clone, every layout rebuilt (seven DEFs byte-identical), ``make signoff`` exit 0 in 1 h 41 min: SIGNOFF
       PASS for all five and for ``--release`` of revision 0x0101; release 1.3
     - +26.6
     - 0
     - +9.9
     - 1 (0)
     - 0
     - as runs freeze-2, final-4, leak-2, spares-5 and fix-7
     - n/a
     - n/a

The route runs' overflow is that of the first global route pass. Up to run final-3 it lay in the strap columns over and
north of the main-TLB macros and routed with no violation each time. The layout runs of the final revision judged its
own settings at global route, and run final-4 has none (runs/route-overflow.rst). Setup and hold of the route runs are
the flow's own single-corner reports with extracted parasitics (setup at SS, hold at FF). Those of the freeze runs are
the sign-off command's, as are those of the final runs. runs/signoff.csv holds the figures of run freeze-2 (rows
``dtlb``), of run final-4 (rows ``dtlb-final``), of run record-4 (rows ``dtlb-1ghz``), of run record-spares (rows
``dtlb-1ghz-spares``) and of runs record-eco and record-eco-2 (rows ``dtlb-1ghz-eco``, ``synth_cells`` from the second),
written by the sign-off command. The final revision's utilization
counts its routed cells over the frozen core, which was sized from the base netlist.

The 1 GHz runs give the first pass's overflow and, in parentheses, the edges left after the repairs' incremental
rounds. Their setup and hold are the flow's at global route, except for the routed runs: the sign-off timer's for
1ghz-4 and 1ghz-8 (the same layout), the flow's extracted figures for 1ghz-11, and the sign-off command's for
1ghz-12. Their cells and cell area are those of the synthesis at 1,000 ps.

The leakage runs keep run 1ghz-12's placement and wires, so their overflow, cells and area are run 1ghz-12's. Setup and
hold of leak-0, leak-t and leak-2 are the recovery stage's own figures with the flow's extraction (setup at SS, hold at
FF with ``scan_en`` free), those of leak-1, release-3, release-4 and record-4 the sign-off command's.

The spare-cell and change runs keep that placement too, with the spares added (runs/eco.rst). Setup and hold of
spares-5 and eco-16 are their stages' own figures with the flow's extraction, those of the sign-off runs the sign-off
command's. Their synthesized cells are those of the 1 GHz synthesis; revision 0x0101's changed RTL, synthesized again
for its ``files.synth``, differs from it by the flush and the revision bit.

Records
-------

- `place-parity <place-parity.rst>`_: the main-TLB way select against the parity trees.
- `route-grid <route-grid.rst>`_: via stacks, congestion and the walk-cache macros' pin grid.
- `cts-macros <cts-macros.rst>`_: clocking the macros ahead of their registers, and the hold buffers.
- `raw-resets <raw-resets.rst>`_: the reset pins' constraints in both modes.
- `freeze <freeze.rst>`_: RTL freeze, the outline, and the sign-off runs.
- `mutants <mutants.rst>`_: the mutants that the bench first missed, and the survivors left.
- `review-cases <review-cases.rst>`_: the second review's directed tests on the base and the final RTL.
- `final <final.rst>`_: the final revision in the frozen outline, and its sign-off runs.
- `route-overflow <route-overflow.rst>`_: the final revision's global-route overflow, located and removed.
- `release <release.rst>`_: the clean-clone runs of releases 1.0 to 1.3.
- `1ghz <1ghz.rst>`_: the final revision at the 1 GHz speed grade, its failing classes, closure and sign-off.
- `leakage <leakage.rst>`_: leakage of the 1 GHz revision at three corners, the RVT trial, and the Vt recovery on
  the routed layout.
- `eco <eco.rst>`_: spare cells in the 1 GHz layout's base layers, the wcumissforce flush made on them in metal
  only (revision 0x0101), and the second metal-only change that mends its access qualifier, sweep parity and flush
  register reset, with `eco-paths.tsv <eco-paths.tsv>`_, the slack and wire length of each net they touched.
