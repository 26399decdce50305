B1: power breakdown of release 1.1
==================================

Release 1.1 is build R8d, made by ``make signoff`` at commit 4c4e79a (run M1)
and signed off by run S18. Its cell power on the testbench's ``workload`` run at
SS is 31.604 mW as sign-off averages it (``power_mw`` 134.191 less
``macro_power_mw`` 102.587, whole run of 72,342.8 ns), and its idle ratio is
14.4% (5.10 against 35.49 mW, run P15). Run B1 splits both figures into the
parts that the release 2.0 changes can act on. Each numbered line below
(B1.1 to B1.14) can be cited by a change, and each register group by its
name in ``runs/b1_register_loads.csv``.

What was run
------------

B1 ran on R8d's final database, its netlist and its SPEF at SS as M1 left
them, with the RTL in ``rtl/`` (release 1.1 with ECO 1 folded in), which is
R8d's RTL, and the locked testbench.

.. code-block:: text

   make register-loads BREAKDOWN_TABLE=runs/b1_register_loads.csv
   make power-breakdown BREAKDOWN_DB=<R8d>/final.odb BREAKDOWN_SPEF=<R8d>/plumbago_eq_SS.spef \
     BREAKDOWN_NETLIST=<R8d>/final.v BREAKDOWN_SIGNOFF=<S18>/power/instances.tsv \
     BREAKDOWN_SIGNOFF_REPORT=<S18>/report.json

Both targets were run again from an empty breakdown folder and gave the same
group table and the same figures; they took 8 and 21 minutes.

``scripts/power_breakdown.py`` simulates the netlist under the testbench with
Verilator, as the idle-power check does, and writes one SAIF file for each of
four spans: the whole ``workload`` run (0 to 72,342.8 ns), its load window
(16,082.0 to 72,176.2 ns), the whole ``idle`` run (0 to 15,214.5 ns) and its
idle window (12,214.5 to 15,214.5 ns). OpenROAD reads each file with the
database, the SS Liberty of the platform and the SPEF, and writes the power of
every instance (``scripts/power_instances.tcl``). ``scripts/power_cells.py``
gives every instance its group, unit, Vt flavour and clock gate. Groups follow
the power report: a cell all of whose outputs lie on the clock network is a
clock cell, traced from ``core_clk`` and ``fabric_clk`` through buffers and
gates to the register and macro clock pins. Units come from the instance
names, and cells that synthesis left unnamed take the unit of most of their
neighbours, as in the unit picture. The same classification was applied to
S18's own per-instance power table, so that the whole-run figures below are
sign-off's.

``scripts/register_loads.py`` elaborates the RTL with Yosys (``read_slang``,
``proc``, ``opt``, ``memory_map``, ``flatten``). Every ``$dffe``, ``$sdffe``,
``$sdffce`` and ``$adffe`` cell then holds under one enable, and the cells that
share an enable net and a clock form a group. The script writes a simulation
netlist in which each group's load condition (its enable, or the enable or
the synchronous reset for ``$sdffe``), each clock and each SRAM ``ce`` and
``we`` is a named wire, and counts them at every clock edge under the testbench
in Verilator (counters in a monitor module rather than a VCD, for the same
counts). Shares are of the cycles of the group's own domain clock.

The sums by group reproduce the tool's own report of each run to 0.2%, which
the script checks (``make power-breakdown-bad`` shows it refusing a
breakdown whose register sum is 1 mW short). B1's load and idle windows agree
with P15 to 0.001 mW, and S18's table under B1's classification gives S18's
groups exactly:

.. code-block:: text

   S18 figures      clock_power_mw 5.884  sequential_power_mw 10.236  combinational_power_mw 15.484
   B1 on S18 table  clock network  5.884  registers           10.236  combinational          15.484
   P15              idle 5.099 mW, load 35.489 mW (cells)
   B1               idle window 5.100 mW, load window 35.490 mW, annotated 99.19% of pins

B1's own whole ``workload`` run reads 31.639 mW of cells, 0.11% above S18.
Sign-off takes its activity from its own simulation and its own port
constraints, which B1 does not repeat. The tables give S18's table for the whole ``workload`` run and B1
for the windows.

Power by group and component
----------------------------

