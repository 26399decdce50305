Plumbago-EQ integration notes
=============================

``plumbago_eq`` is handed to the modem top as one hard block. Its outline is
the die of the specification's floorplan, 265.68 um by 179.28 um. Signals use
M1 to M7 and the supply grid uses M8 and M9. The top lands its bump pads on
the block's M9 straps, routes its own buses across the block on the reserved
M6 and M7 tracks, and times the block by its Liberty views. Every port is
registered at the block edge, and no output depends combinationally on an
input.

The figures here come from build R7 on the frozen outline (a core of 261.36 um
by 174.96 um), release 1.0.1, and its sign-off run S11, except where a row
names an older run. Sign-off passes on R7, and so do the manufacturability
rules report and the project's other checks. Release 1.1 is an ECO on R7's
database, and release 2.0 is a new set of base layers under the same
abstract. The next two sections give what each changes for the top.

Release 2.0
-----------

Release 2.0 (build R15, ``runs/release_2_0.rst``) recovers cell power with
register clock gates in place of the hold multiplexers, SRAM enables only
for reads whose data is used and for writes, lane operand registers that
hold while their product is discarded, and slower cell flavours where slack
allows, the clock tree's BUFx16f and BUFx12f among them. It also carries
spare cells. The
register map, the ports and their budgets are those of release 1.1
(interface manual).

The outline, the pins and their order, the SRAM placement, the M8 and M9
grid with its V7 and V8 vias, the bump pad landing and the reserved M6 and
M7 tracks are those of release 1.1. Sign-off's frozen check compares the
pins, the pin order, the outline and M8, M9, V7 and V8 with release 1.1's
start file (``signoff/plumbago_eq_start.def``) and passes in run S25. The
LEF abstract is written by the same script from the same die, pins,
reserved tracks and M9 straps (``flow/views.tcl``, ``flow/floorplan.tcl``
and ``flow/pdn.tcl`` are unchanged since commit 54c6a5d), and the project's
LEF check finds every reserved track open in it. Release 1.1's LEF file is
not kept, but its die, pins and grid are, as the frozen check's start file:
``scripts/check_lef_frozen.py`` (``make check-lef-frozen``) finds R15's LEF
outline and all 634 pins, with their direction, use, layer and rectangle,
equal to that file's, and each supply pin's M9 rectangles equal to its M9
stripes there (record R15). The obstructions were not compared. Every layer below M8 is
new, so the top must take the new GDS, Liberty, netlist and SPEF, and the
constraints per corner, which the Views section lists.

The clock latency that the top balances against changes with the new tree
(``scripts/check_clock.py`` with SS SPEF, run P21). ``fabric_clk`` now enters
through a port buffer in the top row, as ``core_clk`` does:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 1.1 (P13)
     - release 2.0 (P21)
   * - ``core_clk`` mean insertion, skew
     - 285.8 ps, 65.3 ps
     - 316.6 ps, 57.3 ps
   * - ``fabric_clk`` mean insertion, skew
     - not reported
     - 200.5 ps, 38.4 ps
   * - SRAM clock lead on the register mean
     - 40.8 to 73.0 ps
     - 67.4 to 77.4 ps

Hold inside the block reads +7.8 ps at FF in sign-off (run S25), where the
block is timed alone. Release 1.1 signed off with +6.7 ps. Flat timing at the
top, with the block's netlist and SPEF, should check hold into and inside
the block at FF, since a top's own clock tree and its wires beside the
block can take a few picoseconds from that margin.

Spare cells
~~~~~~~~~~~

The block carries 1,216 spare cells, 1.4% of its placed cells, in 37
clusters. The clusters are spread over the standard-cell area in proportion
to its logic and are twice as dense in the north centre, beside the
sequencer and the register file. The spares are the 17 gate kinds that the
netlist uses most, from INV, BUF, NAND2, NOR2, AND2, AO21, OA211, XOR2 and
the 2:1 multiplexer AO22 to MAJ, and 128 scan flops (``SDFHx1``), 96 for
``core_clk`` and 32 for ``fabric_clk``. Every spare input, the flops' clock
pins among them, is tied low through a ``TIELOx1`` of its cluster, and every
output is open. No spare flop lies on a scan chain.

