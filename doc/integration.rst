Integration notes
=================

One ``dtlb`` sits in each core, with the two AGUs on its west side, the
L1 data-cache tags on its east side, the L2 and the maintenance sequencer
to the north and the register ring to the south. These notes give what
each neighbour must do. The exact rules and timing are in the interface
specification, in the sections named in parentheses.

AGUs
----

The lookup ports have no ready signal. Instead each result port has
``rs<p>_stall``, a registered output, and the AGU of port ``p`` must not
present a request in the cycle after it sees ``rs<p>_stall`` high (Stall
rule). A request presented in the same cycle as the stall is still taken.
The block's output budget leaves the AGU's issue logic 500 ps of the
cycle in which it sees the stall.

The AGU keeps each request until its final answer, a response with
``rs<p>_replay`` low, because a miss is first answered with
``rs<p>_replay`` high and then again later (Replay rule). Final answers
come back out of order. The block returns the tag unchanged, so the AGU
chooses tags that tell its outstanding requests apart.

The AGUs must be reset with the core reset. Requests accepted before a
core reset get no answer after it.

L2 descriptor port
------------------

The L2 accepts descriptor reads with ``wk_req_ready`` and returns one
response for each, with its identifier, in any order (Descriptor reads).
The block holds ``wk_rsp_ready`` high whenever the core domain is out of
reset, so the L2 need not buffer responses for it.

The L2 must see the same core reset as the block. When that reset
asserts, the L2 discards the responses to every read that is outstanding,
and it presents no response while ``wk_rsp_ready`` is low. The block then
leaves reset with no read outstanding and can reuse every identifier at
once. A late response to a read from before the reset would otherwise be
taken as the answer to a new read with the same identifier.

Descriptor reads must see every store that software made to its
translation tables before the invalidation that follows those stores.

Maintenance sequencer
---------------------

The sequencer presents one operation at a time and holds ``mt_valid`` and
its fields until ``mt_ready`` is high. It then waits for the one-cycle
``mt_done`` pulse before it presents the next (Handshake).

After ``mt_done``, no answer at the result pins carries a translation
that the operation removes, whenever its request was presented
(Completion rule). The core's barrier after an invalidation therefore
needs to wait for ``mt_done`` only. In the base revision, requests
presented before ``mt_done`` could still be answered after it from an old
walk, and the barrier also had to wait for their final answers.

An operation in progress when the core reset asserts gets no
``mt_done``. The sequencer must be reset with the core reset and must not
wait for it.

Register port
-------------

The register ring drives a four-phase handshake on ``reg_clk`` (Register
port). It holds ``rg_we``, ``rg_addr`` and ``rg_wdata`` stable from the
rise of ``rg_req`` until ``rg_ack`` rises, and raises the next request
only after ``rg_ack`` has fallen.

The registers live in the core domain, so the ring must allow for the
core reset. During a core reset and the initialization sweep after it, a
request is held and not acknowledged. The sweep takes 256 core cycles
after the reset is released, so a timeout in the ring must be longer
than about 30 ``reg_clk`` cycles past the end of the core reset. A
handshake that the core side has already acknowledged is not cut short
by a core reset.

A write of the high half of a translation register (TTBR0, TTBR1, TCR,
MAIR, VTTBR, VTCR or HCR) is acknowledged only when every lookup and walk
in flight has finished, and both lookup ports are stalled meanwhile
(Translation register writes). Its handshake therefore lasts as long as
the slowest walk in flight, which depends on the L2, and a timeout in the
ring must allow for that. On a context switch the core presents lookups
with the new ASID or VMID only after ``rg_ack`` of the table-base write,
and lookups of the old context that are in flight finish on the old
tables.

The ring should lower ``rg_req`` while ``reg_rst_n`` is low, because a
request held high across a register-port reset is taken as a new request
after it (First cycle after a reset).

Clocks and resets
-----------------

===============  ====================================================================
Pin              At the boundary
===============  ====================================================================
``clk``          Core clock, 900 MHz (1 GHz for the 1 GHz part), shared with the AGUs,
                 L1 tags, L2 port and maintenance sequencer
``reg_clk``      Register-ring clock, 100 MHz, asynchronous to ``clk``, at its own pin
``rst_n``        Core reset, active low, shared with the AGUs, L2 port and maintenance
                 sequencer
``reg_rst_n``    Register-ring reset, active low, shared with the register ring
===============  ====================================================================

No port runs on a divided clock, and each clock enters at its own pin.
Both resets may assert at any time, asynchronously, and must stay low for
at least two cycles of their own clock with that clock running. Each is
synchronized inside the block. Either reset can be given alone, and both
together reset the whole block.

Scan
----

The block has eight scan chains. Chains 0 to 6 are on ``clk`` and chain 7
is on ``reg_clk``, with ``scan_in[n]`` and ``scan_out[n]`` for chain
``n``. The test controller drives ``scan_en`` high to shift and
``scan_mode`` high for the whole of test, which hands the internal resets
to ``rst_n`` and ``reg_rst_n`` directly. Shift runs at 100 MHz on both
clock pins. In functional mode both controls are held low. The chain
lengths are in the run records under runs/.

