Design review
=============

Before design work began, engineers who had no part in the plan worked
concrete cases through it, from the customer's requirements and the plan
alone. Each finding below came with its failing case, and the plan was
fixed before the RTL was written. The last column names the test or run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four loads on one port to a new page compare before the first
       refill lands, so the page is written into four micro-TLB entries
       and the next hit logs a false multiple match. Two 4 KB regions of
       one 2 MB page do the same.
     - Blocker
     - Every refill is compared with every micro-TLB entry, masked by
       page size, and overwrites an overlapping entry. Same-page misses
       in flight together share one main-TLB lookup.
     - Bench run new_pages, which streams both ports into new 4 KB and
       2 MB pages and fails on any multiple-match log or duplicate entry
   * - R2
     - Two VAs in one 2 MB page with equal VA[19:12] miss together, walk
       separately and fill the page into two ways of one set. A miss that
       reads a set just before a fill and reaches the miss-address file
       just after the walk retires does the same for a 4 KB page.
     - Major
     - A fill reads its set first and overwrites a way that holds the
       same page. A finished walk keeps its walk context until its fill
       has passed the read stage, so a late miss merges into it.
     - Bench run fill_race, and the pipeline model's check that no set
       holds two copies of a page
   * - R3
     - With a single probe, the walk cache finds only one of the three
       upper levels of a VA. With one common index, every address below
       512 GB shares one set.
     - Major
     - Each level has its own set index, and a walk probes one level per
       step, deepest first. Nested stage-2 walks probe the same way.
     - Bench run walk_cache, which counts descriptor reads of repeated
       walks (1 at stage 1) and of a nested walk with every probe forced to miss (24)
   * - R4
     - With stage 2 on, the stage-1 leaf's output address (an IPA) is
       used as the PA.
     - Minor
     - The nested stage-2 walk also translates the leaf's output
       address, which makes 24 reads for an uncached walk.
     - Bench run nested_walk, which checks the PA against the reference
       model
   * - R5
     - A walk for page X started before a TLBI by VA for X takes a new
       load to X after ``mt_done`` and answers it with the old PA. A walk
       started during the sweep reads a walk-cache set not yet swept and
       fills after ``mt_done``.
     - Blocker
     - Every walk live at acceptance or started before the sweep ends is
       marked no-fill. Nothing merges into it, it fills nothing, and it
       answers only the requests that it already held.
     - The message model's check that no translation from before an
       operation is used by a request after ``mt_done``, and bench run
       maint_race, which repeats both cases with long descriptor
       latencies
   * - R6
     - Eight reads are outstanding when ``rst_n`` asserts. A response
       taken during reset is lost, and after reset a new walk with id 0
       takes the old id 0 response and fills a wrong PA.
     - Major
     - ``wk_rsp_ready`` is added and is low during core reset. The L2
       sees the same reset and discards the responses to reads
       outstanding at its assertion. The interface specification and
       the integration notes state the rule.
     - Bench run core_reset_walks, a core reset with eight walks in
       flight, after which every translation is checked against the
       reference model
   * - R7
     - A core reset just after ``rg_ack`` rises clears the acknowledge
       and the read data, so a write is acknowledged and lost or a read
       returns 0. A register-port reset that clears the captured address
       and data can tear a write into TTBR0.
     - Major
     - A core reset does not cut short a started handshake. A
       register-port reset clears only request and acknowledge state, and
       the captured address and data are loaded only on a new request.
     - Bench run reg_resets, with each reset alone at every phase of a
       read and a write, and an access in the first cycle after each
       reset ends
   * - R8
     - A macro clocked 60 ps after its input registers needs its 55 ps
       hold plus the skew, about 69 ps short per input at the fast
       corner, or about 4,200 delay cells over the macro inputs.
     - Major
     - The macros' clock pins are clocked about 50 ps before their input
       registers, which meets most of the hold and gives the read path
       50 ps.
     - The clock report of each layout run (macro lead and hold, hold
       buffers on macro inputs), in the run record cts-macros: no hold
       buffer on a macro input in run freeze-2
   * - R9
     - In the kit's orientation the read-data pins lie at the south end
       of each main-TLB macro, so 512 bits run 47 to 84 um up the
       channels to the way select.
     - Minor
     - Ways 0 and 2 are R180 and ways 1 and 3 are MX, which puts the
       read-data pins at the north end.
     - The floorplan check of macro orientation (``make check``), and the
       routed read path's slack in the run record freeze: the read path is
       not among the worst paths of run freeze-2
   * - R10
     - Throughput goals of 1.98 and 0.99 pass a design that loses one
       slot in a hundred.
     - Minor
     - The goals are 2.0 translations and 1.0 main-TLB lookup per cycle,
       measured over windows without fill and drain.
     - The workload run's FIGURE lines, checked against the locked goals
   * - R11
     - A cell limit of 96,000 lets synthesis reach far past the planned
       48,000 before the size check fails.
     - Raised, not changed
     - The limit is a ceiling against runaway synthesis, set at twice the
       estimate because synthesis settings alone move the count by half.
       The planned size is met by the choice of ``UTLB_ENTRIES`` after the
       first synthesis, and the count is reported against 48,000.
     - The synthesis cell count of each run, in runs/ (41,943 at RTL
       freeze, with 20 micro-TLB entries)