``flow/spares.csv`` lists each spare with its instance name, master, place
in um, tie cell and, for a flop, its clock domain. A metal-only change
takes its cells from that list. The scan enable tree's nets and buffers are
marked dont_touch, so a change that chains a spare flop must clear the mark
on the leaf net that it joins.

Scan
~~~~

The 16 chains hold 10,495 flops (``scripts/check_scan.py``, run P21; the
place stage's chain record gives each chain's length). The test patterns
must be generated again from the release 2.0 netlist. ``scan_en`` now
reaches its 10,495 flop enables and 93 clock gate enables through a balanced
tree of 308 buffers in seven levels, built in the place stage. On R15's
final database with its SPEF, one corner a session
(``scripts/scan_en_arrival.tcl``, record R15):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest flop enable
     - 449.9 ps
     - 257.5 ps
   * - earliest flop enable
     - 322.6 ps
     - 172.4 ps
   * - latest clock gate enable
     - 330.7 ps
     - 215.2 ps
   * - change ahead of a capture edge, for setup at every enable
     - 452.1 ps
     - 281.3 ps
   * - no change after a clock edge, for hold at every enable
     - 33.1 ps
     - 67.1 ps

The tester must hold ``scan_en`` at its new value from 1.0 ns before each
capture edge (release 1.1: 3 ns), which leaves 0.55 ns over the 452.1 ps
needed at SS. ``scan_en`` must still not change within 0.5 ns after a
clock edge.

Supply
~~~~~~

The bump pads and the grid are unchanged, so the supply figures of the
Supply section hold. The coarser pad array, with every second pad column
left out, still misses the static drop limit by 3.2 to 3.5 times (60.8 to
66.9 mV), because M8 is not drawn over the buffer macros. M8 and M9 are
frozen in this release, so that miss stays an open limit of the supply
contract.

Release 1.1
-----------

Release 1.1 (build R8d, ``runs/release_1_1.rst``) adds one read-only register
and changes nothing else that the top sees at the block's edge.
Its figures come from one ``make signoff`` from a clean checkout of commit
4c4e79a (run M1, with sign-off S18 and project checks P15 on R8d, and S17 and
P14 on R7 rebuilt), which gave every figure of the earlier separate runs S15
and P13 (R8d) and S11 and P11 (R7) again.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - fields
   * - 0x02C
     - ``VARIANCE``
     - read only
     - ``[12:0]`` normalized mean variance ``v``, ``[18:16]`` filter set,
       ``[21:20]`` pass (1 or 2, 0 before the first reading), ``[31:24]``
       reading count

Every other register, its address and its reset value are those of release
1.0.1 (interface manual, Registers). Outline, pins and pin order and the M8
and M9 grid with the bump pad landing are unchanged, no cell of R7 has moved,
and R7's clock tree keeps its cells, places and sinks, with the new flops as
added sinks. The sign-off's frozen check confirms each against R7's final
database, and the LEF abstract written from R8d is identical to R7's. The ECO
adds 1,524 cells, removes 454 gates of R7, resizes 140 cells in their
own footprint, and changes the base layers under the new cells, so the top
must take the new GDS whole, with the new Liberty, SPEF and netlist.

The hand-off files of release 1.1 are those of the Views section below, from
``make eco1-views`` in ``build/eco1/close/views/``. Their constraints stand
alone: ``views_SS.sdc``, ``views_TT.sdc`` and ``views_FF.sdc`` give the port
budgets with each clock reference written out for that corner, and need no
helper script. ``scripts/check_views_sdc.tcl`` reads each back against the
routed block and refuses a copy whose reference pins are missing.

The 86 new flops join the scan chains of their own clock domain, so the chain
lengths change (Scan and test mode) and the test patterns must be generated
again from the release 1.1 netlist. The new flops take ``scan_en`` from the
nearest chain flop's enable net.

Views
-----

