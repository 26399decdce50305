X2: LVT clock buffers on release 2.0
====================================

Record B2 leaves the idle clock tree at 1.99 mW of the 3.63 mW idle window,
0.46 mW of it leakage, nearly all in SLVT buffers. Run X2 measures what LVT
clock buffers would save, and what they cost the tree.

``make clock-vt-trial`` (``scripts/clock_vt_trial.tcl``) read build R10's final
database with its extracted SS parasitics and the functional constraints, at
SS and FF in one session, swapped clock buffers from SLVT to LVT in place (the
footprint and the wires stay), and read cell power at SS with the activity of
run B2's idle window and whole ``workload`` run. ``scripts/check_clock.py`` then
read each swapped database with the same parasitics. Three sets were swapped:
every SLVT buffer on a clock net (1,076: 404 BUFx16f, 358 BUFx8, 277 BUFx2, 19
BUFx6f, 18 BUFx12f), the 404 BUFx16f alone, and the 599 that drive flops (353
BUFx8, 246 BUFx16f). The clock gates kept their masters.

.. list-table::
   :header-rows: 1

   * - swapped
     - cells, workload run (mW)
     - idle window (mW)
     - setup SS (ps)
     - hold FF (ps)
     - core insertion (ps)
     - core skew (ps)
     - SRAM lead (ps)
     - clock check
   * - none (R10)
     - 26.858
     - 3.689
     - +12.6
     - +6.7
     - 283.3
     - 44.9
     - 47.1 to 76.8
     - passes (P16)
   * - all 1,076
     - 25.729
     - 3.090
     - -14.8
     - +3.6
     - 326.8
     - 57.2
     - 56.4 to 86.1
     - fails: 9 gate groups over 350 ps, 2 SRAM leads over 80 ps
   * - BUFx16f, 404
     - 26.261
     - 3.330
     - +8.1
     - +5.5
     - 301.7
     - 44.1
     - 50.9 to 79.3
     - passes
   * - leaf drivers, 599
     - 26.169
     - 3.362
     - +9.4
     - +5.9
     - 288.9
     - 45.1
     - 52.6 to 82.3
     - fails: one SRAM lead at 82.3 ps

The first row's power comes from this session (two corners loaded), whose
idle window reads 3.689 mW where the breakdown's own session read 3.627. The
first row's clock figures are R10's clock check in P16. Setup and hold are the
swapped netlist's with no repair.

Swapping every clock buffer would save 1.13 mW of cell power and 0.60 mW at
idle, but LVT insertion breaks the 350 ps limit, as the tree builder's LVT
trial had (378 ps). The BUFx16f alone save 0.60 mW and 0.36 mW and keep every
clock target. Neither set reaches the cell power goal of 25.0 mW, nor an idle
ratio of 10%.

Built in
--------

Build R11's first tree (commit faea209) took its BUFx16f as LVT in
``flow/cts.tcl`` (the tree builder's root buffer, the port buffer and the SRAM
feed drivers), so that the branch balance and the repair after the tree would
see them. Its setup missed:

.. list-table::
   :header-rows: 1

   * - stage
     - R10 (SLVT)
     - R11, LVT BUFx16f
   * - clock tree, after repair
     - setup +5.2 ps, hold +9.4 ps
     - setup -38.2 ps (16 endpoints), hold +9.3 ps
   * - global route
     - setup +0.6 ps, hold +5.5 ps
     - setup -71.9 ps, TNS -0.877 ns, hold +4.1 ps

The worst path at global route runs from ``combine.continues`` to
``combine.open_imag[28]``. Its launch clock reached the flop at 308.9 ps,
against 271.7 ps on routed R10, while the capture branch under
``combine.open_gate`` arrived as before (246 against 243 ps). The run was
stopped in detailed routing, the roots went back to SLVT, and R11 was rebuilt
from the tree stage. That second tree, with R10's SLVT settings, read -37.4
ps after the tree and -74.2 ps at global route on the same path (record R11),
so the LVT roots were not the cause of the miss: R11's netlist was. Whether
LVT roots cost setup on R11's later trees was not measured, and they are not
in the flow.
