P4: placement with functional timing repair
===========================================

Run P4 placed commit 24a63f3, with setup repair in functional mode. Timing at
SS after placement, with the scan inputs at 0:

::

   WNS -70.1 ps, TNS -18.9 ns
   390 endpoints below 0: llr_if.in_llr (192), llr_if.ext_llr (191), llr_if.ext_tag (7),
   ext_llr outputs (4), ext_pass, in_tag, fifo_free, fifo_count, ext_last

Every miss was on the stream port registers of ``eq_llr_if``. ``pri_valid``,
which arrives 450 ps into the cycle, gated the enable of the 200 prior edge
flops, and ``ext_ready`` still reached the 203 extrinsic output flops through
the load decode. The prior edge register now loads whenever ``pri_ready`` is
high, since ``in_valid`` already tells a transfer from an idle cycle, and
``ext_ready`` only selects between two outcomes formed without it. The
placement report also showed scan-enable slews of 1.5 ns, because timing
repair had taken out the scan enable's buffers while the net was held
constant. The stage now runs the electrical repair again afterwards. All in
commit 24480a1, whose placement is run P5.
