# dtlb: data TLB and table walker

`dtlb` translates the two load/store address streams of one core of a 64-core ARMv8 server processor. It sits between
the two address-generation units on its west side and the L1 data-cache tags on its east side, with the L2 and the
maintenance sequencer to the north and the register ring to the south. Each lookup port takes a 48-bit VA with its
ASID, VMID, security state and access type in every cycle. A micro-TLB hit returns the PA, attributes and permission
result three cycles later. A miss is answered again by replay, from the 1,024-entry main TLB or from a stage-1 and
nested stage-2 table walk with eight walks in flight. Maintenance invalidates all, by VMID, ASID, VA or VA range. The
block is one flat level in ASAP7 at 900 MHz, and at 1 GHz in its faster speed grade, with 20 micro-TLB entries, four
256x128 main-TLB macros and four 128x64 walk-cache macros.

The block has two revisions and a speed grade, all with the same pins, outline and macro placement. The base revision
was signed off first and its RTL is frozen. The final revision adds range invalidation and the fixes of two later
design reviews, as one patch in `eco/`, and was handed over as release 1.0 at 900 MHz. The 1 GHz revision is the same
final revision, RTL and bench unchanged, laid out again for a 1.000 ns core clock. It was handed over as release 1.1.
Release 1.2 recovers its leakage on the same layout, with cells swapped to slower threshold-voltage flavours of the
same footprint where the slack allows. Revision 0x0101 is that layout with 576 spare cells added to its base layers
and a late change of the specification made on them in metal only: a change of MEMCTL.wcumissforce flushes the
micro-TLB, and ID.revision reads 0x0101. A second metal-only change on the same base layers mends two faults that
the earlier parts keep: a register read that a core reset could tear, and a walk-cache parity error that a
maintenance sweep removed without a log.

![Floorplan of revision 0x0101, cells coloured by unit: lookup ports and micro-TLB in the west, main-TLB ways on the south edge with the replay queues in their channels, the crossing boxes empty above the ways, walker and walk cache in the north, results in the east, and the 36 spare clusters in black](doc/layout.png)

## Targets and results

Figures of revision 0x0101 are those of run eco-signoff-4 (the layout of commit 7c15926, with both metal-only
changes), which release 1.3 (run release-6, commit 4f71a74, a clean clone) gave again to the digit, with its leakage
from `make eco-leakage-report` on the build of run eco-signoff-4.
Figures of the 1 GHz revision are those of release 1.2, from run release-4 (commit dbc91e3, a clean clone, with its
leakage report run in the same clone after the sign-off), those of the final revision from run final-4
(commit 23d6be5), those of the base revision from run freeze-2 (commit 24bd3c2); see `runs/`. Paths through the macros and the macros' power rest on their typical-only timing view
with a 10% derate, so those figures are estimates.

