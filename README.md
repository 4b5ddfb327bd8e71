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
same footprint where the slack allows.

![Floorplan of the 1 GHz revision, cells coloured by unit: lookup ports and micro-TLB in the west, main-TLB ways on the south edge with the replay queues in their channels, the crossing boxes empty above the ways, walker and walk cache in the north, results in the east](doc/layout.png)

## Targets and results

Figures of the 1 GHz revision are those of release 1.2, from run release-4 (commit dbc91e3, a clean clone, with its
leakage report run in the same clone after the sign-off), those of the final revision from run final-4
(commit 23d6be5), those of the base revision from run freeze-2 (commit 24bd3c2); see `runs/`. Paths through the macros and the macros' power rest on their typical-only timing view
with a 10% derate, so those figures are estimates.

| Target | Required | 1 GHz revision | Final revision | Base revision | Source |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 900 MHz (1.111 ns); 1 GHz (1.000 ns) for the 1 GHz revision, with +20 ps kept after its leakage recovery | setup slack +22.9 ps (functional), +710.2 ps (shift); +66.4 ps in release 1.1 | +73.7 ps, +785.8 ps | +86.3 ps, +800 ps | sign-off timing |
| Hold at FF, 8 ps uncertainty | no negative slack | +9.9 ps (both modes) | +6.9 ps | +10.0 ps | sign-off timing |
| Register clock, asynchronous | 100 MHz | met; crossings through two-flop synchronizers, 1 ns bounds | met | met | sign-off timing and crossings |
| Modes | functional and scan shift | both timed at SS, TT and FF | the same | the same | sign-off timing |
| Port budgets | west 555 ps in, east 500 ps out, north 445 ps, south 4 ns | as constrained; skew at port registers 10.3 ps | 9.7 ps | 10.8 ps | sign-off sdc and clocks |
| SLVT share | at most 32% of cells | 1.4% of 60,347 cells (LVT 29.8%, RVT 68.8%; 24.2% SLVT in release 1.1) | 2.0% of 56,782 | 1.8% of 50,698 | `make 1ghz-check-targets` |
| Outline | about 1.6:1, long side east-west, 50% utilization of the base netlist | frozen: die 209.74 x 131.76 um (27,635 um2, goal at most 27,640), core 207.58 x 129.60 um; 59.6% routed | 58.5% routed | derived at freeze: 50.0% with the base netlist, 56.1% routed | `make check-targets`, sign-off placement |
| Same outline, pins and macros as the base | unchanged | 0 changes of outline, 641 pins, pin order and 8 macros | the same | reference | sign-off frozen, `make 1ghz-compare` |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9 | the same | the same | sign-off routing |
| Global routing | no overflow before detailed routing | 1 edge after the first pass, 0 after the repairs (4 and 10 in run 1ghz-1) | 0 edges after the first pass | 109 edges | flow log, `runs/1ghz.rst` |
| Static IR drop | 3% per rail | 1.53% (10.7 mV), fed at the block's M9 pins | 1.44% | 1.59% | sign-off ir |
| Micro-TLB hit latency | at most 4 cycles | 3 cycles | 3 | 3 | bench run workload |
| Main-TLB hit latency | at most 8 cycles | 7 cycles | 7 | 7 | bench run workload |
| Translations per cycle on micro-TLB hits | 2 | 2.0 | 2.0 | 2.0 | bench run workload |
| Main-TLB lookups per cycle | 1 | 1.0 | 1.0 | 1.0 | bench run workload |
| Walks in flight | 8 | 8 | 8 | 8 | bench run workload |
| Cells | about 48,000 base, about 52,000 final (ceilings 96,000 and 104,000) | 46,411 synthesized, 60,347 routed | 46,633 and 56,782 | 41,935 and 50,698 | sign-off size, placement |
| DRC, LVS | clean | DRC: no marker outside the 20 rules that stock blocks break, on the 59 of 294 windows that the command draws; LVS clean with the macros as black boxes | the same, 19 rules | the same, 17 rules | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.0% of branches | 99.7%, 97.0% | 99.7%, 96.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 15 of 20, the same survivors as the final revision | 28 of 30, 15 of 20; 92 and 108 are answered by a proof that replay-queue entry 7 is never allocated (`make queue-proof`), the other five by bound assertions that hold over the bench's twelve runs, which is a check over those runs and not a proof (`runs/mutants.rst`) | 28 of 30, 16 of 20 | sign-off mutants |
| Power | reported | 55.7 mW on the workload run, 50.8 mW of it in the macros (56.0 mW in release 1.1) | 53.0 mW, 48.6 mW | 52.8 mW | sign-off power |
| Leakage at the hot corner, SS 0.63 V 100 C | reported for the chip's leakage budget | 1.45 mW, 0.41 mW of it in standard cells (2.43 and 1.40 mW in release 1.1); 1.08 mW at TT, 1.06 mW at FF | 1.79 mW, 0.76 mW; 1.11 and 1.08 mW | not measured | `make 1ghz-leakage-report`, `runs/leakage.rst` |

