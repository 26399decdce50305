R8: ECO 1 on R7's final database
================================

R8 is the variance-reading ECO (release 1.1) run by ``eco/eco1.sh`` on R7's
final database, rebuilt from an empty build folder in this round with the
flow of commit 08c3137 (R7's own timing ECO again read setup +11.4 ps at SS
and hold +6.2 ps at FF, and sign-off run S13 on it ended in SIGNOFF PASS with
28 checks, its figures equal to ``runs/signoff.csv``). The register comparison
and the cones are those of the trials (record T1): 86 new flops, 41 changed
registers and 1,316 cone cells, with 454 start gates swept.

R8a
---

.. code-block:: text

   placed           SS  setup  -277.2 ps  hold    22.0 ps
   placed           FF  setup   139.6 ps  hold    -3.4 ps
   repair round 2   SS  setup     6.5 ps  hold    29.3 ps
   repair round 2   FF  setup   139.6 ps  hold     6.2 ps
   cells added 1507, start cells resized 131
   nets rerouted 2702

Guides were drawn for 16 nets that the incremental global route left without
any. Detailed routing ended in its first attempt, in 31 minutes, with 0
violations and no antenna violation. The refill then kept 140,229 of the start
fillers under their own names and placed 2,738 new ones, and the placement
check refused the result:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (5).
    _102232_ (OA21x2_ASAP7_75t_SL) overlaps _102197_ (AND2x4_ASAP7_75t_SL)
    place12526 (BUFx12f_ASAP7_75t_SL) overlaps place10917 (BUFx2_ASAP7_75t_L)
   [WARNING DPL-0011] Padding check failed (6).

The setup repair had resized 131 start cells on the paths into the new set
comparison of ``sequencer.hold_set``, and a locked start cell that is sized up
stays where it was and runs into its neighbour. A first refill had also put
start fillers back beside pin-dense new cells, inside their padding; the
refill now keeps one site clear on each side of every new cell.

R8b
---

R8b ran the repair again from R8a's edited database with
``-match_cell_footprint`` on ``repair_design`` and ``repair_timing``, to hold
each start cell to its own outline. The kit's Liberty files give no
``cell_footprint`` to their cells, so the option restricted nothing: R8b
repeated R8a's figures exactly (131 start cells resized, ``_102197_`` again
from AND2x2 to AND2x4, ``place12526`` from BUFx6f to BUFx12f) and was stopped
in detailed routing. The option has been taken out again.

R8c
---

R8c keeps every start cell inside its start footprint. After the repair
rounds, each start cell whose master changed width is checked against its row
neighbours (tap cells included), the padding of pin-dense neighbours, its own
padding and the row end. A cell that meets any of them goes back to a master
of its start width, in the flavour that the repair chose, and is held
(``dont_touch``) while the timing repair runs again with buffers, new cells
and other start cells. The plan and edit were not repeated, since their
inputs had not changed (the stage now keeps a hash of them beside
``apply.odb``).

A first R8c placement found the five cells of R8a's overlaps, but read only
cells of type ``CORE`` as neighbours, so ``_125989_`` (AO221x1 sized to
AO221x2 beside a tap cell) was missed, which is R8a's sixth padding miss. That
run was stopped in detailed routing. With tap cells counted the second one
found all six:

.. code-block:: text

   repair round 2   SS  setup     6.5 ps  hold    29.3 ps
   repair round 2   FF  setup   139.6 ps  hold     6.2 ps
   footprint round 1: 6 resized start cells meet a neighbour
     place12526 BUFx12f_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
     _102197_ AND2x4_ASAP7_75t_SL -> AND2x2_ASAP7_75t_SL
     _102371_ AND2x4_ASAP7_75t_SL -> AND2x2_ASAP7_75t_SL
     _110272_ INVx8_ASAP7_75t_SL -> INVx6_ASAP7_75t_SL
     place9759 BUFx4f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
     _125989_ AO221x2_ASAP7_75t_L -> AO221x1_ASAP7_75t_L
   footprints 1     SS  setup    -3.3 ps  hold    29.3 ps
   repair after 1   SS  setup     3.7 ps  hold    29.3 ps
   repair after 1   FF  setup   139.6 ps  hold     6.2 ps
   footprint round 2: 0 resized start cells meet a neighbour
   cells added 1515, start cells resized 137
   nets rerouted 2719

