P7: late select kept through synthesis
======================================

Run P7 repeats run P6 with one change to the synthesis stage. The
SystemVerilog reader now keeps the hierarchy (``--best-effort-hierarchy``),
so ``eq_late_select`` reaches synthesis as a module of its own, is mapped apart
from the logic around it, and is flattened after mapping. The RTL is that of
commit 2aea968. Timing at SS after placement, scan inputs at 0, ideal clocks,
from a separate OpenSTA session on ``place.odb``:

::

   WNS -10.0 ps, TNS -0.25 ns, 36 failing endpoints, all llr_if.word_held_n
   ext_ready -> word_held_n[151]: input buffer 79.4 ps, INVx2 138.5 ps,
                        BUFx3 77.3 ps, AO21x2 36.9 ps, INVx1 13.1 ps: +9.2 ps

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - failing endpoints
     - cells after synthesis
     - logic cells
     - area after synthesis with macros (um2)
   * - P6
     - -56.5
     - 214
     - 85,121
     - 76,740
     - 22,302
   * - P7
     - -10.0
     - 36
     - 90,366
     - 81,156
     - 22,722

``ext_ready`` now passes an inverter and one buffer level on its way to the
multiplexers, and placement is within 1.1% of the period, inside the aim of
-45 ps. The hierarchical read costs 4,416 logic cells (5.8%) and 420 um2
(3.8% of the standard cells), because ABC maps the design from a different starting
structure. The placed area is 13,336 um2 and the utilization 49%.
