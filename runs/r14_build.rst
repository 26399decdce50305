R14: release 2.0, LVT clock buffers in the recovery stage
=========================================================

Build R14 is build R13 with a new step in the recovery stage. The clock
network is all SLVT in R12 and R13: 1,172 cells that take 5.39 mW of R13's
27.399 mW of cell power over the ``workload`` run (sign-off S23's
per-instance power) and about 2 mW of the idle window. Record X2 had
swapped the 404 BUFx16f of routed R10's tree to LVT in place and measured
0.60 mW less cell power, with every clock target kept; every clock buffer at
LVT had broken the insertion limit.

Recovery step
-------------

``flow/clock_vt.tcl``, sourced by ``flow/recover.tcl`` after the margin
repair and before the leakage passes:

* traces the clock network from the ``core_clk`` and ``fabric_clk`` ports
  through buffers, inverters and clock gates, and moves every SLVT BUFx16f
  and BUFx12f on it to LVT;
* reads every endpoint under the recovery's floors (+12.6 ps of setup at SS,
  +6.7 ps of hold at SS and FF, release 1.1's margins) and gives each
  swapped buffer above its launch or capture register back its routed
  master, for up to ten rounds, else undoes the step whole;
* reads the mean ``core_clk`` register arrival and each SRAM clock pin at SS
  in the same session, and for an SRAM whose lead passes 78 ps moves the
  buffers that clock that SRAM alone one flavour slower, nearest the pin
  first, until its lead is 78 ps or less; a lead still outside 41 to 79 ps,
  or a missed floor, undoes the step whole;
* hands the routed masters of every swapped buffer to the slew and
  capacitance guard at the end of the stage.

The arrival queries do not bring the timing up to date by themselves, so the
step calls ``sta::find_timing`` before each. A first trial without it read
every lead unchanged after its swap. The in-session leads equal those of the
clock check on the same database (81.3, 80.1 and 82.6 ps for the three that
a trial without the SRAM step left over 80 ps).

Stages
------

``make views`` at commit b61f965 on R13's build folder reran the recovery
(885 s), final (32 s), GDS (9 s) and view (301 s) stages; the stages before
them were unchanged. The recovery summary (excerpt of
``recover_summary.rpt``):

.. code-block:: text

   floors: setup 12.6 ps at SS, hold 6.7 ps
   clock network: 1305 cells, 422 SLVT BUFx16f and BUFx12f
   clock LVT    setup SS   14.1 ps  hold SS    5.6 ps  hold FF    5.3 ps  leakage SS   0.971 mW
   clock undo 1 setup SS   14.2 ps  hold SS   20.3 ps  hold FF    6.8 ps  leakage SS   0.975 mW
   clock buffers to LVT: 410 kept, 12 undone
   core_clk register mean 289.4 ps, 10631 registers, 14 SRAM clock pins
   SRAM bank\[0\].ram.macro lead 81.3 ps, after its own chain 74.8 ps
   SRAM bank\[1\].ram.macro lead 79.8 ps, after its own chain 73.3 ps
   SRAM sample_if.slot\[2\].high.macro lead 80.1 ps, after its own chain 73.0 ps
   SRAM sample_if.slot\[2\].low.macro lead 82.6 ps, after its own chain 76.1 ps
   SRAM clock chains: 4 cells moved one or more flavours slower
   swapped from SLVT 5640, from LVT 8954
   limit guard: 2 drivers given their routed masters back
   limit guard  setup SS   12.8 ps  hold SS   28.4 ps  hold FF    6.8 ps  leakage SS   0.663 mW
   SS alone     setup   12.8 ps  hold   26.2 ps
   FF alone     setup  146.2 ps  hold    6.8 ps

The twelve buffers given back include those above every path: the port
buffer and the root (BUFx16f) and the first trunk level (two BUFx12f) stay
SLVT in the final database, with six further BUFx16f and two further
BUFx12f. The
10,631 registers of the summary line are all register clock pins other
than SRAMs and clock gates; the mean counts those with a ``core_clk``
arrival, as the clock check does (9,678). Each of the four SRAM chains
needed one BUFx6f moved from SLVT to LVT. The clock step took setup from
+17.0 to +14.2 ps and the cell leakage at SS from 1.144 to 0.975 mW; the
leakage passes after it then saved 0.31 mW, as they had in R12, and the
stage ended at 0.663 mW (R12 and R13: 0.835).

