X1: down-sizing trial on release 2.0
====================================

Release 2.0's plan recovers drive as well as leakage after routing. Down-sizing
changes a cell's footprint and pins, so on a routed block it needs the
touched nets routed again, and the recover stage was written with flavour
swaps only. Run X1 measures what down-sizing would give before that rerouting
is built.

``make downsize-trial`` (``scripts/downsize_trial.tcl``) read build R10's final
database with its extracted SS parasitics, the functional constraints and the
activity of the locked bench's ``workload`` run (the breakdown's
``workload_run.saif`` of run B2). Every combinational cell whose outputs keep
at least the margin's setup slack at SS then took the next smaller drive of
its family and flavour (no sub-unit drives, which the flow keeps out of
repair), first at a margin of 80 ps and then, on top, at 50 ps. The wires and
their parasitics stay as extracted, so the figures leave out the shorter pins
that a reroute would give. Figures in mW at SS, from the run's log:

.. list-table::
   :header-rows: 1

   * - state
     - cells resized
     - registers
     - combinational
     - clock network
     - cells
     - setup WNS (ps)
   * - R10 as routed
     - 0
     - 8.256
     - 13.064
     - 5.538
     - 26.858
     - +12.6
   * - slack of 80 ps or more
     - 6,753
     - 8.352
     - 12.945
     - 5.538
     - 26.835
     - -5.8
   * - and then 50 ps or more
     - 8,903
     - 8.355
     - 12.936
     - 5.538
     - 26.829
     - -64.7

Internal power of the combinational cells fell by 0.47 mW, and switching power
of the combinational and register groups rose by 0.45 mW, so the cells gained
0.03 mW while setup slack fell below the +10 ps target. The rise in switching
power was not traced further. Down-sizing alone does not reach the cell power
goal, and it was not added to the flow.

The trial's first form called ``repair_timing -recover_power 100`` on the same
database; OpenROAD stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` under ``RecoverPower::downsizeDrvr``, so the
trial swaps masters itself.
