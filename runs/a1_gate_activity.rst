A1: gate activity on the release 2.0 RTL
========================================

Run A1 checks every clock gate of the release 2.0 RTL against the
specification (Register clock gates) in the testbench's ``idle`` and
``workload`` runs. It ran on the RTL of commit 23678c3 with the locked
testbench:

.. code-block:: text

   make check-gate-activity
   make check-gate-activity-bad
   python3 scripts/check_gate_activity.py --replace tests/faults/engine_gate/plumbago_eq.sv \
     --out build/activity/engine_gate

``scripts/check_gate_activity.py`` elaborates and flattens the RTL with Yosys
as the breakdown's register count does, keeping each ``eq_clock_gate`` as a
cell, and finds the flops on each gated clock. Verilator builds the testbench
with a counter on the output of every gate and on each domain clock. Each run
is simulated twice, first for its window and then for the counts. The windows
are those of record B1: 12,214.5 to 15,214.5 ns of the ``idle`` run (3,296
``core_clk`` and 899 ``fabric_clk`` cycles) and 16,082.0 to 72,176.2 ns of the
``workload`` run (61,642 and 16,825 cycles).

First run and fixes
-------------------

The first run of the check, on the same RTL, failed two gates under load:

.. code-block:: text

   llr_if.counter[0].count_gate             core_clk       8     3.29%           0     3.27%       3.32%  G036 96.13%                        FAIL load
   llr_if.counter[1].count_gate             core_clk       8     0.23%           0     2.62%       3.32%  G037 96.13%                        FAIL load

The fault was in the reference. In release 1.1 a prior count loads in every
cycle in which its slot is not waiting, because it is cleared there. The
release 2.0 gate opens for that clear only while the count is not 0, as the
specification states, and a count returns to 0 by itself after the 256th
prior of a block. The gate therefore opens once for each prior of its slot,
as the slot's variance sum (G057, G058) loads. That group is now the count
gates' reference, and the whole-run counts agree exactly (2,598 and 2,086
opens against 2,598 and 2,086 loads).

The lane coefficient and operand gates have no group in release 1.1. Their
reference was the share of lane clock edges that B1.13 and B1.14 count as
used, over the whole run, but it was compared with the load window at a
tolerance of 1.50 points. Each of these gates opens 59,904 times in the whole
run, against 69,484 lane edges less 148 with no step and 9,432 zero-mean
rebuild steps, 59,904 (59,903 for the operands). They are now compared over
the whole run, at the same tolerance as every other gate.

The tolerance is now read from the specification, which states it once, and
a gate named in the idle table that stays closed through the idle window
fails as well. The testbench model's C++ is compiled at ``-O0`` in place of
``-O1``, since the runs take seconds and the compile took minutes.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - A1
   * - prior count gates
     - FAIL, 3.32% against 96.13% (G036, G037)
     - pass, 3.32% against 3.32% (G057, G058)
   * - lane coefficient and operand gates
     - 86.36% of the load window against 86.21%, within 1.50 points
     - 75.35% of the whole run against 75.35%, within 0.05 points
   * - tolerances
     - two, in the script
     - one, 0.05 points, read from the specification
   * - build, runs, whole check
     - 431 s, 4 s, 7 min 30 s
     - 67 to 81 s, 24 s, about 2 min

Results
-------

All 93 gates pass. In the idle window only ``llr_if.input_gate`` opens, in
all 3,296 cycles, which is the one gate that the specification's idle table
names. The other 92 gates stay closed. Under load the largest offset from a
reference is 0.005 points, which is the rounding of the breakdown's table,
against the tolerance of 0.05 points. Lines of the table (the ``off`` column
is the offset in points, ``(run)`` marks the whole-run comparison):