## Status

All three are signed off, the 1 GHz revision with its leakage recovered on its release 1.1 layout, and all three were
released together as release 1.2 from one clean run of the release commit (Release 1.2 below). The 1 GHz revision
closed at 1 GHz on its first layout, and its global-route overflow was removed at its cause (`runs/1ghz.rst`).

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
`final-signoff`, `v1.0`, `1ghz-signoff`, `v1.1` and `v1.2` name the same commits where they exist):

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

Open:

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

## Release 1.2

Release 1.2 is the 1 GHz revision with its leakage recovered, at commit `dbc91e37655b9da0ebd2533d6cafd964d3bfc28e`.
Run release-4 took a clean clone of that commit, with an empty HOME and no `build/`, and the locked limits beside it.
Nothing else ran on the machine during it:

| Step | Threads | Time | Verdict |
|---|---|---|---|
| `make signoff SIGNOFF_THREADS=6`: the base layout first, then the base and final revisions one after the other beside the 1 GHz revision, each from RTL to GDS and views, the 1 GHz layout ending with its leakage recovery, then the sign-off command and the own checks | 4 (flow), 6 (sign-off), two sign-offs at a time | 2 h 23 min (8,608 s), exit status 0 | base SIGNOFF PASS (29 checks), final SIGNOFF PASS (30 checks), 1 GHz SIGNOFF PASS (30 checks, lock, frozen and record included); own checks passed on all three |
| `signoff run signoff/dtlb-1ghz.toml --release -j 6 --out build/1ghz/signoff/release`, started 31 min in, once the 1 GHz sign-off had started, beside the above | 6 | 1 h 47 min (6,440 s) | SIGNOFF PASS (30 checks, release bars, nothing open) |

The three routed DEFs were byte-identical to those of runs freeze-2, final-4 and 1ghz-12, and the recovered 1 GHz DEF
to that of run leak-2. The 1 GHz revision gave setup +22.9 ps (functional) and +710.2 ps (shift) at SS, hold +9.9 ps
at FF in both modes, IR drop 1.53% (10.7 mV), 55.7 mW on the workload run with 1.08 mW of leakage at TT, skew at the
port registers 10.3 ps, 46,411 synthesized and 60,347 routed cells, SLVT 1.4%, LVT 29.8% and RVT 68.8% by the own
check, coverage 99.7% and 97.0%, mutants 28 of 30 and 15 of 20. The base and final revisions gave the figures of
Release 1.0. Its own checks include the same-footprint check of the recovery (49,625 swaps) and the read-back of the
views with their leakage. The record is `runs/release.rst`, and what stays open is listed under Status.

The first clean run, release-3 at commit 5d29a84, failed the 1 GHz record check on four figures missing from
`runs/signoff.csv` and did not run three own checks; commits 387d9e2 and 9ada883 fixed both.

CI now runs its parts side by side at about eight threads. It passed in 968 s (16.1 min) on a clean clone of commit
33c2baa, with the machine otherwise idle, in 884 s (14.7 min) when commit dbc91e3 landed,
on a clean clone of commit 9ada883 in 1,074 s (17.9 min) with the machine otherwise idle for most of the run, and in
1,455 s (24.3 min) on a clean clone of commit 5d29a84 beside run release-3, against 26.6 min before. Every check of CI
still runs in it.

## Release 1.1

Release 1.1 is the 1 GHz revision at commit `e4fcc0f430c5b68039e8089addb9f7ca2a9659cb`. Run release-2 took a clean
clone of that commit, with an empty HOME and no `build/`, and the locked limits beside it:

