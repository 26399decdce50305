P1: first placement of the full design
======================================

The first placement of the whole block used the RTL of the first integration
with the engine's area reductions under way (the working tree at 17:47, after
commit 971b9dd). Synthesis was flat on three Vt flavours, scan flops replaced
every plain flop, and global placement was timing-driven with electrical
repair but no timing repair. Timing is at SS with the functional constraints,
placement parasitics and ideal clocks.

::

   WNS -273.7 ps, TNS -137.7 ns
   combine.restore_code[1] -> combine.restore_real_high[17]     -274 ps
   llr_if.mapper.mean_4[0][11] -> llr_if.mapper.variance.var_5  -254 ps
   read_mapper.sign_bit_3[1][20] -> read_mapper.operand_4[96]    -244 ps
   lane[7].unit.imag_rows[56] -> lane[7].unit.product_imag[26]   -243 ps
   combine.continues -> combine.open_imag[23]                    -238 ps

Hundreds of endpoints in these five groups were below -200 ps, which timing
repair does not recover, so the cause was taken to be the RTL. The restore
select sat in front of the gain product, the variance subtraction shared a
stage with the squarer, and the accumulate stage carried the row select.
The SDFHx1 scan flop's clock-to-QN of about 135 ps at SS with a fanout of 3
takes 15% of every cycle.

The fix moved the restore and row-start selects a stage ahead, split the
demapper's scale product (one more cycle) and the write-side variance
subtraction (off the fill path), and registered the mapper output ahead of
the block sum (commit 5ddcde7). The fill rose from 38 to 39 cycles, against
the limit of 40. The next placement is run P2.

Not checked in this run: hold, the clock tree and routing.
