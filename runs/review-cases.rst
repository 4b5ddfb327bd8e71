Second review: directed runs on both revisions
==============================================

The six cases of the second design review (S1 to S6 in doc/design_review.rst) and the range invalidation of the final
revision each got a directed bench test. The runs and the reference model's new rules are part of ``eco/final.patch``,
so they live in the final revision's bench. We ran them first on the base revision's RTL, with the final bench, and then
on the final revision's RTL, in Verilator with the sign-off command's bench flags (seed 1).

=====================  ====  ============================================================  ==========
Test                   Case  Base RTL                                                      Final RTL
=====================  ====  ============================================================  ==========
``va_range``           S1    FAIL, a TTBR1 walk reads level 0 at TTBR1 + 8 * VA[47:39]     PASS
``walk_cache_context`` S2    PASS                                                          PASS
``stage1_block_inval`` S3    FAIL, a 4 KB entry of a split 2 MB block survives op 3        PASS
``done_after_walks``   S4    FAIL, ``mt_done`` before the answer of an older lookup        PASS
``regime_write``       S5    FAIL, a lookup from before the TTBR0 write gets the new table PASS
``table_permissions``  S6    FAIL, a store below a read-only table is not faulted          PASS
``range_inval``        --    FAIL, op 9 removes pages outside its range                    PASS
=====================  ====  ============================================================  ==========

The first failing lines on the base RTL:

::

   va_range:           ERROR cycle 3873: cold walk of the TTBR1 half: va 801234500000 took 1 descriptor reads, expected 4
   stage1_block_inval: ERROR cycle 6696: by VA on one page of a 2 MB block: va 002300000040 asid a5c3 vmid 3c5a ns 1 still held after op 3
   done_after_walks:   ERROR cycle 4259: mt_done in cycle 4259 before the final answer of port 0 tag 17 va 006600200000,
                       accepted in cycle 3925 before the operation in cycle 3991
   regime_write:       ERROR cycle 4404: TTBR0 write with misses waiting: port 0 tag 16 accepted in cycle 3962, before rg_req
                       rose in cycle 3967, translated with the new value in cycle 4303
   table_permissions:  ERROR cycle 3837: port 1 tag 0 va 010000000010 ... type 1 issued 3834: got fault 0 code 00 ...,
                       expected fault 1 code 0f
   range_inval:        ERROR cycle 4729: range of 6 pages, all ASIDs: va 003100003000 ... lost by op 9, 4 reads, replayed 1

These runs on the base RTL used the bench of commit a92b128. The later chaining of tests and the two rounds added in
commit c370c60 ran on the final RTL only.

``walk_cache_context`` passes on the base RTL, because its walk-cache tags already held the security state and the
ASID of every stage-1 entry. The base RTL was left as it is, as its RTL is frozen. The other five cases and the range
operations are fixed in the final revision.

With the final bench, 8 of the 12 older runs fail on the base RTL as well (the level-0 index of TTBR1 walks and the
later ``mt_done``), which is expected: the base revision keeps its own, frozen bench, which passes.

Before the bench was final, each new run was also tried on copies of the final RTL with one fault planted (range
compare masked by the entry size only, range end wrapping at 2^37, APTable stored as 0 in the walk cache, held write
committed without draining, walk-cache tag without the ASID, ``mt_done`` not waiting for owed answers). Each fault was
caught. The last one first survived, and ``done_after_walks`` gained a round with misses presented one to three cycles
before the operation. These scratch copies are not kept, and the sign-off command's own mutants are recorded in the
final revision's sign-off record.

All 19 tests of the final bench pass on the final RTL, and the new ones also for seeds 2 to 7.

The sign-off command takes twelve bench runs at most, and its first run on the final revision failed the design check
with 19 (``fail bench/runs: 19 runs (at most 12)``). A run can now chain tests (``+test=va_range,walk_cache_context``),
each starting from its own boot, in which a chained test resets the block on a clock edge as a reset in mid-run does.
The final revision's 12 runs are ``workload``, ``new_pages,fill_race``, ``walk_cache,nested_walk``,
``maint_race,maint_ops``, ``core_reset_walks``, ``reg_resets``, ``faults,registers``, ``random``,
``va_range,walk_cache_context,table_permissions``, ``stage1_block_inval,range_inval``, ``done_after_walks`` and
``regime_write``. All 12 pass on the final RTL. The figures of the workload run are unchanged.
