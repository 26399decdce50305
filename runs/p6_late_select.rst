P6: late select at the extrinsic port
=====================================

Run P6 placed commit d5716a6 (RTL of commit 2aea968). The extrinsic output
register now holds the inverted word, so the scan flop's inverted output drives
the port buffer directly, and ``ext_ready`` was meant to reach the output flops
and the FIFO pointers through one multiplexer each (``eq_late_select``).
Timing at SS after placement, scan inputs at 0, ideal clocks, from a separate
OpenSTA session on ``place.odb``:

::

   WNS -56.5 ps, TNS -7.3 ns, 214 failing endpoints
   200 llr_if.word_held_n   4 llr_if.fifo_free   3 read_mapper.operand_4
   2 llr_if.fifo_read   2 llr_if.fifo_count   2 llr_if.mapper.mean_4   1 llr_if.fifo_write

   ext_llr[189] output: QN 146.7 ps, BUFx2 83.2 ps, port buffer 58.5 ps,
                        +128.7 ps (the worst output in P5 was -77.9 ps)
   ext_ready -> word_held_n[151]: input buffer 62.0 ps, OR2x2 106.1 ps,
                        BUFx6f 39.4 ps, AND2x2 50.5 ps, two buffers 98.3 ps,
                        AO221 52.0 ps: -56.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - P5
     - -77.9
     - -10.2
     - 232
   * - P6
     - -56.5
     - -7.3
     - 214

The outputs now pass with 129 ps to spare. The select did not keep its form.
The SystemVerilog reader elaborates the design flat, so the
``keep_hierarchy`` attribute of ``eq_late_select`` never reached synthesis, and
ABC folded the multiplexer into ``have_word & (ext_ready | ~ext_valid)``,
which puts an OR2 and an AND2 and a buffer tree between the port and the
flops. The aim of -45 ps at placement is missed by 11.5 ps. The grid of this
run has the 78 nm V6 pitch and no power pad on a reserved track (0 of 709 M6
and 1,055 M7 tracks), and its placement area is 13,260 um2 (+2.2% in the
timing-driven passes).
