Release 2.0
===========

Release 2.0 of ``plumbago_eq`` is new base layers under release 1.1's
abstract. Register clock gates take the place of the hold
multiplexers, the SRAMs are enabled only for reads whose data is used and
for writes, and the lane operand registers hold while their product is
discarded. A recovery stage swaps cells with slack to slower flavours and
the clock tree's BUFx16f and BUFx12f to LVT, and 1,216 spare cells stand
ready for metal-only changes. The core holds a command's result through a
core reset, so that a refused ``COEF_COMMIT`` or ``SWAP`` always ends with
ERROR, and ``fabric_clk`` has a port buffer and a trunk on M6 and M7 as
``core_clk`` has. Release 2.0 is build R16 (record ``runs/r16_build.rst``),
a run of the whole flow from an empty build folder that repeats R15's
stages figure for figure and takes out, in its final stage, the 165 SRAM
supply stacks that stood at the edge of an M9 strap and broke rules of the
ASAP7 design rule manual. The earlier builds R10, R12, R14 and R15, below,
were the release candidates before it.

Release 2.0 is not signed off. Sign-off run S27 on R16 ends in SIGNOFF OPEN:
27 checks pass, ``drc``, ``lvs``, ``rtl`` and ``electrical`` among them, and
two items are open: the goal ``cell_power_mw``, 26.379 mW against 25.0, the
best figure of the release, and ``frozen``, whose M8, M9, V7 and V8 layers
lose the vias and pads of those 165 stacks of release 1.1's grid. Of the
project's checks (run P22), the idle check reads 11.2% against the release
target of 10%. The bench passes all 12 of its runs at each of ``LANES`` 7, 8
and 10 (run L2). These three items stand in ``tb/pending`` with their
causes.

R16 runs
--------

