R5: release build from a clean checkout
=======================================

Build R5 is ``make signoff`` from a clean clone of commit eead84f with an
empty build folder. It carries the grid stacks of probe D1, the clock tree
without the tree builder's latency balance buffers (record C7) and the
incremental ECO stage (record E3). The ECO stage was changed twice while the
build stood at it, in commits 925a87c and 01cce9c, and ``make signoff`` was
started again from the same folder each time. Every stage before the ECO
kept its stamp. Placement, tree and global route ran at eight threads,
routing at eight, and CI and ECO trials shared the cores for part of the
time.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 401 s
     - 22,639.7 um2 of cells, 13.5% of it sequential
   * - power grid
     - 551 s
     -
   * - placement
     - 1,842 s
     - functional setup WNS +10.0 ps after repair (as P9), 23,911 um2 at 52%
   * - clock tree
     - 656 s
     - setup WNS +5.0 ps after repair, 1,134 hold buffers, 24,142 um2 at 53%
   * - global route
     - 739 s
     - 0 overflow, setup WNS -13.18 ps (TNS -0.06 ns), hold +10.05 ps
   * - detailed route
     - 4,702 s
     - 1 marker left, as on R3 and R4
   * - ECO
     - 5,014 s
     - setup -1.8 ps at SS and hold +6.2 ps at FF after routing, 1 marker
   * - fill, GDS
     - 25 s, 15 s
     -

Global route reads the same figures as build R4, whose placement was that of
R3, so the flow repeats exactly up to that stage at its fixed thread counts.
The tree stage's closing report prints "has no clock arrival" for every
SRAM, because it looks the arrivals up before the timer has been updated.
The SRAM figures that count come from the ECO stage and the clock check.

ECO
---

The repair session, on the SPEF of an extraction of its own, reads the
routed block at -18.1 ps of setup at SS and +4.8 ps of hold at FF (two-corner
session). It moves five SRAM clock feeds and adds delay chains to three, as
on R4, and then repairs setup to +7.6 ps at SS and hold to +10.0 ps at FF with
88 new and 93 new or resized cells, which change 192 nets.

::

   SRAM clocks      SS  setup   -41.2 ps  hold    23.5 ps
   setup repaired   SS  setup     7.6 ps  hold    23.5 ps
   hold repaired    FF  setup   146.2 ps  hold    10.0 ps
   cells added 88, new or resized 93
   nets rerouted 192

The detailed router, given the routed wires and new guides for those nets,
stopped with DRT-1231 on pins of nets that the repair had not touched, first
``combine.restore_mean[64]/SE`` in its first iteration and, with that net's
wires removed, ``lane[1].unit.real_pair[13]/SI`` in its third (trials E3o to
E3q of record E3). The stage of commit 01cce9c starts the routing session
again with the wires of each named net removed. Its third attempt routed in
25 minutes at eight threads and left one marker, the M7 spacing between the
``core_clk`` pin and the reserved-track obstruction beside it that the route
stage leaves too. The stage took 5,014 s with its three attempts.

::

   routed again     SS  setup    -1.8 ps  hold    25.3 ps
   routed again     FF  setup   145.1 ps  hold     6.2 ps

Routing the changed nets cost 9.4 ps of setup at SS and 3.8 ps of hold at FF
against the repair's placement estimates, where R4's full reroute had cost
24.7 ps and 8.1 ps. These figures come from the stage's own session with SS
and FF loaded together, which sign-off does not use.

Sign-off and project checks
---------------------------

Run S6 is ``signoff run signoff/plumbago_eq.toml --only
slack,clocks,electrical -j 4`` on R5's fill database, beside ``make
signoff``'s own full run (S7). Its timing agrees with the ECO stage's to
0.1 ps. Two pending rows of R3 failed because nothing fails under them any
more, and they were removed.

::

   FAIL  slack        44 of 46 items passed, 607 s
     fail setup/func/SS: -0.001804 ns (at least 0), llr_if.read_slot_q[1]$_DFF_P_/QN
       to read_mapper.soft_1[3][5]$_DFF_P_/D; 2 of 22228 endpoints miss, by 0.001853 ns in all
     fail pending/hold/*/FF: nothing fails under the pending row
   FAIL  electrical   13 of 14 items passed, 606 s
     fail pending/slew/*/FF: nothing fails under the pending row
   PASS  clocks       16 of 16 items passed, 1550 s
   figures: period_ns=0.909 setup_slack_ns=-0.001804 hold_slack_ns=0.006

The project's clock and rules checks were run by hand on the same database
(``scripts/check_clock.py`` with the SS SPEF of the views, and
``scripts/check_rules.py``), ahead of the ``make signoff`` targets that run
them.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R5
   * - setup at SS, sign-off
     - -39.5 ps, 1 endpoint
     - -1.8 ps, 2 endpoints
   * - hold at FF, sign-off
     - -2.8 ps, 2 endpoints
     - met
   * - slew at FF, sign-off
     - 11 pins over 320 ps
     - met
   * - core_clk skew over the core flops
     - 69.7 ps
     - 66.8 ps
   * - core_clk mean insertion
     - 302.7 ps
     - 285.5 ps
   * - SRAM clock lead, 40 to 80 ps wanted
     - 52.7 to 107.3 ps, 3 over
     - 21.0 to 72.8 ps, 3 under
   * - trunk wire below M6
     - 3 pieces
     - 1 piece, 2.088 um at the port buffer

The three SRAM pins under 40 ps are the three to which the ECO stage added
delay buffers. It counted about 15 ps a buffer, and the routed chains delay
those pins by 51 to 68 ps. The remaining trunk piece is the port net's
access to the port buffer, 88 nm longer than what the rules report counts as
pin access.

``make signoff``'s own full sign-off run on R5 (S7, ``-j 8``) had passed
bench, coverage, gate-level simulation, equivalence, crossings, LVS, routing,
power, IR drop, clocks, constraints and the macro, grid and placement checks
when these records were written, with the same slack and electrical results
as S6. Static drop reads 12.6 mV (2.00%) on VDD and 8.15 mV (1.29%) on VSS
at the 432 feed points of each rail. Its DRC, mutant and RTL comparison
checks, its verdict and the project checks after it had not reported, so
the DRC rows of R3 stay in the pending list unconfirmed either way.

The DRC check then ran alone on the R5 layout (S8, ``signoff run
signoff/plumbago_eq.toml --only drc -j 4``, 1,548 s, on the 98 windows the
check draws). Of its seven items, three passed and the other four were the
four pending rows of R3 (M5.AUX.3, M7.AUX.3, M7.W.5 and M9.L.1), each
failed with "nothing fails under the pending row". The rest of the markers,
34,921 in 18 rules, lie in rules that stock blocks break too and are not
judged. The grid rework of record K2 has therefore removed the four rule
classes on the windows drawn, as probe D1 had shown on two windows, and
their rows leave the pending list.