B1.1. Cell power over the whole ``workload`` run (S18's per-instance power):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - internal
     - switching
     - leakage
     - total
   * - clock network
     - 2.819
     - 2.931
     - 0.134
     - 5.884
   * - registers
     - 9.025
     - 1.173
     - 0.037
     - 10.236
   * - combinational logic
     - 6.891
     - 7.778
     - 0.816
     - 15.484
   * - cells
     - 18.735
     - 11.882
     - 0.987
     - 31.604
   * - macros (Liberty only)
     - 40.669
     - 0.113
     - 1.805
     - 42.587

B1.2. Cell power in the idle window and the load window (B1):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - idle internal
     - idle switching
     - idle leakage
     - idle total
     - load window total
   * - clock network
     - 0.976
     - 0.994
     - 0.208
     - 2.178
     - 6.228
   * - registers
     - 1.699
     - 0.002
     - 0.038
     - 1.739
     - 11.731
   * - combinational logic
     - 0.005
     - 0.007
     - 1.171
     - 1.183
     - 17.531
   * - cells
     - 2.681
     - 1.002
     - 1.416
     - 5.100
     - 35.490
   * - macros (Liberty only)
     - 35.512
     - 0
     - 1.805
     - 37.316
     - 43.251

The macro figures are estimates. The platform's SRAM Liberty charges
1.345 pJ on each clock edge whatever ``ce`` is, and gives no other dynamic
power, so the macro power follows the clock edges alone. Sign-off adds the
fixed 4 mW a 256x64 and 6 mW a 64x256 of the specification (Power grid),
60 mW in all, to reach its 102.587 mW.

Power by unit
-------------

B1.3. Cell power by unit. The clock tree holds every clock cell, so that the
registers of a unit count their own clock pins but not the buffers that drive
them. ``other`` is the top level: the coefficient bank select in front of the
lanes, the bank address multiplexers and the core reset counter.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - workload registers
     - workload logic
     - workload total (S18)
     - load window total
     - idle window total
   * - lanes
     - 4.900
     - 10.232
     - 15.132
     - 17.359
     - 0.211
   * - combine
     - 2.050
     - 2.082
     - 4.132
     - 4.763
     - 0.189
   * - soft mappers
     - 0.644
     - 1.327
     - 1.971
     - 2.193
     - 0.487
   * - demapper
     - 0.933
     - 0.851
     - 1.784
     - 2.054
     - 0.090
   * - sequencer
     - 0.380
     - 0.050
     - 0.430
     - 0.452
     - 0.421
   * - sample interface
     - 0.124
     - 0.113
     - 0.237
     - 0.247
     - 0.206
   * - LLR interface
     - 0.794
     - 0.360
     - 1.154
     - 1.239
     - 0.845
   * - AHB register file
     - 0.237
     - 0.020
     - 0.257
     - 0.264
     - 0.268
   * - core configuration
     - 0.173
     - 0.018
     - 0.191
     - 0.199
     - 0.195
   * - clock tree
     - 0
     - 5.884
     - 5.884
     - 6.228
     - 2.178
   * - other
     - 0
     - 0.432
     - 0.432
     - 0.492
     - 0.011

B1.4. The lanes take 47.9% of the cell power of the whole run. Their 3,120
flops (390 a lane) have no enable in the RTL: the coefficient, operand,
Booth row, pair and product registers load on every edge of the lane clock.

B1.5. The clock network splits as below (B1, whole ``workload`` run and idle
window). The trunk and the leaves of the ungated registers toggle in every
cycle of either run, so they are 2.00 of the 2.18 mW of the idle clock.

.. list-table::
   :header-rows: 1

   * - clock network (mW)
     - workload
     - idle window
   * - trunk from the ports to the gates
     - 1.138
     - 1.138
   * - leaf buffers of ungated registers and SRAMs
     - 0.858
     - 0.858
   * - the 15 gates
     - 0.061
     - 0.012
   * - buffers below a gate
     - 3.656
     - 0.170

Clock gates
-----------

B1.6. Every ``eq_clock_gate`` is an ``ICGx2_ASAP7_75t_SL`` in the netlist.
The open share is the count of rising edges at the gate's output over the
count of ``core_clk`` cycles in the same span (79,497.5 in the whole
``workload`` run, 61,643.5 in its load window, 3,297 in the idle window),
from B1's SAIF files. The power is that of the gate, the buffers below it
and its registers (S18).

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind
     - workload
     - load window
     - idle run
     - idle window
     - power (mW)
   * - ``combine_gate``
     - 1,913 combine
     - 87.41%
     - 100%
     - 46.70%
     - 0%
     - 3.108
   * - ``demapper_gate``
     - 756 demapper
     - 87.41%
     - 100%
     - 46.70%
     - 0%
     - 1.340
   * - ``lane[0..7].gate``
     - 390 lanes each
     - 87.41%
     - 100%
     - 46.70%
     - 0%
     - 0.825 to 0.857 each
   * - ``mapper_gate``
     - 455 soft mappers (``read_mapper``)
     - 87.41%
     - 100%
     - 46.70%
     - 0%
     - 0.747
   * - ``bank_gate``
     - none (the two coefficient SRAMs)
     - 87.57%
     - 100%
     - 47.08%
     - 0%
     - 0.061
   * - ``llr_if.mapper_gate``
     - 848 soft mappers (``llr_if.mapper``)
     - 11.80%
     - 13.47%
     - 6.44%
     - 0%
     - 0.255
   * - ``llr_if.fifo_gate``
     - 1,015 LLR interface
     - 8.74%
     - 9.97%
     - 4.83%
     - 0%
     - 0.178
   * - ``sample_if.copy_gate``
     - 279 sample interface
     - 0.06%
     - 0.01%
     - 0.24%
     - 0%
     - 0.009

The engine gates (``combine_gate``, ``demapper_gate``, ``mapper_gate``, the
lane gates and ``bank_gate``) never close under sustained load, so they gain
nothing in the load window.

B1.7. 2,151 of the 10,537 flops sit behind no gate, as do the 12 sample and
prior SRAMs. They draw 1.707 mW in the idle window (1.601 mW over the
``workload`` run, S18), which is nearly all of the idle register power of
B1.2.

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - flops
     - idle window (mW)
   * - LLR interface
     - ``core_clk``
     - 664
     - 0.730
   * - sequencer
     - ``core_clk``
     - 366
     - 0.404
   * - AHB register file
     - ``fabric_clk``
     - 824
     - 0.249
   * - AHB register file
     - ``core_clk``
     - 2
     - 0.002
   * - core configuration
     - ``core_clk``
     - 169
     - 0.186
   * - core configuration
     - ``fabric_clk``
     - 3
     - 0.001
   * - sample interface
     - ``core_clk``
     - 120
     - 0.132
   * - sequencer, combine, demapper
     - either
     - 3
     - 0.002

Register groups under one enable
--------------------------------

B1.8. The RTL holds 4,633 register bits in 131 groups under an enable and
6,706 bits without one. ``runs/b1_register_loads.csv`` lists every group with
its instance, register names, clock, enable (a named net where the RTL has
one, else ``(logic)`` and the source line), reset and load counts.
Array registers appear as one flat vector (``combine.residual_window[0]``
holds all four entries, 448 bits). The twenty widest groups:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
     - clock
     - clock open
     - load, workload
     - load, load window
     - load, idle window
     - power (mW)
     - saving (mW)
   * - G067
     - ``combine.residual_window[0][363:0]``
     - 364
     - ``combine_clk``
     - 87.4%
     - 8.76%
     - 10.04%
     - 0%
     - 0.349
     - 0.314
   * - G060
     - ``combine.mean_window[0][335:0]``
     - 336
     - ``combine_clk``
     - 87.4%
     - 8.76%
     - 10.04%
     - 0%
     - 0.269
     - 0.242
   * - G011
     - ``regs.cmd_word[255:0]``
     - 256
     - ``fabric_clk``
     - 100%
     - 0.59%
     - 0%
     - 0%
     - 0.076
     - 0.076
   * - G039
     - ``llr_if.fifo_entry[0]``
     - 203
     - ``llr_if.fifo_clk``
     - 8.7%
     - 8.69%
     - 9.97%
     - 0%
     - 0.023
     - 0
   * - G040 to G043
     - ``llr_if.fifo_entry[1]`` to ``[4]``
     - 203 each
     - ``llr_if.fifo_clk``
     - 8.7%
     - 0%
     - 0%
     - 0%
     - 0.023 each
     - 0.023 each
   * - G045
     - ``llr_if.in_llr``, ``in_tag``, ``in_last``
     - 201
     - ``core_clk``
     - 100%
     - 94.15%
     - 93.36%
     - 100%
     - 0.213
     - 0.012
   * - G126
     - ``llr_if.mapper.sign_bit_1``, ``soft_1`` to ``soft_3``
     - 128
     - ``llr_if.mapper_clk``
     - 11.8%
     - 11.80%
     - 13.47%
     - 0%
     - 0.028
     - 0
   * - G131
     - ``read_mapper.sign_bit_1``, ``soft_1`` to ``soft_3``
     - 128
     - ``mapper_clk``
     - 87.4%
     - 87.40%
     - 100%
     - 0%
     - 0.137
     - 0
   * - G124
     - ``llr_if.mapper.gain_3``, ``square_3``
     - 112
     - ``llr_if.mapper_clk``
     - 11.8%
     - 11.80%
     - 13.47%
     - 0%
     - 0.021
     - 0
   * - G093
     - ``sample_if.in_data``, ``in_last``
     - 97
     - ``core_clk``
     - 100%
     - 2.90%
     - 2.91%
     - 0%
     - 0.101
     - 0.098
   * - G071
     - ``combine.samples``
     - 96
     - ``combine_clk``
     - 87.4%
     - 8.76%
     - 10.04%
     - 0%
     - 0.092
     - 0.082
   * - G007
     - ``regs.cmd_enable``, ``cmd_mod``, ``cmd_thresh``
     - 94
     - ``fabric_clk``
     - 100%
     - 0.09%
     - 0.08%
     - 0%
     - 0.027
     - 0.027
   * - G073
     - ``core_cfg.cfg_enable``, ``cfg_mod``, ``cfg_thresh``
     - 94
     - ``core_clk``
     - 100%
     - 0.07%
     - 0.02%
     - 0%
     - 0.098
     - 0.098
   * - G094 to G096
     - ``sample_if.slot_mod``, ``slot_thresh`` (one slot each)
     - 93 each
     - ``sample_if.copy_clk``
     - 0.06%
     - 0.05%
     - 0%
     - 0%
     - 0.000
     - 0.000
   * - G062
     - ``combine.open_real``, ``open_imag``
     - 64
     - ``combine_clk``
     - 87.4%
     - 34.78%
     - 39.86%
     - 0%
     - 0.075
     - 0.045

Clock open is the share of domain cycles in which the group's clock rises
today. The power is that of the group's flops over the whole ``workload``
run (B1), shared out by bit count among the groups of one register name,
because synthesis renames array bits and drops some. The saving is that power
times one less the load share over the open share, the power of a gate that
opens only when the group loads. It leaves out the leaf clock buffers below a
new gate (B1.5) and the gate's own power (about 4 uW a gate, B1.6).

B1.9. Over all 131 groups the saving is 1.900 mW over the whole ``workload``
run, 2.070 mW in the load window and 0.809 mW in the idle window (B1):

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - power, workload (mW)
     - saving, workload (mW)
     - saving, idle window (mW)
   * - combine
     - 1,098
     - 1.009
     - 0.875
     - 0.004
   * - LLR interface
     - 1,370
     - 0.480
     - 0.233
     - 0.142
   * - AHB register file
     - 802
     - 0.237
     - 0.232
     - 0.239
   * - demapper
     - 196
     - 0.192
     - 0.167
     - 0.001
   * - core configuration
     - 157
     - 0.164
     - 0.163
     - 0.170
   * - sequencer
     - 137
     - 0.134
     - 0.123
     - 0.138
   * - sample interface
     - 378
     - 0.105
     - 0.101
     - 0.110
   * - soft mappers
     - 492
     - 0.238
     - 0.003
     - 0.002
   * - other
     - 3
     - 0.003
     - 0.003
     - 0.003

B1.10. Note three groups. ``llr_if.fifo_entry[1]`` to ``[4]`` (G040 to G043)
never load in either run, because the testbench's ``workload`` run never
holds back ``ext_ready`` and the FIFO stays one entry deep. G045 loads in
every idle cycle, because its enable is ``pri_ready`` rather than a
transfer; an enable of ``pri_valid & pri_ready`` would save 0.21 mW in the
idle window, but it changes the register's next state. The widest pipeline groups of
the two soft mappers (G124, G126, G128 and G131) load on every edge of their
own clock, so their gates already do all that an enable could. The flops of
G129 (``read_mapper.out_mean``) and G080 (``core_cfg.coef_gate``) were not
found under those names in the netlist, so these two groups have no power
figure.

Leakage by Vt flavour
---------------------

B1.11. Leakage depends on the state of each cell, so it differs between the
runs:

.. list-table::
   :header-rows: 1

   * - flavour
     - cells
     - workload (mW, S18)
     - per cell (nW)
     - idle window (mW, B1)
     - per cell (nW)
   * - RVT
     - 73,612
     - 0.133
     - 1.8
     - 0.176
     - 2.4
   * - LVT
     - 7,591
     - 0.086
     - 11.3
     - 0.121
     - 15.9
   * - SLVT
     - 10,526
     - 0.768
     - 73.0
     - 1.119
     - 106.4
   * - macros
     - 14
     - 1.805
     - 128,900
     - 1.805
     - 128,900

SLVT is 11.5% of the cells and 78% of the cell leakage. Of the SLVT leakage
over the ``workload`` run, 0.317 mW is in the soft mappers, 0.133 mW in the
clock tree, 0.095 mW in the combine and 0.066 mW in the lanes.

SRAM accesses
-------------

B1.12. Reads are cycles with ``ce`` and not ``we``, writes cycles with both,
and the last column counts clock edges at the macro with ``ce`` low. Counts
are per received vector of the run: 2,304 vectors (nine blocks) in the
``workload`` run and 256 (one block) in the ``idle`` run (RTL simulation,
B1). The sample and prior macros run on ``core_clk``; the coefficient banks
run on ``bank_clk``.

.. list-table::
   :header-rows: 1

   * - macro
     - workload reads
     - writes
     - idle edges
     - idle run reads
     - writes
     - idle edges
   * - ``bank[0].ram``
     - 0
     - 0.03
     - 30.19
     - 0
     - 0
     - 30.74
   * - ``bank[1].ram``
     - 30.09
     - 0.03
     - 0.09
     - 30.09
     - 0.25
     - 0.40
   * - ``llr_if.prior[0].macro[0..2]``
     - 2.22
     - 1.11
     - 31.17
     - 4.00
     - 2.00
     - 59.31
   * - ``llr_if.prior[1].macro[0..2]``
     - 1.78
     - 0.89
     - 31.84
     - 0
     - 0
     - 65.31
   * - ``sample_if.slot[0].low``, ``high``
     - 1.33
     - 0.44
     - 32.73
     - 3.00
     - 1.00
     - 61.31
   * - ``sample_if.slot[1].low``, ``high``
     - 1.00
     - 0.33
     - 33.17
     - 0
     - 0
     - 65.31
   * - ``sample_if.slot[2].low``, ``high``
     - 0.67
     - 0.22
     - 33.62
     - 0
     - 0
     - 65.31

Taken together, each vector is written once into a sample slot and read once
a pass (three reads), and its priors are written twice and read four times.
Bank 1 is the active bank of both runs and gives 30.09 words a vector; bank 0
is only loaded. In the idle window each sample and prior macro sees all 3,296
clock edges with no access, and the banks see none.

B1.13. Of bank 1's 69,336 reads in the ``workload`` run, 9,432 (13.6%, 4.09 a
vector) are rebuild words of a step whose mean is zero (pass 0 and the two
flush vectors of each pass), whose products are zero.

