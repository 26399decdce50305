M2: release 2.0 rebuilt from an empty build folder
==================================================

Run M2 ran ``make views`` in a clean clone of commit 7ec7c56 (flow files
equal to commit b61f965 and later) with an empty build folder, to show that
the committed files rebuild release 2.0, build R14.

By mistake, a first ``make -k signoff`` in the same folder was stopped while
its sub-make ``make views`` kept running, so two makes ran the stages side by
side through detailed routing, and the ECO stage of one failed on files that
the other wrote. The other was then stopped, the ECO's files removed, and
``make views`` run alone; it found synthesis to detailed routing unchanged
and ran the ECO (3,433 s), recovery (783 s), final (28 s), GDS (8 s) and
view (226 s) stages.

Each stage's output was compared with R14's by SHA-256: ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``scan.odb``, ``place.odb``, ``cts.odb``,
``grt.odb``, ``route.odb``, ``eco.odb``, ``recover.odb``, ``final.odb``,
``final.def``, ``final.v``, the LEF and the SS and FF Liberty are identical.
``final.gds`` differs; its content was not compared (a GDS file carries the
time that it was written). Sign-off and the project checks were not run on
M2, since its final database and netlist equal those of S24 and P20.