| Target | Required | Revision 0x0101 | 1 GHz revision | Final revision | Base revision | Source |
|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 900 MHz (1.111 ns); 1 GHz (1.000 ns) for the 1 GHz revision, with +20 ps kept after its leakage recovery | +26.6 ps (functional), +710.5 ps (shift) | setup slack +22.9 ps (functional), +710.2 ps (shift); +66.4 ps in release 1.1 | +73.7 ps, +785.8 ps | +86.3 ps, +800 ps | sign-off timing |
| Hold at FF, 8 ps uncertainty | no negative slack | +9.9 ps (both modes) | +9.9 ps (both modes) | +6.9 ps | +10.0 ps | sign-off timing |
| Register clock, asynchronous | 100 MHz | met | met; crossings through two-flop synchronizers, 1 ns bounds | met | met | sign-off timing and crossings |
| Modes | functional and scan shift | the same | both timed at SS, TT and FF | the same | the same | sign-off timing |
| Port budgets | west 555 ps in, east 500 ps out, north 445 ps, south 4 ns | as constrained; 11.9 ps | as constrained; skew at port registers 10.3 ps | 9.7 ps | 10.8 ps | sign-off sdc and clocks |
| SLVT share | at most 32% of cells | 1.4% of 60,923 cells (LVT 30.7%, RVT 67.9%) | 1.4% of 60,347 cells (LVT 29.8%, RVT 68.8%; 24.2% SLVT in release 1.1) | 2.0% of 56,782 | 1.8% of 50,698 | `make 1ghz-check-targets` |
| Outline | about 1.6:1, long side east-west, 50% utilization of the base netlist | frozen; 59.8% routed | frozen: die 209.74 x 131.76 um (27,635 um2, goal at most 27,640), core 207.58 x 129.60 um; 59.6% routed | 58.5% routed | derived at freeze: 50.0% with the base netlist, 56.1% routed | `make check-targets`, sign-off placement |
| Same outline, pins and macros as the base | unchanged | the same, and the base layers of the spare-cell database | 0 changes of outline, 641 pins, pin order and 8 macros | the same | reference | sign-off frozen, `make 1ghz-compare` |
| Layers | M1 to M7 signals, M8 and M9 power | the same | signals on M2 to M7, straps on M8 and M9 | the same | the same | sign-off routing |
| Global routing | no overflow before detailed routing | no overflow in the changes' incremental routes, 131 nets rerouted | 1 edge after the first pass, 0 after the repairs (4 and 10 in run 1ghz-1) | 0 edges after the first pass | 109 edges | flow log, `runs/1ghz.rst` |
| Static IR drop | 3% per rail | 1.53% (10.7 mV) | 1.53% (10.7 mV), fed at the block's M9 pins | 1.44% | 1.59% | sign-off ir |
| Micro-TLB hit latency | at most 4 cycles | 3 | 3 cycles | 3 | 3 | bench run workload |
| Main-TLB hit latency | at most 8 cycles | 7 | 7 cycles | 7 | 7 | bench run workload |
| Translations per cycle on micro-TLB hits | 2 | 2.0 | 2.0 | 2.0 | 2.0 | bench run workload |
| Main-TLB lookups per cycle | 1 | 1.0 | 1.0 | 1.0 | 1.0 | bench run workload |
| Walks in flight | 8 | 8 | 8 | 8 | 8 | bench run workload |
| Cells | about 48,000 base, about 52,000 final (ceilings 96,000 and 104,000) | 46,411 synthesized again, 60,923 routed, 576 of them spares | 46,411 synthesized, 60,347 routed | 46,633 and 56,782 | 41,935 and 50,698 | sign-off size, placement |
| DRC, LVS | clean | the same, 21 rules | DRC: no marker outside the 20 rules that stock blocks break, on the 59 of 294 windows that the command draws; LVS clean with the macros as black boxes | the same, 19 rules | the same, 17 rules | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.7%, 97.3% | 99.7% of lines, 97.0% of branches | 99.7%, 97.0% | 99.7%, 96.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 | 28 of 30, 15 of 20, the same survivors as the final revision | 28 of 30, 15 of 20; 92 and 108 are answered by a proof that replay-queue entry 7 is never allocated (`make queue-proof`), the other five by bound assertions that hold over the bench's twelve runs, which is a check over those runs and not a proof (`runs/mutants.rst`) | 28 of 30, 16 of 20 | sign-off mutants |
| Power | reported | 55.75 mW, 50.8 mW | 55.7 mW on the workload run, 50.8 mW of it in the macros (56.0 mW in release 1.1) | 53.0 mW, 48.6 mW | 52.8 mW | sign-off power |
| Leakage at the hot corner, SS 0.63 V 100 C | reported for the chip's leakage budget | 1.454 mW (1.445 mW in release 1.2; the spares add 9 uW); 1.077 mW at TT, 1.058 mW at FF | 1.45 mW, 0.41 mW of it in standard cells (2.43 and 1.40 mW in release 1.1); 1.08 mW at TT, 1.06 mW at FF | 1.79 mW, 0.76 mW; 1.11 and 1.08 mW | not measured | `make 1ghz-leakage-report`, `runs/leakage.rst` |

## Status

The base and final revisions and the 1 GHz revision with its leakage recovered are signed off and released (release
1.2). The spare-cell database gave SIGNOFF PASS in run record-spares, on a build made afresh from commit c9a9e97.
Revision 0x0101, made in metal only on that database in two changes, gave SIGNOFF PASS in one run, run
eco-signoff-4 on the layout of commit 7c15926, and its own checks passed. Release 1.3 (below) signed off all five
from one clean clone, with the `--release` sign-off of revision 0x0101.

