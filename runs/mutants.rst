Mutants
=======

The sign-off draws 30 mutants over all modules and 20 more in control logic. The first run of the finished bench caught
25 of the 30, one short of the bar, and 15 of the 20. Three survivors showed gaps in the specification rather than in
the bench: it did not say that a maintenance operation keeps the entries it does not match (mutants 23 and 27 made the
micro-TLB invalidate more), nor what the walk-context read-out's state codes are (mutant 18). Both are specified now,
and the runs maint_ops, maint_race and registers check them. The bench then caught 28 of 30 and 16 of 20 (runs freeze-1
and freeze-2).

The survivors left, and why no test at the ports sees them:

======  =========================================  =============================================================
Mutant  Change                                     Reason
======  =========================================  =============================================================
7       ``maf_no_fill_window`` stuck at 0          Walks started during an operation cannot step until its sweep
                                                   ends, so they read only tables written before the operation.
                                                   Requests from 12 cycles before acceptance to the sweep's end
                                                   needed the same descriptor reads with and without the mutant.
8       a walk-context bit stuck at 1 on an        An aborted read ends the walk with a fault, and only the fault
        aborted read                               code leaves the block. Aborts at every level of both stages
                                                   are tested.
91      port 0 replay-queue page compare stuck     The walk-context index already decides which entries a walk
        at 1                                       answers. Not proved, inferred from runs with the L2 held back.
94      multiple-match detection in the main TLB   A fill overwrites any overlapping way, and no port or register
        off                                        can force two ways to hit.
98      walk-cache data macro address during the   The sweep compares tags only, so the data read is not used.
        sweep's compare
105     port 1 replay queue takes another free     Any free entry serves, and the order of final answers is free.
        entry
======  =========================================  =============================================================

Final revision
--------------

The final revision's mutant run draws the same 30 and 20 mutants over its own RTL. Run final-3 left eight survivors.
Since commit c523c06 each has a test at the pins that kills it or a proof that the condition it changes never arises:
an assertion in ``tb/dtlb_properties.sv``, bound into the RTL for ``make final-properties`` (all 12 bench runs, no
assertion fails), which fails on a planted fault that brings the condition about (``make final-properties-planted``,
patches in ``tests/planted/``). The bind file stays out of the sign-off's bench, which also runs on netlists.

======  ==========================================  ========================================  ==========================
Mutant  Change                                      Test, or what the assertion holds         Planted fault, and its line
======  ==========================================  ========================================  ==========================
8       ``maf_no_fill_window`` held at 0 once the   no walk is allocated while the            ``m8_early_lookup``: walk
        sweeps run                                  sequencer waits for the sweeps            allocated while the
                                                                                              sequencer waits
27      a walk-context bit held at 1 after an       a faulted walk is never stepped again     ``m27_faulted_fill``:
        aborted read                                and never written to either TLB, the      main-TLB fill written from
                                                    only readers of that bit                  a faulted walk
31      the security state ignored when a refill    killed by test ``refill_pass``            ``m31_refill_ns`` (the
        meets a micro-TLB pass                                                                mutant itself)
92      port 0 replay-queue page compare of entry   an allocation always finds two free       ``queue_threshold``:
        7 held at 1                                 entries and takes the lowest, so entry    replay-queue entry 7 in
                                                    7 is never used (peak 7 of 8)             use
96      multiple-match detection off                no main-TLB lookup hits two ways          ``m96_no_overwrite``:
                                                                                              lookup hit ways 0110
100     walk-cache data address in a sweep's        no walk-cache macro is enabled in the     ``m100_compare_read``
        compare cycle                               compare cycle of a sweep
108     port 1 replay queue skips entry 3           as for 92: a second free entry always     ``queue_threshold``
                                                    exists, and which one serves changes
                                                    only the free order of final answers
109     a waiting descriptor request left out of    a waiting descriptor request always has   ``m109_wait_not_live``
        the drained term                            a live walk context
======  ==========================================  ========================================  ==========================

The mutant run on commit c523c06 (sign-off run final-4) caught 28 of 30 and 15 of 20, with 8, 27, 92, 96, 100, 108
and 109 left, the survivors of the table above other than 31. The assertion against mutant 8 does not make the mutant
fail, because the mutant only changes the window during the sweep, in which no walk is allocated. Its check found a
gap beside it: a walk allocated in the acceptance cycle of an operation, covered by the window term alone. Test
``no_fill_window`` covers it and fails on ``window_not_applied``.

The two weaknesses found while planting faults earlier now have tests that fail on them. ``regime_first_stall``
presents a miss in the cycle in which the stalls of a held write rise, and fails on ``drained_no_stall_seen`` (the
stalls fell in cycle 4188, the answer came in cycle 4236). ``split_walk_done`` makes a no-fill walk that no request
waits on, which the earlier reasoning held impossible: a second miss to a page that meets the operation's mark cannot
merge, starts its own walk, and the first miss's walk answers both requests. It fails on ``done_without_no_fill``
(``mt_done`` with one descriptor read outstanding).

One statement of the specification was stronger than the RTL, found by reading and not tested: a main-TLB fill
overwrites only the lowest overlapping way, while Parity and multiple match said that a new translation overwrites
any overlapping entry. Two overlapping ways need the tables to change without an invalidation, so the bench cannot
reach it. The specification now says what the RTL does.

Replay-queue entry 7
--------------------

Mutants 92 (the page compare of entry 7 in port 0's replay queue held at 1) and 108 (port 1's replay queue never
allocating entry 3) survive in the 1 GHz revision as in release 1.0. Their reason above rests on the bench's peak of
seven entries in use. The Stall rule of the interface specification lets four requests arrive after a queue is down
to four free entries, which would reach the eighth, so we worked the stall through cycle by cycle on the RTL.

