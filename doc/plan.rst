Design plan
===========

``dtlb`` is the data TLB and table walker of one core of a 64-core ARMv8
server processor. It sits between the two load/store address pipes (west)
and the L1 data-cache tags (east), with the L2 and the maintenance
sequencer to the north and the register ring to the south. It is built in
ASAP7 at 900 MHz as one flat level of about 48,000 standard cells and
eight SRAM macros. What the block does at its pins is given in the
interface specification.

Units
-----

===================  =====================  ==================================================================
Unit                 Module                 Contents
===================  =====================  ==================================================================
Lookup ports (2)     ``dtlb_port``          Input register, P1 stage with the permission check, output
                                            register, stall
Micro-TLB            ``dtlb_utlb``          ``UTLB_ENTRIES`` entries in clock-gated flops, two compare ports,
                                            one refill port, not-recently-used replacement
Replay queues (2)    ``dtlb_replay_queue``  Eight entries per port for misses waiting for their answer
Main TLB             ``dtlb_mtlb``          Four ways of 256 sets, one macro per way, and the pipeline that
                                            lookups, fills, sweeps and diagnostic reads share
Walk unit            ``dtlb_walk_unit``     Miss-address file of eight walk contexts, the walker, and the walk
                                            cache of 128 sets by 2 ways
Maintenance          ``dtlb_maint``         Invalidation sweeps and the initialization sweep after reset
Registers            ``dtlb_regs``          Controls, translation regime, error log and diagnostic read-out,
                                            in the core domain
Register port        ``dtlb_reg_port``      Four-phase handshake on ``reg_clk`` and its crossing into ``clk``
===================  =====================  ==================================================================

Every macro, clock gate and synchronizer sits behind a wrapper
(``dtlb_sram_256x128``, ``dtlb_sram_128x64``, ``dtlb_clock_gate``,
``dtlb_sync`` and ``dtlb_reset_sync``).

Pipeline
--------

Each lookup port has a three-stage pipeline, and the two run side by side.
The micro-TLB compare, page-size masking and select take one cycle (P0),
fed from input registers at the west edge. The permission check and PA
merge take the next (P1), and their result crosses the block to the
output registers at the east edge.

=====  =====  =======================================================  ==============================
Cycle  Stage  Work                                                     Register at the end, place
=====  =====  =======================================================  ==============================
0      pins   VA arrives 555 ps into the cycle                         Input register, west strip
1      P0     Micro-TLB compare, size mask, one-hot select             P1 register, west strip
2      P1     Permission check, PA merge, fault code, wire to the      Output register, east edge
              east edge
3      pins   PA at the east pins (limit 4)                            none
=====  =====  =======================================================  ==============================

The main TLB has one pipeline of three stages. MS drives the set address
to the four macros, M1 reads them and does the tag compare, parity check
and way select, and M2 holds the result. One operation enters MS per
cycle, in this order of priority: a write due from the operation in M2,
a sweep, a diagnostic read, a fill, then lookups. That gives one main-TLB
lookup per cycle.

=====  =======  ==================================================================  ===========================
Cycle  Stage    Work                                                                Register at the end
=====  =======  ==================================================================  ===========================
0      pins     VA at the west pins                                                 Input register
1      P0       Micro-TLB miss                                                      P1 register
2      P1, MS   Miss response, lookup granted, set address to the macros            Macro address, replay entry
3      M1       Macro read, tag compare and parity in the channels, way select      M2 register
4      M2       Micro-TLB refill with its overlap compare, replay entry woken       Micro-TLB entry, replay state
5      P0       Replay issued into the slot freed by the stall                      P1 register
6      P1       Permission check, PA merge                                          Output register
7      pins     PA at the east pins (limit 8)                                       none
=====  =======  ==================================================================  ===========================

A main-TLB hit takes seven cycles against the limit of eight. The loop
from M2 through the micro-TLB refill and the replay issue back to P0 has
one cycle for each step, and its paths are placed short (see Floorplan).

The walker is one shared datapath that takes one step per cycle for
whichever of the eight walk contexts is ready, so eight walks can be in
flight. The walk cache is probed one level per step, deepest level first.

Memories
--------

