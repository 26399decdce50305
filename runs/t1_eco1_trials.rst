T1 and T2: trials of the ECO 1 stage
====================================

The stage of ECO 1 (the variance reading) was tried on R7's own intermediate
databases while R7 was rebuilt, before its final database existed. Neither
trial is a release build, and their figures are not those of R8.

Register comparison
-------------------

The first version of ``eco/eco1_plan.py`` compared the cones of the three
changed units by structure alone. Flat synthesis maps the whole netlist in one
ABC run, so a small RTL change moves the structure everywhere: 7,322 registers
and 57,448 cells came out as changed. Comparing values on 4,096 random leaf
assignments instead found no changed register at all, because the read data
of ``eq_ahb_regs`` differs only when the data word is 0x00B in a read (about 1
in 16,384 values). A proof of each remaining cone in one z3 script had not
finished after 30 minutes. ABC's ``cec`` on each pair of cones, written as
BLIF over the union of their leaves, decided all 2,540 register inputs in
about 10 seconds:

.. code-block:: text

   eco1_plan: 2540 register inputs given to ABC, 2499 proved unchanged
   eco1_plan: 86 registers added, 41 changed (core_cfg 9, regs 32)
   eco1_plan: 1316 cells in the new cones, 327 nets reused, 506 leaves

Before the alias of ``eco/eco1_aliases.txt`` the same run gave 82 changed
registers and 1,519 cells: the frozen synthesis kept the short flag of the
first record stage and the patched one kept ``pass_short``, so every sequencer
register that reads the flag compared as changed.

T1: global route on R7's grt.odb
--------------------------------

With every start cell marked dont-touch, ``repair_design`` stopped with
RSZ-3006 (a load pin is dont-touch), so the repair now runs without that mark
and lists any start cell that it resizes. The incremental global route gave
no guides to 27 of the 43 nets into the changed registers' data pins, and a
further incremental round with every pin of those nets touched gave none
either. The stage now draws guides for such nets itself (M1 and M2 at each
pin's gcell, an L on M2 and M3 from the driver), and no net is left without a
route.

T2: the whole stage on R7's route.odb
-------------------------------------

Started from R7's routed database before its timing ECO, with its own SPEF:

.. code-block:: text

   placed           SS  setup  -276.8 ps  hold    21.9 ps
   placed           FF  setup   137.3 ps  hold    -3.4 ps
   repair round 2   SS  setup    10.4 ps  hold    28.2 ps
   cells added 1555, start cells resized 143
   nets rerouted 2811
   eco1: attempt 1 stopped on combine.restore_mean\[64\]$_DFF_P_/SE
   eco1: attempt 2 stopped on lane\[1\].unit.real_pair\[13\]$_DFF_P_/SI

The worst path after placement ends at ``sequencer.hold_set``: the copy of
the set comparison that the patched netlist gives the holding register is
placed beside its registers but still unsized, and two repair rounds close it.
Most of the resized cells repair R7's own misses, which its timing ECO closes
later in the flow. Both router stops were on pins of nets that the stage did
not touch, beside new hold buffers, as in R7's own ECO. The trial was stopped
in its third attempt to free the cores for R8, so its fill and views were not
run.