| Step | Threads | Time | Verdict |
|---|---|---|---|
| `make signoff SIGNOFF_THREADS=6`: the base layout first, then the base and final revisions one after the other beside the 1 GHz revision, each from RTL to GDS and views, the sign-off command and the own checks | 4 (flow), 6 (sign-off), two sign-offs at a time | 1 h 53 min | base SIGNOFF PASS (29 checks), final SIGNOFF PASS (30 checks), 1 GHz SIGNOFF PASS (30 checks, lock and record included); own checks passed on all three |
| `signoff run signoff/dtlb-1ghz.toml --release` on the 1 GHz layout, in its own folder | 8 | 42 min | SIGNOFF PASS (30 checks, release bars, nothing open) |

The three routed DEFs were byte-identical to those of runs freeze-2, final-4 and 1ghz-12, and every figure equalled
the record: for the 1 GHz revision setup +66.4 ps (func) and +782.8 ps (shift) at SS, hold +7.1 ps at FF, IR drop
1.53%, 56.0 mW on the workload run, 46,411 synthesized and 60,347 routed cells, SLVT 24.2%, coverage 99.7% and 97.0%,
mutants 28 of 30 and 15 of 20. The base and final revisions gave the figures of Release 1.0. CI passed on a clean
clone in 26 minutes. The record is `runs/release.rst`, and what stays open is listed under Status.

## Release 1.0

Release 1.0 is the final revision at commit `61e9ecee8a7f74a190eef54d42a99975acf8750e`. Run release-1 took a clean
clone of that commit, with an empty HOME and no `build/`, and the locked limits beside it:

| Step | Threads | Time | Verdict |
|---|---|---|---|
| `make signoff SIGNOFF_THREADS=8`: both layouts from RTL to GDS and views (flow at 4 threads), the sign-off command and the own checks on each | 4 (flow), 8 (sign-off) | 1 h 50 min | base revision SIGNOFF PASS (29 checks, lock and record included); final revision SIGNOFF PASS (30 checks, lock and record included); own checks passed on both, the view read-back, bound properties and 11 planted faults on the final |
| `signoff run signoff/dtlb-final.toml --release` on that layout, in its own folder | 8 | 39 min | SIGNOFF PASS (30 checks, release bars, nothing open) |

Both routed DEFs were byte-identical to those of runs freeze-2 and final-4, and every figure equalled the record:
setup +73.7 ps (func) and +785.8 ps (shift) at SS, hold +6.9 ps at FF, IR drop 1.44%, 53.0 mW on the workload run,
46,633 synthesized and 56,782 routed cells, coverage 99.7% and 97.0%, mutants 28 of 30 and 15 of 20, die
27,635 um2. The base revision gave +86.3 ps, +10.0 ps, 1.59% and 52.8 mW as in run freeze-2. CI passed on a clean
clone of the same commit in 21 minutes. The record is `runs/release.rst`, and what stays open is listed under Status.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, frozen, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | the final revision: its patch to `rtl/` and `tb/`, and the design files of the final and 1 GHz revisions for the sign-off command |
| `tb/` | the top-level testbench, its reference model of the translation, the scan and reset benches, and models of the macros and the clock-gating cell |
| `model/` | Murphi models of the replay and maintenance ordering (`make model`, outside CI) |
| `formal/` | the proof that replay-queue entry 7 is never allocated, on one port of the final revision's RTL (`make queue-proof`) |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and their settings |
| `scripts/` | the own sign-off checks (scan shift, four-state reset, targets), the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, with the specification's locked limits and the pending list |
| `doc/` | the specification: plan, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `tests/cases/` | inputs of our own that the checks must reject |
| `tests/planted/` | faults planted in the final revision's RTL, each of which the bench or a bound property must catch |

