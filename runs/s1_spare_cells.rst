Spare cells: first placements and ECO 1 as a test case
======================================================

The spare stage (specification, Floorplan, Spare cells) runs inside the place
stage after repair and legal placement. It was tried first on a copy of R7's
placed database (run SP1) and then run in this branch's own ``make place``
(run SP2), whose list is the committed ``flow/spares.csv``. Run SP3 is the
quick placement of continuous integration, which places the committed spares.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - spares
     - clusters
     - ties
     - utilization before
     - utilization after
   * - SP1
     - R7's ``place.odb`` (release 1.0.1, run M1 at commit 4c4e79a) with
       ``flow/spares.tcl`` sourced on it
     - 1,324
     - 42
     - 189
     - 52.0%
     - 52.4%
   * - SP2
     - ``make place`` of this branch (release 1.1 sources), placement at
       3 threads
     - 1,338
     - 41
     - 182
     - 52.3%
     - 52.7%
   * - SP3
     - ``make place-quick`` of this branch, the spares of ``flow/spares.csv``
     - 1,338
     - 41
     - 182
     -
     -

Utilization is that of ``scripts/check_util.py`` (cells without taps and
macros over the core). The spares and ties of SP2 take 178.0 um2, 0.39 points
of the 45,727.5 um2 core, so a routed block at R7's 52.6% would carry them at
about 53.0%. The legalizer moved no cell by more than 2.2 um when it placed the
spares in SP2. In SP3 every spare took the name, master, tie and domain of the
list and stands within 1.62 um of its listed place (median 0.27 um).

.. code-block:: text

   spares: north centre 105.5 95.6 to 157.3 171.4 um
   max displacement            2.2 u
   spares: 1338 spares written to build/plumbago_eq/place.spares.csv

Spares of SP2 by kind:

.. list-table::
   :header-rows: 1

   * - master
     - spares
     - master
     - spares
   * - AO21x1_ASAP7_75t_R
     - 131
     - OR3x1_ASAP7_75t_R
     - 41
   * - BUFx2_ASAP7_75t_L
     - 124
     - AO22x1_ASAP7_75t_R (2:1 multiplexer)
     - 41
   * - INVx1_ASAP7_75t_R
     - 120
     - AO221x1_ASAP7_75t_R
     - 38
   * - NAND2x1_ASAP7_75t_R
     - 99
     - AND3x1_ASAP7_75t_R
     - 30
   * - XNOR2x2_ASAP7_75t_R
     - 94
     - OAI22x1_ASAP7_75t_R
     - 30
   * - AND2x2_ASAP7_75t_R
     - 82
     - AOI21x1_ASAP7_75t_R
     - 22
   * - OA211x2_ASAP7_75t_R
     - 81
     - OAI21x1_ASAP7_75t_R
     - 6
   * - XOR2x2_ASAP7_75t_R
     - 80
     - SDFHx1_ASAP7_75t_R, ``core_clk``
     - 96
   * - NOR2x1_ASAP7_75t_R
     - 78
     - SDFHx1_ASAP7_75t_R, ``fabric_clk``
     - 32
   * - OA21x2_ASAP7_75t_R
     - 69
     - MAJx2_ASAP7_75t_R
     - 44

Spares of SP2 by cluster, each cell being the bin of that column and row. The
north centre is the six clusters of columns x4 and x5 in rows y5 to y7, which
hold 347 spares (26%), all 32 fabric flops and 27 of the core flops.

.. list-table::
   :header-rows: 1

   * - row
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
   * - y7
     -
     -
     - 40
     - 40
     - 22
     - 16
   * - y6
     - 32
     - 33
     - 69
     - 71
     - 34
     - 33
   * - y5
     - 32
     - 30
     - 63
     - 64
     - 30
     - 35
   * - y4
     - 34
     - 13
     -
     -
     - 13
     - 35
   * - y3
     - 32
     -
     -
     -
     - 13
     - 35
   * - y2
     - 32
     - 27
     - 26
     - 30
     - 31
     - 35
   * - y1
     - 29
     - 32
     - 33
     - 32
     - 34
     - 35
   * - y0
     - 14
     - 22
     - 32
     - 30
     - 19
     - 26