Lane cycles
-----------

B1.14. At each edge of a lane clock, the step that the sequencer issues was
counted (RTL simulation, B1; every lane gives the same counts):

.. list-table::
   :header-rows: 1

   * - lane clock edges
     - workload
     - share
     - idle run
     - share
   * - all
     - 69,484
     - 100%
     - 7,806
     - 100%
   * - no step
     - 148
     - 0.21%
     - 102
     - 1.31%
   * - rebuild step
     - 27,864
     - 40.10%
     - 3,096
     - 39.66%
   * - rebuild step with a zero mean
     - 9,432
     - 13.57%
     - 1,048
     - 13.43%
   * - product taken by neither sum
     - 1
     - 0.00%
     - 1
     - 0.01%

Levers
------

The release 2.0 goal is 25.0 mW on the whole ``workload`` run, 6.6 mW below
B1.1, and an idle ratio of 10% against 14.4% today.

* Register-level clock gating of the hold-multiplexer groups (B1.8, B1.9).
  Gating all 131 groups saves about 1.9 mW over the ``workload`` run and
  0.8 mW in the idle window, before the leaf clock buffers below the new
  gates. Most of it is in the combine windows and samples (G060 and G067 to
  G071, 0.71 mW), the LLR interface (0.23 mW, of which the FIFO entries and
  the input register G039 to G045 give 0.10 mW), the AHB register file (G001
  to G033, 0.23 mW), the demapper outputs (G086 to G090, 0.17 mW), the core
  configuration (G073 to G085, 0.16 mW), the sequencer (G097 to G123,
  0.12 mW) and the sample interface (G092 to G096, 0.10 mW). In the idle
  window the saving comes from the ungated units alone (AHB register file,
  core configuration, sequencer, LLR interface, sample interface). Because
  the ungated groups also own most of the leaves of B1.5, gating them can
  take up to 0.86 mW more off the clock tree in both runs, less the delay
  buffers that the remaining ungated leaves then need.
