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