Columns x0, x1, x8 and x9 lie over the buffer macros and their channels, row
y7 west and east of the centre is nearly empty of cells, and the bins at the
bank channel hold under 800 cells, so none of these has a cluster.
``runs/s1_spares.png`` is SP2's placement, drawn by ``make spares-picture``
(``flow/picture_spares.py``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``scripts/check_floorplan.py``
     - SP1 (with SP1's list in place of the committed one)
     - PASS, 1,324 spares listed, 128 of them flops
   * - ``scripts/check_floorplan.py``, ``untie_spare.py``
     - SP1
     - FAIL, ``spare_x2y1_SDFHx1_0/CLK is not on a tie cell``
   * - ``make check-floorplan``
     - SP2
     - PASS, utilization 0.530 by its own count (taps included), 0 of 23,508
       pin-dense cells without padding, no spare on a macro or in a pin
       channel
   * - ``make check-floorplan-quick``
     - SP3
     - PASS
   * - ``make check-floorplan-spares-bad``
     - SP3
     - refused: ``1 spare inputs are not tied:
       ['spare_x2y0_SDFHx1_0/CLK is not on a tie cell']``
   * - ``make check-floorplan-bad``
     - kept facts
     - refused with its five planted faults, and with no spares, since the
       facts were taken before the spare stage
   * - spare part of ``scripts/check_scan.py``
     - SP1 (with SP1's list)
     - no fault, 10,571 scan flops of which 128 spares
   * - the same with ``chain_spare.tcl``
     - SP1
     - ``spare spare_x3y0_SDFHx1_0 is on a chain: its QN drives
       lane[2].unit.imag_rows[76]$_DFF_P_/SI``, and its SI is driven by the
       port buffer ``input13669``
   * - ``make check-scan``
     - SP2
     - PASS, 16 chains, 10,529 chained flops shift as recorded, 1,338 listed
       spares unchained, tied and open, 128 of them flops
   * - ``make check-scan-spares-bad``
     - SP2
     - refused: ``spare spare_x2y0_SDFHx1_0 is on a chain: its QN drives
       lane[1].unit.product_real[16]$_DFF_P_/SI``
   * - ``make check-scan-bad``
     - SP2
     - refused as before the spares: ``1 of 16 chains do not shift as
       recorded``
   * - ``signoff run --early``
     - SP1
     - PASS (lock, placement, constrained 19 of 19, exceptions, sdc)
   * - ``signoff run --early`` (``make early-quick`` with ``-j 2``)
     - SP3
     - PASS, the same five checks
   * - ``check_setup -no_clock`` of the flow
     - SP1
     - ``There are 128 unclocked register/latch pins``: the spare flops

The place stage runs its own ``check_setup`` before global placement, so the
spare flops, whose clocks are tied, never reach that gate. Sign-off's
``constrained`` check does not count them as unclocked registers.

ECO 1 as a test case
--------------------

ECO 1 added 1,402 cells to R7 (its list of new cells): 86 scan flops, 60 of
them in the core domain (``core_cfg`` and ``sequencer``) and 26 in the fabric
domain (``regs``), and 1,316 gates of the cones that it transplanted, which
landed between x 122 and 171 um and y 117 and 162 um (5th to 95th
percentile of the 1,316 that R8d's database finds by name). Of the 1,402 cells, 1,184 are RVT (the flops among
them), 31 LVT and 187 SLVT. The
table sets the cells that it needed against the spares of SP2's north centre,
kind for kind in function and drive, with any flavour taken.

.. list-table::
   :header-rows: 1

   * - kind
     - ECO 1 added
     - north centre spares
     - supplied
     - lacking
   * - NAND2x1
     - 170
     - 23
     - 23
     - 147
   * - OA211x2
     - 167
     - 17
     - 17
     - 150
   * - BUFx2
     - 123
     - 29
     - 29
     - 94
   * - AO21x1
     - 115
     - 31
     - 31
     - 84
   * - INVx1
     - 92
     - 27
     - 27
     - 65
   * - AND2x2
     - 92
     - 17
     - 17
     - 75
   * - OR3x1
     - 86
     - 11
     - 11
     - 75
   * - OAI22x1
     - 76
     - 7
     - 7
     - 69
   * - SDFHx1, ``core_clk``
     - 60
     - 27
     - 27
     - 33
   * - OA21x2
     - 47
     - 18
     - 18
     - 29
   * - AND3x1
     - 47
     - 7
     - 7
     - 40
   * - AOI21x1
     - 35
     - 6
     - 6
     - 29
   * - MAJx2
     - 33
     - 14
     - 14
     - 19
   * - SDFHx1, ``fabric_clk``
     - 26
     - 32
     - 26
     - 0
   * - XNOR2x2
     - 21
     - 27
     - 21
     - 0
   * - AO22x1
     - 16
     - 6
     - 6
     - 10
   * - OAI21x1
     - 15
     - 6
     - 6
     - 9
   * - NOR2x1
     - 12
     - 16
     - 12
     - 0
   * - AO221x1
     - 11
     - 10
     - 10
     - 1
   * - XOR2x2
     - 4
     - 16
     - 4
     - 0
   * - 20 kinds that have no spare (AO32x1 43, OR2x2 40, BUFx3 12, OA22x2 12,
       AO33x2 9, OR4x1 7, AND5x1 5, BUFx4f 5, AND4x1 4, OR5x1 3, and 10 kinds
       of one or two cells)
     - 154
     - 0
     - 0
     - 154
   * - all
     - 1,402
     - 347
     - 319
     - 1,083

The north centre supplies 319 of ECO 1's 1,402 cells, every fabric flop among
them, and a metal-only ECO 1 on release 2.0 would still lack 1,083 cells: 33
core flops, 896 gates of the spare kinds and 154 gates of kinds that no
cluster holds. Even the spares of the whole block, 1,338, are fewer than ECO 1
added, and taken kind for kind they would supply 951 of its cells. ECO 1
was built by transplanting whole cones, which a metal-only change would have
to map onto the spare kinds instead, and the 454 gates that it swept would
stay on the base layers, disconnected. The 140 resized cells and the 187
SLVT gates have no counterpart either, because a metal-only change can neither
resize a cell nor change its flavour. The spares therefore suit a change of
a few tens of cells, such as a register or a status field, and not one of ECO
1's size.

Not run
-------

The clock tree, routing and sign-off were not run on a database with spares,
so the tree builder's treatment of the tied flops and the routing of the tie
nets are unchecked. The scan check's shift simulation was not run on SP1, nor
the checks on SP3 other than those in the table.
SP2's placement ran at 3 threads where the Makefile gives 8, and a run at 8
threads may place differently, in which case ``make check-spares-list`` reports
the difference and ``make spares-list`` takes the new list.
