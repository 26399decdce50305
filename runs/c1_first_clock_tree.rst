C1: first clock tree
====================

The clock tree was built on the placed database of run P1. Two structures
were tried first without repair.

.. list-table::
   :header-rows: 1

   * - structure
     - core register arrival (ps)
     - mean (ps)
     - skew (ps)
   * - own trunk: root buffer under the north pin, four BUFx12f branch buffers at
       the quadrant centers, leaf trees from ``-clk_nets``
     - 350 to 558
     - 478
     - 208
   * - the tool's tree from the port, gates at the quadrant centers, RVT BUFx4 to BUFx12f
     - 439 to 552
     - 523
     - 113

The own trunk gave the shorter insertion, but the tool does not balance the
gated branches against the free ones when its nets are listed, so skew rose
to 208 ps. The adopted tree is the tool's own with LVT BUFx8 and BUFx12f
(root BUFx16f), clusters of 24 within 40 um, the clock wire estimated on M5,
the gates at their quadrant centers, and the root nets on M6 and M7 only with
a double-width, double-spacing rule. The SRAM clock pins leave the tree while
it is built, and each gets its own BUFx6f fed two levels above the leaf of its
nearest register.

::

   core registers 353.6 to 433.2 ps, mean 378.0 ps
   skew 79.6 ps (limit 80), insertion 378.0 ps (limit 350)
   fabric_clk 163 to 173 ps
   hold repair at SS and FF, 10 ps margin: 2,190 buffers for 1,462 endpoints
   hold WNS -3.9 ps (FF), setup WNS -298.8 ps, TNS -213 ns (SS)
   global route: 0 overflow; M2 33%, M3 27%, M4 13%, M5 7%, M6 6.8%, M7 1.4%

Insertion is 28 ps over its limit. The SRAM clock arrivals against the
register mean were not measured in this run. The next step is a trunk whose
gated branches are balanced by hand. Setup was not repaired at
this stage, because the misses are the RTL paths of run P1.