- Revision 0x0101's second change (`runs/eco.rst`, runs fix-1 to fix-7, eco/reset_sweep.patch) mends three faults
  that a reading of the delivered revision found (doc/design_review.rst, E9 to E12): the register port qualified an
  access with the raw core reset, which reached the enables of unreset read-data and handshake registers, the flush
  register was not cleared by the core reset that reached it, and a walk-cache sweep invalidated any way with bad
  parity without a log. A stage after the first change (9_fix) ties off the reset in the access qualifier and the
  parity term in both ways' sweep matches, and joins the reset again, through one spare OR, in front of the 38
  registers that synthesis had let rely on the qualifier being low in reset. It changes 8 cells, 3 of them spares,
  and 13 nets, and leaves the flow's setup at +22.94 ps and hold at +10.64 ps. A new check
  (`scripts/check_reset_reach.py`, `make eco-reset-reach` and `make eco-reset-reach-layout`) holds the synthesized
  netlist and the layout to the rule that the core reset reaches the data or enable pin of a register only where it
  clears it; it fails on the base revision's netlist. Two bench tests, wc_parity_sweep and mtlb_stale_multiple,
  cover the sweep and a multiple match from tables changed without an invalidation, which the bound property
  single_way_hit had refused. The scan stitch's rule against ending a chain on a synchronizer stage, and the
  floorplan check's test of it, now match the synchronizers' names; no chain of any layout ended on one.
- Revision 0x0101's spare cells and first change (`runs/eco.rst`): a stage after the leakage recovery (`make 1ghz-spares`) placed 36 clusters of 16
  LVT spare cells, 576 cells or 0.95%, into free sites of the release 1.2 layout, spread by bisection of the logic
  (doc/plan.rst, Spare cells), and moved no cell. Its database passed every sign-off check with the placement frozen
  against release 1.2 (run record-spares, which wrote its record): setup +26.5 ps at SS, hold +9.9 ps at FF, 9.3 uW
  more leakage at SS (1.454 mW). The change (`make eco-gds`, eco/memctl_flush.patch) rewires 30 spares and existing
  nets and routes only what it touched. It registers the flush in a spare flop and clears the 20 valid bits through
  their scan mux, because any gate in front of their D pins missed the guard (runs eco-1 to eco-16). With
  `base_layers` frozen against the spare-cell database its sign-off checks gave setup +26.6 ps at SS and hold +9.9 ps
  at FF (runs record-eco and record-eco-2, which wrote its record), and its own checks passed, scan shift through the eight
  chains and four-state reset included. After both changes the touched paths keep +31.0 ps of setup at SS and
  +35.8 ps of hold at FF, and 507 spares are left besides the 36 tie cells. Seven bench tests of the flush and the
  revision field pass on the changed RTL and fail on the unchanged one, and CI runs the revision's bench, coverage
  and mutants.
- Release 1.2: a stage after routing (`make 1ghz-vt-recovery`) swapped 49,625 cells to slower flavours of the same
  footprint, to +25 ps of setup at SS in the flow's timing, and the routed DEF before it is still byte-identical to
  run 1ghz-12's. The leakage at the hot corner fell from 2.43 to 1.45 mW, 1.40 to 0.41 mW in the standard cells, and
  the SLVT share from 24.2% to 1.4% (`runs/leakage.rst`). Run release-4 laid out all three revisions from a clean
  clone of commit dbc91e3 and gave SIGNOFF PASS for each, with every own check passing, and SIGNOFF PASS against the
  release bars for the 1 GHz revision: setup +22.9 ps at SS, hold +9.9 ps at FF, IR drop 1.53%, 55.7 mW on the
  workload run. The earlier clean run release-3 (commit 5d29a84) had failed the 1 GHz record check on four figures
  missing from `runs/signoff.csv` and had not run three own checks, two project faults fixed in commits 387d9e2 and
  9ada883.
- The 1 GHz revision's layout of commit 416ffd1 (run 1ghz-12) gave SIGNOFF PASS, 29 checks passed, with the
  `[frozen]` table holding ports, pins, pin order and outline to the base revision's layout, and wrote its record in
  `runs/signoff.csv`. Its own checks passed on the same layout: DEF comparison, read-back of every hand-off view,
  the bench with the bound properties and the 11 planted faults, scan shift through all eight chains, four-state
  reset, utilization, SLVT share and skew at the port registers.
