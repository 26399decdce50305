R7: a clean rebuild with no reserved track beside the clock pin
=================================================================

Build R7 is ``make route`` and then ``make signoff`` from a clean clone with
an empty build folder. The clone was made at commit b290076, and synthesis
and the floorplan ran there; before the power grid stage began, the clone
was moved to commit 08c3137, which changes only ``flow/pdn.tcl``, so those
two stages' inputs are the same at both commits and every later stage ran
at 08c3137. The flow files did not change from 08c3137 to the commits that
record the build. Routing ran at eight threads, the ECO's repair at four.

Cause and fix
-------------

On R5 and R6 the detailed router ended routing and the ECO's routing with one
marker, an M7 spacing between the ``core_clk`` pin and the routing blockage
of the reserved track beside it (x 132.864 to 132.896 um, 32 nm from the pin).
The rule behind it is the technology LEF's end-of-line rule on M7 (SPACING
0.03 ENDOFLINE 0.0375 WITHIN 0.04): the pin ends inside the block, and a
shape within 40 nm to the side of that end breaks it. The router cannot
move either shape, so it took the region up again in each of its 40
iterations. On R6 the ECO had extended the pin 1 um into the block, which
stretched the marker from y 178.037 to 179.280 um, and the router's repairs
there rerouted the root net ``core_clk_port``, which the ECO had not
changed, and took it down to M3 2.3 um south of its former drop: the rules
report's 2.674 um piece of trunk wire below M6 (record R6). The AHB input
``ahb_haddr[3]``, named in record R6 as the likely cause, was rerouted in
the same region.

The power grid stage chooses the reserved track of each group of four clear
of the grid's via pads and of the pins, and it had held a pin to the 32 nm of
two parallel wires. Commit 08c3137 holds a pin to the end-of-line rule's
40 nm. The pdn stage then reports 5 M7 groups that took another track,
against 4 before, and the reserved track beside the clock pin (x = 132.880
um) moved to x = 132.944 um, 96 nm from the pin. The M6 choice is unchanged;
701 M6 and 1,038 M7 tracks are reserved as before.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan (at b290076)
     - about 5 min, 20 s
     - ``synth.v`` identical to R5's
   * - power grid, scan, placement
     - 430 s, 12 s, 1,595 s
     - 5 M7 groups on another track
   * - clock tree, global route
     - 547 s, 632 s
     - no overflow; setup -13.2 ps at SS at global route, as on R5
   * - detailed route
     - 4,090 s
     - 0 markers (R5: 1, the clock pin)
   * - ECO
     - 5,370 s
     - setup +11.4 ps at SS and hold +6.2 ps at FF after routing
       (two-corner session), 0 markers
   * - fill, GDS, views
     - 33 s, 20 s, 419 s
     -

The timing of the placed, tree and globally routed databases equals R5's to
the figure; the databases differ only where the M7 blockage moved. The ECO
stage made the same changes as on R6 (``eco_summary.rpt``): the same SRAM
clock stages, two repair rounds to +10.4 ps of setup at SS and +6.2 ps of
hold at FF in the merged reading, 154 cells added, 342 new or resized, 771
nets routed again. The detailed router again stopped twice on a pin without
an access point (DRT-1231: ``combine.restore_mean[64]$_DFF_P_/SE``, then
``lane[1].unit.real_pair[13]$_DFF_P_/SI``), and the third attempt routed
with no marker, where R6's had kept the clock pin's marker. Routed again and
extracted, setup reads +11.4 ps at SS (R6: +9.7 ps).

Rules report
------------

``scripts/check_rules.py`` on ``route.odb`` and on ``final.odb``: all four
rules pass. From ``final.odb``::

   core_clk: 2 wires on M6 and M7, 1 pin access pieces reaching at most 0.120 um beyond their pins
   core_clk_port: 5 wires on M6 and M7, 2 pin access pieces reaching at most 0.414 um beyond their pins
   clknet_0_core_clk_port: 12 wires on M6 and M7, 3 pin access pieces reaching at most 0.317 um beyond their pins
   Result: PASS
   22760 placed cells with 5 or more signal pins, 0 without a free site on each side
   15756 signal wire and via shapes on M6 and M7 examined, 0 on reserved tracks
   M6: 701 of 2801 tracks reserved (25.03%), 701 needed, 0 group(s) of 4 without a reserved track
   M7: 1038 of 4151 tracks reserved (25.01%), 1038 needed, 0 group(s) of 4 without a reserved track
   check_rules: PASS

The port net now reaches the port buffer within 0.120 um on the routed
database already, where R5's had taken 2.088 um; the ECO's 1 um pin
extension, made for R5's route, is kept and does not change that.

Clock
-----

``scripts/check_clock.py`` on ``final.odb`` with the SS SPEF: ``core_clk``
skew 66.8 ps over the core flops, mean insertion 284.9 ps; ``fabric_clk``
skew 11.6 ps, insertion 134.6 ps; SRAM clock leads 40.8 to 72.8 ps on all
14 pins. PASS. The Liberty views give these clock tree paths (rise):

==============  ==================  ==================  ==================
pin             SS min / max        TT min / max        FF min / max
==============  ==================  ==================  ==================
``core_clk``    179.9 / 293.1 ps    142.5 / 236.7 ps    122.6 / 208.4 ps
``fabric_clk``  76.2 / 92.3 ps      60.6 / 74.1 ps      52.2 / 64.8 ps
==============  ==================  ==================  ==================

Sign-off run S11
----------------

``make signoff`` ran ``signoff run signoff/plumbago_eq.toml -j 8 --record``
after the views (its last check, the mutants, reported at 2,055 s): SIGNOFF
PASS, 28 checks pass and frozen, antenna, rebuilt, levels, faults and record
do not apply. From its log and ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (S9)
     - R7 (S11)
   * - setup WNS, worst corner and mode
     - +9.7 ps
     - +11.4 ps
   * - hold WNS
     - +6.0 ps
     - +6.2 ps
   * - static IR drop, from the IR check's logs
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
   * - DRC, 98 windows drawn
     - 3 of 3 items pass
     - 3 of 3 items pass; 34,935 markers in 17 rules that stock blocks break,
       not judged
   * - power, ``workload``
     - 134.00 mW
     - 134.00 mW (133.998)
   * - cell area
     - 12,528.5 um2
     - 12,528.5 um2
   * - wire length
     - 582,002 um
     - 582,010 um

The mutant check passes with the seven survivors of record V1. The RTL
comparison passes with 33 of 33,804 compare points resting on 20,000 random
cycles rather than a proof, as its note says.

Pictures
--------

``make pictures`` on R7: ``runs/r7_units.png`` (cells by unit, grid
hidden), ``runs/r7_clock.png`` (clock nets by tree level, routed wires),
``runs/r7_congestion.png`` (global-route congestion, M6 at 6.2% and M7 at
1.2% of their tracks) and ``runs/r7_drop.png`` (the flow's own static drop
analysis with STA's default activity, which overstates the power: worst
28.9 mV on VDD and 39.0 mV on VSS there, against the 12.6 mV and 8.15 mV
that sign-off reads with the bench's activity in S11).

Project checks
--------------

Run P11, the ``make -k project-checks`` of ``make signoff`` on R7, and the
rules check's bad input run again at 8298306: ``runs/release_1_0_1.rst``.
