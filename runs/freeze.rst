RTL freeze, outline and sign-off
================================

The RTL was frozen at commit 24bd3c2, and its synthesized netlist is the base netlist: 41,943 cells, 9,248 of them
registers, 6,389 um2 of cells by their LEF areas and 7,063 um2 of macros. At 50% utilization and 1.6:1 that gives a
core of 207.58 x 129.60 um and a die of 209.74 x 131.76 um, against 204.55 x 127.71 um sized from the 6,000 um2
estimate. The macros kept their order, orientation and channels and moved with the outline.

First sign-off (run freeze-1)
-----------------------------

The whole sign-off ran on the first routed layout in the frozen outline. Every check passed but three:

::

   FAIL  slack        removal/shift/SS: -0.025655 ns, reg_rst_n to u_reg_reset_sync.stage1$_DFF_PN0_/RESETN
   FAIL  exceptions   2 of 14 exceptions have no reason ... constraints/dtlb_shift.sdc:61, :64
   ERROR record       runs/signoff.csv has no row for dtlb

* The removal miss is on the register-port reset synchronizer in shift mode, where its flops are bypassed and their
  release has no effect. The shift constraints no longer time the synchronizers' removal checks.
* The exceptions named were read from the constraints file after it had been edited during the run, so the line
  numbers pointed at comments. The same exceptions pass in run freeze-2.
* The record is written by run freeze-2.

The layout carried 9,020 hold buffers, almost all on scan inputs between flops of different clock gates. A closer look
at the hold paths showed that the 30 ps between branches at FF is mostly the 5% derate on the unshared part of the two
clock paths, which is large when a gated branch leaves the tree near its top. The chains now keep the flops of one clock
net together (7,447 clock-net changes along the chains before, 91 after).

=========================  ==============  ==============
Figure                     freeze-1        freeze-2
=========================  ==============  ==============
Hold buffers, final        9,020           1,950
Cells in the layout        57,770          50,698
Utilization with taps      58.2%           56.1%
Setup slack, func, SS      +98.1 ps        +86.3 ps
Hold slack, func, FF       +9.1 ps         +10.0 ps
IR drop, worst rail        1.45%           1.59%
Power, workload            53.0 mW         52.8 mW
=========================  ==============  ==============

Run freeze-2 is the routed layout of commit 24bd3c2, and the whole sign-off gave SIGNOFF PASS on it (28 checks passed,
the rest not applicable). The own checks (scan shift, four-state reset and targets) passed on the same layout.

``make signoff`` on a clean clone of commit 74b6009 rebuilt the layout from the RTL, with views of the same sizes as
run freeze-2's, and the sign-off gave SIGNOFF PASS with 29 checks (the record check too) and the own checks passed. It took 46
minutes, 5 of them for synthesis to views.

Setup, hold, IR drop and power are the sign-off command's figures. Paths through the macros, and the macros' power,
rest on their typical-only timing view with a 10% derate, so those figures are estimates.

Worst paths of run freeze-2
---------------------------

At SS in functional mode the worst setup paths run from the MEMCTL allocation limit (``utlbentriesm1``) through the
micro-TLB victim choice to the entries' clock-gate enables (+86.3 ps), then into the micro-TLB error log (+95.2 ps).
The main-TLB read path, from the macros through compare, parity and way select into M2, is not among the twelve worst
paths of the report. At FF the worst hold slack is +10.0 ps in both modes.
