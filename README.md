# dtlb: data TLB and table walker

`dtlb` translates the two load/store address streams of one core of a 64-core ARMv8 server processor. It sits between
the two address-generation units on its west side and the L1 data-cache tags on its east side, with the L2 and the
maintenance sequencer to the north and the register ring to the south. Each lookup port takes a 48-bit VA with its
ASID, VMID, security state and access type in every cycle. A micro-TLB hit returns the PA, attributes and permission
result three cycles later. A miss is answered again by replay, from the 1,024-entry main TLB or from a stage-1 and
nested stage-2 table walk with eight walks in flight. Maintenance invalidates all, by VMID, ASID, VA or VA range. The
block is one flat level in ASAP7 at 900 MHz, with 20 micro-TLB entries, four 256x128 main-TLB macros and four 128x64
walk-cache macros.

The block has two revisions with the same pins, outline and macro placement. The base revision (tag `base-signoff`)
was signed off first and its RTL is frozen. The final revision adds range invalidation and the fixes of a second design
review, as one patch in `eco/`, and is the one handed over.

![Routed layout of the final revision: main-TLB ways on the south edge, walk-cache macros in the north-east](doc/layout.png)

## Targets and results

Figures of the final revision are from run final-3 (commit c370c60), those of the base revision from run freeze-2
(commit 24bd3c2); see `runs/`. Paths through the macros and the macros' power rest on their typical-only timing view
with a 10% derate, so those figures are estimates.

| Target | Required | Final revision | Base revision | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 900 MHz (1.111 ns) | setup slack +112.0 ps (functional), +771.7 ps (shift) | +86.3 ps, +800 ps | sign-off timing |
| Hold at FF, 8 ps uncertainty | no negative slack | +10.0 ps (both modes) | +10.0 ps | sign-off timing |
| Register clock, asynchronous | 100 MHz | met; crossings through two-flop synchronizers, 1 ns bounds | met | sign-off timing and crossings |
| Modes | functional and scan shift | both timed at SS, TT and FF | the same | sign-off timing |
| Port budgets | west 555 ps in, east 500 ps out, north 445 ps, south 4 ns | as constrained; skew at port registers 11.9 ps | 10.8 ps | sign-off sdc and clocks |
| SLVT share | at most 32% of cells | 1.7% of 56,385 cells | 1.8% of 50,698 | `make final-check-targets` |
| Outline | about 1.6:1, long side east-west, 50% utilization of the base netlist | frozen: die 209.74 x 131.76 um, core 207.58 x 129.60 um; 58.7% routed | derived at freeze: 50.0% with the base netlist, 56.1% routed | `make check-targets`, sign-off placement |
| Same outline, pins and macros as the base | unchanged | 0 changes of outline, 641 pins, pin order and 8 macros | reference | sign-off frozen, `make final-compare` |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9 | the same | sign-off routing |
| Static IR drop | 3% per rail | 1.44% (10.1 mV), fed at the block's M9 pins | 1.59% | sign-off ir |
| Micro-TLB hit latency | at most 4 cycles | 3 cycles | 3 | bench run workload |
| Main-TLB hit latency | at most 8 cycles | 7 cycles | 7 | bench run workload |
| Translations per cycle on micro-TLB hits | 2 | 2.0 | 2.0 | bench run workload |
| Main-TLB lookups per cycle | 1 | 1.0 | 1.0 | bench run workload |
| Walks in flight | 8 | 8 | 8 | bench run workload |
| Cells | about 48,000 base, about 52,000 final (ceiling 96,000) | 45,984 synthesized, 56,385 routed | 41,935 and 50,698 | sign-off size, placement |
| DRC, LVS | clean | DRC: no marker outside the 18 rules that stock blocks break, on the 59 of 294 windows that the command draws; LVS clean with the macros as black boxes | the same, 17 rules | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.0% of branches | 99.7%, 96.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 28 of 30, 16 of 20 | sign-off mutants |
| Power | reported | 53.0 mW on the workload run, 48.6 mW of it in the macros | 52.8 mW | sign-off power |

## Status

Both revisions are signed off. The final revision's routed layout (run final-1, commit a92b128) gave SIGNOFF PASS in
run final-2 with the bench of commit 668138a, and again in run final-3 with the bench of commit c370c60: 30 checks
passed, the record too, with the `[frozen]` table holding ports, pins, pin order and outline to the base revision's
layout. Its own checks passed on the same layout (DEF comparison of outline,
pins and macros, scan shift through all eight chains, four-state reset simulation, utilization, SLVT share and skew at
the port registers). The base revision gave SIGNOFF PASS in run freeze-2, and again from a clean clone of commit
74b6009. The signed-off sources are tagged `base-signoff` (commit 74b6009) and `final-signoff` (commit c370c60), and
`make final-views` writes the final revision's hand-off views. On a clean clone of commit f85fa9d, `make final` and
`make final-signoff-run` rebuilt both layouts byte for byte and gave SIGNOFF PASS again, with the own checks passing
(54 minutes). CI passed on a clean clone of commit c370c60 in 18
minutes, beside a sign-off run.