These slacks are the ECO stage's own, in functional mode, on R7's SPEF with
placement estimates for the new and changed nets. Guides were drawn for 16
nets, detailed routing ended in its first attempt after 21 minutes with 0
violations and no antenna violation, and the refill kept 140,223 start fillers
under their own names, placed 2,744 new ones and passed the placement check.

.. list-table::
   :header-rows: 1

   * - figure
     - R8a
     - R8c
   * - cells added
     - 1,507
     - 1,515
   * - start cells resized (R8c: 126 Vt swaps of the same drive, 11 wider where the row had room)
     - 131
     - 137
   * - start cells overlapping or in padding at the refill
     - 11
     - 0
   * - setup at SS, ECO stage
     - +6.5 ps
     - +3.7 ps
   * - hold at FF, ECO stage
     - +6.2 ps
     - +6.2 ps

The stage lists 2,587 start cells that it removed or resized, each with its
kind: 454 swept gates, 1,996 fillers under or beside new cells and 137 resized
cells. The committed list is ``eco/eco1_changed_cells.txt``. Sign-off's frozen
check counts neither fillers nor resized cells as changes, and refuses an
``except`` name that matches no change (a first run listed all 2,587 and
failed with 2,133 unmatched names), so ``eco/write_except.py`` names only the
swept gates and the 86 new flops. With that list the frozen check passes with
10 of 10 items, and reads 1,515 cells added, 454 removed, 137 resized, none
moved and 3,553 nets rerouted. Its count of rerouted nets is higher than the
stage's 2,719, since it also counts nets whose wires the router changed
without a change of pins.

Sign-off of R8c (S14)
---------------------

The full sign-off run of ``plumbago_eq-eco1`` on R8c passed 27 checks,
among them frozen, goals, equiv, bench, gatesim, ir, drc, lvs and mutants,
and failed three:

.. code-block:: text

   fail setup/func/SS: -0.015001 ns (at least 0), _164848_/QN to
        sequencer.hold_set[2]$_SDFFCE_PP0P_/D; 3 of 22400 endpoints miss
   fail hold/func/FF: -0.00153 ns (at least 0), scan_in[1] to
        lane[2].unit.imag_rows[33]$_DFF_P_/SI; 2 of 21878 endpoints miss
   fail slew/func/SS: 22 pins over; worst eco1_121034/A2 0.3421 ns (at most 0.32)

The record check also failed, since ``runs/signoff.csv`` had no row for the
ECO's configuration yet. Every setup miss starts at ``_164848_``, the start
flop that holds the short-pass flag, and runs through the set comparison, about
thirty gates, into ``sequencer.hold_set[2]`` and ``[1]`` (new) and
``sequencer.pass_set[1]`` (a start register, -7.6 ps). The cones reuse nets of
the start's comparison, so the start path carries the new loads as well. The
ECO stage had read +3.7 ps on R7's SPEF with placement estimates for the new
nets, and the routed nets came out 19 ps slower. The hold miss is on a scan input, whose
budget the constraints reference to the register with the clock arrival
nearest the mean (``llr_if.fifo_entry[0][27]``, 165 ps at FF), while the
capturing flop is clocked 32 ps later. The
slew misses are on three new nets of high fanout.

R8d: closing round
------------------

R8d is a closing round on R8c's routed database, ``eco/eco1_close.sh`` in
``build/eco1/close``. R8c is extracted in a session of its own, and a timing
session on that SPEF takes out the fillers, repairs slew (10% margin) and then
setup and hold with every start cell locked and no buffer removed, applies the
same footprint rule as the placement round, routes the changed nets and
refills from the start's filler list. It reads the routed misses as sign-off
does:

