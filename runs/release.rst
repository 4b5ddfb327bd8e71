Releases
========

Release 1.0
-----------

Release 1.0 is the final revision at commit 61e9ece (``61e9ecee8a7f74a190eef54d42a99975acf8750e``). Run release-1
signed it off from a clean clone, with an empty HOME, no ``build/`` and the locked limits beside the clone. ``make
signoff SIGNOFF_THREADS=8`` laid out both revisions at 4 threads, wrote their views and ran the sign-off command at 8
threads and the own checks on each, in 6,628 s. Then ``signoff run signoff/dtlb-final.toml --release -j 8 --out
build/final/signoff/release`` signed the final layout off against the release bars, in its own folder, in 2,367 s. The
release report lists nothing as open.

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

Both routed DEFs were byte-identical to those of the working builds of runs freeze-2 and final-4. The lock and record
checks passed on both revisions, and every figure equalled the record. The own checks passed on both: scan shift
through all eight chains (1,566 and 1,596 cycles), four-state reset with 13 control outputs known, the targets, and
for the final revision the DEF comparison, the view read-back (largest arc difference 4.71 ps at SS, pessimistic), the
bound properties over the 12 bench runs and all 11 planted faults.

==============================  ==================  ==================
Figure                          base                final
==============================  ==================  ==================
Setup slack, func, SS           +86.3 ps            +73.7 ps
Setup slack, shift, SS          +799.8 ps           +785.8 ps
Hold slack, FF                  +10.0 ps            +6.9 ps
IR drop, worst rail             1.59%               1.44%
Power, workload run, TT         52.8 mW             53.0 mW
Cells, synthesis and layout     41,935 and 50,698   46,633 and 56,782
Mutants, all and control        28/30, 16/20        28/30, 15/20
==============================  ==================  ==================

The final revision also gave 99.7% of lines and 97.0% of branches covered, on a die of 27,635 um2.

CI (``.ci/run``, an empty HOME) passed on a clean clone of the same commit in 1,255 s while the release run shared the
machine. Not run: the models (``make model``), which stay outside CI and the release; flat timing with a top.

Release 1.1
-----------

Release 1.1 is the 1 GHz revision at commit e4fcc0f (``e4fcc0f430c5b68039e8089addb9f7ca2a9659cb``). Run release-2
signed it off from a clean clone, with an empty HOME, no ``build/`` and the locked limits beside the clone. ``make
signoff SIGNOFF_THREADS=6`` laid out the base revision first, then signed off the base and final revisions one after
the other beside the 1 GHz revision, two sign-offs at a time, each with its layout from RTL to GDS at 4 threads, its
views and its own checks. It ended with exit status 0 after 6,768 s. Then ``signoff run signoff/dtlb-1ghz.toml
--release -j 8 --out build/1ghz/signoff/release`` signed the 1 GHz layout off against the release bars, in its own
folder, in 2,500 s. The release report lists nothing as open.

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

The three routed DEFs were byte-identical to those of runs freeze-2, final-4 and 1ghz-12 (md5 0116a79d, 908bc7e6 and
ab18a970). The lock and record checks passed on all three, and every figure equalled the record. The own checks passed
on all three: scan shift through all eight chains (1,566, 1,596 and 1,596 cycles), four-state reset with 13 control
outputs known, the targets (SLVT 1.8%, 2.0% and 24.2%), and for the final and 1 GHz revisions the DEF comparison, the
view read-back (largest arc difference 4.71 and 4.36 ps at SS, pessimistic), the bound properties over the 12 bench
runs and all 11 planted faults.

==============================  ==================  ==================  ==================
Figure                          base                final               1 GHz
==============================  ==================  ==================  ==================
Core clock period               1.111 ns            1.111 ns            1.000 ns
Setup slack, func, SS           +86.3 ps            +73.7 ps            +66.4 ps
Setup slack, shift, SS          +799.8 ps           +785.8 ps           +782.8 ps
Hold slack, FF                  +10.0 ps            +6.9 ps             +7.1 ps
IR drop, worst rail             1.59%               1.44%               1.53%
Power, workload run, TT         52.8 mW             53.0 mW             56.0 mW
Cells, synthesis and layout     41,935 and 50,698   46,633 and 56,782   46,411 and 60,347
Mutants, all and control        28/30, 16/20        28/30, 15/20        28/30, 15/20
==============================  ==================  ==================  ==================

