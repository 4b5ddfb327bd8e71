# dtlb: data TLB and table walker

`dtlb` translates the two load/store address streams of one core of a 64-core ARMv8 server processor. It sits between
the two address-generation units on its west side and the L1 data-cache tags on its east side, with the L2 and the
maintenance sequencer to the north and the register ring to the south. Each lookup port takes a 48-bit VA with its
ASID, VMID, security state and access type in every cycle. A micro-TLB hit returns the PA, attributes and permission
result three cycles later. A miss is answered again by replay, from the 1,024-entry main TLB or from a stage-1 and
nested stage-2 table walk with eight walks in flight. The block is one flat level in ASAP7 at 900 MHz, with 20
micro-TLB entries, four 256x128 main-TLB macros and four 128x64 walk-cache macros.

![Routed layout: main-TLB ways on the south edge, walk-cache macros in the north-east, wires on M3 and M4](doc/layout.png)

## Targets and results

Figures are from run freeze-2 (commit 24bd3c2, see `runs/`) unless the row says otherwise. Paths through the macros and
the macros' power rest on their typical-only timing view with a 10% derate, so those figures are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 900 MHz (1.111 ns) | setup slack +86.3 ps (functional), +800 ps (shift) | sign-off timing |
| Hold at FF, 8 ps uncertainty | no negative slack | +10.0 ps (both modes) | sign-off timing |
| Register clock, asynchronous | 100 MHz | met; crossings through two-flop synchronizers, 1 ns bounds | sign-off timing and crossings |
| Modes | functional and scan shift | both timed at SS, TT and FF | sign-off timing |
| Port budgets | west 555 ps in, east 500 ps out, north 445 ps, south 4 ns | as constrained; skew at port registers 10.8 ps | sign-off sdc and clocks |
| SLVT share | at most 32% of cells | 1.8% of 50,698 cells | `make check-targets` |
| Outline | about 1.6:1, long side east-west, 50% utilization of the base netlist | die 209.74 x 131.76 um, core 207.58 x 129.60 um, 1.60:1; 50.0% with the base netlist, 56.1% routed | `make check-targets`, sign-off placement |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, straps on M8 and M9 | sign-off routing |
| Static IR drop | 3% per rail | 1.59% (11.1 mV), fed at the block's M9 pins | sign-off ir |
| Micro-TLB hit latency | at most 4 cycles | 3 cycles | bench run workload |
| Main-TLB hit latency | at most 8 cycles | 7 cycles | bench run workload |
| Translations per cycle on micro-TLB hits | 2 | 2.0 | bench run workload |
| Main-TLB lookups per cycle | 1 | 1.0 | bench run workload |
| Walks in flight | 8 | 8 | bench run workload |
| Cells | about 48,000 (ceiling 96,000) | 41,935 synthesized with 20 micro-TLB entries (the top of 12 to 20), 50,698 routed | sign-off size, placement |
| DRC, LVS | clean | DRC: no marker outside the 17 rules that stock blocks break, on the 59 of 294 windows that the command draws; LVS clean with the macros as black boxes | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.7% of lines, 96.7% of branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 | sign-off mutants |
| Power | reported | 52.8 mW on the workload run, 48.6 mW of it in the macros | sign-off power |

## Status

The base revision is signed off: the whole sign-off run on the routed layout of commit 24bd3c2 gave SIGNOFF PASS
(run freeze-2), and `make signoff` on a clean clone of commit 74b6009 rebuilt the same layout to GDS and gave SIGNOFF
PASS again, with the record check within its 2% (46 minutes at 8 threads for the sign-off). The own checks passed on
the same layout (scan shift through all eight chains, four-state reset
simulation, outline, utilization, SLVT share and skew at the port registers). The RTL is frozen at that commit, and the
outline, pins and macro placement are frozen with it for the final revision.

Open:

- The final RTL drop (range invalidation) is not started. The operand's range fields are unread in this revision and
  listed as such in the sign-off configuration, and range codes invalidate the whole VMID.
- Global routing leaves a small overflow (about 100 edges, 0.1% of the die) at the north-west corner of main-TLB way 1,
  which detailed routing clears every time. Detailed routing starts despite it (`runs/route-grid.rst`).
- Six mutants survive, within the bars; `runs/mutants.rst` gives the reasons (the no-fill window that other
  marking covers, a walker bit on an aborted walk, redundant compares and free entry choices, and multiple matches that
  no port or register can force).
- The macros have a typical timing view only, so their paths and power are estimates.
- The design has about 41,900 cells against the planned 48,000: with 20 entries the micro-TLB is at the top of its
  allowed range, and no logic is added to reach a size.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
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
Verilator, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is not part of this
repository. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through global placement with its checks and the equivalence proof, and the early sign-off of the placed layout |
| `make views` | synthesis to GDS, and the hand-off views in `build/views/` (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC) |
| `make signoff` | the same from a clean checkout, then the sign-off command and the own checks |
| `make signoff-checks` | scan shift simulation, four-state reset simulation and the target checks, on the latest layout |
| `make model` | the Murphi models |
| `make picture` | `doc/layout.png` from the final layout |

`build/` holds every result and is never committed.