``make views`` runs every stage from synthesis to fill, writes the views and
copies them into ``build/plumbago_eq/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``final.gds``
     - layout with fill and the kit's standard-cell layouts
     - ``flow/gds.py`` from ``final.def``
   * - ``plumbago_eq.lef``
     - abstract with signal pins, supply pins on M9 and open reserved tracks
     - ``flow/final.tcl``, then ``flow/views.tcl``
   * - ``plumbago_eq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode, one corner each
     - ``flow/views.tcl``
   * - ``plumbago_eq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics, one corner each
     - ``flow/views.tcl``
   * - ``final.v``
     - routed netlist without supply pins
     - ``flow/final.tcl``
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints for functional mode and scan shift
     - ``constraints/``
   * - ``plumbago_eq_rules.txt``
     - manufacturability rules report on ``final.odb``
     - ``make check-rules``

The views stage starts one OpenROAD session for each corner (SS, TT and FF),
with only that corner loaded, because with several corners the fast model
takes the slow clock-to-output delays and hides hold problems at the top.
Each session extracts and writes the SPEF, reads ``views.sdc``, a copy of
``constraints/func.sdc`` without its ``set_driving_cell`` line, and writes the
Liberty of the functional mode with ``write_timing_model``. The driving cell
is left out because the model would count the clock port's driver into every
arc, about 25 ps on ASAP7. ASAP7 has one set of extraction rules, and the
three SPEF files carry the same parasitics.

The kit has no SRAM layout. The 14 macros appear in ``final.gds`` as
references to their LEF abstracts, and their layout must be merged at the
top. The netlist with supply pins (``final_pg.v``) stays in
``build/plumbago_eq/``. Both SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, and a session at the top that reads them needs it.

Supply
------

M8 and M9 carry only the grid. Each M9 strap is 2.0 um wide, with one strap
of each net every 6.144 um. In the abstract the M9 straps are the ``VDD`` and
``VSS`` pins, M9 is obstructed between them, and M8 is obstructed over the
whole block. The top routes nothing of its own on M8 or M9 over the block.

The top's bump pads land on the M9 straps in an array over the block, laid
out from the placed buffer macros.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pad
     - 15 um square, covering two or three straps of its net
   * - columns
     - 10 at 27.216 um, the first on the center of the first west buffer
       macro column
   * - rows
     - 8 at 23.136 um (half the buffer macro pitch), 11.568 um either side
       of each buffer macro's center
   * - nets
     - VDD and VSS alternate along every row and column, VDD at the
       south-west corner
   * - feed points
     - on each strap of the pad's net under the pad, 2 um and 6 um either
       side of the pad's center

``flow/power_sources.tcl`` (``make power-sources``) finds the buffer macros
and the M9 straps in the grid. It writes the pads to
``build/plumbago_eq/power_pads.csv``, one row per pad with its net, center
(``x_um``, ``y_um``), size and number of feed points, and the feed points to
``build/plumbago_eq/power_sources.toml`` as the sign-off's
``power.sources``. The pads must stand at those positions. Pads placed
elsewhere void the block's drop figure, which must then be measured again
with the top's pad points as sources.

The IR-drop limit is shared between the levels, since their drops add. The
block takes its own 3% of 0.63 V at SS, 18.9 mV per rail, measured by the
sign-off's static analysis from the pad points at the block's SS power. The
top's share is the rest of its chip budget, from the supply to the pad
points.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at SS, ``workload`` test (estimate)
     - 134.0 mW (of it, in run S2: SRAMs 102.6 mW, cells 31.3 mW)
     - run S11; the split from run S2 (133.9 mW in all)
   * - current per rail at 0.63 V (estimate)
     - 212.7 mA
     - run S11, 134.0 mW at 0.63 V
   * - estimated worst drop, pad-fed grid
     - about 9 mV (1.4%), at a buffer macro
     - specification, Power grid
   * - measured drop, fed at the pad points
     - 12.6 mV (2.00%) on VDD, 8.15 mV (1.29%) on VSS
     - run S11

The block thus takes 2.00% of its 3% on VDD and 1.29% on VSS at the pad
points, and the top keeps the rest of its budget for the path from the supply
to the pads.