Hand-off
--------

The final revision is handed over as release 1.0. ``make final-views``
writes its views into ``build/final/views/``, and ``make
final-views-check`` reads them back:

=====================  ==============================================  =================================================
File                   Contents                                        Used at the top for
=====================  ==============================================  =================================================
``dtlb.lef``           abstract, with the pins and the M9 supply       floorplan, power grid, placement and routing
                       straps
``dtlb.gds``           layout, with the macros' views merged           the GDS merge, DRC and LVS
``dtlb_slow.lib``      timing model at SS, 0.63 V, 100 C               setup, and synthesis of the neighbours
``dtlb_fast.lib``      timing model at FF, 0.77 V, 0 C                 hold
``dtlb.v``             netlist without physical-only cells             flat timing, gate-level simulation, LVS
``dtlb_slow.spef``     parasitics, extracted for the slow corner       flat timing at SS, with the netlist
``dtlb_fast.spef``     parasitics, extracted for the fast corner       flat timing at FF, with the netlist
``dtlb_func.sdc``      functional constraints                          budgets and checks of the block in flat timing
``dtlb_shift.sdc``     scan shift constraints                          the same in the shift mode
``dtlb_pins.tsv``      pin-order file                                  pin assignment of the neighbours
=====================  ==============================================  =================================================

The read-back compares the abstract and the pin-order file with the
routed DEF, each timing model with the netlist timed with its corner's
parasitics in a session that has only that corner loaded, and loads the
netlist with the constraints of each mode, failing on any warning.

Constraints and corners
-----------------------

The block is timed in two modes. The functional mode (``dtlb_func.sdc``)
has ``clk`` at 1.111 ns and ``reg_clk`` at 10 ns, asynchronous to each
other, with ``scan_en`` and ``scan_mode`` held at 0. The shift mode
(``dtlb_shift.sdc``) runs both clock pins at 10 ns with ``scan_en`` and
``scan_mode`` at 1. The constraints are those of ``constraints/``,
written out on the routed netlist, so the port budgets name the register
at the mean clock arrival (``-reference_pin``) and need no script of
ours. Setup is closed at SS and hold at FF, with 5% OCV, 35 ps of setup
and 8 ps of hold uncertainty.

The timing models have no driving cell at the inputs, because the top
adds its own driver. Their setup and hold arcs hold the block's 5%
derates already, while their clock-to-output arcs have none and take the
derates of the top. In run final-4 the models were within 4.71 ps at SS
and 2.53 ps at FF of the netlist at 21 ports of all four interfaces. Every
difference beyond 2 ps is pessimistic, a larger hold requirement at
``mt_valid``.

Power and IR drop
-----------------

The block's static IR drop in run final-4 is 1.44% of the supply
(10.1 mV) on VDD and 0.93% on VSS, with ideal supplies at its own M9
straps, against the 3% per rail that the specification allows. The top's
grid and bumps can therefore take up to 1.56% of the supply on VDD, about
11 mV at TT, before the limit is reached at the block's cells. The
workload run of the bench gives 53.0 mW at TT, 48.6 mW of it in the
macros. The macros have a typical view only, so both figures are
estimates.

Hold margin
-----------

The block is closed with a hold margin of 5 ps in the flow, on top of the
8 ps hold uncertainty, and its worst hold slack at FF in sign-off is
+6.9 ps in both modes. A top that times the block flat, with its netlist
and SPEF under the top's own tree and derates, can see the block's
internal hold paths a few picoseconds worse than the block alone. That
margin is what the block leaves for it. We have not run flat timing at a
top, so the top should check hold flat with ``dtlb.v`` and
``dtlb_fast.spef`` rather than rely on the timing model alone.

The 1 GHz part
--------------

The 1 GHz part is the final revision laid out again for a core clock of
1.000 ns. It was handed over as release 1.1, and with its leakage
recovered as release 1.2. Its RTL, pins, pin order, outline and macro
placement are those of the final revision, so its abstract has the same
pins and the neighbours keep their budgets in picoseconds. ``make
1ghz-views`` writes the same set of views into ``build/1ghz/views/``, and
``make 1ghz-views-check`` reads them back. Its functional constraints have
``clk`` at 1.000 ns and the shift mode is unchanged.

Release 1.2 differs from release 1.1 only in cell masters. A stage after
routing swapped 49,625 cells to slower flavours of the same footprint
(SLVT to LVT or RVT, LVT to RVT) while setup at SS stayed above its guard,
and every placement and wire is that of release 1.1. The views of release
1.2 come from the recovered layout, and both timing models carry the
block's leakage at their corner (``cell_leakage_power``), which the
read-back compares with the netlist's. It was signed off from a clean
clone of its release commit, against the release bars too (run
release-4). What differs for the top:

