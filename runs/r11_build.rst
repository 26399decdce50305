R11: release 2.0 with RTL register names
========================================

Build R11 repeats build R10 from synthesis, with the synthesis change of
record K6, so that sign-off's ``rtl`` check can pair every register of the
final netlist with its RTL element. It runs ``make signoff`` with build R10's
folder, so that only the stages from synthesis onward ran again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - result
   * - synthesis
     - 1b2d022
     - 81,237 cells, 21,839 um2 with the SRAMs (R10: 82,221 cells, 21,957
       um2); time not kept, since it ran beside the trials of record K6
   * - floorplan, power grid, scan
     - 1b2d022
     - release 1.1's outline, pins and grid
   * - placement
     - 1b2d022
     - 1,460 s; scan enable tree of 305 buffers in 6 levels over 10,495 flop
       and 93 gate enables (834 repair buffers removed); 1,234 spares, taken
       into ``flow/spares.csv`` by ``make spares-list``; WNS -48.7 ps, TNS
       -0.725 ns at SS (placement estimate; R10: -55.1 ps, -0.708 ns)
   * - clock tree, first
     - faea209
     - LVT BUFx16f at the tree roots, the port and the SRAM feeds (record
       X2): 829 s; setup -38.2 ps after repair, hold +9.3 ps
   * - global route, first
     - faea209
     - 810 s; setup -71.9 ps, TNS -0.877 ns, hold +4.1 ps; stopped in
       detailed routing
   * - clock tree, second
     - 5682f41
     - SLVT again: 751 s; setup -37.4 ps, TNS -0.239 ns, hold +9.7 ps
   * - global route, second
     - 5682f41
     - 950 s; setup -74.2 ps, TNS -0.964 ns, hold +7.9 ps; stopped
   * - clock tree, third
     - 9c9292a
     - the open rows' branch balanced to the latest branch, and
       ``combine.continues`` clocked from above its leaf buffer: 783 s;
       setup -19.5 ps, TNS -0.031 ns, hold +9.7 ps, 2,236 hold buffers
   * - global route, third
     - 9c9292a
     - 1,013 s; no overflow; setup -44.0 ps, TNS -0.397 ns, hold +7.9 ps
   * - detailed route
     - 9c9292a
     - 3,974 s; 0 markers; extracted, setup -38.3 ps at SS, hold -6.1 ps at
       SS and -7.7 ps at FF
   * - ECO
     - 9c9292a
     - setup and hold repair in three rounds to +6.7 ps setup at SS and +5.9
       ps hold at FF in the repair's own reading; 477 cells added, 1,640 new
       or resized, 3,765 nets rerouted (R10: 142); seven SRAM leads brought
       to 60.4 to 69.2 ps with one to three delay stages; the leads of
       ``bank[0]`` and ``bank[1]``, 26.4 and 25.3 ps, are under the 40 ps
       that the specification asks, and their feeds have no buffer above
       them to move to; routed again, setup +1.8 ps at SS, hold +12.9 ps at
       SS and +5.8 ps at FF, SRAM leads of ``bank[0]`` and ``bank[1]``
       26.5 and 25.4 ps
   * - recovery
     - 9c9292a
     - margin repair stalled at +2.4 ps of setup after 34 swaps (SLVT 12,093
       cells, leakage 1.111 mW at SS against R10's 0.947); stopped in leakage
       recovery once the equivalence failure below was found, so no final
       database, GDS or views were written

Setup at the tree and global route
----------------------------------

R10 read +5.2 ps after the tree and +0.6 ps at global route. R11's netlist
does not: with R10's tree settings (the second tree) every violating
endpoint of the tree stage's report started at ``combine.continues`` and
ended at the open rows ``combine.open_real`` and ``combine.open_imag``. Its
launch clock reached the flop at 299 ps and the capture clock the open rows
at 237 ps (cycle removed), 62 ps of skew against the path, where routed R10
had 29 ps; its data path of 843 ps runs from the row select through 86 ps of
fanout buffers for 64 sum multiplexers into the 32-bit row sums. The first
tree's LVT roots made no difference there (-38.2 against -37.4 ps), so they
were not the cause, but they were taken out with the second tree before that
was known.

The third tree moves skew to this path in two places of ``flow/cts.tcl``:
the branch balance brings the open rows' gate to the latest branch instead
of 30 ps ahead of it (four delay buffers in place of two), and the flop of
``combine.continues`` takes its clock from the net above its leaf buffer.
The combine paths then left the tree stage's worst five. At global route the
worst paths are ``read_mapper.gain_2_2[3][0]`` to ``read_mapper.gain_3[3][9]``
(-44.0 ps, 48 ps of skew inside the read mapper's own gated tree),
``combine.side_6[1]`` to ``combine.open_imag[28]`` (-31.4 ps),
``llr_if.mapper.variance.var_6[18]`` to ``halves.sum_7[17]`` (-22.4 ps) and
``combine.side_6[1]`` to ``combine.row_imag[28]`` (-19.3 ps). Detailed
routing was started on this state, short of the rule of starting it with
timing nearly met, because no further tree could be tried within the session;
the ECO stage's setup repair of up to four rounds took it to +1.8 ps, short
of the +10 ps target.

The comment above the tree builder in ``flow/cts.tcl`` (commit 5682f41) puts
the first tree's miss down to its LVT roots; the second tree showed that the
netlist caused it (record X2). The comment stays as it is until R11 is
through, because the file's content keys the tree stage and every stage
after it.

Equivalence lost at placement
-----------------------------

Sign-off's ``rtl`` check was run (``signoff run --only rtl``, configuration
copied with ``files.odb`` naming the ECO stage's ``eco_grt.odb``) to see the
synthesis fix on the routed netlist. Every register of record K6's failure
now pairs, but one differs: ``lane[2].unit.product_real[13]``. ``signoff run
--only equiv`` on the same database, against R11's own synthesized netlist
(byte-equal to record K6's trial netlist), reports the same register. The
same ``equiv`` run on each stage's database gives:

.. list-table::
   :header-rows: 1

   * - database
     - equiv
   * - ``scan.odb``
     - PASS, 6 of 6 items, 63 s
   * - ``place.odb``, ``cts.odb``, ``grt.odb``, ``route.odb``, ``eco_grt.odb``
     - FAIL, 1 of 10,504 registers: ``lane[2].unit.product_real[13]``

So the place stage changed the function that this register loads, in a
netlist that the same place stage handled without fault in R10 (S20's equiv
passed). A trace of the register's D cone back to the registers that feed
it, through buffers, found the same 14 cells with the same connections in
``scan.odb`` and ``place.odb``; its scan enable reaches the ``scan_en`` port
through the new enable tree, its clock comes from ``lane[2].unit.lane_gate``
in both, and the placed database has no net with two drivers. The cause was
not found in the session. R11's databases from placement on are therefore not
a release candidate: the place stage must be found at fault and fixed, and
the build run again from placement, before any of its figures stand.

The cause was found on build R12, whose stages up to placement repeat R11's
(record R12, "Equivalence at placement"): the timing-driven passes of global
placement named a new net ``scan_out[5]``, a buffered copy of a chain end's
output that feeds the cone of ``lane[2].unit.product_real[13]``, while the
port of that name lies on another net. The netlist writer prints that net as
the port, so a netlist read from a stage database gives the cone an input
from the scan output, which equiv leaves free. ``flow/final.tcl`` renames
such nets before it writes the final database, so only the stage databases
carry it; the stage-by-stage runs above do not show a fault of the place
stage.