- The final revision's layout of commit 23d6be5 (run final-4) gave SIGNOFF PASS and is released as 1.0 (Release 1.0
  below). Its RTL, bench and layout are unchanged, and a rebuild at commit 43c2ca9 gave the same routed DEF
  (`runs/route-overflow.rst`).
- The base revision gave SIGNOFF PASS in run freeze-2 and again in run release-1. Its RTL, bench and layout
  settings are unchanged.

Revision points (a checkout holds no tags, so the commits are given in full; the tags `base-signoff`,
`final-signoff`, `v1.0`, `1ghz-signoff`, `v1.1`, `v1.2` and `v1.3` name the same commits where they exist):

| Revision | Commit | Signed off by |
|---|---|---|
| Base | `74b6009b135a7f6d3211d331ea4cee5305a2da5a` | run freeze-2; unchanged sources signed off again in run release-1 at the release commit |
| Final (before the closure) | `c370c602ad08adb0b36957dbb425e8f8a7724faa` | run final-3 |
| Final (closure, tag `final-signoff`) | `c924f77e74eb9659c95b4e845db48582a8c22d44` | run final-4 (layout of commit 23d6be5, record written at this commit) |
| Release 1.0 (final revision, tag `v1.0`) | `61e9ecee8a7f74a190eef54d42a99975acf8750e` | run release-1, both revisions and `--release` |
| 1 GHz (closure, tag `1ghz-signoff`) | `416ffd10441ddabb44a6fa37046fe9cad14a84d6` | run 1ghz-12 (layout of this commit, record written after it) |
| Release 1.1 (1 GHz revision, tag `v1.1`) | `e4fcc0f430c5b68039e8089addb9f7ca2a9659cb` | run release-2, all three revisions and `--release` |
| 1 GHz leakage recovery (release 1.2 candidate) | `5d29a843848a2f56e4384c0dd81e0cfc3e74b649` | run release-3 from a clean clone, with its record and three own checks failing as under Status; run leak-2 for the same layout |
| Release 1.2 (1 GHz revision with its leakage recovered, tag `v1.2`) | `dbc91e37655b9da0ebd2533d6cafd964d3bfc28e` | run release-4, all three revisions and `--release`; record written after it by run record-4 on the same build |
| Spare-cell database (1 GHz revision with 576 spares in its base layers) | `edadd5855adea891a9d0fee04f4936617f2fff58` | run spares-signoff-2 on run spares-5's layout (DEF md5 b2ad1781); run record-spares on the same layout rebuilt at commit c9a9e97 |
| Revision 0x0101 (the wcumissforce flush, in metal only on the spare-cell database) | `b262ff7885b4f33b4d78803d618971207dd1d77f` | run eco-signoff-2 on run eco-16's layout (DEF md5 6c1cdc98); runs record-eco and record-eco-2 on the same layout rebuilt at commit c9a9e97 |
| Earlier release 1.3 candidate (revision 0x0101 with its first change only) | `f594bde2b6b3ee0b121fef618ef69be8356d62a7` | none: run release-5 from a clean clone rebuilt every layout byte-identical and was stopped during the sign-offs |
| Revision 0x0101 with its second change (access qualifier, sweep parity, flush register reset) | `7c159260f4e284b1328e3540f47f14e1433199a3` | run eco-signoff-4 on run fix-7's layout (DEF md5 e8a95f65), SIGNOFF PASS in one run, own checks passed |
| Release 1.3 (every revision, the spare-cell database and revision 0x0101 with both changes, tag `v1.3`) | `4f71a74b23a5d95ce74bbabcd17d81cbbe92c258` | run release-6 from a clean clone, all five and `--release` of revision 0x0101 |

Open:

- Releases 1.0 to 1.2 keep two faults that revision 0x0101 mends (E9 and E10): a core reset asserted at the
  completing edge of a register read can acknowledge a torn word, and a maintenance sweep invalidates a walk-cache
  way with bad parity of any VMID without logging it. The base, final and 1 GHz revisions fail the reset check for the
  first, and their RTL is frozen.
- The reset check looks only at the registers that the core reset reaches, so it cannot see a register whose reset a
  change has lost; the sign-off's equiv check found the one case (run fix-6).
