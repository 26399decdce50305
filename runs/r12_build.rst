R12: release 2.0, bank SRAM clocks from the trunk
=================================================

Build R12 runs the release 2.0 flow from an empty build folder on a new
machine. Its synthesis, floorplan, power grid, scan and place stages have the
inputs of build R11 (commit 1b2d022 for synthesis, 9c9292a for the rest) and
came out alike: the same placement slack and the same spare list. Its tree
stage takes the coefficient banks' clock gate up the trunk, and its ECO stage
repairs to a wider margin before it stops.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - result
   * - synthesis
     - 1b2d022
     - 178 s; 21,839 um2 with the SRAMs, as R11
   * - floorplan, power grid, scan
     - 1b2d022
     - 11 s, 276 s and 10 s
   * - placement
     - 1b2d022
     - 805 s; scan enable tree of 305 buffers in 6 levels over 10,495 flop
       enables; WNS -48.69 ps, TNS -0.725 ns at SS (placement estimate), as
       R11; the spare list equals ``flow/spares.csv`` byte for byte
   * - clock tree
     - this record's commit
     - 446 s; setup -19.5 ps, TNS -0.031 ns, hold +9.7 ps (R11's third tree:
       the same); the bank gate clocked from ``clknet_1_1_0_core_clk_port``
       (below)
   * - global route
     - 04dbe68
     - 500 s; no overflow (M2 32.0%, M3 28.1% used); setup -44.1 ps, TNS
       -0.527 ns, hold +8.0 ps (R11: -44.0 ps, -0.397 ns)
   * - detailed route
     - 04dbe68
     - 1,866 s; 0 violations after the last optimization pass; extracted,
       setup -38.7 ps at SS, hold -5.8 ps at SS and -8.7 ps at FF
   * - ECO
     - 04dbe68
     - 3,306 s; SRAM delay stages in three rounds, then setup and hold
       repair in four rounds, which stalled at +5.3 to +5.6 ps of setup in
       the repair's own reading (below); 813 cells added, 2,661 new or
       resized, 5,834 nets rerouted; routed again, setup +3.8 ps at SS, hold
       +16.5 ps at SS and +8.5 ps at FF; all 14 SRAM leads 51.0 to 74.3 ps,
       the banks' 70.9 and 69.6 ps
   * - recovery
     - 7e44412
     - 706 s; margin repair 7 swaps to +17.0 ps, leakage recovery 5,594
       cells from SLVT and 8,955 from LVT, leakage at SS 1.144 to 0.835 mW;
       the limit guard gave one driver its routed master back; each corner
       timed alone, setup +12.7 ps at SS, hold +16.1 ps at SS and +9.1 ps
       at FF
   * - final, GDS, views
     - 7e44412
     - 18 s, 11 s and 289 s; ``scan_out[5]``'s namesake net renamed apart
       from its port

Equivalence at placement
------------------------

Record R11 found sign-off's ``equiv`` passing on ``scan.odb`` and failing
from ``place.odb`` on, at ``lane[2].unit.product_real[13]``. R12's
``place.odb`` shows the same: ``signoff run --only equiv`` on a copy of the
configuration whose ``files.odb`` names it fails with "1 of 10504 registers'
next states differ from the synthesised netlist:
lane[2].unit.product_real[13]".

Both databases were written as Verilog (``write_verilog``) and every scan
flop's D, SE and CLK was evaluated on 64 random vectors in each, with the
cells' Liberty functions and the flops, gates and SRAMs taken as inputs (a
debugging script outside the repository). Only that register's D differed.
Walked back from it, the first differing net is the input A of the XOR
``_085013_``: in ``scan.odb`` it is ``_009968_``, the output of
``lane[2].unit.real_pair[40]``; in ``place.odb`` it is a net named
``scan_out[5]``, driven by the buffer ``place14749`` from ``_009968_``. The
port ``scan_out[5]`` itself lies on another net, ``scan_out[5]16323``, behind
its output buffer.