The flow's own drop map of ``make pictures`` on R7 (``runs/r7_drop_default.png``)
ranks the rails the other way, with 28.9 mV on VDD and 39.0 mV on VSS. Both
analyses feed the grid at the same 432 points a net, and in both VSS is the
weaker rail in the dense logic rows of the east and VDD the weaker one beside
the west buffer macros at x 48.7 um, y 62.9 um. The flow's analysis takes
STA's default activity, which puts 171 of its 231 mW into the cells and leaves
each SRAM at its 4 or 6 mW, so its worst point lies in the east rows, while
sign-off takes the activity of the ``workload`` test, with 31.4 mW in the
cells and 102.6 mW in the SRAMs (power check on R7's final database), and
finds its worst point beside the buffer macros.

``runs/r7_drop.png`` is sign-off's own drop map of R7, from run I1
(``signoff run signoff/plumbago_eq.toml --only power,ir`` on R7's final
database, 12.6 mV on VDD and 8.15 mV on VSS, as in S11 and S13).
``flow/picture_signoff_drop.py`` draws it from the
voltage files that its IR check leaves in the run's output folder
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), with the feed points of
the configuration that the run used:

::

   signoff run signoff/plumbago_eq.toml --only power,ir --out build/signoff_ir
   python3 flow/picture_signoff_drop.py build/signoff_ir signoff/plumbago_eq.toml build/drop_signoff.json
   $PYTHON_EXE flow/picture_draw.py build/drop_signoff.json build/drop_signoff.png

With every second column of pads left out, each net keeps 20 of its 40 pads,
and the pads still alternate between VDD and VSS along every column.
``signoff/pad_columns.py`` writes the two sign-off configurations from the
pad table, ``plumbago_eq-pads_even`` and ``plumbago_eq-pads_odd``, which keep
the feed points of the even or the odd columns only (counted from 0 in the
west) and are otherwise those of the block. Sign-off's IR check on R7's final
database (runs I2 and I3, ``--only power,ir``) gives these drops, which are estimates like every drop above:

.. list-table::
   :header-rows: 1

   * - pad columns kept
     - buffer macro columns without pads
     - VDD
     - VSS
   * - 0, 2, 4, 6, 8 (``plumbago_eq-pads_even``)
     - second from the west (x 37.7 um), outermost east (x 255.5 um)
     - 61.8 mV (9.81%)
     - 64.4 mV (10.22%)
   * - 1, 3, 5, 7, 9 (``plumbago_eq-pads_odd``)
     - outermost west (x 10.5 um), second from the east (x 228.2 um)
     - 60.8 mV (9.65%)
     - 66.9 mV (10.62%)

Either way the worst point is an SRAM of the outer buffer column that has no
pads, and keeping the odd columns is the worse choice, by 2.5 mV on VSS. The
SRAMs of the inner column without pads reach 47 to 50 mV. Neither choice
meets the 18.9 mV, because the M9 straps over a buffer column without pads
carry no feed point, and M8, which would bring the current across from the
fed straps, is not drawn over the macros.

Reserved tracks
---------------

One M6 and one M7 track in every group of four is kept free over the whole
block for the modem buses that cross it.

=====  ==========  ========  ============  =========================
layer  direction   pitch     first track   group g
=====  ==========  ========  ============  =========================
M6     horizontal  0.064 um  y = 0.016 um  tracks 4g to 4g+3 from the first
M7     vertical    0.064 um  x = 0.016 um  tracks 4g to 4g+3 from the first
=====  ==========  ========  ============  =========================

A track is clear where a 32 nm wire on it keeps the spacing table's distance
from every power via pad and every pin, 32 nm from a shape no wider than the
wire and 72 nm from a wider one, and at least 40 nm from a pin, whose end
inside the block takes the end-of-line rule's reach (SPACING 0.03 ENDOFLINE
0.0375 WITHIN 0.04 in the technology LEF). No reserved M7 track lies beside
the ``core_clk`` pin, so a bus wire on a reserved track passes the pin's end
at 96 nm or more. The grid's V5 and V6 vias have one cut and
pads of track width, which ask 32 nm. For each layer the pdn stage takes the
position in the group (the phase) that meets the fewest pads and pins. A
group whose track at that phase is not clear takes the nearest clear track of
the group. A group with no clear track takes one away from the rail stacks
and pins, and the SRAM via stacks on it are removed. A short last group still
reserves one track.

The reserved tracks are listed in ``final.def`` as M6 and M7 routing
blockages of track width across the die, and the block's wires keep off them. In the LEF the M6 and M7
obstructions are strips between the reserved tracks, which leave each track
open with its spacing on both sides. The strips carry the wire width as their
design rule width, so a 32 nm wire on a track needs only 32 nm to them, and
the top's bus wires there must be 32 nm wide. A grid pad within spacing of a
reserved track is drawn as it is and keeps the top's wire off that track.

