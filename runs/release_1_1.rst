Release 1.1
===========

Release 1.1 of ``plumbago_eq`` is build R8d, ECO 1 on release 1.0.1's final
database (build R7). It adds the read-only ``VARIANCE`` register at 0x02C
(interface manual, Registers), which gives ``v``, the filter set, the pass
and a reading count of the latest turbo pass whose set is fixed. The ECO
plan is ``doc/eco1.rst`` and the build record is ``runs/r8_eco1.rst``.

Release 1.1 was built and signed off by one ``make signoff`` from a clean
checkout of commit 4c4e79a with an empty build folder (run M1): it rebuilt R7
and the ECO, ran the sign-off command on both configurations and then every
project check on both databases. Sign-off ended in SIGNOFF PASS for
``plumbago_eq`` (R7, run S17) and for ``plumbago_eq-eco1`` (R8d, run S18)
with the frozen check passing, and every project check passed on both (runs
P14 and P15). The release run S19 of the ECO's configuration also ended in
SIGNOFF PASS. Each build stage repeated the figures of the earlier, separate
runs exactly (S13 and P12 on R7, S15 and P13 on R8d), and neither recording
run changed ``runs/signoff.csv``. ``signoff/pending`` holds no row.

Build
-----

* M1: ``git clone`` of commit 4c4e79a into a folder outside the workspace,
  with no ``build/``, then ``make signoff`` on a 15-core machine, from
  02:27:56 to 07:02:00 UTC (4 h 34 min, exit status 0). ``make signoff``
  builds R7 alone, then runs R7's sign-off beside the ECO's stages, then the
  ECO's sign-off, then both sets of project checks.
