R13: release 2.0, clock trunk jog moved to M7
=============================================

Build R13 is build R12 with a new final stage. R12's rules report (run P18)
found one piece of clock trunk below M6: a 0.320 um M5 wire with two VIA56
on ``clknet_0_core_clk_port``, at x 126.58 to 126.60 um and y 54.84 to 55.21
um, which detailed routing had made to step the trunk from the M6 track at
y 54.864 um to the one at y 55.184 um, past a VSS via stack at x 126.04 um.

Final stage
-----------

``flow/trunk.py`` traces the trunk as the rules report does (the
``core_clk`` port net, the root net, and the nets driven by the root net's
loads), finds each M5 wire whose two ends meet only a VIA56 and an M6 wire,
and moves it to M7 on the nearest M7 track that keeps both M6 ends: two VIA67
and an M7 wire with the trunk rule. Every other wire, via and patch of the
net is written back as it was. ``flow/trunk_check.tcl`` then runs the
router's checker (``drt::check_drc``) on a box 2 um around each moved jog and
stops the stage on any marker. ``flow/final.tcl`` reads the result. The SRAM
feed wires carry the trunk rule as well but are not trunk, and stay as
routed.

On R12's recovered database (``make views`` at commit 73a24a6; the stages
before it were unchanged):

.. code-block:: text

   trunk nets: core_clk core_clk_port clknet_0_core_clk_port
   trunk jogs moved from M5 to M7: 1
   clknet_0_core_clk_port: M5 jog at x 126.588 um, y 54.864 to 55.184 um moved to M7 at x 126.608 um
   trunk check: clknet_0_core_clk_port, box 124588 52864 128608 57184: 0 marker(s)

The check's bad input (``make check-trunk-bad``) puts every jog on the M7
track at x 126.032 um, through the VSS via stack; the checker finds a short
with VSS on M7 and a V6 cut spacing marker, and the target passes only
because the stage stops.

Sign-off S23 and project checks P19
-----------------------------------

At commit 73a24a6, ``make signoff-run`` (23 min 52 s; 1,414 s to its last
check) and ``make -k project-checks`` (29 min 30 s) ran side by side after
``make views``. S23 ends in SIGNOFF OPEN with the same 28
checks passed and only the goal ``cell_power_mw`` open, at 27.399 mW as in
S22. Setup reads +12.7 ps at SS and hold +9.9 ps at FF (S22: +9.1 ps). The
only change to the routed block is the root net's M7 piece and the fill
placed after it; the path that moved hold was not read.

P19 passes every check and refuses every bad input, the new
``check-trunk-bad`` among them, except the idle ratio, which reads 12.5%
(3.855 against 30.782 mW) against the release target of 10%. The rules
report passes all four rules:

.. code-block:: text

   PASS       clock trunk layers
   PASS       padding
   PASS       reserved tracks free
   PASS       reserved track share
   check_rules: PASS