===================  =============  =======================  =====  ==========================================
Macro                Size (um)      Wrapper                  Count  Use
===================  =============  =======================  =====  ==========================================
``fakeram_256x128``  16.72 x 84.0   ``dtlb_sram_256x128``    4      Main-TLB way, one translation per word
``fakeram7_128x64``  16.72 x 21.6   ``dtlb_sram_128x64``     4      Walk-cache way, one tag and one data macro
===================  =============  =======================  =====  ==========================================

The main-TLB word holds 128 bits. The base revision leaves the top 2
spare, and the final revision keeps the stage-1 leaf size there.

==========  =====  ==================================================
Field       Bits   Meaning
==========  =====  ==================================================
valid       1
size        2      4 KB, 2 MB or 1 GB
vpn         36     VA[47:12]
asid        16
vmid        16
global      1
ns          1
ppn         36     PA[47:12]
attr        8      MAIR byte
sh          2      Stage-1 SH
ap          2      Stage-1 AP[2:1]
s2ap        2      Stage-2 S2AP
s2          1      Walked with stage 2 on
parity      2      One bit over the tag fields, one over the data
s1 size     2      Stage-1 leaf size, final revision only
==========  =====  ==================================================

The macros have one typical timing view only. Their arcs carry a 10%
derate, twice that of the cells, and every timing figure that rests on
them is an estimate. Their read data is valid only in the cycle after the
access. All their pins lie on one long edge in M4.

Clocks, resets and scan
-----------------------

* ``clk`` times everything but the register-port interface. ``reg_clk``
  times only the ``rg_`` capture and launch registers.
* The register request crosses into ``clk`` through a two-flop
  synchronizer, with address and data held stable behind it. The
  acknowledge crosses back the same way, with the read data held stable
  while it is high. Each crossing path has a maximum delay of 1 ns, and
  hold between the two clocks is not checked.
