E4: what the ECO session reads for the nets that it changes
============================================================

Build R5's ECO stage left three misses behind it, each read after routing:
setup -1.8 ps at SS where the repair had read +7.6 ps, three SRAM clock pins
leading the register mean by 21.0, 28.2 and 30.0 ps after delay buffers that
the stage had counted at about 15 ps each, and 2.088 um of clock trunk below
M6 at the port buffer. The probes and trial below ran on R5's ``route.odb``
and ``route.spef`` (build folder of R5, commit 01cce9c), in the stage's own
timing session (``flow/timing_session.tcl`` and ``flow/rules.tcl``), one
session each.

Probe E4p: one SRAM delay stage
-------------------------------

The probe read R5's routed block at SS, added one delay stage ahead of
``llr_if.prior[1].macro[0]``'s clock pin (a copy of its pin buffer,
BUFx6f, on the macro's net, fed by the pin buffer over a new net), and read
the clock arrivals at the pin buffer, the stage and the macro pin with the
routed SPEF, then with placement estimates of every net, then with the SPEF
again.

.. list-table::
   :header-rows: 1

   * - reading
     - pin buffer in
     - pin buffer out
     - stage out
     - macro pin
   * - routed SPEF, before the stage
     - 141.2 ps
     -
     -
     - 195.3 ps
   * - routed SPEF, after
     - 141.2
     - 161.0
     - 194.2
     - 194.2
   * - placement estimates of every net
     - 164.1
     - 186.7
     - 210.3
     - 236.5
   * - routed SPEF read again
     - 141.2
     - 161.0
     - 194.2
     - 194.2

With the SPEF read, the macro pin's arrival equals the stage output's: the
macro's net, renamed by the stage and so absent from the SPEF, had no wire at
all, and ``report_parasitic_annotation`` counted 310 drivers without
parasitics and one partly without (not broken down further). The placement
estimate puts 26 ps on that 30 um wire. So on R5 every net that the ECO
had made or changed was timed as a bare pin load: the three BUFx2 delay
buffers, each placed at its pin buffer and driving the 30 um wire to its
macro in place of the BUFx6f, looked like about 15 ps and took 51 to 68 ps
once routed.

Change
------

``flow/merge_spef.py`` writes the routed SPEF without the nets that are new
or whose pins changed, and appends their networks from
``estimate_parasitics -placement -spef_file``, in the routed file's units.
The ECO session reads that file after the SRAM clock changes and after each
repair round. An SRAM pin that leads by more than 75 ps gets a copy of its
pin buffer on the macro's net, then BUFx2 stages ahead of the copy, one a
round, each measured in the merged reading, until it leads by 75 ps or less.

Trial E4a
---------

Trial E4a ran the stage's repair session (no detailed routing) with the merged
reading, one repair with 15 ps of setup margin and a second after the merged
reading. Figures are from its ``eco_summary.rpt``; the worst of each check.

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS
     - hold, FF
   * - routed, from the SPEF
     - -18.1 ps
     - +4.8 ps
   * - SRAM clock changes, merged reading
     - -41.7
     - -4.7
   * - setup and hold repaired, repair's own reading
     - +15.2
     - +10.0
   * - the same, merged reading
     - -1.3
     - +6.2
   * - second repair, merged reading
     - +0.4
     - +6.2

SRAM leads in the merged reading: ``llr_if.prior[1].macro[0]`` 88.7 ps
before, 75.3 ps with the copy stage, 58.3 ps with one BUFx2 more;
``sample_if.slot[1].high`` 81.2 to 68.2 ps and ``sample_if.slot[2].low``
80.3 to 67.1 ps with the copy stage alone. A stage reads 13 to 17 ps.

The repair's own reading lost 16.5 ps of setup and 3.8 ps of hold at FF once
its 220 changed nets were read with their estimates, which matches what
routing R5's repair did to it (+7.6 to -1.8 ps at SS, +10.0 to +6.2 ps at FF).
The reason inside the resizer was not traced. The stage therefore repairs in
rounds, each judged in the merged reading, with 15 ps more setup margin a
round, until setup and hold keep 5 ps there, for four rounds at most.

Clock port
----------

The ``core_clk`` pin is 0.4 um of M7 on the north edge, 0.2 um of it inside
the die, and the port buffer's input lies 1.99 um below it and 0.93 um to
the west. R5's router dropped from the pin to M5 and reached the input over
2.088 um of M3 to M5, more than the 2.0 um of pin access that the rules
report allows. The ECO stage extends the pin 1.0 um further into the block
along its own M7 track and routes the port net again. The floorplan keeps
the short pin, so that the stages before the ECO keep their inputs.

Not done: the trial's database was not routed; the build that runs the
stage (R6) gives the routed figures.
