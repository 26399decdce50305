R6: the ECO stage of record E4 on build R5
==========================================

Build R6 is ``make views`` at commit a75e47c in R5's build folder (R5 being
``make signoff`` from a clean clone of 01cce9c with an empty build folder).
Every stage up to detailed routing kept its stamp, since their inputs are
unchanged, so R6 shares R5's routed database (``route.odb``) and only the
ECO stage, fill, GDS and the views ran again. Routing ran at eight threads,
the ECO's repair at four. Sign-off run S9 is ``make signoff`` in the same
folder at commit 9a81740 (every stage up to the views kept its stamp), and
its figures stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ECO
     - 4,907 s
     - setup +9.7 ps at SS and hold +6.2 ps at FF after routing
       (two-corner session), 1 router marker
   * - fill, GDS, views
     - 21 s, 13 s, 401 s
     -

ECO
---

From ``eco_summary.rpt``. The routed block reads -18.1 ps of setup at SS and
+4.8 ps of hold at FF, as on R5. The SRAM clock changes are those of R5 for
the five pins that led by less than 45 ps (feeds moved one buffer up). The
three that led by more than 75 ps got a copy of their pin buffer on the
macro's net; ``llr_if.prior[1].macro[0]`` then still led by 75.3 ps and got
one BUFx2 more (58.3 ps). Setup then read -41.7 ps at SS and hold -4.7 ps
at FF, with the changed nets read from their placement estimates.

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS
     - hold, FF
   * - repair round 1 (15 ps setup margin), merged reading
     - -1.3 ps
     - +6.2 ps
   * - repair round 2 (30 ps), merged reading
     - +10.4
     - +6.2
   * - routed again, extracted
     - +9.7
     - +6.2

The two rounds added 154 cells and changed or resized 342; 771 nets were
routed again. The detailed router stopped twice on a pin without an access
point (DRT-1231: ``combine.restore_mean[64]$_DFF_P_/SE``, then
``lane[1].unit.real_pair[13]$_DFF_P_/SI``), on nets that the repair had not
touched, and the third attempt routed with one marker left, an M7 spacing
between the extended ``core_clk`` pin and the reserved-track obstruction
beside it, as on R5 with the shorter pin.

SRAM clock leads after routing, from the stage's report and from
``scripts/check_clock.py`` with the SS SPEF: 40.8 to 72.8 ps on all 14 pins
(``llr_if.prior[1].macro[1]`` 40.8 ps, the lowest). The merged reading
before routing had given 40.7 to 72.9 ps.

Clock check (``make check-clock-final``): ``core_clk`` skew 66.8 ps over
the core flops, mean insertion 284.9 ps; ``fabric_clk`` skew 11.6 ps,
insertion 134.6 ps. PASS.

Rules report (``make check-rules``): padding, reserved tracks free and the
reserved share pass. The port net ``core_clk`` now reaches its buffer with
pin access pieces of at most 0.998 um. The root net ``core_clk_port``,
which the router took up again next to it, leaves the port buffer's output
over 2.674 um of M3 to M5 (x 132.469 to 132.515 um, y 174.197 to 176.909
um) before it rises to M6: FAIL with 1 piece of trunk wire below M6.

Sign-off run S9
---------------

``signoff run signoff/plumbago_eq.toml -j 8 --record`` (1,904 s) ends in
SIGNOFF PASS: 28 checks pass and frozen, antenna, rebuilt, levels, faults and
record do not apply. From its log and ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (S4)
     - R6 (S9)
   * - setup WNS, worst corner and mode
     - -39.5 ps
     - +9.7 ps
   * - hold WNS
     - -2.8 ps (FF)
     - +6.0 ps
   * - slew and other electrical limits
     - 11 pins over at FF
     - 13 of 13 items pass
   * - clocks (port skew, clock slew)
     - 16 of 16
     - 16 of 16
   * - DRC, 98 windows drawn
     - 77,109 markers in four grid rules
     - 3 of 3 items pass; 34,931 markers in 17 rules that stock blocks break,
       not judged
   * - static IR drop
     - 1.93% VDD, 1.25% VSS
     - 12.6 mV (2.00%) VDD, 8.15 mV (1.29%) VSS, from the IR check's logs
   * - power, ``workload``
     - 133.96 mW
     - 134.00 mW
   * - cell area
     - 12,511.5 um2
     - 12,528.5 um2
   * - wire length
     - 581,299 um
     - 582,002 um

The mutant check passes with the seven survivors of record V1, which its
notes list again. The RTL comparison passes with 33 of 33,804 compare points
resting on 20,000 random cycles rather than a proof, as its note says.

Trunk piece at the port buffer
------------------------------

On the route stage's database the root net ``core_clk_port`` runs down its
M7 track at x = 132.48 um as far as y = 176.544 um and reaches the port
buffer's output pin (y 176.877 to 177.093 um) over 0.4 um of M3 to M5, which
the rules report counted as pin access on R5. After the ECO stage's routing
on R6 its M7 ends at y = 174.240 um and M3 carries it the remaining 2.66 um
to the pin. The ECO did not name that net among its changed nets, so the
detailed router took it up again in its own repair passes.

Trial T1 (``flow/trunk.tcl`` of commit 87445f1, withdrawn in 910b434) ran on
R6's ``eco.odb`` in a session of its own at four threads: it removed the
root net's wires, global-routed it again with the clock layers limited to M6
and M7 (its guides below M6 then lay only in the two gcells of its pins), and
routed it in detail, with one marker left as before. ``scripts/check_rules.py``
on the result found the same 2.674 um piece at the same place, so the
router leaves M7 there for a reason that the guides do not change. The M6
reserved-track obstructions cross the output pin's height at y 176.896 to
176.928 um and 177.152 to 177.184 um.

A listing of the M5 to M7 wires and the V4 to V7 vias within x 132.3 to
132.7 um and y 173.9 to 177.0 um, on ``route.odb`` and on R6's
``final.odb``, shows one difference beside the root net itself: the AHB input
``ahb_haddr[3]``, which the ECO routed again, now comes down M5 at x = 132.636
um to a VIA45 at y = 176.508 um, 0.14 um east of where the root net's VIA56
and VIA45 stood (x = 132.492 um, y = 176.528 and 176.748 um). The router
then moved the root net's drop 2.3 um south. That is the likely cause; a fix
(keeping the trunk's wires as they were routed, or keeping other nets' vias
away from its drop) was not tried in this round.

Pictures
--------

``make pictures`` on R6: ``runs/r6_units.png`` (cells by unit, grid
hidden), ``runs/r6_clock.png`` (clock nets by tree level, routed wires),
``runs/r6_congestion.png`` (global-route congestion of the route stage's
database, shared with R5) and ``runs/r6_drop.png`` (the flow's own static
drop analysis with STA's default activity, which overstates the power: 4.58%
worst on VDD there, against the 2.00% that sign-off reads with the bench's
activity in S9).
