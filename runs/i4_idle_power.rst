I4: idle check on the release 2.0 netlist
=========================================

The idle check (``make check-idle-power``) simulates a database's netlist in
the locked testbench with Verilator, writes SAIF for the idle and load
windows and reports their cell power at SS. It was run on copies of the
databases of build R10, the first full build of the release 2.0 RTL, in
which register clock gates (``eq_clock_gate``, mapped to ``ICGx1``) sit on
both ``core_clk`` and ``fabric_clk``.

Verilator internal error
------------------------

On the synthesized netlist (a copy of R10's ``floorplan.odb``) the build of
the gate-level bench stopped in Verilator 5.046:

.. code-block:: text

   %Error: Internal Error: tb/plumbago_eq_tb.sv:2471:7: ../V3Localize.cpp:210: AstVarRef not under function
    2471 |       forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
   check_idle_power: FAIL verilator stopped, see build/scratch/idle_fp/verilator.log

The line is the testbench's fabric clock loop, but the loop is not the
cause. The same error comes from the 2.0 RTL in place of the netlist, which
took 6 s to verilate, so the trials below were made mostly on the RTL with
the check's own options. Each trial only verilates.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - as the check builds it (``--trace-saif --trace-underscore``)
     - internal error, netlist and RTL
   * - ``--trace-saif`` alone, ``--trace-vcd``, ``--trace-fst``
     - internal error
   * - no tracing
     - passes
   * - ``-fno-localize``
     - Verilator crashes (signal 11)
   * - ``-fno-gate``
     - passes, netlist and RTL
   * - clock gate model as a plain AND, with a non-blocking latch, or with a
       flop on the falling edge
     - internal error
   * - clock gate model with ``GCLK = CLK``
     - passes
   * - latch ``open`` or output ``GCLK`` of the model public
     - passes, netlist and RTL
   * - tracing off for the testbench file
     - passes on the netlist, error moves to the core clock loop on the RTL

Any gated clock that Verilator may fold into its logic triggers the error
once tracing is on. That is a fault of Verilator, not of the design or the
testbench. The clock gate model in ``tests/scan/clock_gate.v`` now declares
its latch ``public_flat``, which keeps it out of the gate optimization and
leaves every other optimization in place. The check still fails when
Verilator stops.

With that model the bench of the synthesized netlist built in 342 s, and
both gate-level runs passed. That database is not placed, so its power
figures are not kept.

Placed netlist
--------------

On a copy of R10's ``place.odb`` the bench built in 248 s. The gate-level
``idle`` run then failed, so the check reports no ratio:

.. code-block:: text

   BENCH FAIL at 4199.2 ns: ext_llr of block 2 (tag 40) pass 0 vector 0, bank 1: expected 000ee97b43e100099985986700021f7d0879000c59868bdf, seen 000ee97b53e100099985986700021f7d1879000c59868bdf
   check_idle_power: FAIL the gate-level idle run did not pass, see build/checks/idle_power/idle.log

The ``workload`` run, started by hand from the same bench, fails in the same
way from block 0, the first block that uses coefficient bank 1. The netlist of R10's
``scan.odb``, built the same way, passes both runs, and the clock network
to every register is the same in both netlists (93 gates, fed from the
ports, driving their registers directly). The change therefore lies in the
place stage, which adds the repair buffers, the spare cells and their tie
cells. Every spare input is on a tie cell and no spare output has a load,
so the spares are not the cause. Whether the placed netlist has changed
function or the zero-delay bench sees a race that the earlier netlist did
not is not yet known. Sign-off's ``rtl`` and ``equiv`` items on R10 will
show which.

Cause
-----

The placed netlist had changed function as written, not in the database.
Output buffering had left the chain-end nets of ``scan_out[11]`` and
``scan_out[5]``, which also feed mapper logic, under the names of those
ports, and the netlist writer prints such a net as the port itself. The
port then had two drivers in the netlist, and the mapper gates behind it
read the port. Record R10 gives the fix in the final stage, which renames
those nets before the netlist is written, and sign-off's ``structure``
check refuses the earlier netlist. A netlist written from the placed database
still carries the shared names, so the gate-level checks are run on the
final database.

Bad input
---------

``make check-idle-power-bad`` on the same placement also failed, and for the
wrong reason:

.. code-block:: text

   check_idle_power: FAIL the gate-level idle run did not pass, see build/checks/idle_power_bad/idle.log
   check-idle-power-bad: failed, but not with 'over its share'

Its fault (``tests/faults/idle_power/open_gates.tcl``) holds every clock gate
open. In release 1.1 that only added clock power, but in release 2.0 the
gates replace the hold multiplexers, so an open gate changes what its
registers hold. The bench also failed with every gate open on the
synthesized netlist, where the good run passed. The bad input needs a fault
that adds idle switching and leaves the function as it is.

Not run
-------

No idle ratio of release 2.0 was measured, at placement or later.
``make register-loads`` passed on the 2.0 RTL in 8 min 24 s (68 register
groups of 580 bits under an enable, 10,766 bits without one, 14 macros).
``make power-breakdown`` was not run, because it builds the same gate-level
bench and would stop at the same ``idle`` run.
