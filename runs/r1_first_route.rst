R1: first routed block
======================

Run R1 took the older netlist of the first integration (the working tree at
about 17:50 after commit 971b9dd, 100,654 cells) through the clock tree of run
C1, global and detailed routing on M1 to M7 with the reserved tracks blocked,
fill and the hand-off views, to see where closure has to work. Its timing was
known to miss by about 300 ps, because the RTL paths of run P1 were still in
it.

::

   detailed routing, 4 threads: 1 h 17 min, 18 GB peak
   violations by iteration: 33,053  5,565  4,531  202  28  21 ... 3  1  0
   fill: 162,613 fill and decap cells in the three Vt flavours
   extracted, SS, func: setup WNS -304.9 ps, TNS -223 ns; hold WNS -36.7 ps
   max slew: 7 clock-gate enables at about 380 ps against 320 ps
   rules report: 3 trunk nets, no trunk shape below M6 away from its pins;
                 22,531 pin-dense cells all padded;
                 0 of 22,335 signal shapes on M6/M7 on the 734 M6 and 1,097 M7 reserved tracks

The early iterations were dominated by end-of-line keep-outs on M2 (2,300 to
2,800 markers), which the router cleared. Hold missed because it was repaired
only on placement parasitics. The slew misses came from moving the clock gates
to their quadrant centers, which stretched their enable nets. The tree stage
now repairs those nets after the move, and the route stage repairs hold with
incremental global routing before detailed routing; neither fix has been run
on a routed block yet.

The GDS was merged with KLayout; the SRAMs stay as their LEF abstracts because
the kit has no layout for them. The full sign-off run on this block (run S1)
reads a synthesized netlist that is newer than its layout, so its equivalence
and gate-level results say nothing about this layout.