A bus wire keeps at least 32 nm from every pad and pin wherever its group had
a clear track. ``pdn.log`` counts, for each layer, the groups that took
another track, those without a clear track and those among them near a rail
stack or pin, then the SRAM stack shapes removed and the stacks left on each
SRAM supply pin. ``views.log`` counts the grid shapes drawn within spacing of
a reserved track. On the older grid of run R2, 221 of 718 M6 groups took
another track and 19,824 SRAM stack shapes were removed, and the rules report
found none of 17,312 signal shapes on a reserved track.

Pins
----

The pins are placed by edge. The pin placer sets their order along each edge
with at least 0.192 um between them, and the LEF gives their positions, which
can move between builds.

=============  ================================================  =====  ====
edge           ports                                             layer  pins
=============  ================================================  =====  ====
west           ``smp_*``                                         M4     99
east           ``pri_*``, ``ext_*``                              M4     408
north          ``ahb_*``, ``fabric_clk``, both resets            M5     90
north, middle  ``core_clk``                                      M7     1
south          ``scan_*``                                        M5     34
=============  ================================================  =====  ====

``core_clk`` stands on the M7 track nearest the middle of the north edge
(x = 132.816 um on this outline), 0.032 um wide, because the trunk runs on M6
and M7. The floorplan draws it 0.4 um long, centred on the edge; the ECO stage
extends it 1.0 um into the block, so that in the routed block and its LEF it
runs from y = 178.08 um, 1.2 um inside the edge, to 0.2 um beyond it. A
BUFx16f at the pin takes the clock, and the pin sees one input. In release
2.0 the ``fabric_clk`` pin, which stays on M5, is taken the same way by a
BUFx16f in the top row beside it.

Clocks
------

The insertion delay of each clock at each corner is in that corner's Liberty,
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
``core_clk`` and ``fabric_clk`` pins. The top balances its clock to the
block's pin against those figures. The block's registers then see the edge
together with the top's registers that exchange data with them, and that
edge is the one the port budgets count from.

==============================================  ========  ===========
figure                                          SS        source
==============================================  ========  ===========
``core_clk`` register mean, late, clock report  284.9 ps  R7
``core_clk`` skew over the core flops           66.8 ps   R7
``core_clk`` LLR port registers, late           287.1 to  R7
                                                302.8 ps
``core_clk`` sample port registers, late        260.3 to  R7
                                                270.1 ps
``core_clk`` port registers against the mean    met at    S11
                                                SS, TT,
                                                FF
``fabric_clk`` register mean, late              134.6 ps  R7
SRAM clock pins ahead of the register mean      40.8 to   R7
                                                72.8 ps
==============================================  ========  ===========

The Liberty views of R7 give these clock tree paths from each clock pin, the
latency that the top balances against (``min_clock_tree_path`` and
``max_clock_tree_path``, rise):

==============  ==================  ==================  ==================
pin             SS min / max        TT min / max        FF min / max
==============  ==================  ==================  ==================
``core_clk``    179.9 / 293.1 ps    142.5 / 236.7 ps    122.6 / 208.4 ps
``fabric_clk``  76.2 / 92.3 ps      60.6 / 74.1 ps      52.2 / 64.8 ps
==============  ==================  ==================  ==================

These were read from ``plumbago_eq_SS.lib``, ``_TT.lib`` and ``_FF.lib`` of
R7. The clock report's register figures are late arrivals over every
register; how ``write_timing_model`` chose the registers behind its clock
tree path (the ``fabric_clk`` maximum lies below the register mean of the
clock report) was not examined.

The clock report takes the late arrivals with the SS SPEF. The skew and the
insertion meet their 80 ps and 350 ps, and sign-off finds every port register
within 45.5 ps of the register mean at every corner. The Liberty views carry
the per-corner latency from the clock pin as their clock tree path.

Port budgets
------------

A port budget is the part of the cycle that lies outside the block. It counts
from the mean register arrival of the port's clock inside the block, which
``at_mean_arrival`` in the SDC turns into ``-clock`` and a ``-reference_pin``
at the register nearest the mean at every corner. Every minimum delay is 0.

