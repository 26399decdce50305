R16: release 2.0 without the SRAM supply stacks at the strap edges
==================================================================

Build R16 runs the flow of commit 1d0f196 from an empty build folder
(``make views``), on the RTL, constraints and scripts of R15 but for one
step of the final stage: it takes out the SRAM supply stacks that stand at
the edge of an M9 strap. Every stage before it gives the figures of R15's
stage summaries (below).

The stacks
----------

At the west edge of the three ``llr_if.prior[1]`` buffer macros (x 246.672
um) the SRAMs' VDD pins on M4 end under the east edge of a VDD strap on M9
(x 244.848 to 246.848 um). The overlap there is 128 nm wide, less than the
154 nm two-cut V8 via, and pdngen's M4 to M9 stack on each such pin,
55 on each macro, put

* the V8 via's M9 pad 26 nm past the strap, two edges of 26 nm where M9
  needs 40 nm (M9.L.1 of the ASAP7 design rule manual, section 3.18);
* the V5, V6 and V7 pads a few nm apart in x and y, so that M6 and M7 bend
  around them (M6.AUX.3, M7.AUX.3, section 3.16);
* the VIA45 pad on M4 38 nm from the tip of a signal wire that ends on an
  SRAM pin at the macro's edge, where M4 needs 40 nm along its routing
  direction (M4.S.2, section 3.14), at 27 of them.

Release 1.1's grid has the same stacks (its final database is the frozen
start, ``signoff/plumbago_eq_start.def``, which holds their V7 and V8 vias).
Sign-off's DRC passed R15 (S25) and release 1.1 (S15, S18), since it reads
a large die in some windows only.

``scripts/check_metal_rules.py`` measures those rules and a few more of M4 to
M9 and V4 to V8 on every shape of a GDS (``make check-metal-rules``). On a
GDS streamed from R16's ``route.odb`` with ``flow/gds.py`` (run G1):

.. code-block:: text

   M6.AUX.3   FAIL 165
   M7.AUX.3   FAIL 165
   M4.S.2     FAIL 27
         38 nm against 40 nm at (246.722, 153.936)
   M9.L.1     FAIL 330
         26 nm edge at (246.848, 150.904)
   check_metal_rules: FAIL 4 of 25 rules broken

(every other rule passes). The final stage now takes each stack whose V8
pad stands outside every M9 strap of its net out whole, its five vias and
its M5 to M8 patches, and stops if an SRAM supply pin shape that had a stack
would be left with none. The same step on ``route.odb`` (run G2) left the
check with no broken rule, and in R16's final stage:

.. code-block:: text

   sram stacks: VDD: 165 stack(s) at the edge of an M9 strap taken out
   sram stacks: 165 stack(s), 1650 shape(s) taken out; no SRAM supply pin shape lost its last stack (80 shape(s) on M4 had none to begin with)

Each ``llr_if.prior[1]`` macro keeps 110 of its 165 VDD stacks, the number
that the static drop estimate of the specification (Power grid) already
takes as the least.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid, scan
     - 156 s, 9 s, 241 s, 7 s
     - as R15
   * - placement
     - 708 s
     - WNS -37.22 ps, TNS -0.465 ns, as R15
   * - clock tree, global route
     - 337 s, 299 s
     - setup +4.78 ps, hold +9.68 ps; then setup -2.89 ps, TNS -0.007 ns,
       hold +10.01 ps, as R15
   * - detailed route
     - 1,705 s
     - as R15
   * - ECO
     - 1,244 s
     - 119 cells added, 229 nets rerouted; setup +15.8 ps at SS, hold +18.3
       ps at SS and +10.0 ps at FF, as R15
   * - recovery
     - 590 s
     - 3,961 cells from SLVT and 7,544 from LVT, leakage 0.532 mW at SS; SS
       alone setup +12.6 ps, FF alone hold +7.8 ps, as R15
   * - final, GDS, views
     - 1,147 s, 7 s, 230 s
     - the same single trunk jog to M7; the 165 stacks taken out

The detailed route and the ECO ran beside the bench runs of run L1 below
and CI, so their times are not the flow's alone.

Sign-off S27 and project checks P22
-----------------------------------