Sign-off S24 and project checks P20
-----------------------------------

At commit b61f965, ``make signoff-run`` (24 min 57 s) and ``make -k
project-checks`` (43 min 44 s, beside the power breakdown B3 in its last
quarter hour) ran side by side after ``make views``. S24 ends in SIGNOFF
OPEN with 28 checks passed and only the goal ``cell_power_mw`` open:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN plumbago_eq (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_vector=30.1 bench_fill_cycles=40 ... synth_cells=81223 ... cell_area_um2=12251
   wire_length_um=5.6173e+05 power_mw=129.38 period_ns=0.909 setup_slack_ns=0.012828 hold_slack_ns=0.006811
   ... throughput_mvps=36.545 cell_power_mw=26.802

(the figures line shortened where it shows ``...``).

.. list-table::
   :header-rows: 1

   * - figure
     - R14 (S24, P20)
     - R13 (S23, P19)
   * - cell power over ``workload`` at SS
     - 26.802 mW
     - 27.399 mW
   * - clock, register, combinational power (sign-off)
     - 4.900, 8.205, 13.697 mW
     - 5.495, 8.206, 13.698 mW
   * - idle window against the load window
     - 3.524 against 30.200 mW, 11.7%
     - 3.855 against 30.782 mW, 12.5%
   * - setup at SS, hold at FF (sign-off)
     - +12.8 ps, +6.8 ps
     - +12.7 ps, +9.9 ps
   * - ``core_clk`` skew, mean insertion
     - 46.8 ps, 289.4 ps
     - 45.8 ps, 276.2 ps (R12, P18)
   * - ``fabric_clk`` skew, mean insertion
     - 39.5 ps, 209.8 ps
     - 39.5 ps, 189.3 ps (R12, P18)
   * - SRAM clock leads
     - 49.6 to 76.2 ps
     - 51.1 to 74.4 ps (R12, P18)
   * - port register skew (sign-off)
     - 20.4 ps
     - 17.0 ps
   * - SLVT share
     - 7.4%, 6,545 of 88,633
     - 7.9%, 7,005 of 88,633 (R12, P18)

P20 passes every check and refuses every bad input (the trunk check's among
them) except the idle ratio, 11.7% against the release target of 10%. The
step saved 0.60 mW of cell power, all of it in the clock network, and gave 3
ps of hold at FF; hold stays above release 1.1's +6.7 ps and the
specification's +5 ps. Neither power target is met, and both stay in
``tb/pending``.

LEF against release 1.1
-----------------------

After P20, ``make check-lef-frozen check-lef-frozen-bad`` at the commit that
adds ``scripts/check_lef_frozen.py`` read R14's LEF against the frozen
check's start file, which holds release 1.1's die, pins and grid:

.. code-block:: text

   LEF build/plumbago_eq/plumbago_eq.lef: SIZE 265.68 by 179.28 um, 634 pins
   start signoff/plumbago_eq_start.def: die 265.68 by 179.28 um, 634 pins
   pins compared: 634, supply pins against their M9 stripes: 2
   not compared: the obstructions (the start file holds no abstract)
   check_lef_frozen: PASS, outline and every pin equal to release 1.1's

Its bad input, the same LEF with ``ahb_haddr[0]`` moved one M5 track and one
VDD rectangle left out, fails with both differences. The check is part of
``make check-views`` and its bad input of ``make project-checks`` from now
on; P20 ran before it existed.

Scan enable
-----------

``scripts/scan_en_arrival.tcl`` on R14's final database with its SS and FF
SPEF, one corner a session: 308 buffers in seven levels; latest flop enable
430.8 ps at SS and 236.2 ps at FF, earliest 300.6 and 160.0 ps, latest clock
gate enable 345.0 and 224.6 ps; settled 407.6 ps (SS) and 271.7 ps (FF)
ahead of a capture edge for setup at every enable, unchanged 23.4 ps (SS)
and 54.4 ps (FF) after an edge for hold.

Pictures
--------

``make pictures`` on the final database: ``runs/r14_units.png``,
``runs/r14_clock.png``, ``runs/r14_congestion.png`` and ``runs/r14_drop.png``.