The 1 GHz revision gave 99.7% of lines and 97.0% of branches covered, as the final revision did.

CI (``.ci/run``, an empty HOME) passed on a clean clone of commit e65e5dc, which adds only records and the picture
to the release commit, in 1,584 s while the release run shared the machine. Not run: the models (``make model``),
which stay outside CI and the release, and flat timing with a top.

Release 1.2
-----------

Run release-3 took a clean clone of commit 5d29a84, with an empty HOME, no ``build/`` and the locked limits beside
the clone. ``make signoff SIGNOFF_THREADS=6`` laid out the base revision, then signed off the base and final
revisions one after the other beside the 1 GHz revision, whose layout now ends with the leakage recovery. It ended
after 9,271 s (2 h 35 min) with exit status 2. Once the 1 GHz layout and views were built, ``signoff run
signoff/dtlb-1ghz.toml --release -j 6 --out build/1ghz/signoff/release`` was started beside it. The machine also
carried two CI runs and the working build's checks during the run.

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dtlb-1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dtlb-1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults     (--release, 5,600 s)

The routed DEFs were byte-identical to those of runs freeze-2 and final-4 (md5 0116a79d and 908bc7e6), the 1 GHz
revision's DEF before the recovery to run 1ghz-12's (ab18a970), and its DEF after the recovery to that of run leak-2
(81522ced). The base and final revisions gave the figures of Release 1.0, and their own checks passed.

Two faults of the project, not of the layout, kept release 1.2 from signing off:

- The 1 GHz record check failed because ``runs/signoff.csv`` at that commit lacked four figures
  (``timed_endpoints``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``), which run leak-1's ``--record``
  had dropped when its timing audit timed out. Every figure that it did compare was within 2%. Commit 9ada883
  restores the four rows; release-3 gave the same values.
- Among the 1 GHz revision's own checks, the scan shift, the four-state reset and the targets did not run, because
  ``scripts/checks.mk`` named the netlist and DEF of 6_final as their prerequisites and then read those of 6_vt
  (``FAIL cannot read build/1ghz/checks/6_vt.def``). Commit 387d9e2 fixes the order. The DEF comparison, the view
  read-back (5.84 and 2.72 ps, leakage within 0.2%), the bound properties over the 12 bench runs, all 11 planted faults
  and the swap check passed. The three checks that did not run passed on the same layout in the working build at
  commit 387d9e2 (run leak-2).

==============================  ==================  ==================  ==================
Figure                          base                final               1 GHz
==============================  ==================  ==================  ==================
Core clock period               1.111 ns            1.111 ns            1.000 ns
Setup slack, func, SS           +86.3 ps            +73.7 ps            +22.9 ps
Setup slack, shift, SS          +799.8 ps           +785.8 ps           +710.2 ps
Hold slack, FF                  +10.0 ps            +6.9 ps             +9.9 ps
IR drop, worst rail             1.59%               1.44%               1.53%
Power, workload run, TT         52.8 mW             53.0 mW             55.7 mW
Leakage at TT (sign-off)        not recorded        1.12 mW             1.08 mW
Cells, synthesis and layout     41,935 and 50,698   46,633 and 56,782   46,411 and 60,347
Mutants, all and control        28/30, 16/20        28/30, 15/20        28/30, 15/20
==============================  ==================  ==================  ==================

CI (``.ci/run``, an empty HOME) passed on a clean clone of commit 5d29a84 in 1,455 s (24.3 min) beside release-3,
against 26.6 min before its parts ran side by side, and on a clean clone of commit 9ada883 in 1,074 s with the machine
otherwise idle for most of the run. Not run: the models (``make model``) and flat timing with a top.