After ``make views``, ``make signoff-run`` (S27, 22 min 9 s) and ``make -k
project-checks`` (P22) ran side by side at commit 1d0f196, with the
``frozen`` row of ``tb/pending`` added:

.. code-block:: text

   OPEN  frozen       3 of 7 items passed, 178 s
           fail layer/M8: 1 changes: VDD (via7_8_128_96_1_1_78_78 gone from 246.784 22.243)
           fail layer/M9: 1 changes: VDD (via8_9_128_96_1_2_78_78 gone from 246.797 22.224)
           fail layer/V7: 1 changes: VDD (via7_8_128_96_1_1_78_78 gone from 246.784 22.243)
           fail layer/V8: 1 changes: VDD (via8_9_128_96_1_2_78_78 gone from 246.797 22.224)
   PASS  drc          3 of 3 items passed, 1216 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN plumbago_eq (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.012639 hold_slack_ns=0.007846 ... throughput_mvps=36.545 cell_power_mw=26.379

(shortened where it shows ``...``). The frozen check counts changes by net
and shows the first; the 165 stacks are VDD's, and the items ``pins``,
``pin_order`` and ``outline`` pass. Every figure of S27 equals S25's, and
every figure of P22 equals P21's (the list is in the release record). P22's
``check_metal_rules`` on ``final.gds``:

.. code-block:: text

   check_metal_rules: build/plumbago_eq/final.gds, whole layout, 12 s
   check_metal_rules: PASS, 25 rules

``check_lef_frozen`` passes with the outline and every pin of the abstract
equal to release 1.1's. The idle check misses as in P21 (11.2%), and every
other check and every bad input passes or is refused as it should be.

S28, ``signoff run --only drc --seed 53`` on R16, another draw of 98
windows, also passes ``drc`` (3 of 3 items, 899 s). Which windows either
draw read was not looked at.

The drop picture's own analysis (``flow/picture_drop.tcl``, OpenROAD's
``analyze_power_grid`` with its own power estimate of 193 mW) reads a worst
drop of 5.38% on VDD and 7.37% on VSS on R16's final database, and 6.32% and
7.70% on the database before the stack step (``trunk.odb``, without fill), so
taking the stacks out did not raise it. Sign-off's ``ir`` check, from the
``workload`` power, passes with 1.62% on VDD (10.2 mV) and 1.29% on VSS
(8.15 mV). The two analyses were not reconciled.

Bench at 7 and 10 lanes (L1)
----------------------------

``python3 scripts/check_lanes.py`` at commit 40fbc45, the two builds side by
side in 264 and 265 s:

.. code-block:: text

   check_lanes: LANES  7 workload          1 s  pass  (cycles_per_vector 36.11, fill_cycles 43, load_start_ns 17942.0, load_end_ns 85237.4)
   check_lanes: LANES 10 workload          1 s  pass  (cycles_per_vector 24.11, fill_cycles 51, load_start_ns 15627.9, load_end_ns 60562.8)
   check_lanes: LANES 10 coreReset         1 s  listed miss: BENCH FAIL at 30035.0 ns: port open during core reset (smp_ready 1, pri_ready 1, ext_valid 1)
   check_lanes: OPEN, 23 of 24 bench runs at LANES 7, 10 pass and 1 listed miss(es) fail

(the other 21 runs pass). The same run with the inverted lane-range test of
``eq_combine`` at 8 and 7 lanes gave the workload run's LLRs unchanged at 8
and wrong at 7 (``ext_llr of block 0 (tag 40) pass 0 vector 0``), and at 10
lanes in ``check-lanes-bad`` wrong at vector 1. The release record gives the
cause of the ``coreReset`` miss.

Not run or not checked
----------------------

``scripts/check_metal_rules.py`` covers M4 to M9 and V4 to V8 only; M1 to
M3, V0 to V3 and the device layers rest on sign-off's windows, and M8.S.4
to M8.S.8 and M9.S.4 to M9.S.8, which ask more space of longer edges, are
not measured (the M8 straps over the rails stand 80 nm apart along their
whole length). Which windows S27 and S28 read was not looked at. R8d, the
final database of release 1.1, was not rebuilt or checked.