So the logic is unchanged, but a net carries a port's name without being the
port's net. In the scan stage the chain end ``real_pair[40]`` drove the port
directly. The only step of the place stage that runs while the port still
lies on that net is global placement, whose timing-driven passes keep their
repair (GPL-0101, "keep resizer changes", 1,405 buffers in the first pass),
so one of its buffers took that net's other loads onto a new net named after
the port; the chains are stitched again after it. The netlist writer prints
such a net as the port, which then has two drivers, and ``equiv`` leaves the
``scan_out`` ports free (``[[inserted]]``), so the XOR reads a free input.
``flow/final.tcl`` renames every such net before it writes the final
database and stops if one is left, so the final netlists that sign-off
reads (build R10's among them) do not carry it. The same ``equiv`` run on a copy of R12's ``place.odb`` with that one
net renamed passes. Stage databases before the final one keep the name, so
a sign-off check run on them reports this register; it is no fault of the
place stage.

Bank SRAM clocks
----------------

The coefficient banks' gate ``bank_gate`` clocks only the two bank SRAMs, so
no register tree lies below it and the tree builder hangs its clock input at
a leaf level. In R11 its output came at about 186 ps and the feed estimate at
262 ps against 226 wanted, and after routing the leads were 25 to 27 ps,
below the 40 ps that the specification asks. ``flow/cts.tcl`` now tries each
level of the trunk above the gate's clock input and keeps the one whose
estimate comes closest:

.. code-block:: text

   SRAM clocks: register mean 286.1 ps over 9678 registers, pins wanted at 226.1 ps
   SRAM gates: bank_gate.gate clocked from clknet_3_6_0_core_clk_port, output at 185.9 ps, feed estimated at 262.5 ps
   SRAM gates: bank_gate.gate clocked from clknet_1_1_0_core_clk_port, output at 129.0 ps, feed estimated at 205.7 ps
   SRAM gates: bank_gate.gate clocked from clknet_0_core_clk_port, output at 103.7 ps, feed estimated at 180.3 ps
   SRAM gates: bank_gate.gate takes its clock from clknet_1_1_0_core_clk_port, feed estimated at 205.7 ps against 226.1 wanted
   SRAM clocks: bank\[0\].ram.macro fed from bank\[0\].ram.clk, 1 delay buffers, estimated at 220.0 ps
   SRAM clocks: bank\[1\].ram.macro fed from bank\[0\].ram.clk, 1 delay buffers, estimated at 221.3 ps

(excerpt of the tree stage's log). The end-of-stage lines that should give
each SRAM's arrival print "has no clock arrival" for all 14 SRAMs, as the
name lookup of that report misses escaped names; the leads are read in the
ECO stage and by the clock check instead.

ECO margin
----------

R11's ECO stopped once its own reading kept +5 ps of setup (+6.7 ps) and came
out at +1.8 ps once routed again. ``flow/eco.tcl`` now goes on until that
reading keeps +15 ps of setup and +8 ps of hold, or for four rounds.

The ECO's four repair rounds read, at SS in the repair's own reading (excerpt
of ``eco_summary.rpt``):

.. code-block:: text

   slew repaired    SS  setup   -38.7 ps  hold    -5.8 ps
   repair round 1   SS  setup    -0.5 ps  hold    16.8 ps
   repair round 2   SS  setup     5.3 ps  hold    16.8 ps
   repair round 3   SS  setup     5.6 ps  hold    16.8 ps
   repair round 4   SS  setup     5.3 ps  hold    16.8 ps
   routed again     SS  setup     3.8 ps  hold    16.5 ps
   routed again     FF  setup   145.0 ps  hold     8.5 ps

So the wider stopping margin bought rounds but no slack: the repair stalls
where R11's did. Timed on the ECO's database with its SPEF at SS (a session of
``flow/timing_session.tcl``), the worst endpoints are:

.. code-block:: text

   combine.open_imag[28]$_DFF_P_/D          1116.54 1112.71    3.83 (MET)
   demapper.scaled_high_1[1][19]$_DFF_P_/D  1100.10 1095.90    4.20 (MET)
   demapper.scaled_high_1[1][20]$_DFF_P_/D  1100.21 1095.86    4.35 (MET)
   read_mapper.gain_3[3][9]$_DFF_P_/D       1110.34 1102.35    7.99 (MET)
   combine.open_imag[27]$_DFF_P_/D          1116.07 1103.40   12.67 (MET)

The first two start in the combine tree (``combine.side_6[1]`` and
``combine.z_scale[5]``, clocked at 288 and 291 ps) and end in branches that
arrive 40 to 60 ps earlier at the early derate. Every gate on both paths is
already SLVT; the launch flops are RVT ``SDFHx1`` with 93 and 101 ps from
clock to output, and the ECO's repair does not swap flops. The recovery
stage's margin repair therefore may now move a register on such a path one
flavour faster, where the paths from its output keep 30 ps of hold
(``flow/recover.tcl``).

Recovery
--------

The recovery stage ran three times on the ECO's database, each stopped once
its margin repair had reported:

.. list-table::
   :header-rows: 1

   * - run
     - margin repair
     - leakage recovery
   * - registers allowed where their output keeps 30 ps of hold
     - 0 swaps, setup stays +3.8 ps
     - every pass undone whole (2,228 cells)
   * - the same, with registers' names found (below)
     - 6 swaps, RVT to LVT, setup +9.7 ps, then none
     - every pass undone whole (2,235 cells)
   * - registers held to the gates' 15 ps of hold
     - 7 swaps, setup +17.0 ps
     - passes keep their swaps (below)

The first run made no swap because the margin repair looked up each cell of
a path by the timer's name, and the database keeps the brackets of a
register's name escaped, so no register joined a path's cells. The lookup now
tries the escaped name too. In the second run the floors were that run's own
worst slack, +9.7 ps, since it lay under release 1.1's +12.6 ps, and every
pass of the leakage recovery then left some path a fraction under that floor
and was undone whole. With the gates' hold rule for registers as well, the
margin repair moved seven cells and set the floor at +12.6 ps.

First sign-off attempt (S21, stopped)
-------------------------------------

The final, GDS and view stages then ran (``make views``; the final stage
renamed ``scan_out[5]``'s namesake net apart from its port), and
``make signoff-run`` and ``make -k project-checks`` were started side by side
at commit 152f104. Both were stopped about 20 minutes in, once sign-off's
``electrical`` check had failed, because the fix rewrites the final
database under them. The stop reached only the sign-off command's own
process: its checks ran on and wrote ``runs/signoff.csv``, which went into
commit 7e44412 unremarked and which S22 below wrote again with the same
figures. What had finished when it was read:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, frozen, equiv,
         parasitics, bench, slack, corners, crossings, coverage, lvs,
         macros, constrained, clocks, exceptions, sdc, routing, power, ir
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 20 pins over; worst _123093_/A1 0.3247 ns (at most 0.32)
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row plumbago_eq:rtl: remove the row

So the ``rtl`` comparison passes on this netlist, every register paired (one
of 33,983 compare points, ``llr_if.mapper.variance.halves.first_sum[17]``,
rests on the random runs, as the check's note says), and its pending row is
removed. Of the project checks, the four-state reset, Vt mix, utilization and
scan shift checks passed, with each bad input refused, and the idle check
read 12.5% (3.855 mW idle), over the release target of 10%.

A timing session on the final database with its SS SPEF gives the same 20
pins. The six of them that were traced, the worst two among them, lie on
``net15039``, driven by the repair buffer ``place15055``, an LVT ``BUFx5`` in
the ECO's database that the leakage recovery had taken to RVT. The recovery stage now ends with a guard: each driver of a net with a
pin over its slew or capacitance limit that the stage swapped gets its
routed master back, and a miss on any other driver stops the stage. Run on
this final database from a scratch script, the guard restores
``place15055`` and then finds none of the 20 pins, nor any other, over a
limit; given no swap record, the
same guard stops with "_122232_/B is over its limit, and its driver
place15055 was not swapped here".

Sign-off S22 and project checks P18
-----------------------------------

At commit 7e44412, after ``make views``, ``make signoff-run`` (that is,
``signoff run signoff/plumbago_eq.toml -j 8 --record --out
build/signoff_full``, 1,568 s to its last check) and ``make -k
project-checks`` ran side by side. S22's verdict:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, frozen, equiv,
         bench, crossings, coverage, parasitics, electrical, slack, corners,
         lvs, macros, exceptions, clocks, constrained, sdc, routing, power,
         rtl, ir, gatesim, drc, mutants
   OPEN  goals        3 of 4 items passed
         fail cell_power_mw: 27.399 (at most 25)
   N/A   rebuilt, antenna, levels, faults, record (a recording run)
   SIGNOFF OPEN plumbago_eq (not signed off): 28 passed; open: goals

Figures: setup +12.7 ps and hold +9.1 ps (``setup_slack_ns``,
``hold_slack_ns``), 81,223 cells after synthesis, 12,251 um2 of cells,
129.98 mW over ``workload`` at SS, 30.1 cycles a vector (36.5 M vectors/s)
and a fill of 40 cycles. ``rtl`` now passes, every register paired.

Cell power reads 27.399 mW, 0.50 mW over R10's 26.902 (S20). In the idle
check's load window the groups read 15.53 mW of combinational logic, 9.42 mW
of registers and 5.83 mW of clock network, against R10's 14.9, 9.5 and 5.9
(P16), so the rise is in the combinational logic. R12's ECO added 813 cells
and resized 2,661 to take setup from -38.7 to +3.8 ps (R10's: 76 added),
which is the likely cause; it was not measured cell by cell.

Project checks (P18, ``make -k project-checks``, exit status 2):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - step 1 proof against release 1.1's RTL, and its bad input
     - PASS (528 and 63 registers, 12,205 points); bad input refused at
       ``llr_if.side_read``
   * - rules report (``scripts/check_rules.py``)
     - FAIL, clock trunk layers: one 0.320 um M5 wire with two VIA56 on
       ``clknet_0_core_clk_port`` at x 126.58 to 126.60 um, y 54.84 to 55.21
       um, away from every pin; padding, reserved tracks and their share
       pass; the bad input breaks all four rules. ``route.odb`` and
       ``eco.odb`` show the same piece, so detailed routing made it
   * - floorplan, clock tree, four-state reset, Vt mix, utilization, scan
     - PASS each: 10,495 flops in 16 chains; SLVT 7.9% (7,005 of 88,633);
       utilization 52.0%; ``core_clk`` skew 45.8 ps, mean insertion 276.2
       ps, ``fabric_clk`` 39.5 ps and 189.3 ps; all 14 SRAM leads 51.1 to
       74.4 ps; the bad inputs of the clock, reset, Vt, utilization and scan
       checks refused (the floorplan check's bad inputs run in CI)
   * - idle power
     - FAIL against the release target: 12.5% (3.855 against 30.782 mW),
       under the specification's 15%; the bad input (spare flops clocked)
       reads 13.3% and is refused
   * - hand-off views
     - PASS, every Liberty arc within 2 ps at SS, TT and FF, all 1,739
       reserved tracks open in the LEF; both bad inputs refused
   * - gate activity, mutant proofs
     - PASS, 93 gates; the bad input and mutant 94 refused; the four proved
       survivors equal and their one-bit neighbours refused

The cell power goal, the idle ratio and the trunk piece stand in
``tb/pending``.

Scan enable
-----------

``scripts/scan_en_arrival.tcl`` on R12's final database with its SS and FF
SPEF, one corner a session: 308 buffers, seven levels from the port to the
deepest enable pin.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest flop enable
     - 430.8 ps
     - 236.2 ps
   * - earliest flop enable
     - 300.6 ps
     - 160.0 ps
   * - latest clock gate enable
     - 345.0 ps
     - 224.6 ps
   * - settled ahead of a capture edge, for setup at every enable
     - 425.3 ps
     - 273.5 ps
   * - unchanged after a clock edge, for hold at every enable
     - 16.5 ps
     - 51.3 ps

Pictures
--------

``make pictures`` on the final database: ``runs/r12_units.png`` (cells by
unit), ``runs/r12_clock.png`` (clock nets by level), ``runs/r12_congestion.png``
(global-route congestion) and ``runs/r12_drop.png`` (static drop).
