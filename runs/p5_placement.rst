P5: placement of the port-enable fix
====================================

Run P5 placed commit 24480a1. Its synthesized netlist is also that of commit
dd2d953, which changed only the form of three function ports and passes the
same bench. Timing at SS after placement, scan inputs at 0, ideal clocks:

::

   WNS -77.9 ps, TNS -10.2 ns
   192 llr_if.ext_llr   15 ext_llr outputs   8 llr_if.ext_tag
   4 llr_if.mapper.variance.spread_low_5   4 llr_if.mapper.square_2_2
   2 llr_if.fifo_free   2 llr_if.ext_pass   1 llr_if.fifo_count   1 llr_if.ext_last
   1 combine.restore_real_low   1 combine.restore_imag_low

   ext_llr[46] output: QN 114 ps, INVx1 into 15 fF 133 ps, BUFx2 146 ps,
                       port buffer 102 ps: arrives at 510 ps against 432 ps
   ext_ready -> ext_llr[41]: input buffer 79 ps, NOR2x1 102 ps, AO21 47 ps,
                       three buffers 126 ps, AOI21 44 ps: -57.7 ps

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - P4
     - -70.1
     - -18.9
     - 390
   * - P5
     - -77.9
     - -10.2
     - 232

The prior edge register no longer misses. The extrinsic output register now
sets the worst slack in two ways. Its flops sit away from the east edge, so
the scan flop's inverted output drives a long wire through an INVx1 and a
BUFx2 before the port buffer, and synthesis still puts a NOR2x1 and an AO21
between ``ext_ready`` and the buffer tree of the output register's select.
Timing repair left both. The aim of -45 ps at placement is missed by 33 ps.
The next steps are a placement region for the output register at the east
edge and a non-inverting path from its flops, and a select tree that starts
at the input buffer. Neither was run.
