Release 1.1
===========

Release 1.1 of ``plumbago_eq`` is build R8d, ECO 1 on release 1.0.1's final
database (build R7). It adds the read-only ``VARIANCE`` register at 0x02C
(interface manual, Registers), which gives ``v``, the filter set, the pass
and a reading count of the latest turbo pass whose set is fixed. The ECO
plan is ``doc/eco1.rst`` and the build record is ``runs/r8_eco1.rst``.

Sign-off passes on R8d in the recording run S15 and in the release run S16,
and every project check passes on it in run P13. Release 1.0.1 stays signed
off on R7, rebuilt in the same build folder from an empty one (S13, P12).
``signoff/pending`` holds no row.

Build
-----

* R7 from an empty build folder with the flow of commit 08c3137, which
  ``make`` still runs unchanged (record R8). Sign-off S13 on it ended in
  SIGNOFF PASS with 28 checks and the figures of ``runs/signoff.csv``, and
  its project checks passed in P12 at commit 98f375f.
* The ECO stage (``make eco1``, ``eco/eco1.sh``) on R7's final database gave
  R8c at commit 98f375f. Its plan and edit are those of R8a, whose inputs
  had not changed.
* The closing round (``eco/eco1_close.sh``) on R8c gave R8d at commit
  4fc07c5, and ``make eco1-views`` wrote its GDS and views.
* S15: ``signoff run signoff/plumbago_eq_eco1.toml -j 8 --record --out
  build/signoff_eco1`` at commit 92271d2, which wrote the ECO's row of
  ``runs/signoff.csv`` (committed in 207e725).
* S16: ``signoff run signoff/plumbago_eq_eco1.toml --release -j 8 --out
  build/signoff_eco1_release`` at commit 207e725 with the documents of this
  release uncommitted.
* P13: the checks of ``make eco1-project-checks``, run by target in the same
  folder while S15 ran. The scan check first failed because the chain record
  was not beside the closed database; make now copies it there, and the
  check passed when run again.

``make signoff`` was not run as one command from a clean checkout for this
release. Each of its parts ran as above in one build folder, every stage keyed
on the content of its inputs.

Verdict
-------

Run S15, the recording run (its last check, the mutants, reported at
2,887 s)::

   PASS  lock, placement, size, structure, grid, design, equiv, bench,
         macros, crossings, frozen, parasitics, electrical, coverage, slack,
         corners, lvs, power, exceptions, clocks, constrained, sdc, ir,
         routing, rtl, gatesim, drc, mutants, goals
   N/A   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS plumbago_eq-eco1: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

Run S16, the release run, is given under Release run below.

Frozen check and goals (S15)::

   pins, pin_order, outline, placement, clock_tree: 0 changes
   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
   listed: 0 frozen.except names that match no change
   cells_added 1524 (at most 1800), nets_rerouted 3582 (at most 3600)
   cells_removed 454, cells_resized 140, cells_moved 0

Figures
-------

From ``runs/signoff.csv`` (run S15) and the project checks of run P13, with
release 1.0.1's figure for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R8d)
     - release 1.0.1 (R7)
     - source
   * - setup WNS at 909 ps, worst corner and mode
     - +12.6 ps
     - +11.4 ps
     - S15, S11
   * - hold WNS
     - +6.7 ps
     - +6.2 ps
     - S15, S11
   * - throughput, pipeline fill
     - 36.5 M vectors/s, 40 cycles
     - the same
     - S15, S11 bench ``workload``
   * - power at SS, ``workload`` (SRAMs estimated)
     - 134.2 mW
     - 134.0 mW
     - S15, S11
   * - static IR drop at the 80 bump pads
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
     - the same
     - S15, S11
   * - cells after synthesis, cell area
     - 91,187, 12,658 um2
     - 89,799, 12,528.5 um2
     - S15, S11
   * - cells on the database, SLVT share
     - 91,729, 11.5%
     - 90,659, 10.9%
     - ``scripts/check_vt.py`` (P13, P11)
   * - utilization
     - 52.9%
     - 52.6%
     - ``scripts/check_util.py`` (P13, P11)
   * - ``core_clk`` skew, mean insertion
     - 65.3 ps, 285.8 ps
     - 66.8 ps, 284.9 ps
     - ``scripts/check_clock.py`` (P13, P11)
   * - SRAM clock lead on the register mean
     - 40.8 to 73.0 ps on all 14
     - 40.8 to 72.8 ps
     - ``scripts/check_clock.py`` (P13, P11)
   * - idle to full load, cell power at SS
     - 14.4% (5.099 against 35.489 mW), limit 15%
     - 13.8%
     - ``scripts/check_idle_power.py`` (P13, P11)
   * - scan chains
     - 16 chains, 10,529 flops, longest 825 (``fabric_clk``)
     - 10,443 flops, longest 799
     - ``scripts/check_scan.py`` (P13, P11)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result (P13)
   * - rules report (``scripts/check_rules.py``)
     - PASS: clock trunk layers, padding (0 of 23,063 pin-dense cells without
       a free site on each side), reserved tracks free (0 of 20,637 signal
       shapes on M6 and M7), reserved share (701 of 2,801 on M6, 1,038 of
       4,151 on M7)
   * - four-state reset of the patched RTL with the engine clock gate, scan
       shift through all 16 chains, clock tree and SRAM leads, Vt mix,
       utilization, idle power ratio
     - PASS each
   * - hand-off views
     - PASS: 1,988 arcs on 627 ports within 2 ps at SS, TT and FF; 1,739
       reserved tracks free in the LEF
   * - each check's kept bad input
     - refused as expected: scan, rules (4 of 4 rules broken) and the
       standalone constraints (1,253 of 1,264 port slacks differ at SS)

Chains 8, 9 and 10 of ``core_clk`` took the 60 new ``core_clk`` flops (661,
674 and 654 flops) and chain 15 the 26 new ``fabric_clk`` flops (825); the
others are as in R7.

Deliverables
------------

``make eco1-views`` writes them to ``build/eco1/close/views/`` (not
committed): ``final.gds``, ``plumbago_eq.lef``, Liberty and SPEF at SS, TT
and FF, ``final.v``, the standalone constraints ``views_SS.sdc``,
``views_TT.sdc`` and ``views_FF.sdc``, ``power_pads.csv``, and the rules
report ``plumbago_eq_rules.txt`` from ``make eco1-check-rules``. The LEF is
identical to R7's. ``doc/integration.rst`` (Release 1.1) gives what the top
must take again.

Release run
-----------

Open
----

* The goal of at most 3,600 rerouted nets was met by 18 nets. The sign-off
  counts nets whose wires changed, which includes nets that the router moved
  beside the changed ones.
* The idle-to-full-load ratio rose from 13.8% to 14.4% of its 15% limit.
* The footprint rule of the placement round is written out in
  ``eco/eco1_place.tcl`` and again in ``eco/eco1_footprint.tcl`` for the
  closing round, so that the placement round's inputs stayed as they were
  built.
* The mutant check on the patched design passes with its notes; its
  survivors are listed by the run, and the survivor of the new logic recorded
  with the bench (``sts_pending`` with the report trigger stuck at 1) is
  equivalent.