.. code-block:: text

   routed           SS  setup   -15.0 ps  hold    13.2 ps
   routed           FF  setup   141.7 ps  hold    -0.9 ps

A first version repaired with the flow's cell list, which keeps every scan
flop out of repair, and stopped at -5.9 ps after three rounds. Moving new
flops to a later leaf of their own branch found no leaf within 50 um with the
needed gain. The launching flop of every miss and the capturing flops are
SDFHx1 in RVT, which the repair could not touch. The round now frees SDFHx1 in
every flavour, which allows only flavour swaps in the same footprint, and one
round of repair then met both:

.. code-block:: text

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   repair round 1   SS  setup     9.4 ps  hold    25.0 ps
   repair round 1   FF  setup   141.7 ps  hold     6.7 ps
   footprint round 1: 0 resized start cells meet a neighbour
   cells added 9, changed 18, start cells resized 140
   nets rerouted 69

Detailed routing of the 69 nets ended in its first attempt with 0 violations
and no antenna violation. The refill kept 140,217 start fillers under their
own names and placed 2,752 new ones, and the placement check passed. The
stage's list now holds 454 swept gates, 2,002 fillers and 140 resized cells.

Sign-off of R8d (S15)
---------------------

``signoff run signoff/plumbago_eq_eco1.toml -j 8 --record`` on R8d ended in
SIGNOFF PASS with 29 checks:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 661 s
   PASS  electrical   13 of 13 items passed, 674 s
   PASS  slack        45 of 45 items passed, 688 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.012598 hold_slack_ns=0.006723 ...
   SIGNOFF PASS plumbago_eq-eco1: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R8c (S14)
     - R8d (S15)
   * - setup at SS
     - -15.0 ps, 3 endpoints
     - +12.6 ps
   * - hold
     - -1.5 ps at FF, 2 endpoints
     - +6.7 ps
   * - pins over the slew limit at SS
     - 22
     - 0
   * - cells added (goal at most 1,800)
     - 1,515
     - 1,524
   * - nets rerouted (goal at most 3,600)
     - 3,553
     - 3,582
   * - start cells removed, resized, moved
     - 454, 137, 0
     - 454, 140, 0

The sign-off counts no filler among the cells added, so the refill does not
reach the goal. Its count of rerouted nets is higher than the stage's own
(2,719 and 69), because it counts every net whose wires changed, and the
router moves some wires of nets beside the changed ones. The goal was met by
18 nets.

R7 and R8d rebuilt by make signoff (M1)
---------------------------------------

``make signoff`` from a clean checkout of commit 4c4e79a with an empty build
folder rebuilt R7 and then ran the ECO stage and the closing round on it.
Every stage repeated its earlier figures: R7's timing ECO routed again at
+11.4 ps of setup (SS) and +6.2 ps of hold (FF) in its own session; the ECO
stage added 86 flops and 1,316 cone cells, swept 454 gates, resized 137 start
cells, rerouted 2,719 nets and kept 140,223 start fillers (R8c); the closing
round added 9 cells, left 140 start cells resized, rerouted 69 nets and kept
140,217 start fillers (R8d). Its list of removed and resized start cells
equals the committed one, which make checks. Stage times in seconds: ECO
synthesis 242, ECO stage 1,853, ECO GDS 9, ECO views 749.

Sign-off S18 on this R8d (``--record``) ended in SIGNOFF PASS with 28 checks
and left ``runs/signoff.csv`` unchanged; the release run S19, on a copy of
the same build folder, passed 30 (``runs/release_1_1.rst``).

Metal-only alternative
----------------------

R7 has no spare cells, so R8 changes every layer under the 1,524 added cells of R8d
and the fillers around them. A metal-only version would have needed 86 spare
scan flops and about 1,300 spare gates of the kinds that the cones use
(mostly NAND2, OA211, AO21, AND2, INV and buffers) placed in R7 before routing,
in the north centre near the sequencer, ``eq_core_cfg`` and the register file.
