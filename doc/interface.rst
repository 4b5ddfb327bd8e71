Interface specification
=======================

The ``dtlb`` block translates the two load/store address streams of one
core. Each lookup port takes a virtual address with its ASID, VMID,
security state and access type in each cycle, and its result port returns
the physical address, the memory attributes and any fault. Misses are
answered later through a replay. The block walks its own translation
tables over a descriptor-read port to the L2, takes invalidations over a
maintenance port, and has a slow register port for its controls, error log
and diagnostic read-out.

Ports
-----

All ports except the register port and ``scan_in[7]``/``scan_out[7]`` are
timed by ``clk``. The budget is the external delay against the port's clock
in functional mode, with a minimum of 0. The inputs are driven by a
``BUFx2_ASAP7_75t_L`` and the outputs drive 5 fF. In scan shift mode
all ports have 4 ns of input and output delay at 100 MHz on both clocks.
The raw resets reach only their synchronizers, with a maximum delay of
1 ns and no hold check.

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  ===  ===========  ======  ================================================
Port           Width  Dir  Clock        Budget  Meaning
=============  =====  ===  ===========  ======  ================================================
``clk``        1      in   none         none    Core clock, 900 MHz
``reg_clk``    1      in   none         none    Register clock, 100 MHz, asynchronous to ``clk``
``rst_n``      1      in   ``clk``      555 ps  Core-domain reset, active low
``reg_rst_n``  1      in   ``reg_clk``  555 ps  Register-domain reset, active low
=============  =====  ===  ===========  ======  ================================================

Lookup ports (west)
~~~~~~~~~~~~~~~~~~~

There are two identical ports, ``p`` = 0 and 1.

=================  =====  ===  =======  ======  =================================================
Port               Width  Dir  Clock    Budget  Meaning
=================  =====  ===  =======  ======  =================================================
``lk<p>_valid``    1      in   ``clk``  555 ps  A request is present
``lk<p>_va``       48     in   ``clk``  555 ps  Virtual address
``lk<p>_asid``     16     in   ``clk``  555 ps  ASID of the request
``lk<p>_vmid``     16     in   ``clk``  555 ps  VMID of the request
``lk<p>_ns``       1      in   ``clk``  555 ps  Security state, 1 for non-secure
``lk<p>_type``     2      in   ``clk``  555 ps  Access type, see Encodings
``lk<p>_tag``      6      in   ``clk``  555 ps  Requester's tag, returned with each response
=================  =====  ===  =======  ======  =================================================

Result ports (east)
~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  =======  ======  ================================================
Port                   Width  Dir  Clock    Budget  Meaning
=====================  =====  ===  =======  ======  ================================================
``rs<p>_valid``        1      out  ``clk``  500 ps  A response is present
``rs<p>_tag``          6      out  ``clk``  500 ps  Tag of the request answered
``rs<p>_pa``           48     out  ``clk``  500 ps  Physical address
``rs<p>_attr``         10     out  ``clk``  500 ps  Memory attributes, see Encodings
``rs<p>_fault``        1      out  ``clk``  500 ps  The request faulted
``rs<p>_fault_code``   7      out  ``clk``  500 ps  Stage and fault status code, see Encodings
``rs<p>_replay``       1      out  ``clk``  500 ps  Miss, a final answer for this tag follows
``rs<p>_stall``        1      out  ``clk``  500 ps  No request may be presented in the next cycle
=====================  =====  ===  =======  ======  ================================================

Descriptor reads (north)
~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===  =======  ======  ============================================
Port                Width  Dir  Clock    Budget  Meaning
==================  =====  ===  =======  ======  ============================================
``wk_req_valid``    1      out  ``clk``  445 ps  A descriptor read is requested
``wk_req_ready``    1      in   ``clk``  445 ps  The L2 accepts the request
``wk_req_addr``     48     out  ``clk``  445 ps  Physical address of the 8-byte descriptor
``wk_req_id``       3      out  ``clk``  445 ps  Read identifier
``wk_req_ns``       1      out  ``clk``  445 ps  Security state of the read, 1 for non-secure
``wk_rsp_valid``    1      in   ``clk``  445 ps  A response is present
``wk_rsp_ready``    1      out  ``clk``  445 ps  The block accepts responses
``wk_rsp_id``       3      in   ``clk``  445 ps  Identifier of the read answered
``wk_rsp_data``     64     in   ``clk``  445 ps  Descriptor, bit 0 is descriptor bit 0
``wk_rsp_err``      1      in   ``clk``  445 ps  The read failed, data is ignored
==================  =====  ===  =======  ======  ============================================

Maintenance (north)
~~~~~~~~~~~~~~~~~~~

================  =====  ===  =======  ======  =============================================
Port              Width  Dir  Clock    Budget  Meaning
================  =====  ===  =======  ======  =============================================
``mt_valid``      1      in   ``clk``  445 ps  An operation is presented
``mt_ready``      1      out  ``clk``  445 ps  The block accepts an operation
``mt_op``         4      in   ``clk``  445 ps  Operation, see Maintenance
``mt_operand``    64     in   ``clk``  445 ps  Operand in the TLBI operand format
``mt_vmid``       16     in   ``clk``  445 ps  VMID of the operation
``mt_ns``         1      in   ``clk``  445 ps  Security state of the operation
``mt_done``       1      out  ``clk``  445 ps  One-cycle pulse, the operation has completed
================  =====  ===  =======  ======  =============================================

Register port (south)
~~~~~~~~~~~~~~~~~~~~~

============  =====  ===  ===========  ======  ============================================
Port          Width  Dir  Clock        Budget  Meaning
============  =====  ===  ===========  ======  ============================================
``rg_req``    1      in   ``reg_clk``  4 ns    Request, four-phase
``rg_we``     1      in   ``reg_clk``  4 ns    1 for a write
``rg_addr``   8      in   ``reg_clk``  4 ns    Word address
``rg_wdata``  32     in   ``reg_clk``  4 ns    Write data
``rg_ack``    1      out  ``reg_clk``  4 ns    Acknowledge
``rg_rdata``  32     out  ``reg_clk``  4 ns    Read data, valid while ``rg_ack`` is high
============  =====  ===  ===========  ======  ============================================

Scan
~~~~

===============  =====  ===  ===========  ======  ================================================
Port             Width  Dir  Clock        Budget  Meaning
===============  =====  ===  ===========  ======  ================================================
``scan_en``      1      in   ``clk``      555 ps  Shift enable, also the clock gates' test enable
``scan_mode``    1      in   ``clk``      555 ps  Test mode, bypasses the reset synchronizers
``scan_in``      8      in   both         555 ps  Chain inputs, 0 to 6 on ``clk``, 7 on ``reg_clk``
``scan_out``     8      out  both         500 ps  Chain outputs, as ``scan_in``
===============  =====  ===  ===========  ======  ================================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The chains
are stitched after placement, so in the RTL ``scan_out`` is 0 and
``scan_in`` is not used.

