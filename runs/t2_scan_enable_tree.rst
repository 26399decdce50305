T3: a balanced scan_en tree on R7's placement
=============================================

In R7 and R8d ``scan_en`` reaches its 10,443 flop enables and 15 clock gate
enables through buffers that the repair steps of placement add for slew.
They split the net one group of loads at a time, and each new buffer drives
the next group, so the longest branch is a chain of 56 buffers. The latest
enable settles 2,478 ps after the launch at SS on R7's routed block, and the
tester has to hold ``scan_en`` 3 ns before each capture edge. The placement
stage reports its timing with the enable free, so R7's placement summary
(WNS -1,569 ps, TNS -4,313 ns) shows these paths alone and hides the
functional ones.

Fix
---

After the chains are stitched and the ports buffered, the placement stage
takes the repair buffers out of the enable net and builds a tree of its own
(``flow/scan_enable_tree.tcl``). The flop enables are cut by recursive
bisection, at the median across the longer side of each region, into 256
leaves of 40 or 41 enables. Buffers stand at the centroids of the regions at
bisection depths 0, 1, 2, 3, 5 and 8, so the upper levels fan out by two,
the next by four and the lowest by eight. A port buffer in the row beside the
pin drives the root. Every buffer is RVT, starts as a BUFx4f and is raised
one size at a time while its loads see more than 80 ps of slew at SS. The
tree's nets and buffers are then marked dont_touch, so that repair neither
takes them out while the enable is held at 0 nor strings new ones on. The
clock gates' enables hang from a buffer of their own at the root, which is
left free, because the clock tree stage moves the gates afterwards.

The first trial stopped in the first ``repair_design`` after the tree with
EST-0104 (inconsistent parasitics state), because the last sizing pass
swapped buffers after the last estimate. The script now estimates the
parasitics again once the tree is complete.

.. code-block:: text

   scan enable tree: 839 buffers removed, 10443 flop and 15 gate enables
   scan enable tree: level 0, depth 0, BUFx6f_ASAP7_75t_R 1
   scan enable tree: level 1, depth 1, BUFx4f_ASAP7_75t_R 2
   scan enable tree: level 2, depth 2, BUFx4f_ASAP7_75t_R 4
   scan enable tree: level 3, depth 3, BUFx4f_ASAP7_75t_R 5 BUFx6f_ASAP7_75t_R 2 BUFx12f_ASAP7_75t_R 1
   scan enable tree: level 4, depth 5, BUFx6f_ASAP7_75t_R 20 BUFx12f_ASAP7_75t_R 11 BUFx16f_ASAP7_75t_R 1
   scan enable tree: level 5, depth 8, BUFx12f_ASAP7_75t_R 247 BUFx16f_ASAP7_75t_R 9
   scan enable tree: 305 buffers, 10443 flop enables in leaves of 40

Results
-------

Trial T3 ran the placement script on a copy of R7's ``scan.odb`` (build R7,
run M1 at commit 4c4e79a), on three threads. The arrivals come from
``scripts/scan_en_arrival.tcl`` on each placed database, in the timing
session's placement mode (placement parasitics, ideal clocks), one corner a
session. They are estimates until a routed build confirms them. The
functional figures come from the same session with the functional
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - R7 ``place.odb``
     - T3 ``place.odb``
   * - buffers on ``scan_en``
     - 839
     - 305
   * - buffer levels, port to deepest enable
     - 56
     - 7
   * - latest flop enable at SS
     - 2,383 ps
     - 494 ps
   * - earliest flop enable at SS
     - 61 ps
     - 371 ps
   * - latest flop enable at FF
     - 1,291 ps
     - 272 ps
   * - earliest flop enable at FF
     - 38 ps
     - 202 ps
   * - clock gate enables at SS
     - 445 to 1,776 ps
     - 165 to 212 ps
   * - settled before a capture edge at SS
     - 2,551 ps
     - 660 ps
   * - placement summary, enable free (WNS, TNS)
     - -1,569 ps, -4,313 ns
     - -15.0 ps, -50.4 ps
   * - functional mode (WNS, TNS)
     - -15.5 ps, -54.4 ps
     - -15.0 ps, -50.4 ps
   * - design area
     - 23,911 um2
     - 23,750 um2

The tree came through the stage's three repairs unchanged (305 buffers and
7 levels on the placed database, as built). With the tree the placement
summary shows the functional paths again, and
its worst path runs from ``llr_if.read_slot_q[0]`` to ``read_mapper.soft_1``.
Functional timing is as R7's, 0.5 ps better at WNS.

On these estimates the enable settles 0.66 ns before a capture edge at SS,
with its setup time and the 100 ps uncertainty of scan shift. R7's enable
gained about 4% from placement to routing (2,383 to 2,478 ps). With the same
0.35 ns of margin as before, the tester would hold ``scan_en`` 1.0 ns before
each capture edge in place of 3 ns, once a routed build confirms it.

Not run
-------

The trial stopped at placement. The clock tree stage, routing, the ECO and
sign-off were not run on it, so neither the survival of the tree through the
later repairs of those stages nor hold repair of the shift paths was seen on
this database. The marks are on the enable's nets and buffers only, so hold
repair with the enable free can still reach the scan inputs, and no hold
path starts at ``scan_en`` in the flow (it carries a hold false path, as both
sign-off modes hold it constant). The placement quick variant for continuous integration
builds the same tree and was not run.
