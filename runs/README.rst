Runs
====

Each row is one run of the flow. Timing is at SS with the functional
constraints and the scan inputs at 0. Placement runs have ideal clocks and
placement parasitics; routed runs have extracted parasitics. Area is the
standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - S0 (sizing)
     - after 971b9dd
     - synthesis at 7, 8, 10 lanes
     -
     -
     -
     -
     -
     - 14,413 at 8 lanes
   * - P1
     - tree of 17:47 after 971b9dd
     - placement, no timing repair
     - -273.7
     - -137.7
     -
     -
     -
     -
   * - C1
     - as P1
     - clock tree, hold repair, global route
     - -298.8
     - -213
     - -3.9 (FF)
     - 0
     -
     -
   * - R1
     - tree of 17:50 after 971b9dd
     - detailed route, fill, views
     - -304.9
     - -223
     - -36.7
     - 0
     - 0 router markers
     -
   * - P2
     - tree of 18:45 after 4a14f79
     - placement, then timing repair
     - -246.5
     - -62.2
     -
     -
     -
     - 23,865
   * - C2
     - 5ddcde7
     - clock tree with SLVT buffers, hold repair
     - -329.6
     - -302
     - +14.8
     -
     -
     -
   * - P3
     - 0701206
     - placement, timing repair (spent on shift paths)
     - -165.4
     - -152.2
     -
     -
     -
     -
   * - P4
     - 24a63f3
     - placement, timing repair in functional mode
     - -70.1
     - -18.9
     -
     -
     -
     -
   * - S1
     - R1 layout, netlist of 5ddcde7
     - full sign-off, both modes, three corners
     - -304.9
     -
     - -29.8
     - 0
     - 6,330 V6 markers
     - 14,774
   * - P5
     - 24480a1
     - placement, timing repair in functional mode
     - -77.9
     - -10.2
     -
     -
     -
     -
   * - C3
     - 24480a1
     - clock tree, setup and hold repair
     - -13.2
     - -0.05
     - +21.2 (SS)
     -
     -
     -
   * - P6
     - 2aea968, flow of d5716a6
     - placement, timing repair in functional mode
     - -56.5
     - -7.3
     -
     -
     -
     - 13,260
   * - P7
     - 2aea968, flow with the hierarchy kept
     - placement, timing repair in functional mode
     - -10.0
     - -0.25
     -
     -
     -
     - 13,336
   * - C5
     - 2aea968, flow with the hierarchy kept
     - clock tree, setup and hold repair
     - -15.0
     - -0.05
     - +22.1 (SS)
     -
     -
     -
   * - R2
     - d8b0868
     - global and detailed route, fill, views
     - -32.2 (global route)
     - -0.30 (global route)
     - +9.2 (global route)
     - 0
     - 0 router markers
     - 12,566
   * - E1
     - R2 layout
     - timing ECO, stopped before detailed routing
     - +62.9 (session, not sign-off's)
     -
     - -76.4 (session)
     -
     -
     -
   * - S2
     - R2 layout (d8b0868)
     - full sign-off, both modes, three corners
     - -24.3
     - -0.35
     - -4.7 (FF)
     - 0
     - 5,750 V8 markers
     - 12,566
   * - S3
     - R2 layout (d8b0868)
     - full sign-off with the new pending list: SIGNOFF OPEN
     - -24.3
     - -0.35
     - -4.7 (FF)
     - 0
     - 5,750 V8 markers
     - 12,566
   * - E2
     - R2 layout
     - timing session against S3, two ECO rounds
     - +0.5 (session, agrees with sign-off)
     -
     - +5.3 (FF)
     -
     - 0 router markers
     -
   * - P9
     - 0d75719 RTL, e40395a flow
     - placement on the frozen outline, timing repair in functional mode
     - +10.0
     - 0
     -
     -
     -
     - 12,372 (23,911 with macros)
   * - C6
     - as P9
     - clock tree with a branch level for each unit
     - -39.7 (before hold repair)
     - -0.06
     - +10.1
     -
     -
     -
   * - R3
     - as P9
     - global and detailed route; the ECO crashed, fill and views by hand
     - -50.4 (global route)
     - -0.12 (global route)
     - +10.0 (global route)
     - 0
     - 1 router marker
     - 12,511
   * - S4
     - R3 layout, configuration 36d8e6f
     - full sign-off, both modes, three corners
     - -39.5
     - -0.04
     - -2.8 (FF)
     - 0
     - 77,109 markers in four rules
     - 12,511
   * - S5
     - R3 layout, with S4's misses pending
     - full sign-off: SIGNOFF OPEN
     - -39.5
     - -0.04
     - -2.8 (FF)
     - 0
     - 77,109 markers in four rules
     - 12,511
   * - D1
     - R3 floorplan, grid stage of 6b4f784
     - kit's DRC deck by hand on two windows of the pdn stage's GDS (probe)
     -
     -
     -
     -
     - none of R3's four grid rules left, only rules that stock blocks break
     -
   * - C7
     - as P9 (R3 placement)
     - tree stage without the tree builder's latency balance, then global route (trial)
     - -11.0 (global route)
     - -0.04 (global route)
     - +9.6 (global route)
     - 0
     -
     -
   * - E3a to E3g
     - R3 routed database
     - ECO stage routing trials; E3g ran the committed stage end to end
     - -38.8 (E3g, two-corner session)
     -
     - -0.86 (E3g, FF alone)
     -
     - 1 router marker (E3g)
     -
   * - R4
     - as P9, tree and ECO stages of 7b4661f
     - clean-clone build through the ECO with a full reroute and GDS; the
       machine was replaced before its views and sign-off
     - -13.2 (global route); -17.1 after the ECO (two-corner session)
     - -0.06 (global route)
     - +10.1 (global route); +1.9 at FF after the ECO
     - 0
     - 1 router marker (route stage)
     -
   * - R5
     - as P9, flow of 01cce9c
     - clean-clone ``make signoff`` through the incremental ECO, fill and GDS
     - -13.2 (global route); -1.8 after the ECO (two-corner session)
     - -0.06 (global route)
     - +10.1 (global route); +6.2 at FF after the ECO (two-corner session)
     - 0
     - 1 router marker (route and ECO stages)
     - 24,142 after the tree
   * - S6
     - R5 layout
     - sign-off of slack, clocks and electrical only
     - -1.8
     - -0.002
     - met (FF)
     - 0
     -
     -
   * - S7
     - R5 layout
     - ``make signoff``'s full sign-off, unfinished when recorded (DRC, mutants,
       RTL comparison and verdict outstanding)
     - -1.8
     - -0.002
     - met (FF)
     - 0
     - not read
     -
   * - S8
     - R5 layout
     - sign-off of DRC only (``--only drc -j 4``, 1,548 s)
     -
     -
     -
     -
     - none outside the rules that stock blocks break (34,921 markers in 18
       such rules, not judged); the four pending DRC rows reported as
       passing
     -
   * - E4a
     - R5 ``route.odb``, flow of a75e47c before its repair rounds
     - ECO repair session alone, with the changed nets read from their
       placement estimates (record E4)
     - +15.2 in the repair's reading, -1.3 with its nets' estimates, +0.4
       after a second repair
     -
     - +6.2 at FF with the estimates
     -
     - not routed
     -
   * - R6
     - as P9, flow of a75e47c; R5's database up to routing
     - ``make views`` in R5's folder: the ECO stage of record E4, fill, GDS and
       views (record R6)
     - +9.7 after the ECO (two-corner session)
     -
     - +6.2 at FF after the ECO (two-corner session)
     - 0
     - 1 router marker (ECO stage)
     - 24,142 after the tree
   * - S9
     - R6 layout
     - ``make signoff``'s full sign-off (``-j 8 --record``, 1,904 s): SIGNOFF
       PASS, 28 checks
     - +9.7
     - 0
     - +6.0
     - 0
     - none in the judged rules
     -
   * - T1
     - R6 ``eco.odb``
     - the root net routed again with M6 and M7 guides only (record R6)
     -
     -
     -
     -
     - 1 router marker; the same 2.674 um trunk piece
     -
   * - S10
     - R6 layout
     - release run, ``signoff run --release -j 8``: SIGNOFF PASS, 29 checks
       with the record check (release 1.0)
     - +9.7
     - 0
     - +6.0
     - 0
     - none in the judged rules
     -
   * - P10
     - R6 layout, checks of fc6ccdb
     - ``make -k project-checks``: every project check passes except the
       rules report (1 piece of trunk wire below M6)
     -
     -
     -
     -
     -
     -
   * - R7
     - as P9, flow of 08c3137
     - ``make route`` and ``make signoff`` from an empty build folder, with no
       reserved M7 track beside the clock pin (record R7)
     - +11.4 after the ECO (two-corner session); -13.2 at global route
     -
     - +6.2 at FF after the ECO (two-corner session)
     - 0
     - 0 router markers after routing and after the ECO
     - as R6
   * - S11
     - R7 layout
     - ``make signoff``'s full sign-off (``-j 8 --record``, 2,055 s to its
       last check): SIGNOFF PASS, 28 checks
     - +11.4
     - 0
     - +6.2
     - 0
     - none in the judged rules
     -
   * - S12
     - R7 layout
     - release run, ``signoff run --release -j 8`` (2,517 s to its last
       check): SIGNOFF PASS, 29 checks with the record check, 22 of 22
       figures within the record (release 1.0.1)
     - +11.4
     - 0
     - +6.2
     - 0
     - none in the judged rules
     -
   * - P11
     - R7 layout, checks of 08c3137; the rules check's bad input again at
       8298306
     - ``make -k project-checks`` of ``make signoff``: every check passes;
       the rules check's bad input broke 3 of 4 rules and so failed its
       check, and with the fault corrected it breaks 4 of 4
     -
     -
     -
     -
     -
     -
   * - S13
     - R7 rebuilt from an empty build folder (flow of 08c3137)
     - ``signoff run signoff/plumbago_eq.toml -j 4 --record``: SIGNOFF PASS,
       28 checks, ``runs/signoff.csv`` unchanged
     - +11.4
     - 0
     - +6.2
     - 0
     - none in the judged rules
     - as R6
   * - I1, I2, I3
     - R7 layout
     - ``--only power,ir`` with the pad-fed sources (I1) and with the even
       (I2) and odd (I3) pad columns only; I2 and I3 fail the IR check
       (record in the integration notes, Supply)
     -
     -
     -
     -
     -
     -
   * - T1, T2
     - ECO 1 patch on R7's grt.odb and route.odb
     - trials of the ECO stage (record T1); T2 stopped in its third routing
       attempt
     - +10.4 after repair (T2)
     -
     - +6.2 at FF (T2)
     -
     -
     -
   * - R8a
     - ECO 1 patch on R7's final database
     - ECO stage to detailed route (0 violations, first attempt); refused at
       the fill's placement check, 5 overlaps of start cells that the repair
       sized up in place (record R8)
     - +6.5 (two-corner session, estimates on new nets)
     -
     - +6.2 at FF (same session)
     - 0
     - 0 router markers
     -
   * - R8b
     - as R8a
     - repair with ``-match_cell_footprint``, which the kit's Liberty does not
       support; same figures as R8a, stopped in detailed routing (record R8)
     - +6.5 (as R8a)
     -
     - +6.2 at FF
     -
     -
     -
   * - P12
     - R7 layout rebuilt from an empty build folder (S13), checks of 98f375f
     - ``make -k project-checks``: every check passes and every bad input is
       refused (the rules check's with 4 of 4 rules broken)
     -
     -
     -
     -
     -
     -
   * - R8c
     - as R8a
     - start cells that meet a neighbour after the repair go back to their
       start width (6 cells) and the repair runs again; routed in the first
       attempt with 0 violations, refill passes its placement check (record R8)
     - +3.7 (two-corner session, estimates on new nets)
     -
     - +6.2 at FF (same session)
     - 0
     - 0 router markers
     - 12,657
   * - S14
     - R8c layout
     - ``signoff run signoff/plumbago_eq_eco1.toml -j 8``: SIGNOFF FAIL, 27
       checks pass (frozen, goals, equiv, gatesim, ir, drc, lvs and mutants
       among them); slack (3 setup endpoints at SS, 2 hold endpoints at FF),
       electrical (22 pins over the slew limit at SS) and record (no row yet)
       fail
     - -15.0
     - -0.031
     - -1.5 at FF
     - 0
     - none in the judged rules
     - 12,657
   * - R8d
     - R8c layout
     - closing round: extraction, repair on the ECO's own parasitics with
       SDFHx1 free in every flavour (3 flops swapped to a faster flavour, 4
       slew buffers, 1 hold buffer), 69 nets rerouted in the first attempt
       with 0 violations, refill (record R8)
     - +9.4 (two-corner session, extracted, estimates on changed nets)
     -
     - +6.7 at FF (same session)
     - 0
     - 0 router markers
     - 12,658
   * - S15
     - R8d layout, commit 92271d2
     - ``signoff run signoff/plumbago_eq_eco1.toml -j 8 --record``: SIGNOFF
       PASS, 29 checks; frozen 10 of 10, goals 5 of 5 (1,524 cells added,
       3,582 nets rerouted); the ECO's row of ``runs/signoff.csv``
     - +12.6
     - 0
     - +6.7
     - 0
     - none in the judged rules
     - 12,658
   * - P13
     - R8d layout
     - the project checks of ``make eco1-project-checks``: every check passes
       and every bad input is refused; the scan check first failed for want of
       the chain record beside the closed database, which make now copies
       there, and passed when run again
     -
     -
     -
     -
     -
     -
   * - S16
     - R8d layout, commit 207e725
     - ``signoff run signoff/plumbago_eq_eco1.toml --release -j 8``: cut off
       with its machine after 22 passed checks; no verdict
     -
     -
     -
     -
     -
     -
   * - M1
     - R7 and R8d rebuilt, commit 4c4e79a
     - ``make signoff`` from a clean checkout with an empty build folder on 15
       cores: every stage of R7 and of the ECO with the figures of the earlier
       builds (record R8, M1), runs S17, S18, P14 and P15 within it;
       4 h 34 min, exit status 0
     -
     -
     -
     -
     -
     -
   * - S17
     - R7 layout (M1)
     - ``signoff run signoff/plumbago_eq.toml -j 8 --record``: SIGNOFF PASS,
       27 checks (lock not applicable outside the workspace); every figure as
       in S11, ``runs/signoff.csv`` unchanged
     - +11.4
     - 0
     - +6.2
     - 0
     - none in the judged rules
     - 12,528
   * - S18
     - R8d layout (M1)
     - ``signoff run signoff/plumbago_eq_eco1.toml -j 8 --record``: SIGNOFF
       PASS, 28 checks (lock not applicable outside the workspace); frozen 10
       of 10, goals 5 of 5; every figure as in S15, ``runs/signoff.csv``
       unchanged
     - +12.6
     - 0
     - +6.7
     - 0
     - none in the judged rules
     - 12,658
   * - P14
     - R7 layout (M1)
     - ``make -k project-checks`` within M1: every check passes and every bad
       input is refused (the rules check's with 4 of 4 rules broken);
       every figure as in P11 (skew 66.8 ps, SLVT 10.9%, utilization
       52.6%, idle 13.8%, 10,443 scan flops)
     -
     -
     -
     -
     -
     -
   * - P15
     - R8d layout (M1)
     - ``make -k eco1-project-checks`` within M1: every check passes and every
       bad input is refused; every figure as in P13 (skew 65.3 ps, SLVT
       11.5%, utilization 52.9%, idle 14.4%, 10,529 scan flops in 16
       chains)
     -
     -
     -
     -
     -
     -
   * - S19
     - R8d layout (copy of M1's build), commit 4c4e79a
     - ``signoff run signoff/plumbago_eq_eco1.toml --release -j 8``: SIGNOFF
       PASS, 30 checks, lock and record (22 of 22 figures) among them; the
       release run of release 1.1
     - +12.6
     - 0
     - +6.7
     - 0
     - none in the judged rules
     - 12,658
   * - T3
     - R7 ``scan.odb``
     - placement stage with the balanced scan enable tree (record T3): 305
       buffers in 7 levels, latest enable 494 ps at SS (placement
       estimate); the summary's WNS is functional again, and the design
       area is 161 um2 under R7's placement
     - -15.0
     - -0.050
     -
     -
     -
     -
   * - T4
     - R7 ``eco.odb``
     - leakage recovery stage (record T4): cell leakage at SS 0.812 to
       0.507 mW, SLVT 10.9% to 5.0% of cells, each corner timed alone
     - +11.4
     - 0
     - +6.2 at FF
     -
     -
     -
   * - B1
     - R8d layout (M1), RTL of ``rtl/``
     - ``make register-loads`` and ``make power-breakdown`` on R8d at SS:
       cell power 31.604 mW over the ``workload`` run by S18's own table,
       idle window 5.100 mW against a load window of 35.490 mW, split by
       group, unit, gate, register group, Vt and SRAM (record B1)
     -
     -
     -
     -
     -
     -
   * - F1
     - R8d and R7 layouts (M1)
     - ``signoff run --only frozen`` against the frozen start of release 2.0
       (record F1): PASS, 7 of 7 items on each; a start without components
       was refused
     -
     -
     -
     -
     -
     -
   * - SP1
     - R7 layout (M1), placed database
     - spare stage on a copy of R7's placement (record of the spare cells):
       1,324 spares in 42 clusters, utilization 52.0% to 52.4%
     -
     -
     -
     -
     -
     - 12,435
   * - SP2
     - release 1.1 sources on the release 2.0 branch
     - ``make place`` at 3 threads with the spare stage: 1,338 spares in 41
       clusters, the committed list; utilization 52.3% to 52.7%
     -
     -
     -
     -
     -
     - 12,561
   * - SP3
     - as SP2
     - ``make place-quick``, the committed spares; floorplan check and its
       spare bad input, early sign-off PASS
     -
     -
     -
     -
     -
     - 12,494
   * - A1
     - RTL of ``rtl/`` at 23678c3
     - ``make check-gate-activity`` and ``make check-gate-activity-bad``
       (record A1): PASS, 93 gates, only ``llr_if.input_gate`` open in the
       idle window, largest offset from the breakdown 0.005 points against
       0.05; the gate held open was refused; 3 min 59 s for both
     -
     -
     -
     -
     -
     -
   * - V2
     - RTL of ``rtl/`` at 0569ff2
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4`` (record
       V2): PASS in 11 min 51 s, lines 98.9%, branches 97.4%, mutants 27 of
       30 and 18 of 20; survivors 0, 6, 18 and 97 proved equal at their
       module's outputs and 94 refused by the reset and gate-activity checks
       (``make mutants``, 2 min 49 s at 4 jobs)
     -
     -
     -
     -
     -
     -
   * - I4
     - R10 ``floorplan.odb``, ``scan.odb`` and ``place.odb`` (release 2.0
       RTL)
     - ``make check-idle-power`` and ``check-idle-power-bad`` on the
       placement (record I4): the bench builds once the clock gate model's
       latch is public, but the placed netlist fails the gate-level
       ``idle`` and ``workload`` runs from coefficient bank 1, where the
       scan-stage netlist passes. No idle ratio was measured, and the bad
       input fails for the wrong reason
     -
     -
     -
     -
     -
     -
   * - R10
     - release 2.0 RTL at 23678c3, later stages at 8e433ca
     - ``make signoff`` to the views (record R10): 82,221 cells after
       synthesis, no overflow, 0 markers after routing, margin repair and
       leakage recovery (0.947 to 0.710 mW at SS, SLVT 5.9%)
     - +12.6
     - 0
     - +7.4
     - 0
     - 0
     - 12,158
   * - S20
     - R10, commit 8e433ca
     - ``signoff run -j 8 --record``: SIGNOFF FAIL, 27 passed, ``rtl`` (25
       registers of the read mapper and combine) and ``goals``
       (``cell_power_mw`` 26.902 against 25.0) failed; power 129.5 mW
       (record of release 2.0)
     - +12.6
     - 0
     - +7.4
     -
     - none in the judged rules
     - 12,158
   * - P16
     - R10, commit 8e433ca
     - ``make -k project-checks``: every check and bad input passes but
       the idle check (12.0% against the 10% target), the scan check on the
       placed database, which passes on the final one, and the idle check's
       bad input, whose fault file was replaced during the run; run again,
       it reads 12.8% (record of release 2.0)
     -
     -
     -
     -
     -
     -
   * - B2
     - R10, commit 44ab685
     - ``make register-loads`` and ``make power-breakdown`` with S20's
       per-instance power (record B2): cell power 26.902 mW over the whole
       ``workload`` run (release 1.1: 31.604), 30.240 mW in the load window
       and 3.627 mW in the idle window, by group and unit against B1
     -
     -
     -
     -
     -
     -
   * - K6
     - release 2.0 RTL, synthesis of 8f68bcc and 1b2d022
     - trial netlists in unplaced scratch databases, ``signoff run --only
       rtl`` on each (record K6): without widening, 1 register unmatched;
       with ``memory -nomap -nowiden -nordff``, every item passes (81,237
       cells)
     -
     -
     -
     -
     -
     -
   * - X1
     - R10 final database, commit faea209
     - ``make downsize-trial`` (record X1): one drive down on 6,753 and then
       8,903 cells with slack saves 0.03 mW of 26.86 and takes setup to -5.8
       and -64.7 ps
     - -64.7
     -
     -
     -
     -
     -
   * - X2
     - R10 final database, commit faea209
     - ``make clock-vt-trial`` (record X2): LVT clock buffers swapped in
       place; all 1,076 save 1.13 mW but break insertion (326.8 ps mean,
       groups to 356.6 ps); the 404 BUFx16f save 0.60 mW and pass the clock
       check (301.7 ps, skew 44.1 ps) with setup +8.1 ps unrepaired
     - +8.1
     -
     - +5.5
     -
     -
     -
   * - R11
     - release 2.0 RTL, synthesis of 1b2d022, tree of 9c9292a
     - ``make signoff`` from synthesis (record R11): 81,237 cells; three
       trees, the third with useful skew at the combine's open rows; global
       route without overflow at -44.0 ps; ECO to +1.8 ps setup and +5.8 ps
       hold; stopped in recovery, since ``equiv`` fails from the place stage
       on (``lane[2].unit.product_real[13]``); found on R12 to be a net named
       after a scan output in the stage databases, which the final stage
       renames (record R12)
     - +1.8 (ECO)
     -
     - +5.8
     - 0
     - 0
     -
   * - R12
     - release 2.0 RTL, flow of 9b4e828 to placement, 04dbe68 to the ECO,
       7e44412 from recovery
     - ``make views`` from an empty build folder (record R12): the bank
       SRAMs' clock gate clocked from the trunk; global route without
       overflow at -44.1 ps; ECO to +3.8 ps; recovery's margin repair with
       registers to +17.0 ps, leakage 0.835 mW, final +12.7 ps setup, +9.1
       ps hold at FF
     - +12.7
     -
     - +9.1
     - 0
     - 0
     - 12,251
   * - S21
     - R12, commit 152f104
     - ``signoff run -j 8 --record``, stopped: ``electrical`` failed on 20
       pins up to 4.7 ps over the 320 ps slew limit, left by a recovery swap
       (record R12); ``rtl`` passed but for its pending row
     -
     -
     -
     -
     -
     -
   * - S22
     - R12, commit 7e44412
     - ``signoff run -j 8 --record``: SIGNOFF OPEN, 28 passed, ``goals``
       open (``cell_power_mw`` 27.399 against 25.0); power 129.98 mW (record
       R12)
     - +12.7
     - 0
     - +9.1
     -
     - none in the judged rules
     - 12,251
   * - P18
     - R12, commit 7e44412
     - ``make -k project-checks``: every check and bad input passes but the
       idle check (12.5% against the 10% target) and the rules report (one
       0.32 um M5 piece of the clock trunk) (record R12)
     -
     -
     -
     -
     -
     -
   * - R13
     - R12, final stage of 73a24a6
     - ``make views`` on R12's build folder: the final stage moves the one
       M5 jog of the clock trunk to M7 and checks a box around it with the
       router's checker (record R13)
     - +12.7
     -
     - +9.9
     - 0
     - 0
     - 12,251
   * - S23
     - R13, commit 73a24a6
     - ``signoff run -j 8 --record``: SIGNOFF OPEN, 28 passed, ``goals``
       open (``cell_power_mw`` 27.399 against 25.0) (record R13)
     - +12.7
     - 0
     - +9.9
     -
     - none in the judged rules
     - 12,251
   * - P19
     - R13, commit 73a24a6
     - ``make -k project-checks``: every check and bad input passes but the
       idle check (12.5% against the 10% target); the rules report passes
       (record R13)
     -
     -
     -
     -
     -
     -
   * - R14
     - R13, recovery stage of b61f965
     - ``make views`` on R13's build folder: recovery moves 410 clock
       BUFx16f and BUFx12f to LVT and four SRAM clock chain buffers one
       flavour slower, leakage 0.663 mW (record R14)
     - +12.8
     -
     - +6.8
     - 0
     - 0
     - 12,251
   * - S24
     - R14, commit b61f965
     - ``signoff run -j 8 --record``: SIGNOFF OPEN, 28 passed, ``goals``
       open (``cell_power_mw`` 26.802 against 25.0); power 129.38 mW
       (record R14)
     - +12.8
     - 0
     - +6.8
     -
     - none in the judged rules
     - 12,251
   * - P20
     - R14, commit b61f965
     - ``make -k project-checks``: every check and bad input passes but the
       idle check (11.7% against the 10% target) (record R14)
     -
     -
     -
     -
     -
     -
   * - B3
     - R14, commit 7a6bc70
     - ``make register-loads power-breakdown`` with S24's per-instance
       power: groups, units, flavours and gates of the release build against
       records B1 and B2 (record B3)
     -
     -
     -
     -
     -
     -
   * - X3
     - R14, commit abb0bae
     - ``make clock-vt-trial CLOCK_TRIAL_SWAP=all`` on R14's final database:
       the 575 remaining SLVT clock buffers at LVT would take 0.52 mW from
       the cell power and 0.24 mW from the idle window, with setup at +3.4
       ps and three SRAM leads over 80 ps (record X3)
     - +3.4
     -
     - +5.6
     -
     -
     -
   * - M2
     - release 2.0, commit 7ec7c56
     - ``make views`` from an empty build folder in a clean clone: every
       stage database, the final netlist, DEF, LEF and Liberty identical to
       R14's; the GDS differs in its bytes, not compared further (record M2)
     -
     -
     -
     -
     -
     -
   * - R15
     - fe1aff0, flow of fd6b99a
     - ``make place`` and ``make views`` from an empty build folder: the
       command result held through a core reset, ``fabric_clk``'s port
       buffer and trunk, routed again at the layers' spacing in the final
       stage; leakage 0.532 mW (record R15)
     - +12.6
     -
     - +7.8
     - 0
     - 0
     - 12,044
   * - S25
     - R15, commit 6ff567b
     - ``signoff run -j 8 --record``: SIGNOFF OPEN, 28 passed, ``goals``
       open (``cell_power_mw`` 26.379 against 25.0); power 128.96 mW
       (record R15)
     - +12.6
     - 0
     - +7.8
     -
     - none in the judged rules
     - 12,044
   * - P21
     - R15, commit 6ff567b
     - ``make -k project-checks``: every check and bad input passes but the
       idle check (11.2% against the 10% target); the rules report traces
       both clocks' trunks (record R15)
     -
     -
     -
     -
     -
     -
   * - S26
     - R15, commit 06c50da
     - ``signoff run --only crossings -j 4`` with the crossing entries that
       give the 5 to 1 clock ratio: 9 of 9 items pass, 102 s; partial run,
       no sign-off (release record, clock ratio)
     -
     -
     -
     -
     -
     -