* Each reset is synchronized in its own domain, asserted asynchronously
  and released on the second clock edge. Every other register uses a
  synchronous reset, because the kit's scan flops have no asynchronous
  reset. Only control state is reset. Because the synchronized core reset
  still asserts asynchronously, it may reach the data or enable of a
  register only where it resets that register (``make eco-reset-reach``
  holds revision 0x0101's netlists to this).
* Scan is full scan with seven chains on ``clk`` and one on ``reg_clk``,
  never mixed. The flops are swapped for scan flops after the floorplan
  and stitched by location after a first global placement. ``scan_en``
  drives the clock gates' test enable, ``scan_mode`` bypasses the reset
  synchronizers, and shift runs at 100 MHz on both clock ports. No chain
  ends on a synchronizer stage, which could drive its ``scan_out`` pin
  while it resolves. The chain lengths are in the run records under
  runs/.

Clock gating
~~~~~~~~~~~~

Each micro-TLB entry, replay-queue entry and walk context, each register
group and each wide pipeline register has its own clock gate on the kit's
ICG. A gate's enable covers every condition that writes a flop behind it,
reset included. Valid and state bits can stay on the free-running clock.
The macros are enabled only in cycles with an access.

Floorplan
---------

Outline
~~~~~~~

The outline follows from 50% utilization of the base netlist, counting
cells and macros over the core, as the sign-off command counts them
(placement areas from the LEF views). It was first sized from an
estimate and was derived again at RTL freeze from the synthesized base
netlist.

* Macros: 4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 = 5,618 + 1,445, or
  7,063 um2.
* Cells: the base netlist at RTL freeze has 41,943 cells of 6,389 um2
  (run freeze-1). The first outline took an estimate of 6,000 um2.
* Core: (6,389 + 7,063) / 0.5 = 26,903 um2.
* At 1.6:1 the core is 129.60 um high (rounded to the 0.27 um row) and
  207.58 um wide, an aspect ratio of 1.60. A margin of 1.08 um on each
  side gives a die of 209.74 x 131.76 um.

The free area beside the macros is 19,840 um2, so the base netlist's
cells fill 32% of it. Scan, the clock tree and hold repair bring the
layout to 58% of the core with taps (run freeze-1), and the 8% of logic
of the final RTL drop fits in what is left. This outline, the pin
positions and the macro placement are frozen for the final revision.

Placement
~~~~~~~~~

::

                    north: clk, rst_n, scan controls, mt_, wk_
         +-----------+-----------------------------+-----------------------------+
         |           | maintenance, walk contexts, | WT0>|   |<WD0 WT1>|   |<WD1 |
         |           | walker, walk-cache compare  +-----------------------------+
    lk0_ | input and +--------------------------------------------+              | rs0_
         | P1 regs,  | way select, parity, M2, refill and replay  | output       |
         | micro-TLB +-----+-------+-----+-----+-------+-----+----+ registers    |
         | replay    | MT0>| chan. |<MT1 | MT2>| chan. |<MT3 |                   |
    lk1_ | queues    |     |   A   |     |     |   B   |     | register file,    | rs1_
         |           |     |       |     |     |       |     | register port     |
         +-----------+-----+-------+-----+-----+-------+-----+-------------------+
                                         south: reg_clk, reg_rst_n, chain 7, rg_

The arrows show the side on which each macro's pins lie. Positions are
lower-left corners in the die, in um.

===================  ========  ========  ===========  ==============
Macro                x         y         Orientation  Pins face
===================  ========  ========  ===========  ==============
Main-TLB way 0       46.764    1.08      R180         East, channel A
Main-TLB way 1       83.484    1.08      MX           West, channel A
Main-TLB way 2       100.204   1.08      R180         East, channel B
Main-TLB way 3       136.924   1.08      MX           West, channel B
Walk-cache tag 0     121.776   109.056   MY           East
Walk-cache data 0    148.496   109.056   R0           West
Walk-cache tag 1     165.216   109.056   MY           East
Walk-cache data 1    191.936   109.056   R0           West
===================  ========  ========  ===========  ==============

The walk-cache row sits 6 nm below the core's north edge, so that the
macros' M4 pins lie on the M4 tracks.

* The four main-TLB macros stand in a row on the south edge, starting 46
  um from the west core edge, in two facing pairs with ways 1 and 2 back
  to back. R180 and MX put the read-data pins at the north end of each
  macro, next to the way-select row, and the address and write-data pins
  at the south end. A read bit then runs at most about 37 um up its
  channel, against 47 to 84 um in the kit's own orientation.
* Each main-TLB channel is 20 um wide and holds its pair's tag compare,
  parity trees and sweep compare. The vertical layers M3, M5 and M7 give
  about 1,280 tracks over 20 um, and the pair's 532 macro signals take
  about 40% of them. After the 2 um macro halos the rows in the channel
  are 16 um long, which is enough for tap cells, where segments under
  about 14 um get none in this flow.
* Way select and the M2 register sit directly above the two channels, in
  the 22 um band between the main-TLB row and the walk cache.
* The micro-TLB, both ports' input and P1 registers and the replay queues
  fill the west strip, so the lookup buses fan out over the shortest
  distance and the refill from M2 has about 60 to 100 um to travel.
* The walk-cache macros stand flush with the north edge in the
  north-east corner, each tag macro facing its data macro across a 10 um
  channel. The walker, walk contexts and walk-cache compare lie west of
  them, above the way-select row.
* The output registers stand on the east edge below the walk cache. The
  register file and the register port sit in the south-east corner
  beside the ``rg_`` pins.
* Macros stand flush with the core edge. Soft blockages keep the placer
  out of the channel mouths, where the read buses leave the channels.
* Signals route on M2 to M7. The power grid uses M1 and M2 follow-pin
  rails, M8 straps of 0.144 um in the gap between two rails (2.16 um
  pitch, the supplies 1.08 um apart) and M9 straps of 1.6 um at a 12 um
  pitch, joined by via stacks of four cut columns. Wider M8 straps would
  cover rails of both supplies, and full-width stacks closed a quarter of
  the vertical tracks (run record route-grid). The macros' M4 supply pins
  are joined to the M9 straps that cross them.

Pins
~~~~

=====  ===================================================  =================================================
Side   Ports                                                Reason
=====  ===================================================  =================================================
West   ``lk0_*`` in the upper half, ``lk1_*`` in the        The AGUs are to the west
       lower, core scan inputs at the bottom
East   ``rs0_*`` and ``rs1_*`` below the walk cache, core   The L1 data-cache tags are to the east
       scan outputs at the bottom
North  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,      The L2 and the maintenance sequencer are to the
       then ``mt_*`` and ``wk_*``, west of the walk cache   north, and the walker lies below these pins
South  ``reg_clk``, ``reg_rst_n``, chain 7, then ``rg_*``,  The register ring is to the south, and the
       east of the main TLB                                 register port lies in that corner
=====  ===================================================  =================================================

Budgets
-------

The core clock period is 1,111 ps. Taking off 35 ps of setup uncertainty
and about 15 ps of derated clock skew leaves about 1,060 ps, and with the
5% late derate on the data path a register-to-register path may take
about 1,000 ps, clock-to-output and setup included.

==========================  ==============  =============  ============  ===================================
Port                        External delay  Left in cycle  After derate  Consequence
==========================  ==============  =============  ============  ===================================
West, ``lk*``               555 ps          521 ps         about 495 ps  Only buffering before the input
                                                                         registers
East, ``rs*``               500 ps          576 ps         about 550 ps  Output registers at the east edge
North, ``wk*`` and ``mt*``  445 ps          631 ps         about 600 ps  Room for a short crossing from the
                                                                         walker
South, ``rg*``              4 ns            5,965 ps       about 5.7 ns  No constraint of note at 100 MHz
==========================  ==============  =============  ============  ===================================

* Micro-TLB compare. Each port fans about 70 key bits out to every
  entry, through about three levels of buffering. A masked compare, a
  reduction over the entries and a one-hot select of about 60 result bits
  follow. This fits in about 500 ps of logic, and the rest of the cycle
  covers the wire within the west strip.
* P1 crossing. The permission check and PA merge take about 200 ps,
  leaving about 800 ps for about 160 um of buffered wire to the east edge.
* Main-TLB address. The granted request drives the set address from the
  west strip to macros spread over 107 um. The path loses 50 ps to the
  early macro clock and 55 ps to the derated macro setup, and keeps
  several hundred picoseconds in hand.
* Main-TLB read. The derated macro access takes 240 ps (218 ps with 10%),
  the tag compare and 128-bit parity tree run in parallel in about
  250 ps, and the 4-way select takes about 80 ps. With the 50 ps gained
  from the early macro clock, about 480 ps remain for the wire up the
  channels, the crossing to the select and setup.
* Refill and replay. The M2 result travels 60 to 100 um to the micro-TLB,
  whose overlap compare against every entry is about as deep as the P0
  compare. This path and the P0 compare set the west strip's density.
* Macro hold. The macros need 50 ps of hold, 55 ps derated, and 8 ps of
  hold uncertainty is added. The macros' clock pins are clocked about
  50 ps before the registers that drive their inputs, so the clock-to-output
  of the driving flop covers the rest. Clocked at the same time, each of
  the 844 data, address and enable inputs would need delay cells at the
  fast corner.
* Vt mix. LVT is the base library and SLVT is used where a path needs
  it. Its share is held under 32% of cells.
* IR drop. The macros draw 28 mW (5 mW for each main-TLB way and 2 mW
  for each walk-cache macro), fed from the M8 and M9 straps that cross
  them. The limit is 3% per rail.

The measured slack, hold buffers on macro inputs, Vt share and IR drop
are in the run records under runs/.

At the 1 GHz speed grade the period is 1,000 ps and the port delays stay
as they are, so every internal budget loses 111 ps. A register-to-register
path may then take about 900 ps. The west ports leave 410 ps in the cycle
(about 390 ps after derate), the east ports 465 ps (about 440 ps) and the
north ports 520 ps (about 495 ps). The RTL and its pipeline are unchanged,
and the difference is met by the Vt mix within the same 32% share.

Cells and the micro-TLB size
----------------------------

=============================================  ==================
Unit                                           Cells (estimate)
=============================================  ==================
Lookup ports, both                             5,000
Micro-TLB, 16 entries                          10,000
Replay queues, both                            6,000
Main-TLB pipeline                              8,000
Walk contexts and walker                       10,000
Walk-cache control                             3,000
Maintenance                                    1,500
Registers and register port                    4,500
Total                                          48,000
=============================================  ==================

Each micro-TLB entry was estimated to move the count by about 650 cells,
so the accepted range of 12 to 20 entries spans about 45,400 to 50,600
cells. The rule was to set ``UTLB_ENTRIES`` to 16 plus the difference
between 48,000 and the first count, divided by 650 and rounded, kept
within 12 to 20.

The first synthesis at 16 entries gave 38,099 cells, 9,900 under the plan,
which puts the rule far above 20. We therefore set ``UTLB_ENTRIES`` to 20,
the top of the accepted range, which synthesized to 41,150 cells (about
760 cells an entry). The remaining gap to 48,000 is not filled, because
no cell is added to reach a size. Scan, the clock tree and hold repair
add about 7,000 cells in layout. The counts of each run are in runs/.

The design is one flat level, so no flat timing across levels is needed
and the IR-drop limit is not shared out.

Spare cells
-----------

The 1 GHz part's routed database gets spare cells in its base layers, so
that a late functional change can be made in metal only. A change in this
block mostly gates or sets one bit of state per entry of an array (the
micro-TLB's 20 entries, the replay queues, the walk contexts), adds a
decode or a compare, or delays a signal by a cycle. The mix therefore
leans on two-input AND and OR functions, with the complex gates whose
spare inputs stay tied low to leave an AND or an OR, and it holds one flop
per cluster.

Each cluster holds the 16 cells below, all LVT, the flavour of the
block's critical paths, so that a spare put into such a path is no slower
than the cells around it. SLVT would leak several times as much in 576
cells that mostly stay idle, and RVT would make a spare the slowest cell
of any near-critical path it joins.

==============  =========  ======  ====================================================
Cell            A cluster  Total   Use
==============  =========  ======  ====================================================
INVx2           2          72      Inversions, a local driver
BUFx4           1          36      Long nets, load splitting, hold
NAND2x1         1          36      Decodes
NOR2x1          1          36      Decodes, a gate held low in test mode
AND2x2          2          72      Gating one bit
OR2x2           1          36      Setting one bit, merging a request
AOI21x1         1          36      Gating with an inverted output, a NOR with A1 = A2
OAI21x1         1          36      Setting with an inverted output
AO21x1          1          36      An AND with B tied, an OR with A1 = A2
OA21x2          2          72      An AND with A2 tied, a gated OR
XOR2x1          1          36      Compares, parity, a change of a register
DFFHQNx1        1          36      A cycle of delay, one bit of state
TIELOx1         1          36      The cluster's tie-offs
Total           16         576     0.95% of the 60,347 other cells
==============  =========  ======  ====================================================

The rule places one cluster for each part of about 1,676 logic cells. The
logic is cut in two along the longer side of its bounding box, at the
point that shares the clusters out in proportion, until each part holds
one cluster, and the cluster goes to the median point of its part. The
clusters therefore follow the density of the logic: a cluster's nearest
neighbour is 10.6 to 37.3 um away (22.0 um median, Manhattan). A cluster's cells take the free sites
nearest to its centre, widest first, within twelve rows. Fill gives way
to a spare, and no other cell moves. No spare goes into a placement
blockage (the crossing boxes and the soft channel blockages) or within
the 2 um macro halo.

Every input hangs on the cluster's tie cell, and no output is on a net.
A spare flop's clock pin is joined to a net of the core clock that the
tree builder named as a leaf, one spare on a net, next to that net's
sink nearest to the cluster:
the sign-off's constraint check counts a register with a tied clock as
unclocked, and a change can use the flop without routing a clock to it.
Its D input is tied, so it launches and captures nothing. The added pin
and wire make its leaf a little later, which cost up to 3 ps of setup
on paths launched there, and the stage's setup repair recovers it (run
spares-5). The spare flops are on no scan chain and have no reset; a
change that needs one cleared gives it the reset through its D.
Ten of those nets also drive clock gates and other leaf buffers, so ten
spare flops are clocked 91 to 176 ps ahead of the registers' mean at SS;
the other 26, the one that revision 0x0101 uses among them, are within
11 ps of it (design review, E8).

The largest distance from any of the 9,461 registers to the nearest
spare of each kind is about 40 um (39.5 um for INVx2, 41.7 um for
NAND2x1), and 49.1 um for the flop. ``make 1ghz-spare-check`` gives the
table, and run spares-5 in runs/eco.rst gives its figures after
placement.

Model checking
--------------

The replay and maintenance ordering rules are model-checked in two small
Murphi models, run by ``make model``. One covers the messages (lookup,
miss, merge, descriptor read and response, fill, replay and
invalidation), and one follows the main-TLB pipeline cycle by cycle while
a sweep and a fill run. Both pass with one replay entry a port, two
pages, two walk contexts and one main-TLB set of two ways. With two replay
entries a port neither finished in 30 minutes, so that size is left out.
They also leave out page sizes, faults, parity errors, stage 2 and resets.
model/README.rst lists the broken variants that each property catches.

The pipeline model showed one sequence that the specification now states.
A lookup that read its set just before a fill wrote it, with a maintenance
operation accepted in the fill's write cycle, cannot merge into the
finished walk, which is now no-fill, and starts a second walk for the
page. That walk is no-fill too and answers only its own request, so it
costs descriptor reads and nothing else.

The message model also carries the final revision's completion rule:
``mt_done`` waits for every no-fill walk and for every request that was
open when the sweeps ended, and every answer after ``mt_done`` must carry
the new table. A variant that pulses ``mt_done`` as soon as the second
micro-TLB pass is done fails that property, which is how the base
revision behaves. The pipeline model checks the same rule cycle by cycle,
and its variant with the base revision's rule fails it too.

Final revision
--------------

The final revision is the frozen RTL with one patch, ``eco/final.patch``,
which adds range invalidation and fixes the cases of the second design
review. Its ports are those of the base revision. It is laid out again in
the base revision's outline, pins, macro placement and channel
blockages, which the floorplan step reads from the base revision's routed
DEF.

Range invalidation
~~~~~~~~~~~~~~~~~~

* The sequencer captures the operand when it accepts the operation and
  adds the end of the range in the next cycle, in 38 bits, because the
  operand pins arrive 445 ps into the cycle. The first micro-TLB pass
  therefore comes one cycle later than in the base revision.
* Every micro-TLB entry has its own range match, used at both micro-TLB
  passes. The page number is compared in three parts (bits 36 to 18, 17
  to 9 and 8 to 0), and the stage-1 size picks which parts count, so the
  size decode stays out of the compare.
* The main-TLB sweep registers the compare parts of each way after the
  read, joins them in the next cycle and writes the set back from a new
  third register, so the read path of lookups is untouched.
* The walk cache drops every entry of the VMID and security state on a
  range operation, as on every other operation but invalidate-all.

Synthesis gives the range logic about 4,000 cells (about 3,100 in the
micro-TLB, 150 an entry, 480 in the main TLB and 490 in the sequencer).
With the other fixes the final netlist had 45,992 cells, 9.7% more than
the base netlist's 41,943, against the 8% that the requirements
estimate, and 46,641 after the fix of finding F1.

Completion and held writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

* When the sweeps end, each replay queue marks its live entries, and for
  two more cycles its new entries, as owed. The mark covers the requests
  still in P0, P1 or at the pins. An owed entry is released when it
  issues, two cycles before its answer reaches the pins. ``mt_done``
  follows once nothing is owed and no no-fill walk is left.
* A held write of a translation register raises both stalls. A port is
  drained when its stall has been high for two cycles and P0, P1 and its
  replay queue are empty. The register file commits the write one cycle
  after both ports are drained and the main-TLB pipeline and the
  miss-address file are empty, then acknowledges it.
* The accumulated APTable of each walk and of its buffered answer are
  kept in registers beside the walk contexts, so the walk context itself
  is unchanged.

Layout
~~~~~~

The final revision's 4,700 extra cells sit in the same core, at 58.5%
utilization against the base revision's 56.1%. Its east-west traffic
north of the main-TLB macros, where the micro-TLB's two halves and the
read data from channels A and B cross, overflowed global routing in the
columns of the grid's via stacks. Three settings of its own clear that
without touching outline, pins, macros or grid:

* M6 holds back nothing in global routing, because its only
  obstructions are the stacks, which the router counts already.
* Four boxes north of the macros hold cells to 35% density, between the
  tap columns.
* One more incremental global route follows the repairs.
