ECO 1: variance reading
=======================

Release 1.1 adds the ``VARIANCE`` register to release 1.0.1, so that software
can see the normalized variance ``v`` and the filter set of each turbo pass
and calibrate ``THRESH0`` to ``THRESH6`` on a live link. The function is
defined in the specification (Configuration and crossings, Variance reading)
and the register in the interface manual. Release 1.0.1 (build R7) has been
placed in the modem top with its pins and bump pads, so the change is made as
an ECO on R7's routed database, and the block keeps its outline, pins, power
grid and every placed cell.

Logic change
------------

Three units change, and no port is added.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - new flops
   * - ``eq_sequencer``
     - holding register, captured when the write-side mapper delivers ``v``:
       ``v``, set, pass number and an 8-bit reading count
     - 26 (``core_clk``)
   * - ``eq_core_cfg``
     - status word extended by the four fields, a report sent when the count
       differs from the count last sent, the word copied only when a report
       starts
     - 34 (``core_clk``)
   * - ``eq_ahb_regs``
     - ``VARIANCE`` at 0x02C, loaded with the other status fields when a
       report is taken, and the address decode that lists it
     - 26 (``fabric_clk``)

The holding register is written only at a capture, and the status word only
when a report starts, while the request and the synchronized acknowledge are
both low. The new fields therefore cross as the existing status fields do, as
held data under the synchronized request, and no synchronizer is added.
Software still sees a new reading when two readings are equal, because the
count is part of the word.

Frozen design
-------------

Release 1.0.1 stays as it was built. Its RTL, testbench, flow scripts and
sign-off configuration are unchanged, and ``make`` still rebuilds R7's
database from them. The ECO's RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco1-src`` applies to a
copy in ``build/eco1/src``. The sign-off configuration of the ECO is
``signoff/plumbago_eq_eco1.toml`` (variant ``plumbago_eq-eco1``), which
includes the same locked limits.

ECO stage
---------

The stage starts from R7's final database (routed, filled and signed off) and
runs these steps:

1. Synthesize the patched RTL with the frozen synthesis script.
2. Find the registers whose next state changed. Every register of the three
   units is compared between the frozen and the patched netlist by bit-parallel
   simulation of its input cones on 4,096 values of the registers, ports and
   macro outputs that the cones read, each value fixed by the leaf's name. A
   register that differs on any value is changed. Every other one is given to
   ABC's ``cec`` as a pair of cones over the same leaves and is unchanged only
   when proved equal; an undecided cone stops the stage. Every register that
   the patched netlist adds is new.
3. Take the input cone of each changed and new register from the patched
   netlist, down to registers, ports and macro outputs, and reuse any net of
   the database whose logic has the same structure over the same registers.
4. Add the cones' cells and the new flops (as scan flops, like every other
   flop of the block), move each changed register's data input to its new
   cone, and remove the gates that then drive nothing.
5. Take out the filler and decap cells, place only the new cells with every
   start cell locked and the placement stage's pin-dense padding set, and
   after routing put back every start filler clear of the new cells under its
   own name, filling the remaining gaps with new ones.
6. Hook each new flop to the leaf clock net of the nearest flop of its own
   unit, with at most 3 new sinks on any leaf net, to the scan enable net of
   the nearest chain flop of its own clock domain, and into that chain ahead
   of that flop. The stage stops if any chain would hold flops of both
   domains.
7. Repair slew, setup and hold on the start's own parasitics, with the
   placement estimate for every new or changed net, route the changed nets
   (global route incrementally, then detailed route with the reserved-track
   blockages of the start in place), and write the GDS and the views. A start
   cell stays where it was, so one that the repair sizes up can run into its
   row neighbour, a tap cell or a pin-dense neighbour's padding. Such a cell
   goes back to a master of its start width (the flavour that the repair chose
   where the kit has it) and is held, and the timing repair runs again.

A closing round (``eco/eco1_close.sh``) then works on the routed and filled
result in a folder of its own. It extracts the layout in a session of its own,
repairs slew, setup and hold on those parasitics with every start cell locked
and no buffer removed, keeps the footprint rule above, routes the changed nets
and refills from the start's filler list. In that round ``SDFHx1`` is free in
every flavour, so that a flop at either end of a path can change its
threshold voltage in the same footprint. The flow otherwise keeps scan flops
out of repair, so that none is added.

The stage writes the names of every start cell that it removes or resizes
(swept gates, filler and decap cells under or beside new cells, and every
resized cell), each with its kind, and make stops when that list differs from
the committed ``eco/eco1_changed_cells.txt``. The ECO's sign-off
configuration names the swept gates of the committed list, and the new flops
as added sinks of the clock tree, under ``except`` of its ``[frozen]`` table,
through ``signoff/plumbago_eq_eco1_except.toml``, which ``eco/write_except.py``
writes from the list. The frozen check counts neither fillers nor resized
cells as changes and refuses a name that matches no change, so those two kinds
are not named. An unintended removal therefore fails the frozen check.

Frozen table
------------

.. list-table::
   :header-rows: 1

   * - kept
     - from R7's final database
   * - outline, pins, pin order
     - die and core, every pin shape, the order of the pins along each edge
   * - M8, M9 and their vias
     - the power grid and the bump pad landing
   * - placement
     - no start cell moved; removed and resized cells are listed
   * - clock tree
     - every tree cell and its place; the new flops are added sinks

Estimates and goals
-------------------

The estimate comes from a trial synthesis of the patched RTL and the
register comparison of step 2 against the frozen netlist. The 86 new flops
are as planned. Of the registers that existed, 41 change their next state:
the status request, its state and its data fields in ``eq_core_cfg`` (9), and
the read data, response, ready, bus state and write strobe of ``eq_ahb_regs``
(32), whose input cones hold the address decode and the read multiplexer. The
cones of those 127 registers need 1,316 cells from the patched netlist after
327 nets of the database are reused, and they read 506 nets of the database.

The two syntheses merge one pair of equal sequencer registers differently:
the frozen netlist keeps the short flag of the first record stage and the
patched one keeps ``pass_short``. Both take ``short_start`` at a pass start and
hold it otherwise, so they are equal from the first pass start on.
``eco/eco1_aliases.txt`` names the pair, the comparison reads one as the
other, and the sign-off's equivalence and RTL checks judge the result
sequentially. Without the alias, 41 sequencer registers that read the flag
would have been taken as changed.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal in the ECO's configuration
   * - cells added
     - 1,402 (1,316 cone cells and 86 flops), plus repair buffers and refill
     - at most 1,800
   * - nets whose pins change
     - about 2,900 (new nets, the 833 nets that the cones read or reuse, and
       the inputs of swept gates)
     - at most 3,600

The goals allow a quarter more than the estimate for buffers that the repair
adds on the new nets, since the read multiplexer and the status fields reach
across the north of the block. The ECO record gives the measured figures.

Metal-only alternative
----------------------

The block has no spare cells, so this ECO changes every layer. A metal-only
version would have needed, placed in R7 before routing, spare flops for the 86
new registers (or a spare register bank of that size near the sequencer and
the register file) and enough spare gates for the new cones, about the cone
size above, spread over the north centre. Without them the base layers change
under the new cells, and the top must take the new GDS whole.
