C3: clock tree of the current design
====================================

Run C3 is the tree stage (``flow/cts.tcl``, SS and FF loaded) on the placement
of run P5, with setup repair in functional mode after the tree and hold
repair afterwards. The figures below come from a separate OpenSTA session on
the stage's database at SS with propagated clocks and placement parasitics;
the register arrivals are the clock pins of every core flop. No project
script for skew and insertion exists yet, so these were read by hand.

::

   setup WNS -13.2 ps, TNS -0.05 ns (SS, func)
   hold WNS +21.2 ps (SS)
   core registers 9,664: arrival 342.6 to 414.2 ps, mean 363.4 ps
   skew over the flops 71.6 ps (limit 80), mean insertion 363.4 ps (limit 350)
   setup repair after the tree: -106.6 ps at its start, ext_llr[46] worst

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - mean insertion (ps)
   * - C2 (5ddcde7)
     - -329.6
     - +14.8
     - 82.7
     - 341.7
   * - C3 (24480a1)
     - -13.2
     - +21.2
     - 71.6
     - 363.4

With the clock tree built, the output register's paths gain the early launch
of their flops and the repair closes most of what placement left. Insertion
is 13 ps over its limit, and the SRAM clock pins arrive up to 470 ps, late
rather than the planned 60 ps early, which the hold of the SRAM inputs at FF
has not been checked against. Routing of this database was not started.