Encodings
---------

Access type
~~~~~~~~~~~

===========  =============================================
``type``     Meaning
===========  =============================================
bit 0        1 for a write, 0 for a read
bit 1        1 for a privileged (EL1) access, 0 for EL0
===========  =============================================

Attributes
~~~~~~~~~~

``rs<p>_attr[7:0]`` is the attribute byte of MAIR selected by the stage-1
leaf's AttrIndx, and ``rs<p>_attr[9:8]`` is the stage-1 leaf's SH field.
Stage-2 attributes are not combined with them. This is the block's
definition and differs from the Arm architecture, which combines the two
stages.

Fault code
~~~~~~~~~~

``rs<p>_fault_code[6]`` is 1 when the fault came from stage 2.
``rs<p>_fault_code[5:0]`` is a fault status code in the Arm DFSC format,
whose low two bits ``LL`` give the level.

============  ================================================
``[5:0]``     Fault
============  ================================================
``0001LL``    Translation fault at level LL
``0010LL``    Access flag fault at level LL
``0011LL``    Permission fault at level LL
``0101LL``    Synchronous external abort on a table walk, at level LL
============  ================================================

Result fields
~~~~~~~~~~~~~

The result fields of a response follow ``rs<p>_replay`` and
``rs<p>_fault``.

==========  ==========  ==============================================================
replay      fault       Other result fields
==========  ==========  ==============================================================
0           0           ``pa`` and ``attr`` hold the translation, ``fault_code`` is 0
0           1           ``fault_code`` holds the fault, ``pa`` and ``attr`` are 0
1           0           ``pa``, ``attr`` and ``fault_code`` are 0
==========  ==========  ==============================================================

In a cycle with ``rs<p>_valid`` low, the result outputs other than
``rs<p>_stall`` is undefined and must be ignored.

Lookups
-------

A request is presented by raising ``lk<p>_valid`` for one cycle with its
fields, which are ignored while ``lk<p>_valid`` is low. There is no ready
signal. The block accepts each request presented while the stall rule
allows it.

This specification describes the final revision. The base revision,
which was signed off first and is kept under its own tag, differs in the
points listed under Base revision at the end.

Lookup timing
~~~~~~~~~~~~~

Cycle 0 is the cycle in which the request is at the west pins, and edge
``n`` is the clock edge that begins cycle ``n``. Each port has its own
pipeline, and both run in each cycle.

=====  =====  ================================================================
Cycle  Stage  Work
=====  =====  ================================================================
0      pins   Request at the west pins, captured at edge 1
1      P0     Micro-TLB compare, page-size masking and select
2      P1     Permission check, PA merge and fault code, or the miss
3      pins   First response at the east pins
=====  =====  ================================================================

An accepted request gets its first response three cycles after it was
presented. On a micro-TLB hit this response is the final answer,
with ``rs<p>_replay`` low, carrying the translation or a permission fault.
On a miss the response has ``rs<p>_replay`` high.

Stall rule
~~~~~~~~~~

The requester must not present a request in cycle ``t + 1`` when
``rs<p>_stall`` was high in cycle ``t``. A request presented in such a
cycle is a protocol violation and its outcome is not defined. A request
presented in the same cycle as a high ``rs<p>_stall`` is accepted.

``rs<p>_stall`` is a register. It is high in cycle ``t + 1`` when any of
these held in cycle ``t``:

* The core domain was in reset, or its initialization sweep was running.
* A miss of port ``p`` was in P1. This reserves the P0 slot two cycles
  later for a replay.
* The port's replay queue held an answer ready to issue that did not
  issue in cycle ``t``.
* The port's replay queue had four or fewer free entries at the end of
  cycle ``t``.
* A held write of a translation register was waiting (see Translation
  register writes).

The replay queue has eight entries, so the four requests that can still
arrive after the free-entry condition (in P1, in P0, at the pins in cycle
``t`` and at the pins in cycle ``t + 1``) always find room. Only three of
them are accepted, because the count first reaches four through a miss in
P1 in cycle ``t - 1``, and the stall of that miss in cycle ``t`` keeps out
the request at the pins in cycle ``t + 1``. At least two entries are
therefore free at every allocation, and as the lowest free entry is taken,
entry 7 of each queue is never allocated. Without misses and resets
``rs<p>_stall`` stays low, and both ports take a request in each cycle.

Replay rule
~~~~~~~~~~~

Every accepted request gets exactly one final answer, a response with
``rs<p>_valid`` high and ``rs<p>_replay`` low, carrying its tag. A request
that missed gets its final answer after its ``replay`` response, on the
same port, with the translation or a fault. The only exception is a core
reset, after which no answer is given for requests accepted before it.

A final answer after a miss leaves the block through the port's own P0
slot in a cycle in which no new request occupies it, and reaches the pins
two cycles later. A port answers at most one request a cycle. Final
answers do not keep the order of the requests, because hits keep being
answered while misses wait. The block neither checks nor needs unique
tags, and it returns each tag unchanged.

A final answer that the block holds for a request is always given, even
if the micro-TLB entry that it came from has since been replaced. The
permission check is applied to a replayed translation as to a hit.

Main-TLB hit timing
~~~~~~~~~~~~~~~~~~~

A request that misses in the micro-TLB and hits in the main TLB, with
no other traffic, is answered as below.

=====  =======  ==========================================================================
Cycle  Stage    Work
=====  =======  ==========================================================================
0      pins     Request at the west pins
1      P0       Micro-TLB miss
2      P1, MS   Miss response formed, main-TLB lookup issued, set address at the macros
3      M1       Macros read, tag compare, parity check and way select.
                Miss response and ``rs<p>_stall`` at the east pins
4      M2       Result sent to the micro-TLB and the replay queue. No request at the pins
5      P0       Replay issued into the free P0 slot
6      P1       Permission check and PA merge
7      pins     Final answer at the east pins
=====  =======  ==========================================================================

The final answer comes seven cycles after the request. The micro-TLB entry
is written at edge 5, so a request to the page presented from cycle 4 on,
compared from cycle 5, hits.

Translation
-----------

Regime
~~~~~~

The block translates for the EL1&0 regime only, with stage 1 always
enabled and stage 2 enabled by HCR.VM. The translation tables use the
4 KB granule and four levels from level 0 at both stages. TCR and VTCR
fields other than EPD0 and EPD1 have no effect. These limits are the
block's definition and are simpler than the architecture allows.