Release 1.2 therefore did not stand on run release-3, and was run again from a clean clone (release-4 below).

Run release-4
~~~~~~~~~~~~~

Run release-4 took a clean clone of commit dbc91e3 (``dbc91e37655b9da0ebd2533d6cafd964d3bfc28e``), with an empty
HOME, no ``build/`` and the locked limits beside the clone, on a machine that ran nothing else. ``make signoff
SIGNOFF_THREADS=6`` (the flow at 4 threads, each sign-off at 6, two sign-offs at a time) ended after 8,608 s
(2 h 23 min) with exit status 0. Once the 1 GHz sign-off had started, 1,831 s in, ``signoff run
signoff/dtlb-1ghz.toml --release -j 6 --out build/1ghz/signoff/release`` was started beside it, and ended after
6,440 s (1 h 47 min) with exit status 0. The last lines of the four sign-off logs:

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release, 6,440 s)

   PASS  record       20 of 20 items passed     (each of the three sign-offs and --release)

The release report lists nothing as not run and marks the run as a release. The routed DEFs were byte-identical to
those of runs freeze-2 and final-4 (md5 0116a79d and 908bc7e6), the 1 GHz revision's DEF before the recovery to run
1ghz-12's (ab18a970), and its DEF after the recovery to that of run leak-2 (81522ced); the recovery stage was run
from the clean checkout, not copied. Excerpts of the 1 GHz revision's own checks in the same run:

::

   PASS .../6_vt.def differs from .../6_final.def only by 49625 same-footprint Vt swaps among 137054 instances
   PASS build/1ghz/flow/final/dtlb.def keeps the outline, every pin and every macro of build/flow/final/dtlb.def
        (die 209.736 x 131.760 um, 641 pins, 8 macros)
   PASS build/1ghz/views/dtlb_slow.lib is within 2.0 ps optimistic and 10.0 ps pessimistic of the netlist
        (168 arcs at 21 ports, largest difference 5.84 ps)
   leakage: model 1.0573 mW, netlist 1.0572 mW
   PASS build/1ghz/views/dtlb_fast.lib is within 2.0 ps optimistic and 10.0 ps pessimistic of the netlist
        (168 arcs at 21 ports, largest difference 2.72 ps)
   all 8 chains shift as recorded in .../scan_chains.txt, over 1596 cycles
   reset_x: PASS, 13 control outputs known in all 707 clk cycles checked
   PASS dtlb-slvt-share    SLVT share: 1.4% of 60347 cells are SLVT, the limit is 32% (LVT 29.8%, RVT 68.8%)
   PASS dtlb-port-skew     port registers of clk at slow: 528 port registers arrive at 338 to 353 ps against a
        mean of 344 ps over 9381 registers; the farthest ... is +10 ps off, the bound is 50 ps

The bound properties passed on all twelve bench runs and each of the 11 planted faults was rejected, in all three
revisions. The figures equal those of release-3 and the table above: for the 1 GHz revision setup +22.9 ps
(functional) and +710.2 ps (shift) at SS, +162.1 ps at TT and +218.8 ps at FF; hold +30.5 ps at SS, +16.7 ps at TT
and +9.9 ps at FF in both modes; IR drop 1.53% (10.7 mV); 55.69 mW on the workload run, 50.82 mW of it in the
macros and 1.08 mW leakage at TT; clock skew 25.6 ps and skew at the port registers 10.3 ps.