A request at the pins in cycle ``c`` enters P0 only if ``rs<p>_stall`` was low in cycle ``c - 1``, and as a miss it
allocates an entry from P1 in cycle ``c + 2``. The stall of cycle ``c - 1`` is the register loaded from the free count
and the P1 miss of cycle ``c - 2``. An allocation in cycle ``a`` therefore needs at least five free entries in cycle
``a - 4`` and no allocation in that cycle. Only the allocations of cycles ``a - 3`` to ``a - 1`` come in between, one
a cycle, and issues only free entries, so at least two entries are free in cycle ``a``. The lowest free entry is taken,
and entry 7 is never allocated. At the threshold it runs as below, with the free count as the queue holds it in each
cycle:

=========  ============  ================================================================================
Cycle      Free entries  Port
=========  ============  ================================================================================
``t - 1``  5             Miss in P1 allocates (pins in ``t - 3``)
``t``      4             Miss in P1 allocates (pins in ``t - 2``), stall high from the miss of ``t - 1``
``t + 1``  3             Miss in P1 allocates (pins in ``t - 1``), stall high from the free count of ``t``
``t + 2``  2             Miss in P1 allocates (pins in ``t``)
``t + 3``  1             P1 empty, because the request at the pins in ``t + 1`` met the stall of ``t``
=========  ============  ================================================================================

Of the four requests that the Stall rule counts, the one at the pins in ``t + 1`` is always dropped, so the peak of
seven is the design's and not the bench's. The interface specification now says so in its Stall rule.

We proved the bound by k-induction with SymbiYosys (Yices) on one ``dtlb_port`` and its queue: every input free,
``scan_en`` at 0, the port's clock gates open in each cycle (their registers are read only after a load) and the
entries' key, result and walk-index registers free in each cycle. Both assertions of the bound hold (an allocation
sees two or more free entries, and entry 7 stays free). The port drops a request presented after a stall, so the
proof holds for any requester. Cover traces reach an allocation with two free entries (cycle 15) and a queue with one
(cycle 16). As controls, the proof fails from reset with the threshold at three free entries (an allocation with one
free entry in cycle 16) and with the miss term taken out of the stall (cycle 12).

The harness is kept in ``formal/`` and runs from a clean checkout. ``make queue-proof`` writes the 1 GHz revision's
sources, copies the package, the clock-gate wrapper, the port and its queue into ``build/formal/replay_queue``, frees
the entry registers there with ``formal/free_entry_registers.patch``, binds the assertions and covers into the queue,
and runs the prove task (depth 20) and the cover task (depth 30). It fails unless both pass. The prove depth was 12
in the first run, where the threshold control ended with a failed induction step only. At 20 the base case reaches
that control's counterexample in cycle 16. ``make queue-proof-bad-input`` applies
``tests/cases/queue_threshold_three.patch`` on top and passes only if the prove task fails on the allocation
assertion. The miss-term control has no target, and we ran it once on the same harness (failed assertion in cycle
12). Both targets run ``sby -j 4`` and ``read_slang -j 1``, and neither is run in CI. Times are wall clock, the mean
of three runs, sources stage included:

==============================  ============================================================  ======
Target                          Result                                                        Time
==============================  ============================================================  ======
``make queue-proof``            prove PASS by k-induction, cover PASS (cycles 15 and 16)      3.5 s
``make queue-proof-bad-input``  prove FAIL on ``allocation_two_free`` in cycle 16, as needed  3.4 s
==============================  ============================================================  ======

::

  PASS prove
    successful proof by k-induction.
  PASS cover
    reached cover statement replay_queue_top.\u_port.u_queue.u_checks.allocation_at_two_free at replay_queue_checks.sv:27.7-27.73 step 15
    reached cover statement replay_queue_top.\u_port.u_queue.u_checks.one_entry_free at replay_queue_checks.sv:28.7-28.50 step 16

  FAIL prove: failed assertion replay_queue_top.\u_port.u_queue.u_checks.allocation_two_free at replay_queue_checks.sv:19.7-19.72 step 16
  queue_proof rejected the bad input as it should

For the two mutants this means:

* Mutant 92 is equivalent in functional mode. The page compare of an entry is read only while the entry waits for a
  main-TLB lookup, and entry 7 never leaves FREE.
* Mutant 108 loses no request. With entry 3 skipped, the same proof shows that every allocation still finds an
  entry, and entry 7 is then used. Only the order in which ready entries issue and ask for lookups changes, and the
  Replay rule leaves the order of final answers free, so no test at the pins can tell.

No test was added, and the bound assertions in ``tb/dtlb_properties.sv`` and the planted fault ``queue_threshold``
stay as they are. The mutant run of the 1 GHz revision (``signoff run signoff/dtlb-1ghz.toml --only
lock,design,bench,mutants -j 4``, 15 minutes, bench 484 s and mutants 919 s) drew the same survivors:

================  ============================  ====================================
Figure            final-4 (final revision)      1 GHz revision, unchanged bench
================  ============================  ====================================
Mutants, all      28 of 30                      28 of 30, 3 others proved equivalent
Mutants, control  15 of 20                      15 of 20
Survivors         8, 27, 92, 96, 100, 108, 109  8, 27, 92, 96, 100, 108, 109
================  ============================  ====================================

What was not checked:

* The proof covers one port and its queue. The block's drive of the port (micro-TLB hits, main-TLB grants and
  results, maintenance marks and the regime drain) is left free, which includes whatever the block does.
* A queue state loaded through the scan chains is not covered until the next core reset.
* CI does not run the proof or its bad input (``make queue-proof``, ``make queue-proof-bad-input``).
* Coverage and the gate-level runs were not repeated, because neither the RTL nor the bench changed.
