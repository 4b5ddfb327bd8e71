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

Review of revision 0x0101 and the spare cells
---------------------------------------------

The specification of revision 0x0101, its RTL patch, the spare-cell stage
and the metal-only change were read against the database of the change,
and the cases of the flush were worked through: a change each way and a
write without change, lookups on each port around the write, a refill in
the cycle of the flush and after it, both halves of the micro-TLB, a
maintenance sweep, both resets, diagnostic reads, and scan shift and
capture. The Liberty functions of the edited cones were evaluated for
the valid bits, the flush register and read data bit 16. Seven faults
were shown. An eighth (E8) was found later in the clock arrivals of the
spare-cell database's sign-off, and four more (E9 to E12) in a later
reading of the revision's RTL, bench and scan flow. E9 and E10 remain
in releases 1.0 to 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A pattern is shifted in that leaves the wcumissforce scan flop
       holding a value that differs from its D input in the last shift
       cycle. The flush register is a spare flop outside the chains, so
       it loads 1 at that edge. In the capture cycle ``scan_en`` is low,
       SE of all 20 valid flops is high through the new OR2, and SI is
       gated to 0, so every valid flop captures 0 instead of its next
       state and the unload miscompares. Patterns made from the changed
       netlist see that flop as uncontrolled and lose the valid bits'
       next-state logic (refill write, invalidation, error and overlap
       drop). A second capture pulse fails in the same way whenever the
       first one changed wcumissforce.
     - Major
     - Fixed. A spare NOR2 with ``scan_en`` on its second input takes
       the inverter's place, so the flush register loads
       NOR(keep_next, scan_en) and holds 0 after every shift, and the
       first capture cycle finds no flush pending. ``scan_en`` is taken
       from the wcumissforce flop's own SE net, next to the register,
       where ``scan_mode`` would have needed a new net of about 200 um
       from its pin. The RTL patch gates the flush with ``scan_en`` to
       match, and the specification's scan bullet says so.
     - Sign-off equiv and rtl of the changed revision, and the scan
       shift through all eight chains on its netlist. A capture
       simulation was not run and stays open
   * - E2
     - Nothing had shown the edited netlist equal to the patched RTL.
       The project's own equivalence run on the 8_eco netlist ended
       INCONCLUSIVE after 847 s, with no relation found between the
       registers and 39,551 compare points undecided, and its report
       asks for the reset state. A wrong polarity on one SI gate or
       decode net would reach the masks unseen.
     - Major
     - The sign-off's equiv check proves the netlist of the routed DEF
       against ``files.synth``, which for the changed revision is its
       RTL synthesized again, and its rtl check holds the same netlist
       to the RTL. The project's own run is made on placed netlists in
       CI, and on a routed one it stays inconclusive (listed as open).
       The cones were also evaluated by hand: each valid flop's D is 0
       under core reset, so SI at 0 clears the entry, the flush
       register's D follows MEMCTL's next state at 0x03 only, and bit 16
       of the read data is 1 for reads of 0x00 alone.
     - Sign-off equiv and rtl of the changed revision
   * - E3
     - After the spare cells went in, the flow's timer gave +21.90 ps of
       worst setup slack at SS, which is above the +20 ps kept after the
       leakage recovery and close to the released +22.9 ps. The repair
       still swapped every cell on every path below its 25 ps target, 238
       RVT cells to LVT and 1,288 LVT cells to SLVT in nine rounds, for
       3.1 ps. SLVT cells rose from 822 to 2,110, and the standard-cell
       leakage, summed from the SS Liberty's state averages, from 260 to
       315 uW (+21%, an estimate), in a block that is placed in each of
       the 64 cores.
     - Major
     - Fixed. The loss was traced to the spare flops' clock pins, which
       make their leaves later. The repair now swaps only the slowest
       cell of each failing path, RVT to LVT before LVT to SLVT, and
       made 211 swaps. The target stays at +25 ps in the flow's timing,
       the guard plus the difference to the sign-off's extraction.
     - The leakage report on the spare-cell database against 6_vt, and
       the sign-off of the spare-cell database
   * - E4
     - ERRMEM.utlbperrforce is set. A port 0 miss to page P refills
       entry 5 at edge W, the edge at which a MEMCTL write changes
       wcumissforce, so entry 5 holds inverted parity and is valid until
       W + 1. Port 1 presents a request to P in the cycle before edge W,
       so its compare runs between W and W + 1 and hits entry 5. The
       parity error is logged in ERRMEM and ERRINFO and the request is
       replayed, although the specification says that a lost refill
       shows no parity error and that this compare sees the entries of
       before.
     - Minor
     - Fixed in the specification: a refill at edge W can still be hit,
       with any forced parity error, by the compare in the cycle after
       it, and only from edge W + 1 on is a lost refill never seen. The
       RTL stays as it is, because blocking the refill at W would need
       the flush a cycle earlier, on a late path.
     - Bench test flush_refill, which accepts either outcome for that
       one compare and checks the bit cleared
   * - E5
     - Page P was translated once and is held in the main TLB. Software
       then sets wcumissforce to run its walks without the walk cache.
       The flush empties the micro-TLB, and the next lookup to P misses
       it, hits the main TLB and is answered without a descriptor read.
       A walk that probed the walk cache with the old setting and was in
       flight at the write also refills the micro-TLB after W + 1 and is
       kept. The specification's reason for the change, that software
       relies on the flush to make every later translation walk again
       with the new setting, does not hold, and the reference register
       promises only the micro-TLB flush.
     - Minor
     - Fixed in the specification and the integration notes: the flush
       removes only the micro-TLB's translations, and software that
       needs walks with the new setting follows the write with an
       invalidate-all operation and waits for ``mt_done``.
     - Bench test flush_change, which expects each flushed page to be
       answered from the main TLB with no descriptor read
   * - E6
     - Every spare flop is a DFFHQNx1 outside the scan chains, without
       reset, one per cluster. Any later change that takes one adds a
       register that the tester can neither load nor observe, as E1
       shows. After this change 7 spare flops and 12 AND-type cells
       (AND2, AO21, OA21) are left within 40 um of the micro-TLB valid
       flops, so a change that needs a state bit per entry cannot be
       made in metal, and one that needs a gate per entry would have to
       use NAND, NOR and inverter pairs.
     - Minor
     - None in this revision, because the mix is in the base layers.
       Listed as open: the next base-layer spin places scan-flop spares
       stitched into the chains, and more spares along the west strip.
     - ``scripts/check_spares.py``, which reports the count and reach of
       each kind that is left
   * - E7
     - The specification calls revision 0x0101 the final revision with
       one change and gives it the final revision's timing, whose core
       clock is 900 MHz. The change is made only on the 1 GHz part's
       spare-cell layout, closed at 1.000 ns. The 900 MHz part of release
       1.0 has no spare cells and keeps reading 0x0100 without the
       flush, and integration cannot tell from the specification which
       parts flush.
     - Minor
     - Fixed in the specification: revision 0x0101 is the 1 GHz part
       with this metal-only change, and every earlier part reads 0x0100.
     - Bench test revision, on the RTL and on the changed netlist
       (gate-level bench)
   * - E8
     - A later change takes the spare flop of cluster 14 as a state bit
       beside micro-TLB entry 11. Its clock pin hangs on
       ``clknet_leaf_0_clk``, which the tree builder named as a leaf but
       which drives four leaf buffers and five clock gates, so at SS the
       flop is clocked at 168 ps against the 344 ps mean of the
       registers around it. A path from it launches 176 ps early, which
       is hold margin lost, and a path into it has 176 ps less for
       setup. Ten of the 36 spare flops are clocked so, 91 to 176 ps
       early (run record-spares), and the sign-off's clock skew rose
       from 25.6 to 186.7 ps with them. The spare stage's choice of
       nets by name does not see it, and neither does the spare check.
     - Minor
     - None in this revision, because the flops' clock wires are in the
       base layers. The flop that the change uses (cluster 34) is on a
       true leaf, 344 ps at SS. Listed as open: a change must time a
       spare flop with its clock as routed, and the next base-layer spin
       joins each spare flop to a net that drives registers alone.
     - The sign-off's clock arrivals (runs/eco.rst, Sign-off)
   * - E9
     - The ring reads ERRINFO. The core side has captured the request,
       and the access completes at the next ``clk`` edge. ``rst_n`` falls
       a few tens of picoseconds before that edge. The synchronizer
       clears the core reset at once, and the register port's access
       qualifier has the raw reset as a term, so the load enable of
       ``core_ack``, ``access_pending`` and ``core_rdata``, which are not
       reset, changes inside their setup window. ``core_ack`` can rise
       while bits of ``core_rdata`` keep the previous read, and the ring
       takes a word that is neither the value before the reset nor the
       one after initialization. ``stage_data`` and its clock gate take
       the same enable through the low-half write.
     - Major
     - Fixed in revision 0x0101: the term is removed, since
       ``init_busy`` blocks the access from the next cycle. The flush
       register, which took the reset through wcumissforce's next state,
       is cleared by the reset. In the layout the reset is tied off at
       the qualifier and joined again in front of the register-file
       decode whose registers synthesis built to rely on it (runs/eco.rst,
       runs fix-1 to fix-7).
     - ``make eco-reset-reach`` and ``make eco-reset-reach-layout``,
       which fail on the base revision's netlist
       (``make reset-reach-bad-input``), and the sign-off's equiv, which
       finds a register whose reset the change lost (run fix-6). A
       zero-delay simulation cannot show the race
   * - E10
     - With wcuperrforce set, a walk of VMID 1 fills the walk cache with
       bad parity. An operation for VMID 77 sweeps the walk cache, and the
       sweep match takes any way with bad parity, so the way is
       invalidated and nothing is logged. ERRMEM.wcuperr stays 0, although
       sweeps do not check parity and the probe would have logged it.
     - Minor
     - Fixed in revision 0x0101: the sweep match no longer has the
       parity term, and the probe finds, logs and invalidates the way.
     - Bench test wc_parity_sweep, which fails on the earlier RTL
   * - E11
     - Tables changed without an invalidation leave two overlapping ways
       in one main-TLB set, and a lookup hits both. The design logs a
       multiple match, writes both ways invalid and walks, as specified,
       but the bound property single_way_hit stops the simulation on
       that lookup.
     - Minor
     - Fixed in the bench of revision 0x0101: single_way_hit holds while
       the bench has changed no table without an invalidation, and
       multiple_hit_removed checks that a multiple hit is logged, misses
       and writes its ways invalid. The planted fault m96_no_overwrite is
       still rejected.
     - Bench test mtlb_stale_multiple, with the properties bound
   * - E12
     - The scan stitch keeps a synchronizer stage from the end of a
       chain, and the floorplan check fails a chain that ends on one,
       both by the substring ``u_sync``, which neither
       ``u_reg_port.u_ack_sync`` nor ``u_reg_port.u_req_sync`` holds. A
       chain 7 that ended on ``u_ack_sync.stage1`` would drive
       ``scan_out[7]`` from a stage that can go metastable, and neither
       would act.
     - Minor
     - Fixed: both match the reset and handshake synchronizers. No chain
       of any layout ends on one, so no layout changed.
     - ``make check-bad-input``, with a chain record that ends on
       ``u_ack_sync.stage1``
