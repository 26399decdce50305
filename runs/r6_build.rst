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
