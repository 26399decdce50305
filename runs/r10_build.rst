R10: release 2.0, the first full build with gates, spares and recovery
======================================================================

Build R10 is ``make signoff`` on the release 2.0 RTL (register clock gates,
SRAM enables for used reads and operand isolation in the lanes) with the
balanced scan enable tree, the spare cells, the rebuilt clock tree and the
recovery stage. Synthesis to the ECO ran at commit 23678c3 from an empty
build folder. The run was stopped twice after the ECO, each time to change a
later stage, and ``make`` then reran from the first stage whose inputs had
changed. The recovery and final stages therefore ran at commit 8e433ca,
whose flow files are those of the commits that record the build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 325 s
     - 82,221 cells, 21,957 um2 with the SRAMs (release 1.1: 91,201 cells)
   * - floorplan, power grid, scan
     - 16 s, 434 s, 16 s
     - release 1.1's outline, pins and grid
   * - placement
     - 1,602 s
     - scan enable tree of 305 buffers in 7 levels over 10,502 flop and 93
       gate enables (841 repair buffers removed); 1,218 spares in the
       clusters of ``flow/spares.csv``; WNS -55.1 ps, TNS -0.708 ns at SS
       (placement estimate)
   * - clock tree
     - 592 s
     - 75 gate branches balanced; setup +5.2 ps, hold +9.4 ps after repair
       with 3,084 hold buffers
   * - global route
     - 520 s
     - no overflow, setup +0.6 ps, hold +5.5 ps
   * - detailed route
     - 3,031 s
     - 0 markers
   * - ECO
     - 2,238 s
     - routed and extracted: setup +10.7 ps at SS, hold -1.7 ps at SS and
       -5.2 ps at FF; five SRAM leads of 84.1 to 113.8 ps brought to 62.0 to
       70.7 ps with one to three delay stages; 76 cells added, 142 nets
       rerouted; setup +7.9 ps, hold +6.8 ps at SS and +2.3 ps at FF
   * - recovery
     - about 20 min
     - margin repair, then leakage recovery (below)
   * - final, GDS, views
     - 1 min, 14 s, 511 s
     - two chain-end nets renamed apart from their ports (below)

Clock tree
----------

``scripts/check_clock.py`` on the tree stage's database (placement
estimates) read a core skew of 45.9 ps and a fabric skew of 37.6 ps, a mean
insertion of 306.4 ps on ``core_clk`` and 218.3 ps on ``fabric_clk``, and
SRAM leads of 54.0 to 99.2 ps, five of them over 80 ps, which the ECO stage
repairs. The check now leaves the 128 listed spare flops out of the trees,
since their clock pins are tied.

Margin repair
-------------

The ECO left setup at +7.9 ps at SS and hold at +2.3 ps at FF, short of the
+10 ps and +5 ps of the specification. The setup path runs from
``combine.side_6[1]`` to ``combine.open_real[30]`` through a 104.5 ps
buffer and six RVT gates, and the hold path from ``scan_in[8]`` through its
LVT port buffer to the scan input of ``lane[0].unit.real_rows[75]``. The
recovery stage now opens with a margin repair that moves the cells of each
path under release 1.1's margins (+12.6 ps setup, +6.7 ps hold) by one
flavour, faster for setup and slower for hold, where the other check keeps
its margin. A flavour swap keeps footprint and pins, so the routing stands.

.. code-block:: text

   routed       setup SS    7.9 ps  hold SS    6.8 ps  hold FF    2.3 ps  leakage SS   0.947 mW  SL 9289  L 7399  R 74500
   margin 1     setup SS   15.3 ps  hold SS   21.0 ps  hold FF    6.7 ps  leakage SS   0.948 mW  SL 9298  L 7399  R 74491
   margin repair: 20 swaps

Leakage recovery
----------------

In the first run of the recovery every pass was undone whole. Its floors were
the ECO's own worst slacks, and a swap beside the worst path changes the
load on the path's drivers, so the worst path fell below its floor with no
swapped cell on it to undo. The undo now also takes the loads on the path's
nets. With the margins repaired first, the floors are release 1.1's
margins.

.. code-block:: text

   floors: setup 12.6 ps at SS, hold 6.7 ps
   pass 150 ps: 2294 swapped, 0 undone
   pass  60 ps: 3430 swapped, 1018 undone
   pass 40      setup SS   12.6 ps  hold SS   21.0 ps  hold FF    6.7 ps  leakage SS   0.710 mW  SL 5181  L 3748  R 82259
   swapped from SLVT 4117, from LVT 7768
   SS alone     setup   12.6 ps  hold   22.1 ps
   FF alone     setup  151.0 ps  hold    7.4 ps

Cell leakage at SS fell from 0.947 to 0.710 mW (-25%), and SLVT from 10.2%
to 5.7% of the logic cells. Down-sizing was not added to the stage: a
smaller drive changes the footprint and pins, so each one would need
legalization and a new detailed route of its nets, while a flavour swap
needs neither.

Port-named nets
---------------

Sign-off's ``structure`` check refused the first netlist of R10: two nets
with drivers that can fight, ``scan_out[11]`` and ``scan_out[5]``. Output
buffering in the place stage had given the port nets of those two chains new
names (``scan_out[11]11177``) and left the chain-end nets, which also feed
mapper logic, under the port names. The netlist writer prints such a net as
the port, so in ``final.v`` the port had two drivers and the mapper gates
read the port. The same netlist of the placed database is the one whose
gate-level run failed in record I4. The final stage now gives such a net a
``_core`` suffix before it writes the database and netlist, and stops if a
port name is still shared.

.. code-block:: text

   final: net scan_out[11] renamed scan_out[11]_core, apart from its port
   final: net scan_out[5] renamed scan_out[5]_core, apart from its port

Scan enable
-----------

``scripts/scan_en_arrival.tcl`` on R10's final database with its SS and FF
SPEF (the database before the two nets were renamed, which changes no
timing):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest flop enable
     - 449.1 ps
     - 250.5 ps
   * - earliest flop enable
     - 315.5 ps
     - 165.7 ps
   * - latest and earliest clock gate enable
     - 416.5 and 140.2 ps
     - 290.5 and 78.4 ps
   * - settled before a capture edge, for setup
     - 456.6 ps
     - 333.5 ps
   * - unchanged after an edge, for hold
     - 3.4 ps
     - 57.1 ps

Pictures and sign-off
---------------------

``make pictures`` and ``make spares-picture`` drew ``runs/r10_units.png``,
``runs/r10_clock.png``, ``runs/r10_congestion.png``, ``runs/r10_drop.png``
and ``runs/r10_spares.png`` from R10's databases. Sign-off run S20 and
project checks P16 on R10 are given in the record of release 2.0.
