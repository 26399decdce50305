R8: ECO 1 on R7's final database
================================

R8 is the variance-reading ECO (release 1.1) run by ``eco/eco1.sh`` on R7's
final database, rebuilt from an empty build folder in this round with the
flow of commit 08c3137 (R7's own timing ECO again read setup +11.4 ps at SS
and hold +6.2 ps at FF, and sign-off run S13 on it ended in SIGNOFF PASS with
28 checks, its figures equal to ``runs/signoff.csv``). The register comparison
and the cones are those of the trials (record T1): 86 new flops, 41 changed
registers and 1,316 cone cells, with 454 start gates swept.

R8a
---

.. code-block:: text

   placed           SS  setup  -277.2 ps  hold    22.0 ps
   placed           FF  setup   139.6 ps  hold    -3.4 ps
   repair round 2   SS  setup     6.5 ps  hold    29.3 ps
   repair round 2   FF  setup   139.6 ps  hold     6.2 ps
   cells added 1507, start cells resized 131
   nets rerouted 2702

Guides were drawn for 16 nets that the incremental global route left without
any. Detailed routing ended in its first attempt, in 31 minutes, with 0
violations and no antenna violation. The refill then kept 140,229 of the start
fillers under their own names and placed 2,738 new ones, and the placement
check refused the result:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (5).
    _102232_ (OA21x2_ASAP7_75t_SL) overlaps _102197_ (AND2x4_ASAP7_75t_SL)
    place12526 (BUFx12f_ASAP7_75t_SL) overlaps place10917 (BUFx2_ASAP7_75t_L)
   [WARNING DPL-0011] Padding check failed (6).

The setup repair had resized 131 start cells on the paths into the new set
comparison of ``sequencer.hold_set``, and a locked start cell that is sized up
stays where it was and runs into its neighbour. A first refill had also put
start fillers back beside pin-dense new cells, inside their padding; the
refill now keeps one site clear on each side of every new cell.

R8b
---

R8b ran the repair again from R8a's edited database with
``-match_cell_footprint`` on ``repair_design`` and ``repair_timing``, to hold
each start cell to its own outline. The kit's Liberty files give no
``cell_footprint`` to their cells, so the option restricted nothing: R8b
repeated R8a's figures exactly (131 start cells resized, ``_102197_`` again
from AND2x2 to AND2x4, ``place12526`` from BUFx6f to BUFx12f) and was stopped
in detailed routing. The option has been taken out again.

The next build must keep start cells at their widths. A start cell that the
repair sizes up has to go back to a master of its start width (another Vt of
the same drive is allowed), with a further repair round that may only add
buffers on the new nets. Until then ``eco/eco1_changed_cells.txt`` and the
``except`` list of ``signoff/plumbago_eq_eco1_except.toml`` (which still
names a placeholder) are not written, and the fill, the views, the sign-off
run of ``plumbago_eq-eco1`` and the project checks on the ECO's database have
not been run.

Metal-only alternative
----------------------

R7 has no spare cells, so R8 changes every layer under the 1,507 added cells
and the fillers around them. A metal-only version would have needed 86 spare
scan flops and about 1,300 spare gates of the kinds that the cones use
(mostly NAND2, OA211, AO21, AND2, INV and buffers) placed in R7 before routing,
in the north centre near the sequencer, ``eq_core_cfg`` and the register file.