- The flush register of revision 0x0101 is a spare flop on no scan chain, so scan test neither loads nor observes it,
  and stuck-at faults on it, on the keep trunk and on the valid bits' SE select are not covered by scan. No capture
  simulation of the changed netlist was run. The spare flops have no reset pin, so the flush register is cleared
  through its D, and a later change that uses one meets
  the same limits (doc/design_review.rst, E1 and E6).
- The project's own equivalence job on a routed netlist (revision 0x0101's) ended inconclusive; the sign-off's equiv
  and rtl checks prove that netlist against the changed RTL.
- Ten of the 36 spare flops are clocked 91 to 176 ps ahead of the registers around them, because the spare stage
  joined them by name to nets that the tree builder called leaves but that also drive clock gates and leaf buffers.
  An unused spare times nothing, so no limit moved, but the sign-off's clock skew reads 187 ps against 25.6 ps in
  release 1.2, and a later change that uses one of the ten must time it with that clock. The flop that revision
  0x0101 uses is on a true leaf. The spare check does not look at the clock net's other loads (doc/design_review.rst,
  E8).

- A 48-bit half per table base register (TCR.T0SZ or T1SZ at 16) is not served. The ports carry VA[47:0] only, which
  is enough for two 47-bit halves (T0SZ and T1SZ at 17), and a range select at the pins would need new pins, which the
  frozen pin list rules out (doc/design_review.rst, S1). doc/integration.rst says what the core must do.
- The descriptors' NS and NSTable bits are ignored, because the result ports carry no security state for the PA, so a
  secure translation to non-secure memory cannot be reported (S6).
- The base revision keeps the faults that the later reviews found (S1, S3 to S6 and F1). They are fixed in the final
  revision only; the interface specification lists the differences.
- Seven mutants survive in the final and 1 GHz revisions (28 of 30 and 15 of 20 caught). No test at the pins can
  see them. Mutants 92 and 108 rest on a proof by induction that replay-queue entry 7 is never allocated, because
  the stall keeps two entries free at every allocation (`make queue-proof`). For the other five a bound assertion
  shows that the condition it changes never arises in the bench, failing on a planted fault that brings it about.
  These five are checks over the bench's twelve runs, not proofs.
- Entry 7 of each replay queue is never used, so each queue carries one entry of area to recover, about 290 cells
  (157 registers and clock gates, 134 gates in the 1 GHz netlist). The RTL is frozen with it.
- The micro-TLB is placed in two halves, at the lookup pins and at the result pins, and their traffic crowds the band
  north of the main-TLB macros. Boxes there clear the global-route overflow; a fence for the micro-TLB was not tried.
- The edges of the crossing boxes are typed, as they were set around the overflow of the closure layouts. Their band
  and the tap columns are found by query, and no rule of the floorplan gives the other edges exactly without moving
  the released layout (`runs/route-overflow.rst`).
- XOR2 and XNOR2 cells (3,859 in the 1 GHz layout) stay LVT, because the kit's fast RVT view of them has other
  timing arcs than its slow view and the timer passes some of them by at FF. 13,503 more cells were refused because
  their swap would take setup below the guard; a recovery inside the repair, or a repair that sizes before it swaps
  Vt, was not tried, since the post-route stage reached its target.
- Leakage is the timer's, from the kit's Liberty at SS, TT and FF. The macros' 1.03 mW comes from their typical view
  at every corner.
- The macros have a typical timing view only, so their paths, power and IR drop are estimates. Flat timing with a top
  was not run.
- The base revision has about 41,900 cells against the planned 48,000, with the micro-TLB at its 20-entry maximum, and
  the final revision 46,600 against about 52,000. No logic is added to reach a size.

## Release 1.3

Release 1.3 is every revision with the spare-cell database and revision 0x0101 after both of its metal-only changes,
at commit `4f71a74b23a5d95ce74bbabcd17d81cbbe92c258`. Run release-6 took a clean clone of that commit, with an empty
HOME, no `build/` and the locked limits beside it. `make signoff SIGNOFF_LANES=2 SIGNOFF_THREADS=5` built every
revision from RTL to GDS and views in 11 minutes, each routed DEF byte-identical to the earlier runs', and ended with
exit status 0 after 1 h 41 min. It gave SIGNOFF PASS for the base revision (29 checks), the final revision, the 1 GHz
revision, the spare-cell database and revision 0x0101 (30 checks each), and the own checks passed on all five.
Revision 0x0101's `--release` sign-off, run beside it, gave SIGNOFF PASS against the release bars in 52 minutes, with
nothing open. Its figures are those of the targets table; the other revisions gave those of their earlier releases
and of run record-spares. The record is `runs/release.rst`.