Open:

- A 48-bit half per table base register (TCR.T0SZ or T1SZ at 16) is not served. The ports carry VA[47:0] only, which
  is enough for two 47-bit halves (T0SZ and T1SZ at 17), and a range select at the pins would need new pins, which the
  frozen pin list rules out (doc/design_review.rst, S1).
- The descriptors' NS and NSTable bits are ignored, because the result ports carry no security state for the PA, so a
  secure translation to non-secure memory cannot be reported (S6).
- The base revision keeps the faults that the second review found (S1 and S3 to S6). They are fixed in the final
  revision only; the interface specification lists the differences.
- Global routing leaves 232 overflowed edges in the final revision (109 in the base) after its first pass, which
  detailed routing clears with no violation. The final revision's edges were not located.
- Eight mutants survive in the final revision (27 of 30 and 15 of 20 caught), six of them the base revision's. The two
  new ones and why no test at the pins sees them are in `runs/final.rst`. Two weaknesses of the held register write and completion logic, found by
  planting faults during development, are not tested either: a port counted as drained without the stall of the
  previous cycle matters only for a request in the first stall cycle, and ignoring the no-fill walks in the completion
  rule is hidden because every no-fill walk also holds an owed request.
- The macros have a typical timing view only, so their paths and power are estimates.
- The base revision has about 41,900 cells against the planned 48,000, with the micro-TLB at its 20-entry maximum, and
  the final revision 46,000 against about 52,000. No logic is added to reach a size.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, frozen, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | the final revision: its patch to `rtl/` and `tb/`, and its design file for the sign-off command |
| `tb/` | the top-level testbench, its reference model of the translation, the scan and reset benches, and models of the macros and the clock-gating cell |
| `model/` | Murphi models of the replay and maintenance ordering (`make model`, outside CI) |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and their settings |
| `scripts/` | the own sign-off checks (scan shift, four-state reset, targets), the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, with the specification's locked limits and the pending list |
| `doc/` | the specification: plan, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `tests/cases/` | inputs of our own that the checks must reject |

## Use

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
OpenSTA, Verilator, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is not part of
this repository. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command: for the final revision, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its checks, the DEF comparison and the equivalence proof, and the early sign-off of the placed layout; for the frozen base revision, lock, design, bench and coverage, and its placement with the placement and floorplan checks |
| `make views` | synthesis to GDS, and the hand-off views in `build/views/` (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode, pin-order file `dtlb_pins.tsv`) |
| `make final-views` | the same for the final revision in `build/final/views/` |
| `make final-views-check` | reads the final revision's views back (`make views-check` for the base revision's) |
| `make final-compare` | the outline, every pin and every macro of the final revision's routed DEF against the base revision's |
| `make signoff` | both revisions from a clean checkout, each followed by the sign-off command and the own checks |
| `make signoff-checks` | scan shift simulation, four-state reset simulation and the target checks, on the latest layout (`make final-signoff-checks` adds the DEF comparison for the final revision) |
| `make model` | the Murphi models |
| `make final-picture` | `doc/layout.png` from the final revision's routed layout |

`build/` holds every result and is never committed.

## Final revision

The final RTL drop is one patch, `eco/final.patch`, against the frozen `rtl/` and `tb/`. Every `make final-*` target
applies it to a copy in `build/final/src/` and runs the base revision's stages in `build/final/`, so the frozen sources
and their build stay untouched. Only the floorplan step differs: die, rows, macros, signal pins and the channel
blockages are read from the base revision's routed DEF (`build/flow/final/dtlb.def`), and taps, power grid, scan,
placement, clock tree, routing and ECO run as in the base. `signoff/dtlb-final.toml` signs the final revision off with
its own locked limits (`signoff/dtlb-final.limits.toml`, the same targets with a cell ceiling for its size), `eco/design.json` and a `[frozen]` table that holds ports, pins, pin order and outline to the
base layout. `scripts/compare_def.py` checks the outline, every pin and every macro of the two DEFs. CI places the
base revision only, so its final flow reads the floorplan from the base revision's placed DEF and compares its own
placed DEF with that one.