========================================================  ==============  =============
ports                                                     clock           outside
========================================================  ==============  =============
``smp_valid``, ``smp_data``, ``smp_last``, ``smp_ready``  ``core_clk``    360 ps
``pri_*``, ``ext_*``                                      ``core_clk``    450 ps
``ahb_*``                                                 ``fabric_clk``  1500 ps
``scan_in[14:0]``, ``scan_out[14:0]``                     ``core_clk``    100 ps
``scan_in[15]``, ``scan_out[15]``                         ``fabric_clk``  100 ps
========================================================  ==============  =============

The scan ports are timed in functional mode because ``scan_out`` follows the
last flop of its chain there too. In scan shift every port has 2000 ps
outside at the 10 ns period. The reset ports are bounded to 909 ps without
clock latency and have no hold check. The block's sign-off drives every input
with a BUFx2_ASAP7_75t_R and loads every output with 5 fF.

In run S11 every port meets its budget at every corner. The earlier run S4
found two sample inputs short of hold at FF by up to 2.8 ps and run S2 the
prior inputs 24.3 ps short of setup at SS.

The Liberty leaves out the paths inside the block. Flat timing, with
``final.v`` and each corner's SPEF read on the block's instance, has read hold
inside a block 4 to 6 ps worse than the block alone. It is recommended that
the top keep 6 ps of hold slack on the paths that cross the block's edge and
run flat hold at FF before tape-out. The block's own worst hold was +6.2 ps
in run S11.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through a two-stage synchronizer in their own domain, and the
core's internal reset lasts 8 more core cycles. Each clock must run while its
reset is released. At power-on both resets must be asserted together and
overlap for at least 3 core cycles, and the order of the releases is free.
The overlap counts as a power-on reset of both, after which bank 0 is active
and the epoch is 1. ``smp_ready`` stays low until the core has its
configuration and the enable bit is set, and software must write ``CTRL``
after the release before samples flow.

The flops of ``smp_ready``, ``pri_ready`` and ``ext_valid`` clear the moment
``core_rst_n`` is asserted, and that of ``ahb_hreadyout`` the moment
``fabric_rst_n`` is asserted. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - item
     - core reset alone
     - fabric reset alone
   * - stream ports
     - slots emptied, running pass dropped, output stopped at once
     - unaffected, the core completes its blocks with the configuration it
       holds
   * - AHB slave
     - ``COEF_COMMIT`` and ``SWAP`` end with ERROR until about 5 fabric
       cycles after the release, and so does one whose handshake the reset
       meets
     - ``ahb_hreadyout`` low during the slave's reset, an access cut off in
       its data phase ends with a two-cycle ERROR after the release
   * - configuration
     - sent again by the fabric side after the release, epoch advanced
     - registers at their defaults, pending handshake aborted, bank, pending
       swap and epoch taken from the core's status
   * - coefficient banks
     - contents and active bank kept, a pending swap takes effect
     - unchanged
   * - after the release
     - tags of the next epoch, ``smp_ready`` high once the configuration has
       arrived
     - commits and swaps wait until the core's status has arrived

Scan and test mode
------------------

``scan_mode`` = 1 makes the reset synchronizers pass their ports through, and
``scan_en`` = 1 shifts every chain and opens every clock gate. Both clocks
shift at 100 MHz. No chain mixes domains and there are no lockup latches. The
flops that clear asynchronously are in no chain. In functional use the top
must hold ``scan_en`` and ``scan_mode`` at 0. The chains are stitched by
location after global placement, and their order is written to
``build/plumbago_eq/place.chains``.

=======  ==============  =====================================  ================================  ================================
chains   clock           ports                                  flops in R7 (1.0.1)               flops in R8d (1.1)
=======  ==============  =====================================  ================================  ================================
0 to 14  ``core_clk``    ``scan_in[14:0]``, ``scan_out[14:0]``  643 each, 645 on 7 and 640 on 14  as R7, but 661 on 8, 674 on 9
                                                                                                  and 654 on 10
15       ``fabric_clk``  ``scan_in[15]``, ``scan_out[15]``      799                               825
=======  ==============  =====================================  ================================  ================================

