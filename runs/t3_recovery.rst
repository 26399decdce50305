T4: leakage recovery on R7's routed block
=========================================

The recovery stage (``make recover``) sits between the timing ECO and fill.
It reads the ECO's database and the ECO's own extraction in the flow's
timing session, with SS and FF loaded, and lowers the Vt of cells whose worst
path keeps slack at SS, one flavour at a time (SLVT to LVT, LVT to RVT). A
swap in ASAP7 keeps the footprint and every pin, so the routed wires and the
SPEF stay valid and no routing follows. Registers, clock gates, clock tree
cells, macros and dont_touch cells are left as they are. Each corner is then
timed alone, as sign-off times it, and the stage fails when setup at SS is
under 10 ps or hold at either corner under 5 ps.

Floors
------

A path may give up slack down to the margins that release 1.1 signed off
with (+12.6 ps setup, +6.7 ps hold), and never below its own starting slack
where that was less. R7 started at +11.4 ps setup (SS) and +6.2 ps hold (FF),
both under those margins, so the floors were R7's own worst slacks. The
stage therefore gives away no worst slack at all on R7.

Passes
------

Each pass lowers every candidate with more than its threshold of slack, then
undoes the swaps on every path that ends below a floor and checks again, for
up to ten rounds. A pass that still misses a floor is undone whole. The first
version passed the floor to the path search in seconds where the timer
expects picoseconds, so it undid nothing, and it was stopped at +9.7 ps after
the 150 ps pass. The second version allowed six rounds and ended at +4.9 ps
after the 40 ps pass and -26.6 ps after a 25 ps pass, with thousands of swaps
undone. Six rounds were too few, and a path can also fall below the floor
with no swapped cell on it, because a swap changes the load on its driver and
so the paths beside it. The stage
now checks the worst slacks after the rounds, undoes a pass whole when they
miss, and stops at 40 ps. In the run below no pass had to be undone whole.

.. code-block:: text

   routed       setup SS   11.4 ps  hold SS   25.3 ps  hold FF    6.2 ps  leakage SS   0.812 mW  SL 9890  L 7639  R 77041
   floors: setup 11.4 ps at SS, hold 6.2 ps
   candidates 16835
   pass 300 ps: 2199 swapped, 0 undone
   pass 150 ps: 2527 swapped, 4 undone
   pass 100 ps: 2589 swapped, 15 undone
   pass  60 ps: 4679 swapped, 757 undone
   pass  40 ps: 2416 swapped, 2335 undone
   pass 40      setup SS   11.4 ps  hold SS   38.9 ps  hold FF    6.2 ps  leakage SS   0.507 mW  SL 4534  L 3705  R 86331
   swapped from SLVT 5356, from LVT 9290
   SS alone     setup   11.4 ps  hold   39.6 ps
   FF alone     setup  145.7 ps  hold    6.2 ps

Results
-------

Trial T4 ran the stage on a copy of R7's ``eco.odb`` with R7's ``eco.spef``
(build R7, run M1 at commit 4c4e79a), on one thread. Leakage is the standard
cells' leakage from ``report_power`` at SS without activity, SRAM macros
excluded (they add 1.81 mW that the swaps cannot change).

.. list-table::
   :header-rows: 1

   * - figure
     - R7 ``eco.odb``
     - T4 ``recover.odb``
   * - cell leakage at SS
     - 0.812 mW
     - 0.507 mW (-37.6%)
   * - SLVT, LVT, RVT cells
     - 9,890, 7,639, 77,041
     - 4,534, 3,705, 86,331
   * - SLVT share of the cells (``scripts/check_vt.py``, taps excluded)
     - 10.9%
     - 5.0%
   * - setup at SS
     - +11.4 ps
     - +11.4 ps
   * - hold at SS
     - +25.3 ps
     - +39.6 ps
   * - setup at FF
     - +139.5 ps
     - +145.7 ps
   * - hold at FF
     - +6.2 ps
     - +6.2 ps

R7's slacks are those of the ECO's last report (both corners in one
session), which equal sign-off S11 (+11.4 ps, +6.2 ps). T4's are from the
stage's own check, each corner alone. ``scripts/check_vt.py`` on T4's
database counts 90,659 cells and passes.

Not run
-------

No cell was sized down. A smaller drive changes the cell's width and pins,
so it needs the ECO's incremental routing, and the ECO stage takes the cells
and nets to reroute from its own input database. Down-sizing must therefore
run inside the ECO's repair, or the ECO must be told which cells the
recovery resized. Neither was tried. ``repair_timing -recover_power`` was not
tried either. Sign-off did not run on ``recover.odb``, and fill, the views
and the power check were not rebuilt from it.