The lookup ports carry VA[47:0] only, so the block translates a 48-bit
virtual address space made of two 47-bit halves, as with T0SZ and T1SZ
at 17. The core must present only canonical addresses, whose bits 63 to
47 are all equal, and must fault any other address itself. VA[47] then
tells the two halves apart in every tag. A 47-bit half per table base
register is the most that these pins can serve: a full 48-bit half (T0SZ
at 16) would need the range select VA[55] at the pins. Stage 2 takes a
48-bit IPA, as with VTCR.T0SZ at 16.

The ASID and VMID come from the lookup ports, not from TTBR0, TTBR1 or
VTTBR. Every entry is tagged with its request's VMID, with stage 2 on or
off. Stage 2 applies to both security states when HCR.VM is 1. The
descriptor reads of a walk carry the ``lk<p>_ns`` of the request that
started it on ``wk_req_ns``. The descriptors' NS and NSTable bits are
ignored.

Stage 1
~~~~~~~

A walk starts from TTBR0 when VA[47] is 0 and from TTBR1 when VA[47] is 1.
The table base is TTBR[47:12]. When TCR.EPD0 (for TTBR0) or TCR.EPD1 (for
TTBR1) is 1, the walk ends with a translation fault at level 0 without a
read. The index is VA[46:39] at level 0, because VA[47] has chosen the
table, and VA[47-9L:39-9L] at level ``L`` from 1 to 3. The descriptor
address is the table base plus eight times the index.

==============  =========  =========================================
Bits [1:0]      Level      Meaning
==============  =========  =========================================
``x0``          any        Invalid, translation fault at this level
``11``          0, 1, 2    Table, next table base is desc[47:12]
``01``          1          1 GB block
``01``          2          2 MB block
``11``          3          4 KB page
``01``          0 or 3     Translation fault at this level
==============  =========  =========================================

A leaf (block or page) gives these fields:

==============  ==================================================
Bits            Use
==============  ==================================================
desc[47:12]     Output address, masked to the block size
desc[4:2]       AttrIndx, selects the attribute byte of MAIR
desc[7:6]       AP[2:1]
desc[9:8]       SH
desc[10]        AF, a leaf with AF 0 gives an access flag fault
desc[11]        nG, the entry is global when nG is 0
==============  ==================================================

A stage-1 table descriptor also gives APTable in desc[62:61]. The
APTable values of the table descriptors on the walk are combined by OR
and restrict the leaf: APTable[1] makes the leaf read-only (AP[2] is
taken as 1), and APTable[0] denies EL0 access (AP[1] is taken as 0).

Descriptor bits not listed are ignored, and no address size fault is
raised. XNTable, PXNTable, PXN and XN are ignored because the block
serves data accesses only. The access flag is never updated by the block.

Stage 2
~~~~~~~

With HCR.VM at 1, each stage-1 table descriptor address (from the TTBR
base and from each table descriptor) is an intermediate physical address,
and so is the output address of the stage-1 leaf. Each is translated by
a nested stage-2 walk from VTTBR[47:12], with four levels from level 0,
indexed by IPA[47:39] at level 0 and IPA[47-9L:39-9L] at level L from 1
to 3, and the same descriptor format.
The stage-2 leaf gives S2AP from desc[7:6] and AF from desc[10], and
bits 63 to 59 of a stage-2 table descriptor are ignored. A fault
met in a stage-2 walk ends the whole walk with ``fault_code[6]`` set and
the stage-2 level.

