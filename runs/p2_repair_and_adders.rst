P2: timing repair and the adder structure
=========================================

Run P2 placed the RTL of the working tree at 18:45 (the changes of commit
5ddcde7 without the registered variance sum) with the same flow as P1, then
ran ``repair_timing -setup`` with a 10 ps margin on the placed database.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
     - cell area (um2)
   * - after placement and electrical repair
     - -290.2
     - -231.1
     - 23,794
   * - after timing repair and legalization
     - -246.5
     - -62.2
     - 23,865

The worst path after placement ran from ``combine.continues`` to
``combine.open_real[29]`` through 32 cells, most of them OA21, OA221 and OA31
cells in a chain, which is a ripple carry. Yosys maps ``$alu`` to a ripple
carry by default, and ABC's delay script restructures only part of it. With a
Sklansky prefix map for the adders (``-extra-map +/choices/sklansky.v`` on the
fine step of synthesis) the same RTL gave, in static timing of the
synthesized netlist with ideal wires:

.. list-table::
   :header-rows: 1

   * - adder map
     - WNS (ps)
     - TNS (ns)
     - area (um2)
   * - default
     - -166.4
     - -42.3
     - 21,965
   * - Sklansky
     - -139.3
     - -23.5
     - 21,998

Both changes went into the flow: the Sklansky map in synthesis and timing
repair in the full placement. The remaining worst paths are the lane's
second stage, the accumulate add, the write-side mapper's stage-3 product and
the read-side mean product, which need RTL changes because placement costs
about another 120 ps.