* R16: ``make views`` from an empty build folder at commit 1d0f196 (record
  R16, with each stage's time).
* G1, G2: ``scripts/check_metal_rules.py`` on GDS files streamed with
  ``flow/gds.py`` from R16's ``route.odb`` (G1), and from the same database
  after the final stage's stack step (G2): 4 of 25 rules broken, then none.
* L1: ``python3 scripts/check_lanes.py`` at commit 40fbc45 (``make
  check-lanes``), the bench at ``LANES`` 7 and 10: 23 of 24 runs passed.
  ``coreReset`` at 10 lanes ended in ``BENCH FAIL at 30035.0 ns: port open
  during core reset (smp_ready 1, pri_ready 1, ext_valid 1)``. A waveform of
  that run (Verilator, the same sources, 29.0 to 30.2 us) showed
  ``core_rst_n`` falling at 30035.005 ns, on a rising edge of ``core_clk``,
  and the three ports falling in the same time step; the bench's port check
  on that edge read the new reset with the ports' old values. With 10 lanes
  the blocks take fewer cycles, so the bench's resets fall at other times
  than at 8 lanes, and one landed on a clock edge. The run was listed in
  ``tb/pending`` as a miss of the bench.
* L2: ``python3 scripts/check_lanes.py --lanes 7 --lanes 8 --lanes 10`` at
  commit 10a342b, with the bench of the lock whose port check leaves out the
  edge in whose time step ``core_rst_n`` fell (``core_reset_fell_ns``, noted
  at each of the bench's ten drops of the reset; every later edge of a reset
  is checked as before, and no stimulus changed): 36 of 36 runs pass, in 5
  min 13 s. The same check at that commit with the ``coreReset`` row put
  back in ``tb/pending`` (run L3, ``--lanes 10 --tests coreReset``) fails:
  ``LANES 10 test coreReset passes and its row in tb/pending must go``.
* S27: ``make signoff-run`` after R16, at commit 1d0f196 with the frozen row
  of ``tb/pending``, which lands with this record; 22 min 9 s.
* P22: ``make -k project-checks`` side by side with S27, on R16's final
  database.
* S29: ``signoff run signoff/plumbago_eq.toml -j 8 --out build/signoff_s29``
  on R16 at commit 10a342b, with the bench of the lock that L2 ran; 22 min
  15 s. Its verdict, its figures line and its mutant survivors equal S27's,
  and its ``record`` check, which S27's ``--record`` had written rather than
  compared, passes 23 of 23 figures against ``runs/signoff.csv``: SIGNOFF
  OPEN, 28 passed, open ``frozen`` and ``goals``.
* S28: ``signoff run signoff/plumbago_eq.toml --only drc --seed 53 -j 4 --out
  build/signoff_s28`` on R16, a draw of windows said to cover the first of
  the stacks (which windows it read was not looked at): ``drc`` passes, 3 of
  3 items, in 899 s; a partial run.

R16 verdict
-----------

Run S27::

   PASS  lock, placement, size, structure, grid, design, equiv, crossings,
         parasitics, electrical, slack, corners, lvs, coverage, bench,
         macros, power, constrained, clocks, exceptions, sdc, ir, routing,
         rtl, gatesim, drc, mutants
   OPEN  frozen   layer/M8, layer/M9, layer/V7, layer/V8: VDD (via8_9 and
                  via7_8 gone from 246.797 22.224 and 246.784 22.243, the
                  first of the 165 stacks)
   OPEN  goals    cell_power_mw: 26.379 (at most 25)
   N/A   rebuilt, antenna, levels, faults, record
   SIGNOFF OPEN plumbago_eq (not signed off): 27 passed; open: frozen, goals

Every figure of S27 and of P22 equals R15's (S25, P21): setup +12.6 ps at
SS, hold +7.8 ps at FF, 26.379 mW of cell power and 128.96 mW in all over
``workload``, 81,936 synthesized cells, port register skew 29.7 ps,
``core_clk`` skew 57.3 ps with a mean insertion of 316.6 ps, ``fabric_clk``
38.4 and 200.5 ps, SRAM clock leads 67.4 to 77.4 ps, SLVT 5.5% (4,750 of
86,018), utilization 51.6%, idle 3.333 against 29.763 mW (11.2%). The
figures table below is therefore R15's and R16's alike. In P22 every check
passes but the idle check, ``scripts/check_metal_rules.py`` passes all 25
rules on R16's ``final.gds``, and every bad input is refused.

Metal rules and other lane counts
---------------------------------

Sign-off's DRC reads a die of this size in 98 of its 486 windows of 10 um,
and S25 and the earlier runs passed it with the stacks at x 246.8 um in
place.
``scripts/check_metal_rules.py`` measures, on every shape, the bends of M4 to
M7, their spacing across and along the routing direction whatever the edges'
lengths, M8 and M9 feature length and their spacing by edge length (40, 43
or 46 nm as both, one or neither of the facing edges is 80 nm long), and
the vias V4 to V8 inside their metals. It runs in ``make signoff`` (P22:
pass on R16); its bad input, 16 rectangles with one break each of seven
rules and one legal pair, runs in CI. The record R16 gives the stacks, the
rules they broke and the step that takes them out.

``LANES`` may be 7, 8 or 10 (specification, Parameters), and sign-off's
bench and mutant checks elaborate the RTL at 8 only. An inverted lane-range
test in the group split table of ``eq_combine`` gives the same LLRs at 8
lanes and wrong ones at 7 and 10. ``scripts/check_lanes.py`` (``make
check-lanes``, in CI) runs every bench test of ``design.json`` at 7 and 10
lanes, on block vectors whose banks ``model/gen_cases.py --lanes`` lays out
for that value, and takes that change as its bad input (refused at 10
lanes in CI and in P22). A run that fails passes the check only as a row of
``tb/pending``, and a listed run that passes fails it. In L2 every run passes
at 7, 8 and 10 lanes; the workload run measures 36.11 cycles a vector with a
fill of 43 cycles at 7 lanes, 30.10 with 40 at 8 and 24.11 with 51 at 10,
the fills that the specification (Pass schedule) gives.

R15 runs
--------

* R15: ``make place`` and ``make views`` from an empty build folder, the
  RTL of commit fe1aff0, the tree to the recovery at b5ab104 and the final
  stage at fd6b99a (record R15, with each stage's time).
* S25: ``make signoff-run`` at commit 6ff567b, that is ``signoff run
  signoff/plumbago_eq.toml -j 8 --record --out build/signoff_full``, which
  wrote ``runs/signoff.csv``; 37 min 13 s.
* P21: ``make -k project-checks`` at commit 6ff567b, side by side with S25,
  on the final database.

R15 verdict
-----------

Run S25::

   PASS  lock, placement, size, structure, design, grid, equiv, frozen,
         bench, crossings, macros, parasitics, electrical, slack, corners,
         coverage, lvs, power, constrained, clocks, exceptions, sdc, ir,
         routing, gatesim, rtl, drc, mutants
   OPEN  goals    cell_power_mw: 26.379 (at most 25)
   N/A   rebuilt, antenna, levels, faults, record (a recording run)
   SIGNOFF OPEN plumbago_eq (not signed off): 28 passed; open: goals

R15 figures
-----------

From S25 and P21, with R14's (S24, P20) beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (release 2.0)
     - R14
     - source
   * - setup WNS at 909 ps, hold WNS
     - +12.6 ps, +7.8 ps (FF)
     - +12.8 ps, +6.8 ps (FF)
     - S25
   * - throughput, pipeline fill
     - 36.5 M vectors/s (30.1 cycles a vector), 40 cycles
     - the same
     - S25 bench ``workload``
   * - power at SS over ``workload`` (SRAMs estimated)
     - 128.96 mW
     - 129.38 mW
     - S25
   * - cell power, goal 25.0 mW
     - 26.379 mW
     - 26.802 mW
     - S25 goal ``cell_power_mw``
   * - sign-off's clock, register and combinational power
     - 4.917, 8.247, 13.215 mW
     - 4.900, 8.205, 13.697 mW
     - S25
   * - idle to full load, cell power at SS
     - 11.2% (3.333 against 29.763 mW)
     - 11.7% (3.524 against 30.200 mW)
     - ``scripts/check_idle_power.py`` (P21)
   * - cells after synthesis, cell area
     - 81,936, 12,044 um2
     - 81,223, 12,251 um2
     - S25
   * - SLVT share, utilization with the spares
     - 5.5% (4,750 of 86,018), 51.6%
     - 7.4% (6,545 of 88,633), 52.0%
     - ``scripts/check_vt.py``, ``scripts/check_util.py`` (P21)
   * - ``core_clk`` skew and mean insertion, ``fabric_clk`` the same
     - 57.3 and 316.6 ps, 38.4 and 200.5 ps
     - 46.8 and 289.4 ps, 39.5 and 209.8 ps
     - ``scripts/check_clock.py`` (P21)
   * - SRAM clock lead on the register mean
     - 67.4 to 77.4 ps on all 14
     - 49.6 to 76.2 ps
     - ``scripts/check_clock.py`` (P21)
   * - rules report
     - all four pass, trunks of both clocks traced
     - all four pass, ``core_clk``'s trunk alone traced
     - ``scripts/check_rules.py`` (P21)
   * - latest ``scan_en`` arrival at a flop, SS
     - 449.9 ps
     - 430.8 ps
     - ``scripts/scan_en_arrival.tcl`` (record R15)

The new netlist and placement, not a power step, moved the cell power by
0.42 mW; combinational power fell by 0.48 mW. No power breakdown was run on
R15, so where the change lies was not read.

Clock ratio and waiting commands
--------------------------------

After S25 the documents changed, and the layout did not. A core reset drops
the acknowledge and the status request, and the core can take a request that
is still high again, and start a new status report, once it leaves its
internal reset, at least 11 core cycles after ``core_rst_n`` falls. The
fabric side takes the command result and the status word at the second
``fabric_clk`` edge after its first synchronizer stage took the level, so
the two values stay still only while 11 core cycles outlast two fabric
cycles, a ratio of 5.5. The specification (Clocks) therefore lets
``core_clk`` run at most 5 times as fast as ``fabric_clk``, where it had
allowed any slower ``fabric_clk``; the rated clocks are at 3.7. The
sign-off configuration's crossing entries for ``core_cfg.cmd_error`` and
for the status word give that reason, and the pending row on the clock
ratio was taken out. This limit was reached by reasoning on the RTL; the
project's bench runs the rated clocks only and did not simulate other
ratios.

The interface manual's collisions table now says that a ``COEF_COMMIT`` or
``SWAP`` that reaches the 64-cycle limit while it still waits, behind a
command that timed out, a configuration send, a replay or the status
reload, ends with ERROR and is never sent to the core, so software repeats
it; only a command already sent completes later. This is what the RTL of
``eq_ahb_regs`` does (a command starts only while its own access waits);
no RTL changed.

S26, ``signoff run signoff/plumbago_eq.toml --only crossings -j 4 --out
build/signoff_s26`` at commit 06c50da with the new reasons, passed 9 of 9
crossing items in 102 s; it is a partial run and signs nothing off, and S25
stands as the release's sign-off run.

R14 runs (candidate)
--------------------

* R14: ``make views`` at commit b61f965 on R12's build folder, which reran
  the recovery, final, GDS and view stages (record R14); R13 before it, at
  commit 73a24a6, reran the final stage and those after it (record R13).
* S24: ``make signoff-run`` at commit b61f965, that is ``signoff run
  signoff/plumbago_eq.toml -j 8 --record --out build/signoff_full``, which
  wrote ``runs/signoff.csv``; 24 min 57 s.
* P20: ``make -k project-checks`` at commit b61f965, side by side with S24,
  on the final database.
* B3: ``make power-breakdown`` on R14's final database with S24's
  per-instance power (record B3).

R14 verdict
-----------

Run S24::

   PASS  lock, placement, size, structure, design, grid, frozen, equiv,
         bench, crossings, coverage, parasitics, electrical, slack, corners,
         lvs, macros, exceptions, clocks, constrained, sdc, routing, power,
         rtl, ir, gatesim, drc, mutants
   OPEN  goals    cell_power_mw: 26.802 (at most 25)
   N/A   rebuilt, antenna, levels, faults, record (a recording run)
   SIGNOFF OPEN plumbago_eq (not signed off): 28 passed; open: goals

R14 figures
-----------

From S24 and P20, with R12's (S22, P18) beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - R14 (release 2.0)
     - R12
     - source
   * - setup WNS at 909 ps, hold WNS
     - +12.8 ps, +6.8 ps (FF)
     - +12.7 ps, +9.1 ps
     - S24
   * - throughput, pipeline fill
     - 36.5 M vectors/s (30.1 cycles a vector), 40 cycles
     - the same
     - S24 bench ``workload``
   * - power at SS over ``workload`` (SRAMs estimated)
     - 129.38 mW
     - 129.98 mW
     - S24
   * - cell power, goal 25.0 mW
     - 26.802 mW
     - 27.399 mW
     - S24 goal ``cell_power_mw``
   * - sign-off's clock, register and combinational power
     - 4.900, 8.205, 13.697 mW
     - 5.495, 8.206, 13.698 mW
     - S24
   * - idle to full load, cell power at SS
     - 11.7% (3.524 against 30.200 mW)
     - 12.5% (3.855 against 30.782 mW)
     - ``scripts/check_idle_power.py`` (P20)
   * - load window by group: combinational, registers, clock network
     - 15.53, 9.42, 5.25 mW
     - 15.53, 9.42, 5.83 mW
     - ``scripts/check_idle_power.py`` (P20)
   * - cells after synthesis, cell area
     - 81,223, 12,251 um2
     - the same
     - S24
   * - SLVT share, utilization with the spares
     - 7.4% (6,545 of 88,633), 52.0%
     - 7.9% (7,005 of 88,633), 52.0%
     - ``scripts/check_vt.py``, ``scripts/check_util.py`` (P20)
   * - ``core_clk`` skew and mean insertion, ``fabric_clk`` the same
     - 46.8 and 289.4 ps, 39.5 and 209.8 ps
     - 45.8 and 276.2 ps, 39.5 and 189.3 ps
     - ``scripts/check_clock.py`` (P20)
   * - SRAM clock lead on the register mean
     - 49.6 to 76.2 ps on all 14
     - 51.1 to 74.4 ps
     - ``scripts/check_clock.py`` (P20)
   * - rules report
     - all four pass
     - trunk piece on M5 (one); padding and reserved tracks pass
     - ``scripts/check_rules.py`` (P20)
   * - latest ``scan_en`` arrival at a flop, SS
     - 430.8 ps
     - 430.8 ps
     - ``scripts/scan_en_arrival.tcl`` (record R14)

The LVT clock buffers took 0.60 mW from the cell power and 0.33 mW from the
idle window, all of it in the clock network, and 3 ps from hold at FF. The
combinational logic of the lanes and the combine unit, which switches on
every product that the workload keeps, is the largest share of what remains
(record B3).

R12 runs
--------

* R12: ``make views`` stage by stage from an empty build folder, synthesis to
  placement with the flow of commit 9b4e828, the tree to the ECO at 04dbe68,
  recovery to the views at 7e44412 (record R12, with each stage's time).
* S21: ``make signoff-run`` at commit 152f104, stopped when ``electrical``
  failed on 20 slew misses left by the recovery (record R12).
* S22: ``make signoff-run`` at commit 7e44412; SIGNOFF OPEN, 28 checks
  passed, ``cell_power_mw`` 27.399 mW open; 1,568 s to its last check.
* P18: ``make -k project-checks`` at commit 7e44412, side by side with S22.
  The rules report found one 0.32 um M5 piece of the clock trunk, which
  build R13 moved to M7.

R12's cell power is 0.50 mW above R10's. In the idle check's load window
the combinational logic reads 0.6 mW more and the registers and clock
network slightly less; R12's ECO added 813 cells and resized 2,661 to close setup, against 76
added in R10, which is the likely cause and was not measured cell by cell. Every project
check of P18 and its bad input are listed in record R12: all pass but the idle
ratio and the rules report, and every bad input is refused.

R10 runs
--------

* R10: ``make signoff`` at commit 23678c3 from an empty build folder,
  stopped after the ECO and resumed twice, so that the recovery, final,
  GDS and view stages ran at commit 8e433ca (record R10). Stage times are
  in record R10.
* S20: ``make signoff-run`` at commit 8e433ca, that is ``signoff run
  signoff/plumbago_eq.toml -j 8 --record --out build/signoff_full``, which
  wrote ``runs/signoff.csv``; 2,394 s to its last check.
* P16: ``make -k project-checks`` at commit 8e433ca, side by side with
  S20. The scan check then read the placed database, whose netlist still
  carries the two port-named nets (record R10), and failed on chain 5; run
  again on the final database with the place stage's chain record (``make
  check-scan``, ``check-scan-bad`` and ``check-scan-spares-bad``), it
  passed.

R10 verdict
-----------

Run S20::

   PASS  lock, placement, size, design, structure, grid, equiv, frozen,
         crossings, parasitics, electrical, slack, corners, bench, coverage,
         lvs, power, macros, routing, constrained, exceptions, clocks, sdc,
         ir, gatesim, drc, mutants
   FAIL  rtl      25 of 11148 registers' next states differ from the RTL
   FAIL  goals    cell_power_mw: 26.902 (at most 25)
   N/A   antenna, rebuilt, levels, faults, record (a recording run)
   SIGNOFF FAIL plumbago_eq (not signed off): 27 passed; failed: rtl, goals

The frozen check compares pins, pin order, outline and the M8, M9, V7 and V8
shapes with release 1.1's start file and finds no change. ``gatesim`` passes
every bench run on the synthesized and the final netlist, and ``equiv``
proves the final netlist equal to the synthesized one. The ``rtl`` check
lists ``read_mapper.gain_3`` of dimension 1 (bits 0 to 10) as different,
and ``read_mapper.operand_4`` bits 16 to 27, ``combine.operand_load[0]`` and
``combine.row_valid`` as without a partner. Synthesis named the flops of
``read_mapper.gain_3``, four 12-bit elements, as two words of 24 bits
(``gain_3[0..1][0..23]``), so the netlist flop ``read_mapper.gain_3[1][0]`` holds element 2 (its
D input reads ``read_mapper.gain_1_2[2][0]`` through the ``mod_2`` select),
and the check pairs it by name with element 1. The operand bits of element 1
then find no partner. The netlist is not shown wrong by this, since
``equiv`` and ``gatesim`` pass, but synthesis must name each flop after its
RTL element before the check can pass, which needs a new build. The two
combine registers are not yet explained. The mutant check passes with the five survivors of record V2, each
of which has its proof or its refusing check there.

R10 figures
-----------

From S20 and P16, with release 1.1's figures (S18 and P15) beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (R10)
     - release 1.1 (R8d)
     - source
   * - setup WNS at 909 ps, worst corner and mode
     - +12.6 ps
     - +12.6 ps
     - S20
   * - hold WNS
     - +7.4 ps
     - +6.7 ps
     - S20
   * - throughput, pipeline fill
     - 36.5 M vectors/s (30.1 cycles a vector), 40 cycles
     - the same
     - S20 bench ``workload``
   * - power at SS over ``workload`` (SRAMs estimated)
     - 129.5 mW
     - 134.2 mW
     - S20
   * - cell power (``power_mw`` minus ``macro_power_mw``), goal 25.0 mW
     - 26.902 mW
     - 31.604 mW
     - S20 goal ``cell_power_mw``
   * - idle to full load, cell power at SS
     - 12.0% (3.626 against 30.240 mW), limit 15%, target 10%
     - 14.4% (5.100 against 35.490 mW)
     - ``scripts/check_idle_power.py`` (P16)
   * - cells after synthesis, cell area
     - 82,207, 12,158 um2
     - 91,187, 12,658 um2
     - S20
   * - SLVT share of the cells
     - 5.9% (5,181 of 87,277)
     - 11.5%
     - ``scripts/check_vt.py`` (P16)
   * - utilization with the spares
     - 51.8%
     - 52.9%
     - ``scripts/check_util.py`` (P16)
   * - ``core_clk`` skew, mean insertion
     - 44.9 ps, 283.3 ps
     - 65.3 ps, 285.8 ps
     - ``scripts/check_clock.py`` (P16)
   * - ``fabric_clk`` skew, mean insertion
     - 39.6 ps, 194.1 ps
     - not reported
     - ``scripts/check_clock.py`` (P16)
   * - SRAM clock lead on the register mean
     - 47.1 to 76.8 ps on all 14
     - 40.8 to 73.0 ps
     - ``scripts/check_clock.py`` (P16)
   * - scan chains
     - 16 chains, 10,502 flops, longest 822 (``fabric_clk``)
     - 10,529 flops, longest 825
     - ``scripts/check_scan.py`` (P16, on the final database)
   * - latest ``scan_en`` arrival at a flop, SS
     - 449.1 ps
     - 2,491 ps
     - ``scripts/scan_en_arrival.tcl`` (record R10)
   * - static IR drop at the 80 bump pads, DRC, LVS
     - pass
     - pass
     - S20

Cell power fell by 4.7 mW (14.9%) and the idle window by 1.47 mW (29%).
The load window's cell power splits into 14.9 mW of combinational logic,
9.5 mW of registers and 5.9 mW of clock network (idle check, P16), so the
combinational logic under load, which no step of this release acts on, is
the largest share of what remains. At idle the clock network takes 1.99 mW
and the registers 1.05 mW of the 3.63 mW, because the clock tree above the
gates and the 762 ungated registers keep running.

R10 project checks
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result (P16)
   * - step 1 proof against release 1.1's RTL (``make prove-gating``)
     - PASS, 528 ``core_clk`` and 63 ``fabric_clk`` registers, 12,205
       points; its bad input refused at ``llr_if.side_read``
   * - rules report (``scripts/check_rules.py``)
     - PASS, all four rules; the bad input breaks all four
   * - floorplan (``scripts/check_floorplan.py``)
     - PASS, 1,218 spares listed, 128 of them flops
   * - clock tree on the routed block
     - PASS (figures above)
   * - four-state reset, Vt mix, utilization
     - PASS each, each bad input refused
   * - scan shift through all 16 chains
     - PASS on the final database; the spare and skip-flop bad inputs
       refused
   * - idle power
     - FAIL against the release target of 10% (12.0%); under the
       specification's 15%. The bad input, which clocks the 128 spare flops
       and lets them toggle, replaced the old one during P16, so P16 could
       not read it; run again alone (``make check-idle-power-bad``) it
       raised the idle window from 3.626 to 3.907 mW (12.8%) and was
       refused. Since the design itself misses the 10% target, that refusal
       does not show the check telling the two apart
   * - hand-off views
     - PASS, every Liberty arc within 2 ps at SS, TT and FF, reserved tracks
       open in the LEF
   * - gate-activity check and the mutant proofs (records A1 and V2)
     - as in those records

Power breakdown after
---------------------

The breakdown of release 1.1 is record B1, the same breakdown of R10 is
record B2, and that of R14, the release candidate before R15, set against both by group,
unit and flavour, is record B3. The lanes take 13.3 of R14's 26.8 mW, 8.7 mW
of it in their combinational logic, and the clock tree 1.67 of the 3.52 mW
idle window.

Not done
--------

* Down-sizing in the recovery stage: a smaller drive changes footprint and
  pins, so each would need legalization and a new detailed route. Trial X1
  measured what it would give on R10 (0.03 mW, with setup below target), and
  it stays out of the flow.
* The LEF was not compared file to file with release 1.1's, which is not
  kept. Its outline and pins were compared with release 1.1's start file and
  found equal (record R14); its obstructions were not compared.
* ``make views`` from an empty build folder (run M2) rebuilt R14's stage
  databases, final netlist, DEF, LEF and Liberty byte for byte; sign-off
  was not run on it again.
* No release run (``--release``) was made, since none of S20, S22, S23 and
  S24 passed.
* The remaining SLVT clock buffers (leaf BUFx8, delay BUFx2 and BUFx6f, and
  the twelve trunk buffers that the recovery gave back) and the clock gates
  were not moved to LVT. Record X3 measured all 575 buffers on R14: 0.52 mW
  of cell power and 0.24 mW of the idle window, with setup at +3.4 ps and
  three SRAM leads over 80 ps, which reaches neither power target.
* ``.ci/run`` on a clean clone of commit 71bff71 with an empty ``HOME``
  passed in 19 min 41 s, beside the breakdown run, and on a clean clone of
  commit 9c9292a in 28 min 36 s, beside R11's detailed routing; on a clean
  clone of commit 04dbe68 in 11 min 51 s, beside R12's detailed routing, and
  of commit b3edadc in 10 min 39 s, alone; on clean clones of commit 7a6bc70
  in 13 min 28 s, beside breakdown B3, and of commit abb0bae in 12 min 35
  s, beside trial X3; of commit 3d56ad3 in 10 min 28 s, alone, in a folder
  with no lock beside it, so that sign-off's ``lock`` check was not
  applicable; of commit 10a342b in 11 min 5 s, beside S29, in a folder
  beside the lock, where ``lock`` passed 3 of 3 items with ``design``,
  ``bench``, ``coverage`` and ``mutants``, ``check-lanes`` passed 24 of 24
  runs at 7 and 10 lanes, and ``check-lanes-bad`` was refused.