A walk with nothing cached takes 4 descriptor reads at stage 1 alone and
24 with stage 2 (four stage-1 levels of four stage-2 reads and one
stage-1 read each, then four reads for the leaf's output address).

Entry size and physical address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A translation covers 4 KB, 2 MB or 1 GB. With stage 2 on, it covers the
smaller of the stage-1 and stage-2 leaf sizes. The PA is the entry's
output address above the entry size joined with the VA bits below it. The
entry records AP from stage 1 after APTable, S2AP from stage 2 (``11``
with stage 2 off), the MAIR byte and SH from stage 1, and the global bit
from stage 1. It also records the size of the stage-1 leaf, which can be
larger than the entry. Maintenance by VA and by range matches an entry
over its whole stage-1 leaf, so that every translation made from one
stage-1 block goes with it.
MAIR is read when the walk ends, so a later MAIR write affects only later
walks.

Permission check
~~~~~~~~~~~~~~~~

The check is applied to a hit and to a replayed translation. It is not
applied to the descriptor reads of a walk, so a stage-1 table in memory
that S2AP denies is still read, unlike the Arm architecture.

* Stage 1: an EL0 access needs AP[1] = 1, and a write at either level
  needs AP[2] = 0.
* Stage 2: a read needs S2AP[0] = 1 and a write needs S2AP[1] = 1.

The stage-1 check comes first. A failure gives a permission fault with
``fault_code[6]`` 0 for stage 1 or 1 for stage 2. The level ``LL`` is
taken from the entry size (3 for 4 KB, 2 for 2 MB, 1 for 1 GB), even
where stage 2 made the entry smaller than the stage-1 leaf.

Faults
~~~~~~

A walk that faults answers the requests that wait on it with the fault
and fills neither TLB, so the next access to the page walks again. The
table descriptors that it read before the fault stay in the walk cache. A
response with ``wk_rsp_err`` high ends the walk with a synchronous
external abort, at the level of the descriptor read and with the stage
of that read.

What is cached
~~~~~~~~~~~~~~

Translations are held in the micro-TLB and the main TLB, and table
descriptors of levels 0 to 2 of both stages are held in the walk cache.
Leaves and faults are not cached in the walk cache. A walk-cache entry
of a stage-1 table descriptor is tagged with the security state, VMID
and ASID of the walk, whatever the descriptor's bit 11, and holds the
APTable combined over every table descriptor from level 0 down to it. A
walk that starts from such an entry starts from that value. A repeated walk whose
table descriptors are all in the walk cache takes 1 descriptor read at
stage 1 alone and 3 with stage 2. With MEMCTL.wcumissforce set, all
walk-cache probes miss, and walks take the uncached counts.

Descriptor reads
----------------

A read is requested with ``wk_req_valid`` high and held, with
``wk_req_addr``, ``wk_req_id`` and ``wk_req_ns`` stable, until
``wk_req_ready`` is high in the same cycle. At most one request is
presented per cycle. ``wk_req_addr[2:0]`` is 0.

There are eight walk contexts, and ``wk_req_id`` is the context's index.
A context has at most one read outstanding, so at most eight reads are
outstanding and no two of them have the same identifier.

``wk_rsp_ready`` is high in each cycle in which the core domain is out
of reset, including initialization and maintenance sweeps, so the block
does not hold back a response. The L2 returns one response for
each accepted request, with the request's identifier, in any cycle after
the request was accepted and in any order. A response with an identifier
that has no read outstanding is a protocol violation.

``wk_rsp_ready`` is low from the first ``clk`` edge after ``rst_n`` falls
at the latest, until the core domain leaves reset. The L2 must see the
same core reset and must discard the responses to all reads outstanding
when it asserted. The block therefore leaves reset with no read
outstanding, and it reuses identifiers from 0 upward.

Misses to the same 4 KB page (same VA[47:12], ASID, VMID and security
state) that are in flight together start one walk between them, except
that no miss joins a walk marked by a maintenance operation (see
Completion rule). Misses to different 4 KB regions of one large page can
each start a walk, and the translations that they bring are merged into
one micro-TLB entry. The main TLB is indexed by VA[19:12] for every page
size, so a 2 MB or 1 GB translation is held in the set of the 4 KB page
that missed, and a lookup in another 4 KB region of the page misses the
main TLB, walks and fills its own set.

Maintenance
-----------

Handshake
~~~~~~~~~

``mt_ready`` is high when no operation is running and the core domain is
out of reset and initialization. An operation is accepted in a cycle with
``mt_valid`` and ``mt_ready`` both high, and ``mt_op``, ``mt_operand``,
``mt_vmid`` and ``mt_ns`` are captured then. The requester holds
``mt_valid`` and the fields until the operation is accepted.
``mt_ready`` is low from the next cycle until ``mt_done`` has pulsed, and
returns high in the cycle after the pulse. One operation runs at a time.

Operations
~~~~~~~~~~

=====  ==================================  ==========================================================
Op     Operation                           Translations invalidated
=====  ==================================  ==========================================================
0      All                                 Every entry
1      By VMID                             Entries of ``mt_vmid`` and ``mt_ns``
2      By ASID                             Non-global entries of the VMID and security state with
                                           ASID ``operand[63:48]``
3      By VA                               Entries of the VMID and security state that cover
                                           VA[47:12] = ``operand[35:0]``, global or with ASID
                                           ``operand[63:48]``
4      By VA, all ASIDs                    Entries of the VMID and security state that cover
                                           VA[47:12] = ``operand[35:0]``
8      Range by VA                         Entries of the VMID and security state whose stage-1 leaf
                                           overlaps the range, global or with ASID ``operand[63:48]``
9      Range by VA, all ASIDs              Entries of the VMID and security state whose stage-1 leaf
                                           overlaps the range
other  Reserved                            As op 0
=====  ==================================  ==========================================================

The operand follows the architecture's TLBI operand: ASID in [63:48], TG
in [47:46], SCALE in [45:44], NUM in [43:39], TTL in [38:37] and BaseADDR
in [36:0] for the range codes, and VA[55:12] in [43:0] for ops 3 and 4,
of which [35:0] are used. With MEMCTL.tlbiall set, all operations act as
op 0.

Ops 3 and 4 match an entry when VA[47:12] lies in the entry's stage-1
leaf. For the range codes with TG = 01 (4 KB), the range is the pages from
BaseADDR up to BaseADDR + (NUM + 1) * 2^(5 * SCALE + 1), exclusive, where
BaseADDR is VA[48:12]. An entry's page number is taken to 37 bits by
copying VA[47] into bit 36, since VA[48] equals VA[47] in a canonical
address. The entry matches when any page of its stage-1 leaf lies in the
range. TTL is ignored, and a range code with TG other than 01 acts as
op 1. Either way at least the named translations go.

For each op other than 0 and the reserved codes, the range codes
included, the walk cache loses all entries of the VMID and security
state, at both stages. Op 0 and the reserved codes empty it.

Completion rule
~~~~~~~~~~~~~~~

An operation runs as a sweep of all main-TLB and walk-cache sets,
with the matching micro-TLB entries invalidated at its start and again at
its end. ``mt_done`` pulses for one cycle once all of these hold:

* the sweep has ended;
* every walk marked no-fill by the operation (below) has ended;
* every lookup accepted before the sweep ended has had its final answer
  at the result pins.

Without walks in flight that is between about 260 and 520 cycles after
acceptance, depending on how many sets hold matching entries. New
lookups are taken and answered meanwhile.

After ``mt_done``, no request presented in a later cycle gets a
translation that matches the operation and was cached, or was being
walked, before the operation was accepted. Micro-TLB and main-TLB
entries that the operation does not match are kept, so a request that
would have hit such an entry still hits it after ``mt_done``. Only the
walk cache loses more than the operation names, as given above.

Walks that were in flight when the operation was accepted, or that start
before its sweep ends, are marked no-fill. They still answer the
requests that already wait on them, and ``mt_done`` waits for them, so
no translation obtained before the operation reaches the result pins
after ``mt_done``. Such walks fill nothing, except one whose fill was
granted in or before the cycle of acceptance, which still writes both
TLBs. The sweep, which starts after that write, and the micro-TLB
invalidation at its end remove that entry where the operation matches
it. No later miss joins a walk marked no-fill.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one address or
resource. "Free" means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both ports on one page in one cycle
     - Both hit and are answered in cycle 3, or both miss and start at
       most one walk between them. Each port answers its own request. No
       second copy of the page is made.
   * - Misses to one page in flight together, on one port or both
     - They start at most one walk between them, and each gets its own
       final answer. A miss that reaches the walk contexts after the walk
       has ended, but before its fill has passed the main-TLB read stage,
       takes that walk's result.
   * - A miss waiting for its main-TLB lookup when a main-TLB hit on
       another 4 KB region of the same large page returns
     - The hit answers every waiting miss, on either port, that its entry
       covers. A miss whose own lookup was granted before that answer
       still completes the lookup, which on a main-TLB miss starts a walk
       that answers no request and fills its own set.
   * - A lookup against a walk's fill of its own main-TLB set
     - In either order, the lookup gets the walk's translation without a
       second walk, and no set holds two copies of a page.
   * - A lookup that read its set just before a walk's fill wrote it,
       with a maintenance operation accepted in between
     - The operation marks the finished walk no-fill, so the lookup cannot
       merge into it and starts a second walk for the page. That walk is
       no-fill too and answers only its own request, which was accepted
       before ``mt_done``. Extra descriptor reads are seen, and no copy or
       stale translation is left. The main-TLB pipeline model found this case.
   * - A micro-TLB compare in the cycle in which the same page is
       written into the micro-TLB
     - The compare sees the entries as they were before the write, so a
       request to a page not yet held misses and is answered by replay.
       An existing entry for the page is overwritten, not duplicated.
   * - Lookups during a maintenance sweep
     - Micro-TLB hits are answered as usual. Misses wait, without a
       main-TLB lookup or walker step, until the sweep ends, and the
       replay queue raises ``stall`` as it fills.
   * - Descriptor reads during a sweep
     - A request already presented stays presented until accepted, and a
       read that a walk step issued in or before the cycle of acceptance
       is presented after it. Responses are taken as usual. No new walk
       step starts until the sweep ends.
   * - A maintenance operation against walks in flight
     - Given under Completion rule. No walk is cancelled.
   * - A maintenance operation against a micro-TLB refill at its start
     - Free. The invalidation at the end of the sweep removes a matching
       entry written in between.
   * - A diagnostic read of the micro-TLB or a walk context against
       traffic
     - It returns the entry as it stands in the cycle of the read. Against
       a write of the same entry in that cycle the order is free.
   * - A diagnostic read of the main TLB or walk cache against traffic
     - It waits while a sweep runs, then takes the next free access. Against
       a fill of the same set and way the order is free.
   * - A write of a translation register (TTBR0, TTBR1, TCR, MAIR, VTTBR,
       VTCR or HCR) against lookups and walks in flight
     - The write waits until every accepted lookup has its final answer
       and every walk has ended (see Translation register writes). Each
       lookup is translated with the old values only or the new values
       only. Nothing cached is
       invalidated by the write, so software that changes the tables of a
       context it keeps follows the write with an invalidation.
   * - A maintenance operation against a held translation-register write
     - Both go ahead, and the sweep and the drain overlap. The write
       waits for the sweep only through a lookup accepted before the hold
       that still waits for its main-TLB lookup. Otherwise neither waits
       for the other beyond the walks that both wait for.
   * - A write of MEMCTL or of an ERRMEM disable bit against lookups and
       walks
     - Free for each lookup, probe or walk step. No entry is invalidated,
       except that in revision 0x0101 a change of wcumissforce flushes the
       micro-TLB (see Revision 0x0101).
   * - A write-one-to-clear of an ERRMEM status bit in the cycle in which
       the same error is logged again
     - The new event wins, and the bit stays set.
   * - Two errors logged in one cycle
     - Both status bits are set. ERRINFO describes one of them, and which
       one is free.

Registers
---------

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``.

#. The requester raises ``rg_req`` with ``rg_we``, ``rg_addr`` and, for a
   write, ``rg_wdata``, and holds them stable until ``rg_ack`` rises.
#. The block performs the access once and raises ``rg_ack``. For a read,
   ``rg_rdata`` is valid while ``rg_ack`` is high.
#. The requester lowers ``rg_req``.
#. The block lowers ``rg_ack``. The next request may rise only after
   ``rg_ack`` is low.

The registers live in the core domain, and the request and acknowledge
cross between the clocks through two-flop synchronizers, so a handshake
takes several ``reg_clk`` cycles. No bound on it is part of the
interface.

Translation register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of the high half of TTBR0, TTBR1, TCR, MAIR, VTTBR, VTCR or HCR
is held before it takes effect. While it is held, ``rs0_stall`` and
``rs1_stall`` stay high, so no new lookup arrives. Lookups already
accepted, their replays, main-TLB lookups and walks carry on to their
final answers. When nothing is left in flight the write takes effect,
both halves at once, ``rg_ack`` rises and the stalls fall. Writes of low
halves, of other registers and all reads are not held. A maintenance
operation can run during the hold, and its sweep does not lengthen the
hold by itself. The hold lasts until the last lookup accepted before it
has its final answer, so its length depends on the L2 through the walks
in flight. A miss that still waits for its main-TLB lookup when a sweep
starts keeps the hold until that sweep has ended.

Each lookup is translated with the old values only or with the new values
only. A lookup accepted before ``rg_req`` rises uses the old values, and
one accepted after ``rg_ack`` rises the new ones. Between the two, the
crossings decide on which side of the write a lookup falls, and no lookup
answered with the old values follows one answered with the new values.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at word addresses. A 64-bit register is a pair
with its low half at the even address and its high half at the odd one. A
write of the low half is staged, and the whole 64 bits take effect when
the high half is written, so software writes the low half and then the
high half of the same register. One low half is staged at a time, and a
low-half write of another register replaces it. A high-half write with
no low half staged for its register leaves the low half as it is and
clears no status bit there. A read returns the current value of the
half addressed, and reading does not stage. A value that hardware
changes between the reads of the two halves can be seen torn. Addresses
not listed read 0 and ignore writes. The core reset sets all registers
to their reset values.

Formats follow the registers of the Cavium BDK AP system-register
definitions where one applies. Our ASID and VMID are 16 bits and our
attribute is the whole MAIR byte, wider than the fields there, so they
are read out in XLATWIDE instead.

============  ==========  =======================================================
Address       Register    Format after
============  ==========  =======================================================
0x00          ID          Ours
0x02, 0x03    MEMCTL      AP_CVMMEMCTL0_EL1
0x04, 0x05    HCR         HCR_EL2
0x06, 0x07    ERRMEM      AP_CVM_ERRMEM_EL1
0x08, 0x09    ERRINFO     Ours
0x0A, 0x0B    TTBR0       TTBR0_EL1
0x0C, 0x0D    TTBR1       TTBR1_EL1
0x0E, 0x0F    TCR         TCR_EL1
0x10, 0x11    MAIR        MAIR_EL1
0x12, 0x13    VTTBR       VTTBR_EL2
0x14, 0x15    VTCR        VTCR_EL2
0x18, 0x19    DIAGCTL     Ours
0x1A, 0x1B    XLATVTAG0   AP_CVM_XLATVTAG0_EL1
0x1C, 0x1D    XLATDATA0   AP_CVM_XLATDATA0_EL1
0x1E, 0x1F    XLATDATA1   AP_CVM_XLATDATA1_EL1
0x20, 0x21    XLATWIDE    Ours
============  ==========  =======================================================

Access types are RW (read and write), RO (read only, writes ignored), W1C
(set by hardware, cleared by writing 1) and RWC (read and write, cleared
by hardware when used). Bit numbers below are those of the 64-bit
register.

ID (0x00)
^^^^^^^^^

=======  ===============  ======  ================  ==========================================
Bits     Field            Access  Reset             Meaning
=======  ===============  ======  ================  ==========================================
7:0      utlbentries      RO      ``UTLB_ENTRIES``  Micro-TLB entries built
11:8     walkcontexts     RO      8                 Walk contexts
15:12    replayentries    RO      8                 Replay-queue entries per port
31:16    revision         RO      0x0100            Revision of this interface (0x0101 in revision 0x0101)
=======  ===============  ======  ================  ==========================================

MEMCTL (0x02, 0x03)
^^^^^^^^^^^^^^^^^^^

=======  ===============  ======  ====================  ==================================================
Bits     Field            Access  Reset                 Meaning
=======  ===============  ======  ====================  ==================================================
6:2      utlbentriesm1    RW      ``UTLB_ENTRIES``-1    Micro-TLB entries available for allocation, less 1
41       wcumissforce     RW      0                     All walk-cache probes miss
46       tlbiall          RW      0                     All maintenance operations act as op 0
others   none             RO      0                     Read as 0
=======  ===============  ======  ====================  ==================================================

A new micro-TLB translation takes the lowest invalid entry among the
first ``utlbentriesm1`` + 1 entries, or else one of them that has not
been used recently. Values above ``UTLB_ENTRIES`` - 1 act as
``UTLB_ENTRIES`` - 1. Lowering the field invalidates nothing, so entries
above the new limit can still hit until they are invalidated. Unlike the
reference register, a change of wcumissforce does not flush the
micro-TLB, except in revision 0x0101 (see Revision 0x0101).

HCR (0x04, 0x05)
^^^^^^^^^^^^^^^^

=======  ======  ======  =====  ======================================
Bits     Field   Access  Reset  Meaning
=======  ======  ======  =====  ======================================
0        VM      RW      0      Stage-2 translation enabled
others   none    RO      0      Read as 0
=======  ======  ======  =====  ======================================

ERRMEM (0x06, 0x07)
^^^^^^^^^^^^^^^^^^^

=======  ===============  ======  =====  =====================================================
Bits     Field            Access  Reset  Meaning
=======  ===============  ======  =====  =====================================================
12       mtlbperr         W1C     0      Main TLB corrected a parity error
13       mtlbperrdis      RW      0      Main-TLB parity not checked
14       mtlbperrnosw     RW      0      Main-TLB parity error corrected but not logged
15       mtlbperrforce    RWC     0      Next main-TLB fill is written with bad parity
16       utlbperr         W1C     0      Micro-TLB corrected a parity error
17       utlbperrdis      RW      0      Micro-TLB parity not checked
18       utlbperrnosw     RW      0      Micro-TLB parity error corrected but not logged
19       utlbperrforce    RWC     0      Next micro-TLB write is made with bad parity
29       wcuperr          W1C     0      Walk cache corrected a parity error
30       wcuperrdis       RW      0      Walk-cache parity not checked
31       wcuperrnosw      RW      0      Walk-cache parity error corrected but not logged
32       wcuperrforce     RWC     0      Next walk-cache fill is written with bad parity
36       utlbmult         W1C     0      Micro-TLB multiple match (ours)
40       utlbmultdis      RW      0      Micro-TLB multiple match not checked (ours)
41       mtlbmult         W1C     0      Main-TLB multiple match
42       mtlbmultdis      RW      0      Main-TLB multiple match not checked
43       wcumult          W1C     0      Walk-cache multiple match
44       wcumultdis       RW      0      Walk-cache multiple match not checked
others   none             RO      0      Read as 0
=======  ===============  ======  =====  =====================================================

Bits 36 and 40 are reserved in AP_CVM_ERRMEM_EL1. We use them for the
micro-TLB's multiple match, which that register does not report. Like any
64-bit register, ERRMEM changes only when its high half is written. A
status bit of the low half is therefore cleared by writing the low half
and then the high half, and the high-half write also sets the controls
held there. Error handling is described under Errors.

ERRINFO (0x08, 0x09)
^^^^^^^^^^^^^^^^^^^^

=======  ===========  ======  =====  ====================================================================
Bits     Field        Access  Reset  Meaning
=======  ===========  ======  =====  ====================================================================
1:0      structure    RO      0      0 micro-TLB, 1 main TLB, 2 walk cache
2        multiple     RO      0      1 for a multiple match, 0 for a parity error
15:8     index        RO      0      Micro-TLB entry, main-TLB set or walk-cache set
19:16    ways         RO      0      One bit per way involved, bit 16 for way 0 (main TLB and walk
                                     cache), 0 for the micro-TLB
31       valid        RO      0      1 while any ERRMEM status bit is 1
others   none         RO      0      Read as 0
=======  ===========  ======  =====  ====================================================================

ERRINFO describes the last error logged. For a micro-TLB multiple match,
index is the lowest of the entries involved.

TTBR0, TTBR1 and VTTBR (0x0A to 0x0D, 0x12, 0x13)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  ======  ======  =====  ======================================
Bits     Field   Access  Reset  Meaning
=======  ======  ======  =====  ======================================
47:12    BADDR   RW      0      Base of the level-0 table
others   none    RW      0      Stored and read back, no effect
=======  ======  ======  =====  ======================================

TCR (0x0E, 0x0F)
^^^^^^^^^^^^^^^^

=======  ======  ======  =====  ===============================================
Bits     Field   Access  Reset  Meaning
=======  ======  ======  =====  ===============================================
7        EPD0    RW      0      Walks from TTBR0 fault at level 0 without a read
23       EPD1    RW      0      Walks from TTBR1 fault at level 0 without a read
others   none    RW      0      Stored and read back, no effect
=======  ======  ======  =====  ===============================================

MAIR and VTCR (0x10, 0x11, 0x14, 0x15)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

MAIR holds eight attribute bytes, byte ``n`` in bits [8n+7:8n], selected
by AttrIndx. VTCR is stored and read back and has no effect. Both are RW
with reset 0.

DIAGCTL (0x18, 0x19)
^^^^^^^^^^^^^^^^^^^^

=======  ===========  ======  =====  =======================================================
Bits     Field        Access  Reset  Meaning
=======  ===========  ======  =====  =======================================================
1:0      structure    RW      0      0 micro-TLB, 1 main TLB, 2 walk cache, 3 walk context
3:2      way          RW      0      Main-TLB way 0 to 3, walk-cache way in bit 2
15:8     index        RW      0      Micro-TLB entry, set, or walk context in bits [10:8]
63       done         RO      0      The read-out registers hold the entry requested
others   none         RO      0      Read as 0
=======  ===========  ======  =====  =======================================================

Writing the high half starts a read and clears done.

Read-out registers (0x1A to 0x21)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read-out registers are RO with reset 0. For a micro-TLB or main-TLB
entry they hold:

===========  =======  ========  ================================================================
Register     Bits     Field     Meaning
===========  =======  ========  ================================================================
XLATVTAG0    0        val       Entry valid
XLATVTAG0    47:12    vpn       VA[47:12], bits below the entry size 0
XLATVTAG0    49       nsec      Security state, 1 for non-secure
XLATVTAG0    51       ng        Not global
XLATVTAG0    63:62    level     1 for 1 GB, 2 for 2 MB, 3 for 4 KB
XLATDATA0    7:6      ap1       Stage-1 AP[2:1]
XLATDATA0    9:8      sh1       Stage-1 SH
XLATDATA0    47:12    ppn       PA[47:12], bits below the entry size 0
XLATDATA0    49       nsec      As in XLATVTAG0
XLATDATA0    51       ng        As in XLATVTAG0
XLATDATA0    63:62    par       Stored parity, bit 63 over the data fields, bit 62 over the tag
XLATDATA1    1        stage2    The entry came from a walk with stage 2 on (ours)
XLATDATA1    7:6      ap2       Stage-2 S2AP
XLATWIDE     15:0     asid      ASID
XLATWIDE     31:16    vmid      VMID
XLATWIDE     39:32    attr      MAIR attribute byte
===========  =======  ========  ================================================================

The other bits read 0. The short ASID and VMID fields of
AP_CVM_XLATVTAG0_EL1 (bits 61:52), the 4-bit attribute field of
AP_CVM_XLATDATA0_EL1 and the execute-never bits read 0, because the wider
values are in XLATWIDE and a data TLB has no execute permission. Bit 1 of
XLATDATA1 lies in the stage-2 attribute field of AP_CVM_XLATDATA1_EL1,
which we do not keep, and holds the stage-2 flag that the reference
document places in AP_CVM_XLATVTAG1_EL1.

For the walk cache, XLATVTAG0 holds the raw tag word and XLATDATA0 the
raw data word of the way read.

======  ========  ===============================================================
Word    Bits      Field
======  ========  ===============================================================
Tag     0         Valid
Tag     2:1       Level of the table descriptor, 0 to 2
Tag     3         Stage 2
Tag     4         Security state
Tag     20:5      VMID
Tag     47:21     VA (stage 1) or IPA (stage 2) bits [47:21], zero below the level's span
Tag     63:48     ASID, 0 for stage 2
Data    47:12     Next table address, an IPA at stage 1 and a PA at stage 2
Data    49:48     APTable combined from level 0 down to this table, 0 at stage 2
Data    62        Parity over the tag word
Data    63        Parity over the data word
======  ========  ===============================================================

For a walk context, XLATVTAG0 holds busy in bit 0, the VA[47:12] of its
walk in bits [47:12] and its state in bits [51:49]: 0 free, 1 walk-cache
probe due, 2 descriptor read due, 3 probe or read in flight or its answer
held, 4 result held and the fill not yet granted, 5 fill granted and the
entry not yet freed. While busy is 0, bits [47:12] are undefined.
The other read-out registers read 0 for the walk cache and walk contexts.

Diagnostic read
~~~~~~~~~~~~~~~

#. Write the low half of DIAGCTL with structure, way and index.
#. Write the high half of DIAGCTL. This starts the read.
#. Read the high half of DIAGCTL until bit 63 (bit 31 of that half) is 1.
#. Read XLATVTAG0, XLATDATA0, XLATDATA1 and XLATWIDE.

The read-out registers are undefined while done is 0. Software must not
start a new read while done is 0. If it does, done still sets, and the
read-out registers hold the entry of one of the two reads. A micro-TLB
index at or above ``UTLB_ENTRIES`` reads as an invalid entry, with val 0,
level 3, ng 1 and every other field 0. A diagnostic read changes no entry
and no replacement state.

Errors
------

Parity and multiple match
~~~~~~~~~~~~~~~~~~~~~~~~~

Each micro-TLB and main-TLB entry has two parity bits, one over its tag
fields and one over its data fields, and each walk-cache way has one
over its tag word and one over its data word. They are checked on
lookups and walk-cache probes. Maintenance sweeps do not check them.

* A micro-TLB hit on an entry with bad parity is a miss. The entry is
  invalidated and the error is logged.
* Two or more micro-TLB hits for one request are a multiple match. The
  request misses, all entries involved are invalidated and the error is
  logged.
* A main-TLB way with bad parity does not hit. It is written back invalid
  and the error is logged. Two or more hitting ways are a multiple match,
  all of them are written back invalid, the error is logged and the
  lookup misses.
* A walk-cache way with bad parity does not hit and is invalidated, and
  two hitting ways are a multiple match, both invalidated, with the probe
  missing. Both are logged.

An error is thus corrected by a new lookup or walk, and the request is
answered correctly. Normal traffic does not make a multiple match, because
a new translation overwrites the entry that overlaps it. In the main TLB
that is the lowest overlapping way of the set, so two overlapping ways can
only arise from tables changed without an invalidation, and the multiple
match then removes both. In the micro-TLB a refill leaves no other entry
that overlaps it, those above the allocation limit included.

Error log
~~~~~~~~~

An error sets its ERRMEM status bit and updates ERRINFO, unless its nosw
bit is set, in which case it is corrected and not logged. With a dis bit
set, that check is not made. A micro-TLB or main-TLB multiple match that
is not checked returns an undefined translation, so the dis bits are
meant for debugging only. Status bits stay set until written with 1, and
reads have no side effects.

Force bits
~~~~~~~~~~

A force bit makes the next write of its structure carry both parity bits
inverted, then clears itself.

================  ====================================================
Bit               Write that carries the error
================  ====================================================
utlbperrforce     Next translation written into the micro-TLB
mtlbperrforce     Next fill of the main TLB from a walk
wcuperrforce      Next table descriptor written into the walk cache
================  ====================================================

The next lookup or probe that hits the bad entry then finds and logs the
error.

Resets
------

``rst_n`` and ``reg_rst_n`` are independent. Each is asserted
asynchronously into its own two-flop synchronizer and released on the
second edge of its clock after the pin rises. ``rst_n`` must be held low
for at least two ``clk`` cycles, and ``reg_rst_n`` for at least two
``reg_clk`` cycles, with the clock running. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the micro-TLB, the walk contexts, the replay queues,
the pipelines, the maintenance sequencer and all registers. Requests
accepted before it get no further answer, and an operation in progress
gets no ``mt_done``. After the synchronizer releases, an initialization
sweep writes all main-TLB and walk-cache sets invalid, which takes 256
cycles.

================  ======================================================================
Port              During the reset and the initialization sweep
================  ======================================================================
Lookups           ``rs<p>_stall`` is high from the first ``clk`` edge of the reset until
                  the sweep ends, and ``rs<p>_valid`` is low
Descriptor reads  ``wk_req_valid`` low, ``wk_rsp_ready`` low until the synchronizer
                  releases and high from then on
Maintenance       ``mt_ready`` and ``mt_done`` low
Registers         No access is performed, see below
================  ======================================================================

A core reset alone does not cut short a register handshake that has
started. Once the core side has acknowledged an access, ``rg_ack`` and
``rg_rdata`` hold until ``rg_req`` falls. An access not yet acknowledged
is performed exactly once after the initialization sweep. From the
pins, a write that meets a core reset is either performed before it, and
then cleared like all registers, or performed once afterwards, and
which one is free. A read returns the value before the reset or after
initialization, and which one is free.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register-port reset clears only the request and acknowledge state on
the ``reg_clk`` side. ``rg_ack`` is low during it, and ``rg_req`` is
ignored. The register file keeps its contents. The captured address and
data are not reset and are loaded only when a new request rises, so a
write that the core has started is not torn. An access in flight when
the reset asserts is performed once or not at all, and which one is
free. After the reset, the block waits until a stale acknowledge from the
core side has fallen before it passes on a new request.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access in the first cycle
     - Outcome
   * - Lookup after ``rst_n`` rises
     - ``rs<p>_stall`` is still high, so a request there is a protocol
       violation. The first request accepted is the one presented in the
       cycle after the first cycle with ``rs<p>_stall`` low.
   * - Maintenance operation after ``rst_n`` rises
     - ``mt_ready`` is low, and the operation waits until the sweep ends.
   * - Descriptor response after ``rst_n`` rises
     - No read is outstanding, so none can arrive. ``wk_rsp_ready`` rises
       when the synchronizer releases.
   * - Register access after ``rst_n`` rises
     - The access is held and performed once after the initialization
       sweep.
   * - Register access after ``reg_rst_n`` rises
     - ``rg_req`` high in the first ``reg_clk`` cycle after the reset is
       taken as a new request and performed once. A request held high
       across the whole reset is also taken as new, so the requester
       lowers ``rg_req`` while ``reg_rst_n`` is low.

Base revision
-------------

The base revision has the same ports and differs from the above in these
points only:

* Stage-1 level 0 is indexed by VA[47:39], as with T0SZ at 16, so a walk
  from TTBR1 reads above the first 256 descriptors of its level-0 table.
* APTable is ignored, and the walk cache holds no APTable.
* Entries hold no stage-1 leaf size. Maintenance by VA matches by the
  entry size, so a stage-1 block that stage 2 splits into smaller
  entries is invalidated only in the entry that holds the VA.
* The range codes act as op 1.
* ``mt_done`` pulses once the sweep has ended, while no-fill walks can
  still answer requests with translations from before the operation.
* Writes of the translation registers take effect without a hold, so a
  walk step uses the old or the new value.

Revision 0x0101
---------------

Revision 0x0101 is the 1 GHz part of the final revision with one change,
made in metal only after its base layers were fixed: a change of
MEMCTL.wcumissforce flushes the micro-TLB, as the description of that bit
in AP_CVMMEMCTL0_EL1 of the Cavium BDK AP system-register definitions
says. Ports, pins, timing and all else are those of the final revision
above, at the 1 GHz part's clock. ID.revision reads 0x0101, where every
earlier part reads 0x0100.

Revision 0x0101 also keeps two rules of this specification that the
earlier parts break. A core reset asserted at the completing edge of a
register read returns the value before the reset or after
initialization, where an earlier part can acknowledge a word of neither.
A maintenance sweep keeps a walk-cache way with bad parity of a VMID that
the operation does not name, so the probe that meets it logs the error,
where an earlier part invalidates it without a log.

The flush removes only the micro-TLB's translations. The main TLB and
the walk cache keep theirs, and walks in flight finish and refill as
usual, so later lookups are answered from the main TLB where it holds
the page. Software that needs every later translation to walk again with
the new setting follows the write with an invalidate-all operation and
waits for its ``mt_done``.

Micro-TLB flush
~~~~~~~~~~~~~~~

* A write of MEMCTL's high half (address 0x03) whose bit 41
  (``rg_wdata[9]``) differs from the current wcumissforce invalidates
  every micro-TLB entry, all ``UTLB_ENTRIES`` of them. Call edge W the
  ``clk`` edge at which the new MEMCTL value takes effect. The entries are
  invalidated at edge W + 1, the next edge. A high-half write that leaves
  wcumissforce as it is invalidates nothing, whatever it writes to the
  other fields. Writes of the low half, which only stage, reads, and
  changes of utlbentriesm1 or tlbiall invalidate nothing.
* A micro-TLB compare (P0 of a lookup) in the cycle that edge W + 1
  begins or later finds no entry written at or before edge W + 1. The
  compare in the cycle between edges W and W + 1 sees the entries as they
  stand then, one written by a refill at edge W included. Both edges come before ``rg_ack`` rises, so a lookup presented
  after ``rg_ack`` rises hits only on an entry that a refill wrote after
  edge W + 1. A lookup presented before ``rg_req`` rises is compared
  before edge W, because the request crosses a two-flop synchronizer
  first. For a lookup presented between the two, the crossings decide on
  which side it is compared. A replay does not compare the micro-TLB: it
  carries the translation that the main TLB or the walk returned.
* A refill that writes the micro-TLB at edge W or W + 1 is lost, and its
  entry is invalid from edge W + 1 on. Its translation still gives the
  final answer of each request that waits for it, by replay. Refills at
  later edges write as usual. A lost refill still counts as a micro-TLB
  write for ERRMEM.utlbperrforce, so the bit is cleared. A compare in the
  cycle between edges W and W + 1 can still hit the entry of a refill
  written at edge W and log its parity error. From edge W + 1 on no
  parity error is seen from a lost refill.
* Lookups, replays, main-TLB lookups and walks in flight carry on to
  their final answers and are not restarted. Each walk-cache probe uses
  the value of wcumissforce in the cycle of the probe, as before.
* A maintenance operation running at the time runs on unchanged. The
  flush neither waits for it nor lengthens it, and ``mt_done`` follows
  the Completion rule. The operation's micro-TLB invalidation after edge
  W + 1 finds only entries refilled after that edge.
* A diagnostic read of a micro-TLB entry returns the entry as it stands
  in the cycle of the read: valid up to edge W + 1, invalid from then on
  unless it was refilled.
* A core reset clears the micro-TLB and sets wcumissforce to 0. A write
  that meets a core reset is performed before it, and the reset then
  clears all, or is performed once afterwards, and then flushes if its
  bit 41 is 1. A register-port reset lets an access in flight be
  performed once or not at all, so the flush happens once with the
  write or not at all.
* While ``scan_en`` is high no flush takes place, so the valid bits
  shift as in the final revision, and a capture cycle that follows a
  shift finds no flush pending.