* SRAM access enables (B1.12, B1.13). The only reads whose data is unused
  are the 4.09 rebuild words a vector of B1.13. The figures give this lever
  no saving: the SRAM Liberty charges each clock edge whatever ``ce`` is, the
  specification's 60 mW is fixed, and neither is cell power, which is what
  the goal and the idle ratio count. A gate on the macro clocks would show in
  the Liberty estimate (the sample and prior macros see 31 to 34 clock edges a
  vector without an access, about 2.96 mW a macro at full rate), but that is
  not in the plan and is an estimate only.
* Lane operand isolation (B1.4, B1.14). A product that neither sum takes
  occurs in one cycle of each run, and a lane clock edge with no step in
  0.21% of the ``workload`` run, so the figures give isolation of discarded
  products almost nothing. The lanes' 15.1 mW is spent on products that are
  used. The one large class of idle products is the zero-mean rebuild step
  (13.6% of lane cycles), where the operand is already zero; the lane power in
  those cycles was not measured, so B1 can only bound a saving there by
  13.6% of 15.1 mW (2.1 mW), far above what a zero operand leaves to save.
* Vt recovery (B1.11). Turning every SLVT cell into LVT would save 0.65 mW of
  leakage over the ``workload`` run and 0.95 mW in the idle window, and into
  RVT 0.75 and 1.09 mW. These are upper bounds: B1 did not look at slack, and
  0.13 mW of the SLVT leakage is in the clock tree.

Gating alone gives an idle ratio of 12.8% (4.29 against 33.42 mW). With the
leaf buffers as well it gives 10.5% (3.43 against 32.56 mW), and with every
SLVT cell in LVT besides it gives 7.8% (2.48 against 31.92 mW), so the 10%
target needs the gating, its leaf buffers and part of the Vt recovery
together. The same levers take the whole ``workload`` run from 31.6 to about
28.2 mW. The figures show no way to the 25.0 mW goal from these four levers,
because the gap sits in the lane datapath (B1.3, B1.4), whose registers have
no enable and whose products are used.

Not measured
------------

* Glitch power: the activity comes from simulations without cell delays, as
  sign-off's does.
* The power of a lane cycle by kind of step, so the saving of operand
  isolation in zero-mean steps.
* Slack, so which SLVT cells can be swapped.
* The power of the leaf buffers below each register group, of new gates and
  of the delay buffers of a rebuilt tree.
* Stalls: both runs keep ``ext_ready`` high, so the FIFO entries beyond the
  first and the hold paths under back-pressure saw no load.
* The SRAM power of an access, which the platform's Liberty does not model.
