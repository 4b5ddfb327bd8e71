Main-TLB read path after placement
==================================

The first placement of the full RTL (run place-1, 20 micro-TLB entries) missed setup at SS by 89 ps. Every one of
the 141 failing endpoints was in the main-TLB M1 stage, the cycle in which the four macros' 512 read bits meet in one
compare, parity check and way select.

::

   u_mtlb.m2_write_ways[3]$_SDFF_PP0_/D  1051.90  1141.00  -89.10 (VIOLATED)
   u_mtlb.m2_entry[48]$_DFF_P_/D          1035.42  1111.87  -76.45 (VIOLATED)
   u_mtlb.m2_entry[47]$_DFF_P_/D          1038.04  1107.42  -69.38 (VIOLATED)

The worst path ran from the macro's read data through the parity tree of a way into the hit vector, then through the
priority select of the 128-bit word. Synthesis had built the parity trees from full adders, whose sum output took 219 ps
with a 311 ps slew on one stage.

We made two changes. The way select now follows the tag compare alone, and a parity error on a matching way turns the
lookup into a miss, so the parity trees only reach the hit, error and write-back flags. Full adders are kept out of
synthesis and repair, so the trees are built from two-input XOR gates.

=============  ==========  ==========  ==========  ===========
Run            Setup WNS   Setup TNS   Violators   Utilization
=============  ==========  ==========  ==========  ===========
place-1        -89.1 ps    -4,376 ps   141         56.0%
place-2        +3.1 ps     0           0           56.3%
=============  ==========  ==========  ==========  ===========

Both figures are from the flow's own timing after detailed placement, with ideal clocks and placement parasitics. The
macros have a typical view only, with a 10% derate, so every figure on the read path is an estimate. Hold was not
judged before the clock tree.