===============================  ====================  ====================  ====================
Figure                           Release 1.0           Release 1.1           Release 1.2
===============================  ====================  ====================  ====================
Core clock period                1.111 ns              1.000 ns              1.000 ns
Setup slack at SS                +73.7 ps              +66.4 ps              +22.9 ps
Hold slack at FF                 +6.9 ps               +7.1 ps               +9.9 ps
SLVT, LVT and RVT shares         2.0%, 98.0%, 0%       24.2%, 75.8%, 0%      1.4%, 29.8%, 68.8%
Static IR drop, VDD              1.44% (10.1 mV)       1.53% (10.7 mV)       1.53% (10.7 mV)
Power, workload run, TT          53.0 mW               56.0 mW               55.7 mW
===============================  ====================  ====================  ====================

Leakage of the whole block at each corner, from the timer with that
corner's Liberty alone (``make 1ghz-leakage-report``, ``make
final-leakage-report``). The macros have a typical view only, so their
1.03 mW stands in every corner and all figures are estimates:

===========================  ==============  ==============  ==============
Corner                       Release 1.0     Release 1.1     Release 1.2
===========================  ==============  ==============  ==============
SS, 0.63 V, 100 C            1.79 mW         2.43 mW         1.45 mW
TT, 0.70 V, 25 C             1.11 mW         1.22 mW         1.08 mW
FF, 0.77 V, 0 C              1.08 mW         1.15 mW         1.06 mW
Standard cells alone, SS     0.76 mW         1.40 mW         0.41 mW
===========================  ==============  ==============  ==============

At the hot corner the standard cells of release 1.2 leak 0.41 mW, 30% of
those of release 1.1 and 55% of the final revision's at 900 MHz, so
release 1.2 is the part to take where the chip's leakage budget binds.

The top's grid and bumps can take up to 1.47% of the supply on VDD for
the 1 GHz part, about 10 mV at TT. The block leaves a hold margin of
+9.9 ps at FF for flat timing at the top, and as for release 1.0 the top
should check hold flat with ``dtlb.v`` and ``dtlb_fast.spef``. Setup at SS
keeps at least +20 ps for the same reason, and for the macros'
typical-only view. The macros' typical-only view makes power and IR drop
estimates here too.

Revision 0x0101
---------------

Revision 0x0101 is the 1 GHz part with a change made in metal only on a
database whose base layers hold spare cells (interface specification,
Revision 0x0101). What changes for software:

* A MEMCTL high-half write that changes wcumissforce flushes the
  micro-TLB, as AP_CVMMEMCTL0_EL1 describes. The main TLB and the walk
  cache keep their entries, so software that needs later translations to
  walk again with the new setting follows the write with an
  invalidate-all operation and waits for ``mt_done``.
* ID.revision reads 0x0101, and 0x0100 on every earlier part. Software
  that must tell the parts apart reads it.
* A core reset asserted while a register read completes no longer
  returns a torn word, and a walk-cache parity error of another VMID is
  no longer lost in a maintenance sweep (interface specification,
  Revision 0x0101). On the earlier parts, software that resets the core
  during register traffic reads again after initialization.

For integration nothing changes: the LEF abstract, the pins, the pin
order, the outline and the macro placement are those of release 1.2, and
the ports' budgets and the SDC are the same. ``make eco-views`` writes
the views into ``build/eco/views/`` and ``make eco-views-check`` reads
them back. The base layers are those of the spare-cell database, which
differs from release 1.2 by 576 spare cells in sites that held fill and
by 211 cells in a faster flavour of the same footprint. Only metal and
vias differ between that database and revision 0x0101.

The margins that the top sees are those of release 1.2 within a few
picoseconds. At sign-off with both changes (run eco-signoff-4) revision
0x0101 gave setup +26.6 ps at SS in the functional mode, hold +9.9 ps at
FF in both modes, a static IR drop of 1.53% (10.7 mV) and 55.75 mW on the
workload run, 1.08 mW of it leakage at TT. Its views read back within
5.83 ps of the netlist at SS and 2.72 ps at FF. The slow view gives
1.454 mW of leakage; the leakage report at SS gives 1.454 mW for the
spare-cell database against 1.445 mW for release 1.2, the spare cells'
9 uW.

Functional limits
-----------------

Two limits of the final revision stay open, and the core must keep to
them:

* The lookup ports carry VA[47:0] only, so the block serves two 47-bit
  halves. Software must program TCR.T0SZ and TCR.T1SZ to 17 or more, and
  the core must fault every non-canonical address itself, whose bits 63 to
  47 are not all equal, before it reaches the lookup ports. VA[47] then
  selects TTBR0 or TTBR1.
* The descriptors' NS and NSTable bits are ignored, and the result ports
  carry no security state for the PA. Secure software must not map
  non-secure memory through secure tables, because the block returns such
  a PA without its NS bit, and the core treats every PA as being in the
  security state of its request.

The pin-order file is written from the routed DEF by
``scripts/pin_order.py``. It has one row for each signal pin: the edge,
the pin's place in order along that edge, its name, direction and layer,
and the centre of its shape in microns. West and east pins are counted
from south to north, north and south pins from west to east. The supply
pins are the straps of the LEF and are not listed. The outline, every
pin and the macros are those of the base revision, and
``make final-compare`` checks this on the two routed DEFs.