Second review
-------------

After the base revision was signed off, a second reading of the plan
against the requirements gave the cases below, again each with a
failing case. All six held against the plan. Each got a directed bench
test, which was run on the base revision's RTL first. The fixes are in
the final revision, because the base revision's RTL, outline and pins
were frozen by then.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With T0SZ and T1SZ at 16, both table base registers cover
       addresses with either value of VA[47], so choosing the table by
       VA[47] walks the kernel's tables for a high user address, and a
       global kernel entry can hit for it. The ports carry VA[47:0] only.
     - Major
     - The pins were frozen, so no range select was added. The block
       serves two 47-bit halves (T0SZ and T1SZ at 17), where VA[47] is
       the range select of a canonical address, and indexes level 0 by
       VA[46:39]. A full 48-bit half stays out of reach of these pins and
       is listed as open.
     - Bench test va_range
   * - S2
     - A walk-cache tag without the security state, and with the ASID
       dropped for "global" table entries, lets a secure walk or another
       ASID use a cached table pointer of a different context.
     - Major
     - The tags already held the security state, and the ASID of every
       stage-1 entry, so no change was needed.
     - Bench test walk_cache_context, which passes on both revisions
   * - S3
     - A stage-1 2 MB block mapped by stage 2 in 4 KB pages gives several
       4 KB entries. An invalidation by VA of one of them leaves the
       others, which still carry the old stage-1 block.
     - Major
     - Entries hold the stage-1 leaf size, and maintenance by VA and by
       range matches over it. Lookups still match by the entry size.
     - Bench test stage1_block_inval
   * - S4
     - ``mt_done`` pulses once the sweep ends, while a no-fill walk that
       waits on a slow descriptor read can still answer its request with
       the old translation.
     - Blocker
     - ``mt_done`` also waits for every no-fill walk to end and for every
       lookup accepted before the sweep ended to get its final answer.
     - Bench test done_after_walks
   * - S5
     - A TTBR0 write for a new context takes effect while a miss of the
       old context waits, so its walk reads the new context's tables and
       fills the result under the old ASID.
     - Blocker
     - A write of a translation register is held with both ports
       stalled until every accepted lookup and walk has finished, then
       takes effect and is acknowledged.
     - Bench test regime_write
   * - S6
     - A walk that starts from a cached level-2 table pointer never sees
       the APTable of the levels above it, so a page below a read-only
       table becomes writable once the walk cache is warm.
     - Blocker
     - APTable is combined down the walk, stored with each stage-1
       walk-cache entry and restored on a hit. The base revision ignored
       APTable on every walk, which the fix also ends. NSTable stays
       ignored, like the descriptors' NS bit, because the result ports
       carry no security state for the PA. That part is listed as open.
     - Bench test table_permissions

Review of the final revision
----------------------------

The final revision's patch was read against the requirements and the
specification, with range invalidation, the held register write, the
completion rule, the stage-1 leaf size and the accumulated table
restrictions worked through in ordinary operation and at their limits.
One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A by-VMID operation is accepted with nothing in flight and its
       main-TLB sweep starts. A TTBR0 high-half write then reaches the
       core side, and every port and walk context is empty one cycle
       after the stalls rise. The commit waits for the main TLB to be
       idle, which includes its sweep, so both ports stay stalled for 250
       to 510 cycles with nothing in flight.
     - Minor
     - The commit waits for the main TLB's lookups and fills only (none
       granted, in M1, in M2 or filling), not for its sweep, because a
       sweep reads no translation register. A miss that still waits for
       its main-TLB lookup keeps its port from counting as drained, so
       the commit still follows that lookup.
     - Bench test regime_write_sweep
