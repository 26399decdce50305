S2: full sign-off of the routed block
=====================================

Run S2 is ``signoff run signoff/plumbago_eq.toml --record`` (eight checks at a
time, 30 minutes) on the GDS and database of run R2, in both modes (``func``
and ``shift``) at SS, TT and FF with extracted parasitics. It ended in SIGNOFF
FAIL. The checks that failed only because a row of the pending list, written
for run R1, no longer failed (equiv, record and the V6 and output-setup rows)
pass on this block. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       crossings, placement, macros, grid, routing, power, lvs, corners,
       parasitics, sdc, constrained, exceptions, goals
     - pass (power 133.9 mW on ``workload`` at SS; LVS clean; 0 router markers)
   * - equiv
     - pass against the synthesized netlist
   * - slack
     - setup -24.3 ps at SS in ``func`` (41 endpoints); hold -2.7 ps at SS and
       -4.7 ps at FF (4 endpoints); every other mode and corner meets
   * - clocks
     - port skew 93.3 ps against 45.5 ps on ``core_clk``; one clock pin at
       216.8 ps slew at TT
   * - electrical
     - 10 pins over the 320 ps slew limit, all on one tie net
   * - ir
     - 9.98% on VDD and 11.1% on VSS against 3%, at the prior buffer SRAMs
   * - drc
     - 5,750 V8 spacing markers in the grid's via stacks; the V6 markers of run
       S1 are gone
   * - rtl
     - 6,895 registers and 86 SRAM inputs reported to differ from the RTL

Worst paths per mode and corner (from ``timing/MODE/CORNER`` of the run):

::

   setup func SS   -24.3 ps  pri_llr[72] -> llr_if.in_llr[72] (ten hold buffers on the input)
   setup func TT  +138.8 ps  ext_ready -> llr_if.word_held_n[197]
   setup func FF  +181.6 ps  ext_ready -> llr_if.word_held_n[197]
   setup shift    +457.7 ps  fabric_rst_n -> regs.stage[2][28] (SS)
   hold  func SS    -2.7 ps  scan_in[3] -> lane[2].unit.real_rows[18]/SI
   hold  func FF    -4.7 ps  sample_if.fill_slot[0] -> sample_if.slot[2].high.macro/ce_in
   hold  shift      the same two paths as in func
   output setup    +53.4 ps  llr_if.word_held_n[196] -> ext_tag[4] (SS)

The prior inputs miss setup because their registers are clocked about 90 ps
after the port budget's reference register, so that hold repair lengthened
each input with up to ten buffers. The slew misses come from a single TIELOx1
that synthesis gives every constant (``hilomap -singleton``), which reaches 107
pins. The V8 markers are the price of the 78 nm cut pitch that cleared V6,
which leaves 46 nm between V8 cuts where V8 needs 57. The drop sits at the
SRAMs of the east edge, which lost the stacks that met reserved tracks. This
is the first suspect, but the drop map was not examined. The RTL comparison
disagrees with gate-level simulation and with equivalence to the synthesized
netlist, and its cause was not found. Each miss stands in ``signoff/pending``.

Run S3 repeated the whole sign-off on the same GDS and database with the
pending list rewritten from S2 and without ``--record``. It ended in SIGNOFF
OPEN: 23 checks pass (equiv and record among them, the record within 2% of
``runs/signoff.csv``), 5 do not apply, and rtl, ir, drc, slack, clocks and
electrical are open, each miss on a row of the pending list with the figures
of S2.
