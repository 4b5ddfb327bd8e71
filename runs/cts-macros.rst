Clocking the macros and hold repair
===================================

The plan clocks every macro about 50 ps ahead of the registers that drive its inputs, which meets most of the macros'
derated hold by skew and gives the read path the same 50 ps. The tree builder puts the macros on a tree of their own
when left alone, so the flow takes the eight macro clock pins off the clock net before the tree is built and hangs
each back on the register tree afterwards, through its own buffer, at the tap whose arrival is nearest 50 ps ahead of
the macro's launch registers.

The first attempt hung the macros straight on tree nets up to 98 um away (run route-A). The 25 fF macro pin and the
wire slowed whole subtrees, the insertion delay at FF spread from 250 to 411 ps, the macros came 55 to 88 ps late, and
hold repair ran out at 10,706 buffers. A buffer per macro, and a tap chosen by measured arrival among the eight best
candidates, gave leads of 34 to 92 ps at SS (run route-F) and, at the last run, of 44 to 76 ps at SS and 22 to 37 ps
at FF, with no hold buffer on any macro input.

::

   macro                                   clock   launch     lead     hold  hold buf
   u_mtlb.g_way[0].u_sram.u_macro          261.0    328.9     67.9    138.7         0
   u_mtlb.g_way[2].u_sram.u_macro          284.3    328.9     44.5    107.8         0
   u_walk_unit.u_walk_cache.g_way[1]...    256.4    332.3     75.9    146.3         0

(run freeze-1, slow corner, ps)

Until run freeze-2, most hold buffers sat elsewhere. About 5,400 scan-in pins were behind one, because a register behind a clock gate
feeds the scan input of one on another branch, about 30 ps apart at FF. Run freeze-2 keeps the flops of one clock net
together in the chains, which removed most of them (run record freeze). Setup repair after the tree runs with ``scan_en`` held low, as sign-off times the functional mode, and hold
repair with it free, so that shift paths are repaired too.

=========  ===================  ================  ==================  ================
Run        Hold buffers, tree   Global route      ECO                 Macro-input hold
=========  ===================  ================  ==================  ================
route-B    7,578                not run           not run             486
route-D    7,268                1,808             not run             123
route-H    5,964                1,136             1,600               9
freeze-1   6,051                1,368             1,601               0
freeze-2   1,014                883               53                  0
=========  ===================  ================  ==================  ================

The ECO repairs hold to a 5 ps margin in a session with both corners, where the worst hold read +1.5 ps against
-3.8 ps in the fast corner's own report. That margin, not real misses, drives most of its 1,600 buffers.
