C5: clock tree with a port buffer and SLVT gates
================================================

Run C5 is the tree stage on the placement of run P7. Three changes came from
the paths of run C3. The port's driver carried 100 um of wire to the root
buffer at the block center (62 to 78 ps), so a BUFx16f now takes ``core_clk``
at the pin (11.9 ps). The unit clock gates are SLVT ICGx2 cells in place of
RVT ICGx1 (40.7 ps). Hold repair may no longer spend setup slack. A first
try with ``-allow_setup_violations`` put six hold buffers on the driver of a
long mapper path and left it at -163.8 ps. A second try moved port registers
that arrived over 30 ps after the mean up one level of their tree, which made
them later (up to 494 ps, skew 171 ps), so that step was dropped.

Figures at SS with placement parasitics, from ``scripts/check_clock.py`` and a
separate OpenSTA session on ``cts.odb`` (functional mode, propagated clocks):

::

   setup WNS -15.0 ps, TNS -0.05 ns, 7 failing endpoints; hold WNS +22.1 ps
   3,554 hold buffers (1,125 endpoints, worst -117.6 ps on a scan input)
   core_clk registers 9,665: arrival 322.9 to 445.5 ps, mean 342.8 ps, skew 122.7 ps
   sample port registers mean 375.2 ps, LLR port registers mean 419.9 ps (max 445.5)
   SRAM clock pins: banks 20 ps ahead of the mean, buffers 55 to 83 ps behind it
   fabric_clk: 807 registers, mean 149.8 ps, skew 12.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - mean insertion (ps)
   * - C3
     - -13.2
     - +21.2
     - 71.6
     - 363.4
   * - C5
     - -15.0
     - +22.1
     - 122.7
     - 342.8

Insertion is now under its limit of 350 ps, but skew is not. The gated trees
land between 324 and 341 ps, while the ungated tree behind eight delay
buffers reaches the east edge late, so the extrinsic and prior port registers
arrive up to 103 ps after the mean. The SRAM clock buffers are fed from the
level of the tree whose arrival plus 35 ps would put the pin 60 ps ahead of the
mean, but the wire from that level's driver to the macro columns adds 150 ps,
so the buffer SRAMs are late by 55 to 83 ps instead of early. Neither was
fixed in this run.