.. code-block:: text

   gate                                     clock       bits  idle run idle window  workload load window  reference                                       off  verdict
   bank_gate                                core_clk       0    47.07%           0    87.56%     100.00%  B1.6 bank_gate 100.00%                        0.000  pass
   combine.mean_gate                        core_clk     336     4.63%           0     8.76%      10.04%  G060 10.04%                                   0.003  pass
   combine.restore_gate                     core_clk     112     4.63%           0     8.76%      10.04%  G060 one stage later 10.04%                   0.003  pass
   lane[0].unit.coef_gate                   core_clk      24    39.81%           0    75.35%      86.36%  B1.13, B1.14 used reads 75.35% (run)          0.000  pass
   lane[0].unit.operand_gate                core_clk      28    39.81%           0    75.35%      86.36%  B1.13, B1.14 used products 75.35% (run)       0.001  pass
   llr_if.counter[0].count_gate             core_clk       8     3.29%           0     3.27%       3.32%  G057 priors of slot 0 3.32%                   0.002  pass
   llr_if.input_gate                        core_clk     201    96.70%        3296    94.15%      93.36%  G045 93.36%                                   0.005  pass
   regs.data_word_gate                      fabric_clk    10     9.56%           0     4.25%       0.29%  G013 0.29%                                    0.005  pass
   regs.word_copy_gate                      fabric_clk   256     1.42%           0     0.59%       0.00%  G011 0.00%                                    0.000  pass
   check_gate_activity: PASS, 93 gates

``sequencer.pass_gate`` clocks one flop, ``pass_short``, that the
breakdown's table lists in no group, although release 1.1 also loads it on
``start_pass``. The elaborated RTL keeps 18 flops
behind ``llr_if.mapper.variance.halves.first_gate``, where the specification's
gate table gives 74, because Yosys removes ``first_mean``, whose output the
write-side mapper does not use.

Bad inputs
----------

``tests/faults/gate_activity/eq_sample_if.sv`` holds ``sample_if.input_gate``
open (its enable ORed with 1). The testbench passes both runs with it, and
the check refuses it on both counts:

.. code-block:: text

   sample_if.input_gate                     core_clk      97   100.00%        3296   100.00%     100.00%  G093 2.91%                                   97.090  FAIL idle, load
   check_gate_activity: FAIL sample_if.input_gate opens in 3296 cycles of the idle window and is not named in the specification
   check_gate_activity: FAIL sample_if.input_gate is open in 100.00% of the load window against 2.91% (G093) within 0.05 points

``tests/faults/engine_gate/plumbago_eq.sv`` inverts ``core_rst`` in
``engine_enable``, which changes only the unit gates. The testbench passes
both runs, and the check fails 11 gates in the idle window:
``combine.combine_gate``, ``demapper.demapper_gate``,
``read_mapper.mapper_gate`` and the eight lane gates, each open in all 3,296
cycles. ``bank_gate`` has its own enable and is not affected. Under load these
gates read 100% of the window as before.

Time
----

From empty output folders on a machine shared with other builds,
``make check-gate-activity`` and ``make check-gate-activity-bad`` took 3 min
59 s together, each about 2 min (Yosys 15 to 17 s, Verilator build 67 to 81 s
at 3 compile jobs, the four simulations about 24 s). With the same sources the
build is skipped, and the check takes 45 s.

Not checked
-----------

* The reset term of each enable, since the reset lies outside both windows.
  The testbench's reset runs and the four-state reset check cover it.
* A gate whose reference is 100% (the engine's unit gates, the lane unit
  gates and ``bank_gate``) is checked only in the idle window, since a gate
  held open reads the same under load.
* The register file gates open in 0 to 0.29% of the ``fabric_clk`` cycles of
  the load window. The tolerance is 8 of its 16,825 cycles there, so a fabric
  gate that opens a few cycles too often would pass.
* FIFO entries 1 to 4 never open in either run, because the testbench keeps
  ``ext_ready`` high. Their load references are 0.
* The netlist was not checked. The idle power check measures the netlist's
  gate activity through its power.
