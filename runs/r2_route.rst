R2: routed block of the current design
======================================

Run R2 took the clock tree of run C5 through global routing with setup and
hold repair (``flow/grt.tcl``), detailed routing at eight threads, fill, the
GDS and the hand-off views. Its inputs are those of commit d8b0868: the RTL of
commit 2aea968, synthesis with the hierarchy kept (run P7), and the grid with
the 78 nm V6 pitch. Synthesis to placement ran through make; the tree, the
global route and the detailed route ran as the same stage scripts started one
at a time, and fill and the views through make again. ``make signoff`` was
not run end to end from a clean checkout.

::

   global route: 0 overflow on M2 to M7, 13.9% of the resources used
                 (M2 31.8%, M3 26.3%, M4 12.7%, M5 6.7%, M6 6.7%, M7 1.5%)
   repair at global route: setup -47.3 ps before, -30.8 ps after (42 endpoints);
                 251 hold endpoints, 288 hold buffers
   timing at global route, SS: setup WNS -32.2 ps, TNS -0.30 ns; hold WNS +9.2 ps
   detailed routing, 8 threads: 45 min, 15.6 GB peak
   violations by iteration: 32,313  5,649  4,825  240  15  1  0
   wire length 581,450 um, 999,520 vias; antenna check: 0 nets, 0 pins
   fill: 151,157 fill and decap cells
   cells without taps and fill: 92,875, 12,566 um2; macros 11,539 um2
   core 270.00 um by 179.28 um, 48,406 um2, utilization 49.8%

The project's checks on this block, each run on ``route.odb`` or
``final.odb``:

::

   check_vt     SLVT 10,063 of 92,875 cells, 10.8% against 28%: PASS
   check_util   49.8% against 53% +/- 3 points: FAIL (-3.2 points)
   check_rules  trunk layers: core_clk_port has 2 of 60 shapes and
                clknet_0_core_clk_port 3 of 55 below M6 away from their pins: FAIL
                padding: all 22,934 pin-dense cells padded: PASS
                reserved tracks: 0 of 17,312 signal shapes on them, but 1,071 of
                4,286 M7 tracks reserved, under a quarter: FAIL
   check_rules with the kept fault file: 3 of 3 rules broken, refused as expected
   check_idle_power  gate-level idle and workload runs with the SS SPEF: cells 4.59 mW
                idle against 35.15 mW under load, 13.1% against 15%: PASS
                (SRAMs 37.3 and 43.3 mW, estimates)

The outline was sized from the synthesized area with 15% for scan and repair,
and the block grew by less, so utilization sits 0.2 points outside its band.
The two trunk nets that start at the new port buffer have short stretches on
M4 and M5 where the router reached the buffer's pins. The last group of M7
tracks at the east edge holds only two tracks, and its phase points past the
last one, so no track of that group was reserved (1,071 instead of 1,072).
None of these was repaired in this run.