The R7 chains hold 10,443 flops (``scripts/check_scan.py`` on the placed
database, which shifts through every chain) and those of R8d 10,529 (the same
script on R8d's final database, run P13). The longest takes 799 shift cycles
in R7 and 825 in R8d, 8.25 us at 100 MHz.

``scan_en`` reaches the 10,443 scan enables of R7 and the 15 clock gates
through a buffer tree that placement built for slew, whose longest branch is
a chain of 56 buffers. The 86 flops that release 1.1 adds take the enable net
of the nearest chain flop, so R8d has 10,529 scan enables on the same tree.
Neither sign-off mode times the enable, since both hold it constant.
``scripts/scan_en_arrival.tcl`` times it as an input that changes at a shift
clock edge, with the driving cell, derates and uncertainty of scan shift. The
figures below come from that script on R7's final database with its SS and FF
SPEF, and on R8d's final database with its own SS and FF SPEF (R8d as rebuilt
by ``make signoff`` at commit 4c4e79a, run M1 of the run table).

.. list-table::
   :header-rows: 1

   * - figure
     - R7, SS
     - R7, FF
     - R8d, SS
     - R8d, FF
   * - latest arrival at a scan enable (``llr_if.part_low[20]``)
     - 2,478 ps
     - 1,397 ps
     - 2,491 ps
     - 1,407 ps
   * - earliest arrival at a scan enable (``lane[1].unit.imag_pair[20]``)
     - 52.9 ps
     - 32.8 ps
     - 52.9 ps
     - 32.7 ps
   * - latest arrival at a clock gate enable
     - 1,870 ps
     - 1,116 ps
     - 1,870 ps
     - 1,116 ps
   * - change ahead of a capture edge, for setup at every enable
     - 2,391 ps
     - 1,358 ps
     - 2,403 ps
     - 1,366 ps
   * - no change after a clock edge, for hold at every enable
     - 235 ps
     - 164 ps
     - 235 ps
     - 164 ps

The tester must hold ``scan_en`` at its new value from 3 ns before each
capture edge at the clock pins. That is the latest arrival at SS with the
enable's 62 ps setup time and the 100 ps uncertainty of scan shift, 2.64 ns
for R7 and 2.65 ns for R8d, without credit for the clock's insertion delay,
and about 0.35 ns of margin on both. ``scan_en`` must not change within
0.5 ns after a clock edge either, because a change at the edge reaches the
nearest enables 235 ps too early for their hold at SS.

From release 2.0 the placement stage builds the enable's tree itself. The
flop enables are cut by recursive bisection into 256 regions of equal count,
and a buffer stands at the centroid of each region at bisection depths 0, 1,
2, 3, 5 and 8, below a port buffer beside the pin. Every flop enable is
therefore seven buffers from the port. The clock gates' enables hang from a
buffer of their own at the root, because the clock tree stage moves the
gates. The tree's nets and buffers are marked dont_touch, so a later change
that adds a scan flop must clear the mark on the leaf net it joins. On R7's
placement (trial T3, placement estimates) the latest flop enable settles at
494 ps at SS and 272 ps at FF, against 2,383 and 1,291 ps with the repair
chains on the same estimates. The tester's hold before capture can then fall
from 3 ns to 1.0 ns, once a routed build confirms the arrival. Until then
the figures above apply.

Estimates
---------

The kit's SRAM views are typical only. Every figure below rests on them and
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - basis
     - source
   * - slack on every path through an SRAM, at every corner
     - SRAM cell delays derated by 10% early and late, against 5% on other
       cells
     - ``func.sdc``, ``shift.sdc``
   * - SRAM power at SS (Supply)
     - the view's own figure plus 4 mW per 256x64 and 6 mW per 64x256 (60 mW
       for the 14 macros), which sign-off adds
     - run S2
   * - power, current per rail and static drop (Supply)
     - include the SRAM power, 11.3 mA a rail per buffer macro and 13.8 mA
       per bank
     - run S2, specification
   * - SRAM power idle and under load, 37.3 and 43.3 mW
     - the SRAM views, kept out of the idle ratio of 13.1%
     - run R2, idle power check

Every port is registered, and no Liberty arc of the block passes through an
SRAM.
