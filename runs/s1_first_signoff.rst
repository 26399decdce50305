S1: first full sign-off run
===========================

Run S1 is ``signoff run signoff/plumbago_eq.toml -j 6`` on the routed block of
run R1, both modes, at SS, TT and FF with extracted parasitics, with the
configuration of commit 24a63f3. The synthesized netlist that it read, that of
commit 5ddcde7, was newer than the layout, so equivalence with that netlist
and with the RTL could not pass. It ran 35 minutes.

::

   SIGNOFF FAIL plumbago_eq (not signed off): 19 passed; failed: equiv, rtl,
   structure, crossings, ir, drc, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result on R1
     - cause and what followed
   * - bench, coverage, mutants, gatesim, design
     - pass (lines 98.2%, branches 96.3%, mutants 26 of 30 and 17 of 20)
     -
   * - placement, macros, grid, routing, lvs, parasitics, corners, sdc, constrained, exceptions, power, goals
     - pass
     - power 131.1 mW at SS, of which 102.6 mW in the SRAMs (estimate)
   * - structure
     - ``ahb_htrans[0]`` unread
     - HTRANS[0] only tells SEQ from NONSEQ; listed under allowed unread inputs
   * - crossings
     - 856 crossings not listed
     - handshake levels and held data listed; structure and crossings then
       passed on their own run
   * - slack
     - setup -304.9 ps at SS (2,376 endpoints), outputs -158.7 ps
       (``ext_llr``), hold -29.8 ps at SS (``scan_in`` to the first chain flops)
     - the RTL paths of runs P1 to P4; hold repaired only on placement
       parasitics in R1
   * - electrical
     - 20 pins over the 320 ps slew limit, the worst the clock-gate enables at 380 ps
     - the tree stage now repairs the gate enables after moving the gates
   * - clocks
     - port skew 57.5 ps against 45.5 ps (``eq_sample_if`` registers late),
       one clock pin at 69.5 ps slew at TT against 60
     - the west branch is not balanced against the port register mean
   * - ir
     - not measured
     - the feed points in the configuration follow the newer, smaller
       outline and lie on no wire of R1
   * - drc
     - 6,330 markers of V6.S.1-2-3 (via spacing 45 nm) beside 57,704 stock markers
     - the grid's M2-to-M9 stacks place two V6 cuts too close; a wider
       ``-cut_pitch`` on those connects made 41 reserved M6 groups meet a via
       pad in a trial, so it is not yet adopted
   * - equiv, rtl
     - 1,861 and 3,725 registers differ
     - the layout is older than the netlist and the RTL
   * - record
     - no ``runs/signoff.csv``
     - nothing to record until a run of the current layout

Figures of the run: 75,952 logic cells, cell area 14,774 um2, utilization
52.1%, clock latency 346 ps and skew 79.4 ps at SS, wire length 636 mm, no
router violations, cycles per vector 30.10, fill 40.
