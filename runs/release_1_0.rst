Release 1.0
===========

Release 1.0 of ``plumbago_eq`` is build R6. Sign-off passes on it, in the
record run S9 and in the release run S10, and every project check passes
except the manufacturability rules report, which finds one piece of clock
trunk wire below M6. Of the customer's three criteria, sign-off with every
target and the idle-to-full-load power ratio hold; the rules report does not.
The block is therefore not signed off as a whole, and this release goes on
from the best routed database, as the project's plan allows for a target
missed after three attempts (``signoff/pending``).

Build
-----

* Stages up to detailed routing: ``make signoff`` from a clean clone of
  commit 01cce9c with an empty build folder (build R5, ``runs/r5_build.rst``).
* ECO stage, fill, GDS and views: ``make views`` in the same folder at commit
  a75e47c (build R6, ``runs/r6_build.rst``). The stages before the ECO kept
  their stamps, which hash the content of their inputs, so their inputs are
  those of a clean checkout of a75e47c; the flow files did not change from
  a75e47c to the release commit.
* Sign-off S9: ``make signoff`` in the same folder at commit 9a81740.
* Release run S10: ``signoff run signoff/plumbago_eq.toml --release -j 8``
  in the same folder at commit 4282535, which differs from 9a81740 only in
  records and the text of the pending row.

``make signoff`` was not started once more from an empty build folder on
the release commit; by the stamps it would repeat R5 up to routing and R6
after it.

Verdict
-------

Run S10, the release run (its last check, the mutants, reported at 1,823 s)::

   PASS  lock, placement, size, structure, design, grid, equiv, bench,
         crossings, coverage, electrical, parasitics, slack, corners, macros,
         lvs, power, gatesim, exceptions, constrained, clocks, sdc, ir,
         routing, drc, rtl, mutants, goals, record (22 of 22 figures within
         the record)
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS plumbago_eq: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Run S9 (``--record``) gave the same verdict with 28 checks (the record check
does not apply to a recording run) and wrote ``runs/signoff.csv``.

Figures
-------

From ``runs/signoff.csv`` (run S9) and the project checks of
``make signoff`` on R6.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS at the worst corner and mode
     - +9.7 ps at 909 ps
     - S9
   * - hold WNS
     - +6.0 ps
     - S9
   * - throughput, pipeline fill
     - 36.5 M vectors/s (30.1 cycles a vector), 40 cycles
     - S9 bench ``workload``
   * - power at SS, ``workload``
     - 134.0 mW, SRAMs estimated
     - S9
   * - static IR drop at the 80 bump pads
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
     - S9
   * - outline, core, cell area
     - 47,631 um2, 45,727.5 um2, 12,528.5 um2
     - S9
   * - cells after synthesis
     - 89,799
     - S9
   * - idle to full load, cell power at SS
     - 13.8% (4.877 against 35.290 mW), limit 15%
     - ``scripts/check_idle_power.py``
   * - SRAM power idle and under load (estimate)
     - 37.3 and 43.3 mW
     - ``scripts/check_idle_power.py``
   * - ``core_clk`` skew, mean insertion
     - 66.8 ps, 284.9 ps
     - ``scripts/check_clock.py``
   * - SRAM clock lead on the register mean
     - 40.8 to 72.8 ps on all 14
     - ``scripts/check_clock.py``
   * - SLVT share
     - 10.9% of 90,659 cells, limit 28%
     - ``scripts/check_vt.py``
   * - utilization
     - 52.6%, target 53% +/- 3 points
     - ``scripts/check_util.py``

Project checks
--------------

``make signoff`` on R6 ran ``make -k project-checks`` after S9. Three targets
failed there: the rules report (below), the LEF track check's bad input,
whose committed copy kept an older outline (274.32 um by 183.6 um) and so
failed on the outline rather than on the tracks, and the clock check of
``make checks``, which read the tree stage's database (``cts.odb``, placement
estimates), where two SRAM pins still led by 36.5 and 91.3 ps before the ECO
stage's repair. Commit fc6ccdb builds the bad LEF from the built abstract at
check time and has ``make checks`` read the final database. ``make -k
project-checks`` then ran again on R6 at fc6ccdb (run P10):

.. list-table::
   :header-rows: 1

   * - check
     - result (P10)
   * - rules report (``scripts/check_rules.py``)
     - FAIL: clock trunk layers, 1 piece below M6; padding, reserved tracks
       free and reserved share pass
   * - floorplan, clock tree and SRAM leads on the final database, four-state
       reset with the engine clock gate, Vt mix, utilization, scan shift
       through all 16 chains (10,443 flops), idle power ratio
     - PASS each (idle to full load 13.8%, SRAM leads 40.8 to 72.8 ps)
   * - each check's kept bad input, the LEF's built at check time
     - refused as expected, each (11 bad inputs)
   * - hand-off views: Liberty arcs against the block at SS, TT and FF,
       reserved tracks open in the LEF
     - PASS: every arc within 2 ps at each corner; 1,739 reserved tracks
       free

Rules report excerpt (``build/plumbago_eq/views/plumbago_eq_rules.txt``)::

   core_clk: 2 wires on M6 and M7, 1 pin access pieces reaching at most 0.998 um beyond their pins
   core_clk_port: 5 wires on M6 and M7, 1 pin access pieces reaching at most 0.414 um beyond their pins
   clknet_0_core_clk_port: 12 wires on M6 and M7, 3 pin access pieces reaching at most 0.317 um beyond their pins
   trunk wire below M6: core_clk_port: 3 wire(s) on M3/M4/M5 of 2.674 um and 5 via(s) (VIA12 VIA23 VIA34
     VIA45 VIA56) within x 132.469..132.515 um, y 174.197..176.909 um, touching a pin but reaching past 2.0 um
   Result: FAIL, 1 piece(s) of trunk wire below M6
   22760 placed cells with 5 or more signal pins, 0 without a free site on each side
   15729 signal wire and via shapes on M6 and M7 examined, 0 on reserved tracks

The reserved-share lines of the report were not copied here; the rule
passes.

Deliverables
------------

``make views`` writes them to ``build/plumbago_eq/views/`` (not committed):
``final.gds``, the LEF abstract ``plumbago_eq.lef``, Liberty and SPEF at SS,
TT and FF (each Liberty written in a session with that corner alone, from
``views.sdc`` without ``set_driving_cell``), the netlist ``final.v``,
``func.sdc`` and ``shift.sdc``, ``power_pads.csv``, and the rules report
``plumbago_eq_rules.txt`` from ``make check-rules``. ``doc/integration.rst``
describes them with R6's figures.

Open
----

* Rules report: the root net ``core_clk_port`` leaves the port buffer over
  2.674 um of M3 to M5. The likely cause is a via that the ECO's new route of
  ``ahb_haddr[3]`` put beside the root net's former drop (record R6). Not
  fixed.
* The seven surviving mutants of record V1 remain, each with its reason.
