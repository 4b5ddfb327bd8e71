Releases
========

Release 1.0
-----------

Run release-1 signed off the release commit 61e9ece from a clean clone, with an empty HOME, no ``build/`` and the
locked limits beside the clone. ``make signoff SIGNOFF_THREADS=8`` laid out both revisions at 4 threads, wrote their
views and ran the sign-off command at 8 threads and the own checks on each, in 6,628 s. Then
``signoff run signoff/dtlb-final.toml --release -j 8 --out build/final/signoff/release`` signed the final layout off
against the release bars, in 2,367 s.

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

Both routed DEFs were byte-identical to those of the working builds of runs freeze-2 and final-4, and the record check
passed on both revisions. The own checks passed on both: scan shift through all eight chains (1,566 and 1,596 cycles),
four-state reset with 13 control outputs known, the targets, and for the final revision the DEF comparison, the view
read-back (largest arc difference 4.71 ps at SS, pessimistic), the bound properties over the 12 bench runs and all 11
planted faults.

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

CI (``.ci/run``, an empty HOME) passed on a clean clone of the same commit in 1,255 s while the release run shared the
machine. Not run: the models (``make model``), which stay outside CI and the release; flat timing with a top.

Release 1.1
-----------

Run release-2 signed off the release commit e4fcc0f from a clean clone, with an empty HOME, no ``build/`` and the
locked limits beside the clone. ``make signoff SIGNOFF_THREADS=6`` laid out the base revision first, then signed off
the base and final revisions one after the other beside the 1 GHz revision, two sign-offs at a time, each with its
layout from RTL to GDS at 4 threads, its views and its own checks. It ended with exit status 0 after 6,768 s. Then
``signoff run signoff/dtlb-1ghz.toml --release -j 8 --out build/1ghz/signoff/release`` signed the 1 GHz layout off
against the release bars, in 2,500 s.

::

   SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dtlb-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

The three routed DEFs were byte-identical to those of runs freeze-2, final-4 and 1ghz-12 (md5 0116a79d, 908bc7e6
and ab18a970), and the record check passed on all three. The own checks passed on all three: scan shift through all
eight chains (1,566, 1,596 and 1,596 cycles), four-state reset with 13 control outputs known, the targets (SLVT 1.8%,
2.0% and 24.2%), and for the final and 1 GHz revisions the DEF comparison, the view read-back (largest arc
difference 4.71 and 4.36 ps at SS, pessimistic), the bound properties over the 12 bench runs and all 11 planted
faults.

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

CI (``.ci/run``, an empty HOME) passed on a clean clone of commit e65e5dc, which adds only records and the picture
to the release commit, in 1,584 s while the release run shared the machine. Not run: the models (``make model``),
which stay outside CI and the release, and flat timing with a top.