CI passed in 394 s (6.6 min) on a clean clone of commit 2893d69, with an empty HOME, no folder beside the clone and
the machine otherwise idle, within the 20-minute aim; at the landing before this work it had taken 1,327 s.

Earlier releases, 1.0 to 1.2, are recorded in `runs/release.rst`. They keep the two faults that revision 0x0101
mends (Open, above).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the base revision's RTL, frozen, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | the final revision's patch to `rtl/` and `tb/`, revision 0x0101's two patches on top of it, and the design files of the final and 1 GHz revisions and of revision 0x0101 |
| `tb/` | testbench, reference model, scan and reset benches, models of the macros and the clock gate |
| `model/`, `formal/` | Murphi models of the replay and maintenance ordering, and the replay-queue proof |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and settings |
| `scripts/` | own sign-off checks, the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (plan and interface), integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |
| `tests/` | inputs that the checks must reject (`tests/cases/`), and faults planted in the final RTL (`tests/planted/`) |

## Use

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
OpenSTA, Verilator, KLayout, Python 3, SymbiYosys with Yosys and the Yices solver (the replay-queue proof in
`make ci`), and the `signoff` command, which is the project's sign-off and is not part of this repository.
`make model` also needs Rumur. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command, at about eight threads: lock, design, and placement with its checks for all three revisions, bench and coverage for the base and final revisions and for revision 0x0101, mutants for revision 0x0101, the equivalence proof, the DEF comparison and the early sign-off for the final and 1 GHz revisions, the replay-queue proof with its bad input, the core reset's reach on revision 0x0101's synthesized netlist, and the bad inputs of the own checks |
| `make views` | synthesis to GDS and the hand-off views, in `build/views/` (`make views-check` reads them back) |
| `make signoff` | every layout from a clean checkout, then each with the sign-off command and the own checks, up to `SIGNOFF_LANES` (3) at a time, each at `SIGNOFF_THREADS` threads, the longest first: revision 0x0101, the spare-cell database, the 1 GHz revision, the final and base revisions |
| `make signoff-checks` | scan shift, four-state reset and the target checks on the latest layout (`make final-signoff-checks` adds the DEF comparison, the view read-back, the bound properties and the planted faults) |
| `make final-*`, `make 1ghz-*`, `make eco-*` | the same goals for the final revision in `build/final/`, the 1 GHz revision in `build/1ghz/` and revision 0x0101 in `build/eco/`. `make 1ghz-gds` ends with the leakage recovery (`make 1ghz-vt-recovery`) and the GDS merge after it, `make 1ghz-spares` adds the spare cells, and `make eco-gds` makes the two metal-only changes on them |
| `make model`, `make queue-proof` | the Murphi models, and the replay-queue proof with its covers |
| `make eco-picture` | `doc/layout.png` from revision 0x0101's layout (`make 1ghz-picture` and `make final-picture` draw the earlier layouts) |

The goals of single checks and reports (`final-properties`, `final-properties-planted`, `final-compare`,
`final-congestion-map`, `queue-proof-bad-input`, `1ghz-vt-swap-check`, `1ghz-leakage-report` and
`1ghz-timing-classes`) are defined with their options in the `Makefile` and its includes, and explained in the
run records that use them.

## Final and 1 GHz revisions

`make final-*` applies `eco/final.patch` to a copy of the frozen sources and lays the result out in the base
revision's outline, pins and macro placement (`runs/final.rst`). `make 1ghz-*` builds the same sources with
`CORE_PERIOD=1000`, a 1,000 ps core period (`runs/1ghz.rst`). `make eco-*` adds `eco/memctl_flush.patch` and
`eco/reset_sweep.patch` to the same sources, and makes their layout in metal only on the 1 GHz revision's
spare-cell database (`runs/eco.rst`).
