Constraints of the reset pins
=============================

Each reset pin goes only into its own synchronizer, asynchronously, with a 1 ns bound (set_max_delay with
-ignore_clock_latency, and no hold check). The first constraints also gave both pins the functional 555 ps input
delay. After the tree, that delay counts from the clock's mean arrival (417.8 ps at SS in run route-G), which left 27 ps
of the 1 ns bound for the port buffer and the wire:

::

   path-delay group   _42986_/A1                               -33.6
   recovery           u_core_reset_sync.stage2                  -17.0

The raw resets now have no input delay in functional mode, and the bound is their only constraint. Once extracted,
the path from ``rst_n`` had 877 ps to spare (run freeze-1).

In shift mode the synchronizers are bypassed, so the pins reach the synchronous resets of every register. The shift
constraints had kept the functional 1 ns bound on top of the tester's 4 ns input delay, which no layout meets (setup
-4.4 ns and recovery -3.6 ns in the sign-off's timing of run route-H). In shift mode the pins are now ordinary tester
inputs with the 4 ns input delay and no bound.