## Use

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
OpenSTA, Verilator, KLayout, Python 3, SymbiYosys with Yosys and the Yices solver (the replay-queue proof in `make ci`), and the `signoff` command, which is the project's sign-off and is not part of
this repository. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command, its parts run side by side at about eight threads: for the 1 GHz revision, lock and design, its placement at 1.000 ns with the placement, floorplan and equivalence checks, the DEF comparison and the early sign-off; the replay-queue proof and its bad input; for the final revision, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its checks, the DEF comparison and the equivalence proof, and the early sign-off of the placed layout; for the frozen base revision, lock, design, bench and coverage, and its placement with the placement and floorplan checks; the bad inputs of the own checks |
| `make views` | synthesis to GDS, and the hand-off views in `build/views/` (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode, pin-order file `dtlb_pins.tsv`) |
| `make final-views` | the same for the final revision in `build/final/views/` |
| `make final-views-check` | reads the final revision's views back (`make views-check` for the base revision's) |
| `make final-properties` | the final revision's bench with the assertions of `tb/dtlb_properties.sv` bound into the RTL |
| `make final-properties-planted` | each fault of `tests/planted/` must make the bench or a bound assertion fail with its own line |
| `make final-congestion-map` | reruns the first global-route pass and draws its overflowed edges over the floorplan |
| `make final-compare` | the outline, every pin and every macro of the final revision's routed DEF against the base revision's |
| `make signoff` | the base, final and 1 GHz revisions from a clean checkout, each followed by the sign-off command and the own checks; the released revisions run one after the other, beside the 1 GHz revision |
| `make signoff-checks` | scan shift simulation, four-state reset simulation and the target checks, on the latest layout (`make final-signoff-checks` adds the DEF comparison, the view read-back, the bound properties and the planted faults for the final revision) |
| `make model` | the Murphi models |
| `make queue-proof` | the replay-queue proof and its covers with SymbiYosys and Yices (`make queue-proof-bad-input` checks that it fails with the stall threshold at three free entries) |
| `make 1ghz-picture` | `doc/layout.png` from the 1 GHz revision's routed layout (`make final-picture` draws the final revision's, as in release 1.0) |
| `make 1ghz-gds`, `make 1ghz-views`, `make 1ghz-signoff-run` | the 1 GHz revision to GDS, its views in `build/1ghz/views/`, and its sign-off with the own checks; every `final-*` goal has a `1ghz-*` twin |
| `make 1ghz-vt-recovery` | the leakage recovery on the 1 GHz revision's routed database, and the GDS merge after it (part of `make 1ghz-gds`) |
| `make 1ghz-vt-swap-check` | holds the DEF after the recovery to master-only, same-footprint changes of the routed DEF before it |
| `make 1ghz-leakage-report` | leakage at SS, TT and FF by flavour and unit (`LEAKAGE_STAGE=6_final` for release 1.1's layout, `LEAKAGE_WORKLOAD=` a sign-off run's `power/instances.tsv` for the workload power, `LEAKAGE_SLACK=` the stage's slack table); `make final-leakage-report` for the final revision |
| `make 1ghz-timing-classes ENDPOINTS_STAGE=3_place ENDPOINTS_SLACK=0` | a stage's setup endpoints below a slack, sorted into the timing plan's classes with their logic depth |

`build/` holds every result and is never committed.

## Final revision

The final RTL drop is one patch, `eco/final.patch`, against the frozen `rtl/` and `tb/`. Every `make final-*` target
applies it to a copy in `build/final/src/` and runs the base revision's stages in `build/final/`, so the frozen sources
and their build stay untouched. Only the floorplan step differs: die, rows, macros, signal pins and the channel
blockages are read from the base revision's routed DEF (`build/flow/final/dtlb.def`), and taps, power grid, scan,
placement, clock tree, routing and ECO run as in the base, with three settings of the final revision's own
(`flow/fastroute_final.tcl`, boxes of lower density in `flow/floorplan_frozen.tcl`, and `flow/global_route_final.tcl`). `signoff/dtlb-final.toml` signs the final revision off with
its own locked limits (`signoff/dtlb-final.limits.toml`, the same targets with a cell ceiling for its size), `eco/design.json` and a `[frozen]` table that holds ports, pins, pin order and outline to the
base layout. `scripts/compare_def.py` checks the outline, every pin and every macro of the two DEFs. CI places the
base revision only, so its final flow reads the floorplan from the base revision's placed DEF and compares its own
placed DEF with that one.

## 1 GHz revision

`make 1ghz-*` builds the final revision's RTL in `build/1ghz/`, with `CORE_PERIOD=1000` in the environment, which
sets the core period of `constraints/dtlb_func.sdc` (1,111 ps without it). Its RTL and bench are the final
revision's. Its layout differs from the final revision's in two settings:
`flow/floorplan_1ghz.tcl` places the crossing boxes as full blockages and adds a fifth over the strap columns east of
main-TLB way 0, and `flow/global_route_1ghz.tcl` writes the endpoints within 50 ps on global routes for
`scripts/timing_classes.py`. `signoff/dtlb-1ghz.toml` signs it off with its locked limits
(`signoff/dtlb-1ghz.limits.toml`, the final revision's at 1.0 ns), `eco/design_1ghz.json` and the same `[frozen]`
table against the base layout.