After the run, ``make 1ghz-leakage-report`` in the same clone (71 s, every stage's inputs unchanged) gave the leakage
of run leak-2 to the last digit:

::

   Leakage by flavour (mW)

                 cells            SS            TT            FF
   SLVT            822        0.0875        0.0143        0.0092
   LVT           17986        0.2575        0.0255        0.0136
   RVT           41539        0.0688        0.0050        0.0033
   macro             8        1.0312        1.0312        1.0312
   total         60355        1.4450        1.0760        1.0573

Release 1.2 is signed off by run release-4.

The 1 GHz rows of ``runs/signoff.csv`` had been written by run leak-1, on the first recovered layout (setup
+18.4 ps), with four figures restored from run 1ghz-12, and the record check of release-4 passed against them within
its 2%. Run record-4 then signed the same build off again with ``--record`` (``-j 12``, 4,059 s, SIGNOFF PASS, 29
checks passed, the record check not applicable while it writes), so the record is now that of release 1.2: setup
0.022945 ns, hold 0.009913 ns and 55.6941 mW replace 0.018376 ns, 0.00962 ns and 55.69 mW, and the other 15 figures
are unchanged.

CI now runs its parts side by side at about eight threads, and every check of CI still runs in it. It passed in 884 s
(14.7 min) when commit dbc91e3 landed, and in 968 s (16.1 min) on a clean clone of commit 33c2baa with the machine
otherwise idle.

Release 1.3
-----------

Release 1.3 is every revision with the spare-cell database and revision 0x0101, signed off from one clean run, with
the ``--release`` sign-off of revision 0x0101. Their record rows were written first, on a build made afresh from
commit c9a9e97 (runs record-spares, record-eco and record-eco-2 in runs/README.rst): record-eco found that ``make
eco-gds``, and so ``make signoff``, never synthesized the changed RTL that revision 0x0101's sign-off reads as
``files.synth``, which commit fc59a24 mended. Commit 24ec554 let ``make signoff`` start its five sign-offs as job
slots free, the longest first, in place of three fixed lanes, one of which had run the spare-cell database and
revision 0x0101 one after the other.

Run release-5
~~~~~~~~~~~~~

Run release-5 took a clean clone of commit f594bde (``f594bde2b6b3ee0b121fef618ef69be8356d62a7``), with an empty
HOME, no ``build/`` and the locked limits beside the clone. ``make signoff SIGNOFF_LANES=4 SIGNOFF_THREADS=3``
started at 14:04 and laid out every revision at 4 threads in 45 minutes. The routed DEFs were byte-identical to those
of the earlier runs:

::

   0116a79d  build/flow/final/dtlb.def                          base, run freeze-2
   908bc7e6  build/final/flow/final/dtlb.def                    final, run final-4
   ab18a970  build/1ghz/flow/results/asap7/dtlb/base/6_final.def 1 GHz before the recovery, run 1ghz-12
   81522ced  build/1ghz/flow/final/dtlb.def                     1 GHz after the recovery, run leak-2
   b2ad1781  build/1ghz/flow/spares/dtlb.def                    spare-cell database, run spares-5
   6c1cdc98  build/eco/flow/final/dtlb.def                      revision 0x0101, run eco-16

Four sign-offs then started together (revision 0x0101, the spare-cell database, the 1 GHz and final revisions), and
``signoff run signoff/dtlb-1ghz-eco.toml --release -j 3 --out build/eco/signoff/release`` ten minutes later, so five
ran at once at three threads each. The machine's memory filled: 47.1 GiB in use with 11.6 GiB in a swap file at the
peak, and about 40 GiB with 9 to 10 GiB in swap after it. After 1 h 25 min the passed checks were 15 (final), 14
(1 GHz), 11 (spare-cell database), 10 (``--release``) and 9 (revision 0x0101), none had failed, and the timing audits,
which take about 80 minutes alone on one thread, had started only on the final and 1 GHz revisions. At that pace the
run could not end within the time that was left for it, and it was stopped at 16:14; the base revision's sign-off had not
started. Release 1.3 stays open. Runs record-spares and record-eco had taken 1 h 40 min at seven threads, two at a
time, with 33.7 GiB at the peak, so the next run takes three sign-offs at a time (``SIGNOFF_LANES``, 3 by default).

CI (``.ci/run``, an empty HOME) passed on a clean clone of commit 8250f17 in 1,285 s (21.4 min), with the machine
otherwise idle after release-5 was stopped: over the 20-minute aim. The changed revision's bench (1,232 s) and
mutants (1,278 s), which ran side by side with the other parts, were its longest parts; the final revision's bench
took 711 s.

Run release-6
~~~~~~~~~~~~~

Release 1.3 is every revision with the spare-cell database and revision 0x0101 after its second metal-only change,
at commit 4f71a74 (``4f71a74b23a5d95ce74bbabcd17d81cbbe92c258``). Run release-6 took a clean clone of that commit,
with an empty HOME, no ``build/`` and the locked limits beside the clone. ``make signoff SIGNOFF_LANES=2
SIGNOFF_THREADS=5`` started at 00:51 and laid out every revision in 11 minutes. The routed DEFs were byte-identical
to those of the earlier runs:

::

   0116a79d  build/flow/final/dtlb.def                          base, run freeze-2
   908bc7e6  build/final/flow/final/dtlb.def                    final, run final-4
   ab18a970  build/1ghz/flow/results/asap7/dtlb/base/6_final.def 1 GHz before the recovery, run 1ghz-12
   81522ced  build/1ghz/flow/final/dtlb.def                     1 GHz after the recovery, run leak-2
   b2ad1781  build/1ghz/flow/spares/dtlb.def                    spare-cell database, run spares-5
   6c1cdc98  build/eco/flow/results/asap7/dtlb/base/8_eco.def   revision 0x0101's first change, run eco-16
   e8a95f65  build/eco/flow/final/dtlb.def                      revision 0x0101 after both changes, run fix-7

The five sign-offs then ran two at a time, the longest first, and ``signoff run signoff/dtlb-1ghz-eco.toml --release
-j 4 --out build/eco/signoff/release`` beside them, so three ran at once (30 GiB of the machine's 47 GiB in use when
it was looked at). ``make signoff`` ended with exit status 0 after 1 h 41 min (6,082 s), and every sign-off gave
SIGNOFF PASS with its own checks passing:

=========================  =======  ==============  ===========  ==========  =======
Sign-off                   Checks   Setup SS        Hold FF      Power TT    IR drop
=========================  =======  ==============  ===========  ==========  =======
Base                       29       +86.3 ps        +10.0 ps     52.78 mW    1.59%
Final                      30       +73.7 ps        +6.9 ps      52.97 mW    1.44%
1 GHz (release 1.2)        30       +22.9 ps        +9.9 ps      55.69 mW    1.53%
Spare-cell database        30       +26.5 ps        +9.9 ps      55.75 mW    1.53%
Revision 0x0101            30       +26.6 ps        +9.9 ps      55.75 mW    1.53%
Revision 0x0101, release   30       +26.6 ps        +9.9 ps      55.75 mW    1.53%
=========================  =======  ==============  ===========  ==========  =======

The ``--release`` sign-off of revision 0x0101 gave SIGNOFF PASS against the release bars, with nothing open, in
3,127 s. Each sign-off's record check held its figures to ``runs/signoff.csv``; the base revision's frozen check is
not applicable, having no earlier layout to hold to. The own checks that passed include the DEF comparison of each
later revision with the base, the views' read-back, the bound properties with the 11 planted faults of each later
revision, scan shift through all eight chains and the four-state reset of each revision, the targets, the leakage
recovery's same-footprint check, the spare check on both databases and, for revision 0x0101, the core reset's reach
on its synthesized netlist and its layout. Release 1.3 is signed off by run release-6.

CI (``.ci/run``, an empty HOME) passed on a clean clone of commit dcc1eaa, which differs from the release commit by
the removal of a setting that no script read and by documents, in 410 s (6.8 min) with the machine otherwise idle,
after release-6 had ended. Its parts now include the core reset's reach on revision 0x0101's synthesized netlist and
on the base netlist as its bad input, and the chain-end case of the floorplan check. The same CI had taken 1,327 s at
the landing before. It passed again in 394 s on a clean clone of commit 2893d69, which shortens two scripts' headers,
with no folder beside the clone.