* R7, stage by stage (seconds, from make's output): synthesis 174, floorplan
  8, power grid 238, scan 7, placement 914, clock tree 272, global route 319,
  detailed route 1,704, timing ECO 2,821, fill 15, GDS 8, views 327; 1 h 53
  min in all. The timing ECO's repair ended at setup +10.4 ps (SS) and, routed
  again, read +11.4 ps (SS) and hold +6.2 ps (FF) in its own session, as in
  R7's record.
* The ECO: synthesis of the patched RTL 242 s, the ECO stage 1,853 s (86
  flops and 1,316 cone cells added, 454 gates swept, 1,515 cells added and
  137 start cells resized, 2,719 nets rerouted, 140,223 start fillers kept:
  R8c's figures), the closing round (9 cells added, 140 start cells resized,
  69 nets rerouted, 140,217 start fillers kept: R8d's figures), GDS 9 s and
  views 749 s. The closing round's list of removed and resized start cells
  equals the committed ``eco/eco1_changed_cells.txt`` (make compares them).
* S17: ``signoff run signoff/plumbago_eq.toml -j 8 --record --out
  build/signoff_full``, within M1, beside the ECO's stages.
* S18: ``signoff run signoff/plumbago_eq_eco1.toml -j 8 --record --out
  build/signoff_eco1``, within M1, from 05:33 UTC.
* P14 and P15: ``make -k project-checks`` and ``make -k
  eco1-project-checks``, within M1.
* S19, the release run: ``signoff run signoff/plumbago_eq_eco1.toml
  --release -j 8 --out build/signoff_eco1_release`` from 05:34:58 UTC, side
  by side with S18, in a second checkout of 4c4e79a inside the workspace
  (where the sign-off's lock check finds the locked limits to compare),
  whose build folder held a copy of M1's R7 and ECO folders taken when the
  ECO's views were written.
* S16, the release run started before M1 in an earlier build folder of
  R8d, was cut off with its machine after 22 passed checks and has no
  verdict.

Verdict
-------

Run S19, the release run (its last check, the mutants, reported at
1,768 s; 1,781 s in all)::

   PASS  lock, size, placement, design, structure, grid, crossings, bench,
         macros, equiv, coverage, frozen, electrical, parasitics, corners,
         slack, lvs, power, constrained, clocks, exceptions, sdc, ir,
         routing, rtl, gatesim, drc, mutants, goals, record (22 of 22 items)
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF PASS plumbago_eq-eco1: 30 passed; not applicable: antenna,
         rebuilt, levels, faults

Run S18 (``--record``, its last check at 1,735 s)::

   SIGNOFF PASS plumbago_eq-eco1: 28 passed; not applicable: lock, antenna,
         rebuilt, levels, faults, record

Run S17 (``--record``, its last check at 1,346 s)::

   SIGNOFF PASS plumbago_eq: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

In S17 and S18 the lock check had nothing to compare, since a checkout
outside the workspace has no locked limits beside it, and the record check
does not apply to a recording run; ``signoff lock`` in the workspace at
4c4e79a passed (1 of 1 locked files unchanged), and so did S19's lock
check. S15, the earlier recording run of the ECO's configuration, passed 29
checks with its lock check among them.

Sign-off's DRC reads a die of this size in some windows only. Release 1.1's
supply grid, as the frozen start written from R8d holds it
(``signoff/plumbago_eq_start.def``), has the 165 VDD stacks at the east edge
of the M9 strap over the west edge of the ``llr_if.prior[1]`` buffer macros
whose V8 pads stand 26 nm past the strap, which breaks M9.L.1 of the ASAP7
design rule manual; on the release 2.0 layout the same stacks also bent M6
and M7 (record R16). R8d itself was not rebuilt or checked with
``scripts/check_metal_rules.py``, and no release 1.1 file was changed.

Frozen check and goals (S18 and S19, as in S15)::

   pins, pin_order, outline, placement, clock_tree: 0 changes
   layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
   listed: 0 frozen.except names that match no change
   cells_added 1524 (at most 1800), nets_rerouted 3582 (at most 3600)
   cells_removed 454, cells_resized 140, cells_moved 0

Figures
-------

From sign-off runs S18 and S17 and project checks P15 and P14, all within
M1, with release 1.0.1's figure for comparison. Every figure equals that of
the earlier runs: S15 and P13 on R8d, S11 and P11 on R7 (``runs/signoff.csv``
holds S11's and S15's, which the recording runs left unchanged).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R8d)
     - release 1.0.1 (R7)
     - source
   * - setup WNS at 909 ps, worst corner and mode
     - +12.6 ps
     - +11.4 ps
     - S18, S17
   * - hold WNS
     - +6.7 ps
     - +6.2 ps
     - S18, S17
   * - throughput, pipeline fill
     - 36.5 M vectors/s, 40 cycles
     - the same
     - S18, S17 bench ``workload``
   * - power at SS, ``workload`` (SRAMs estimated)
     - 134.2 mW
     - 134.0 mW
     - S18, S17
   * - static IR drop at the 80 bump pads
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS
     - the same
     - S18, S17
   * - cells after synthesis, cell area
     - 91,187, 12,658 um2
     - 89,799, 12,528.5 um2
     - S18, S17
   * - cells on the database, SLVT share
     - 91,729, 11.5%
     - 90,659, 10.9%
     - ``scripts/check_vt.py`` (P15, P14)
   * - utilization
     - 52.9%
     - 52.6%
     - ``scripts/check_util.py`` (P15, P14)
   * - ``core_clk`` skew, mean insertion
     - 65.3 ps, 285.8 ps
     - 66.8 ps, 284.9 ps
     - ``scripts/check_clock.py`` (P15, P14)
   * - SRAM clock lead on the register mean
     - 40.8 to 73.0 ps on all 14
     - 40.8 to 72.8 ps
     - ``scripts/check_clock.py`` (P15, P14)
   * - idle to full load, cell power at SS
     - 14.4% (5.099 against 35.489 mW), limit 15%
     - 13.8%
     - ``scripts/check_idle_power.py`` (P15, P14)
   * - scan chains
     - 16 chains, 10,529 flops, longest 825 (``fabric_clk``)
     - 10,443 flops, longest 799
     - ``scripts/check_scan.py`` (P15, P14)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result (P15)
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

S19 (Verdict above) is the release run of release 1.1: every check that
applies passed, nothing was pending, and its record check found all 22
recorded figures of ``runs/signoff.csv`` equal. It read a copy of M1's R7
and ECO folders, taken after the ECO's views were written and before S18
ended, in a second checkout of the same commit. S16, an earlier release run
on the R8d of the separate runs, was cut off with its machine and has no
verdict.

Open
----

* S19, the release run, read a copy of M1's build folder in a second
  checkout of the same commit, not M1's own folder, because the lock check
  finds the locked limits only inside the workspace. S17 and S18, within M1,
  had no lock check to pass.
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
