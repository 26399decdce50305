Release 1.0.1
=============

Release 1.0.1 of ``plumbago_eq`` is build R7 (``runs/r7_build.rst``). It
follows release 1.0 (build R6, ``runs/release_1_0.rst``), whose rules report
found one piece of clock trunk wire below M6. The RTL is the same; the power
grid stage no longer reserves an M7 track beside the ``core_clk`` pin, and
the block was built again from an empty folder.

Sign-off passes on R7 in the recording run S11 and in the release run S12,
and every project check passes. All three of the customer's criteria hold on
this one build: sign-off with every target, the manufacturability rules
report from the routed database, and the idle-to-full-load power ratio.
``signoff/pending`` holds no row.

Build
-----

* ``make route`` from a clean clone with an empty build folder, then
  ``make signoff`` in the same folder. Synthesis and the floorplan ran at
  commit b290076; every later stage ran at commit 08c3137, which changes only
  ``flow/pdn.tcl`` and leaves those two stages' inputs as they were
  (record R7). The flow files are the same at the release commit.
* Sign-off S11: the ``signoff run ... -j 8 --record`` of ``make signoff``,
  at 08c3137, which wrote ``runs/signoff.csv`` (committed in 3e1060f).
* Release run S12: ``signoff run signoff/plumbago_eq.toml --release -j 8
  --out build/signoff_release`` in the same folder at commit 3e1060f, which
  differs from 08c3137 in records and documents only. ``signoff/pending``
  still held release 1.0's rules row at that commit; the row was removed
  once the project checks had passed, in the commit of this record.

Verdict
-------

Run S12, the release run (its last check, the RTL comparison, reported at
2,517 s)::

   PASS  lock, placement, size, structure, design, grid, parasitics,
         electrical, equiv, slack, bench, corners, coverage, crossings, lvs,
         macros, power, exceptions, constrained, clocks, sdc, ir, gatesim,
         routing, drc, mutants, rtl, goals, record (22 of 22 items)
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS plumbago_eq: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Run S11 (``--record``) gave the same verdict with 28 checks (the record check
does not apply to a recording run) and wrote ``runs/signoff.csv``.

Figures
-------

From ``runs/signoff.csv`` (run S11) and the project checks of run P11.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS at the worst corner and mode
     - +11.4 ps at 909 ps
     - S11
   * - hold WNS
     - +6.2 ps
     - S11
   * - throughput, pipeline fill
     - 36.5 M vectors/s (30.1 cycles a vector), 40 cycles
     - S11 bench ``workload``
   * - power at SS, ``workload``
     - 134.0 mW, SRAMs estimated
     - S11
   * - static IR drop at the 80 bump pads
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
     - S11
   * - outline, core, cell area
     - 47,631 um2, 45,727.5 um2, 12,528.5 um2
     - S11
   * - cells after synthesis
     - 89,799
     - S11
   * - manufacturability rules
     - all four pass: no trunk wire below M6; 0 of 22,760 pin-dense cells
       without a free site on each side; 0 of 15,756 signal shapes on M6 and
       M7 on a reserved track; 701 of 2,801 M6 and 1,038 of 4,151 M7 tracks
       reserved
     - ``scripts/check_rules.py`` (P11)
   * - idle to full load, cell power at SS
     - 13.8% (4.877 against 35.290 mW), limit 15%
     - ``scripts/check_idle_power.py`` (P11)
   * - SRAM power idle and under load (estimate)
     - 37.3 and 43.3 mW
     - ``scripts/check_idle_power.py`` (P11)
   * - ``core_clk`` skew, mean insertion
     - 66.8 ps, 284.9 ps
     - ``scripts/check_clock.py`` (P11)
   * - SRAM clock lead on the register mean
     - 40.8 to 72.8 ps on all 14
     - ``scripts/check_clock.py`` (P11)
   * - SLVT share
     - 10.9% of 90,659 cells, limit 28%
     - ``scripts/check_vt.py`` (P11)
   * - utilization
     - 52.6%, target 53% +/- 3 points
     - ``scripts/check_util.py`` (P11)

Project checks
--------------

``make signoff`` ran ``make -k project-checks`` after S11 (run P11).

``make signoff`` itself ended with exit status 2, for one reason: the rules
check's bad input broke only 3 of its 4 rules. Its trunk break had gone
under the longest wire of any net with the clock trunk routing rule, which
on R7 is an SRAM clock wire and no part of the trunk; on R5 and R6 the
block's own trunk piece had made the fourth failure. Commit 8298306 puts the
break on the traced trunk, and ``make check-rules-bad`` on R7 at that commit
then reported ``check_rules: FAIL with 4 of 4 rules broken`` and refused the
input as expected. ``make signoff`` was not run again after that commit.

.. list-table::
   :header-rows: 1

   * - check
     - result (P11)
   * - rules report (``scripts/check_rules.py``)
     - PASS: clock trunk layers, padding, reserved tracks free, reserved
       share
   * - floorplan, clock tree and SRAM leads on the final database, four-state
       reset with the engine clock gate, Vt mix, utilization, scan shift
       through all 16 chains (10,443 flops), idle power ratio
     - PASS each (idle to full load 13.8%, SRAM leads 40.8 to 72.8 ps)
   * - each check's kept bad input
     - refused as expected: reset, reset with the engine gate, Vt,
       utilization, scan, idle power, clock, timing comparison, Liberty and
       LEF; the rules check's bad input as above
   * - hand-off views: Liberty arcs against the block at SS, TT and FF,
       reserved tracks open in the LEF
     - PASS: 1,988 arcs on 627 ports within 2 ps at each corner; 1,739
       reserved tracks free

Rules report excerpt (``build/plumbago_eq/views/plumbago_eq_rules.txt``)::

   core_clk: 2 wires on M6 and M7, 1 pin access pieces reaching at most 0.120 um beyond their pins
   core_clk_port: 5 wires on M6 and M7, 2 pin access pieces reaching at most 0.414 um beyond their pins
   clknet_0_core_clk_port: 12 wires on M6 and M7, 3 pin access pieces reaching at most 0.317 um beyond their pins
   Result: PASS
   22760 placed cells with 5 or more signal pins, 0 without a free site on each side
   15756 signal wire and via shapes on M6 and M7 examined, 0 on reserved tracks
   M6: 701 of 2801 tracks reserved (25.03%), 701 needed, 0 group(s) of 4 without a reserved track
   M7: 1038 of 4151 tracks reserved (25.01%), 1038 needed, 0 group(s) of 4 without a reserved track
   check_rules: PASS

Deliverables
------------

``make views`` writes them to ``build/plumbago_eq/views/`` (not committed):
``final.gds``, the LEF abstract ``plumbago_eq.lef``, Liberty and SPEF at SS,
TT and FF (each Liberty written in a session with that corner alone, from
``views.sdc`` without ``set_driving_cell``), the netlist ``final.v``,
``func.sdc`` and ``shift.sdc``, ``power_pads.csv``, and the rules report
``plumbago_eq_rules.txt`` from ``make check-rules``. ``doc/integration.rst``
describes them with R7's figures.

Open
----

* The seven surviving mutants of record V1 remain, each with its reason.
* The mutant check and the RTL comparison pass with the notes they print:
  33 of 33,804 compare points rest on 20,000 random cycles rather than a
  proof.
