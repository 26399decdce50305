Trial synthesis and the choice of LANES
=======================================

The RTL at the first integration was synthesized flat at each supported
``LANES`` value with the flow's synthesis stage (Yosys, ASAP7 RVT, LVT and
SLVT libraries at SS, ABC's delay script at 909 ps, no adder map). Logic cells
exclude buffers and ties, as the size check of sign-off counts them.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - buffers and ties
     - logic cells
     - cell area (um2)
     - area with macros (um2)
   * - 7
     - 116,138
     - 8,482
     - 107,642
     - 14,210
     - 25,499
   * - 8
     - 117,517
     - 8,229
     - 109,274
     - 14,413
     - 25,703
   * - 10
     - 133,048
     - 9,371
     - 123,663
     - 16,311
     - 27,600

Every value lands at about twice the planned 50,000 cells, because the units
around the lanes came out much larger than their estimates while a lane came
out smaller. A separate synthesis of each unit with ABC's default script and
RVT cells only gave the split below, which is a guide to proportions and not
a count of the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``eq_lane`` (each of 8)
     - 2,695
     - 3,600
   * - ``eq_combine``
     - 10,842
     - 6,000
   * - ``eq_soft_mapper`` (each of 2)
     - 16,893
     - 2,750
   * - ``eq_demapper``
     - 6,688
     - 3,500
   * - ``eq_llr_if`` with its mapper
     - 24,569
     - 2,500 plus a mapper
   * - ``eq_ahb_regs``
     - 2,981
     - 2,500
   * - ``eq_sample_if``
     - 1,788
     - 500
   * - ``eq_sequencer``
     - 1,574
     - 2,000

A lane costs only about 1,400 cells in the flat netlist, so the choice of
``LANES`` moves the total by 1.5% at most between 7 and 8, and no supported
value comes near 50,000. ``LANES`` stays at 8. Seven lanes would save 1,632
cells but lengthen a vector to 12 cycles, and the prologue and filter steps of
the fill by about four cycles, to about 41 against the limit of 40 from the 37
measured at 8 lanes. That figure is derived from the schedule and was not
simulated. Ten lanes cost 14,400 more cells for 8 cycles a vector, a throughput
that no requirement asks for. The planned size in the specification is
corrected to the measured count, and the soft mappers, which hold most of the
excess, are the first place to look for area.

After the area and timing work of commits aea9698 to 0701206 (Booth lanes,
half-rate soft mappers, shared adder groups, a third lane stage and Booth
products elsewhere), synthesis at 8 lanes gives 85,621 cells, of which 77,523
are logic cells, and 11,031 um2 of standard cells. That is the size that the
floorplan is now derived from.
