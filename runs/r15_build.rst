R15: release 2.0, command result through a core reset and fabric_clk's trunk
============================================================================

Build R15 runs the release 2.0 flow from an empty build folder with two
mends. In ``eq_core_cfg`` the command result (``cmd_error``) is set when the
core takes a command, kept until it takes the next and cleared only by a
reset of both domains. It had been cleared with the acknowledge at a core
reset, so that a core reset in the two fabric cycles of the acknowledge's
synchronizer turned a refused ``COEF_COMMIT`` or ``SWAP`` into OKAY. And
``fabric_clk``'s trunk now gets a port buffer and the trunk's layers, as
``core_clk``'s has, and the rules report traces the trunk of both clocks.

Bench case
----------

The ``coreReset`` run gained a sweep: a pass 0 held by a low ``ext_ready``
keeps a swap pending, and a ``COEF_COMMIT`` of word 5 (which block 3 reads
in every pass) meets ``core_rst_n``, held for 9 core cycles, at 160 delays
from 0 to 39.75 ns after its address phase, 250 ps apart; a second ``SWAP``
meets it at every fourth delay. Every answer must be ERROR, and block 3 then
runs on both banks against the model. With the earlier ``eq_core_cfg.sv``
(commit 1467fa8) the run fails:

.. code-block:: text

   BENCH FAIL at 41706.7 ns: COEF_COMMIT of word 5 refused for a pending swap ended with OKAY after 5 wait states, core reset 9.75 ns after its address phase
   BENCH FAIL at 42460.2 ns: second SWAP refused for a pending swap ended with OKAY after 5 wait states, core reset 10.00 ns after its address phase
   BENCH FAIL at 42786.9 ns: STATUS 00000150 after a swap in a held pass, expected bank 0 active, swap pending, epoch 1
   BENCH FAIL at 99989.8 ns: COEF_COMMIT of word 5 ended with OKAY at 18 reset delays, the first at 9.75 ns
   BENCH FAIL at 99989.8 ns: second SWAP ended with OKAY at 5 reset delays, the first at 10.00 ns

With the mend the run and all 12 runs pass. The case adds about 2 s to the
run (0.7 s before); the 12 runs took 43 s in sign-off's bench check on a
loaded machine, which the check gives as a note. ``signoff run --only
lock,design,bench,coverage,mutants`` at commit fe1aff0 passed, with the
survivors 0, 6, 18, 94 and 97 of earlier runs and no new one. The case
sees only three phases of ``core_clk`` against the fabric edge, because 11
core cycles equal 3 fabric cycles at the rated periods, and it checks word 5
alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - result
   * - synthesis
     - fe1aff0 (RTL)
     - 313 s; 21,912 um2 with the SRAMs (R12: 21,839)
   * - floorplan, power grid, scan
     - fe1aff0
     - 17 s, 469 s and 14 s
   * - placement
     - fe1aff0
     - 1,046 s; scan enable tree of 305 buffers over 10,495 flop enables;
       WNS -37.2 ps, TNS -0.465 ns (placement estimate); a new spare list,
       1,216 spares in 37 clusters, committed as ``flow/spares.csv``
   * - clock tree
     - b5ab104
     - 589 s; six trunk nets (``core_clk``, ``core_clk_port``,
       ``clknet_0_core_clk_port`` and the same three of ``fabric_clk``);
       setup +4.8 ps, hold +9.7 ps
   * - global route
     - b5ab104
     - 467 s; no overflow (M2 31.5%, M3 27.9%); setup -2.9 ps, TNS -0.007
       ns, hold +10.0 ps
   * - detailed route
     - b5ab104
     - 3,431 s (beside CI and the function checks); 0 violations
   * - ECO
     - b5ab104
     - 2,850 s; SRAM delay stages in three rounds, one repair round, 119
       cells added, 229 nets rerouted; setup +15.8 ps at SS, hold +18.3 ps
       at SS and +10.0 ps at FF
   * - recovery
     - b5ab104
     - 988 s; all 427 SLVT BUFx16f and BUFx12f of the clock network to LVT
       (none given back), five SRAM chain cells one flavour slower, 3,961
       cells from SLVT and 7,544 from LVT; leakage at SS 0.932 to 0.532 mW
       (R14: 0.663); SS alone setup +12.6 ps, FF alone hold +7.8 ps
   * - final, GDS, views
     - fd6b99a
     - 2,380 s, 11 s and 334 s; the fabric trunk route (below) is most of
       the final stage

Fabric trunk
------------

The rules report on R15's ``route.odb`` found six pieces of ``fabric_clk``
trunk below M6, four of them passes on M4 and M5 under the VSS via stack
columns at x 110.5, 116.6 and 122.8 um:

.. code-block:: text

   trunk wire below M6: fabric_clk_port: 3 wire(s) on M4/M5 of 0.504 um and 4 via(s) (VIA45 VIA56) within x 116.629..117.011 um, y 176.677..176.811 um, away from every pin, beyond 2.0 um
   trunk wire below M6: clknet_0_fabric_clk_port: 3 wire(s) on M4/M5 of 0.520 um and 4 via(s) (VIA45 VIA56) within x 110.485..110.867 um, y 134.773..134.915 um, away from every pin, beyond 2.0 um
   Result: FAIL, 6 piece(s) of trunk wire below M6

The M2 to M9 stacks put a pad on M6 at every rail under each M9 stripe, and
at the trunk rule's 72 nm spacing an M6 wire clears those pads on few
tracks. ``core_clk``'s trunk crosses the columns over the central SRAMs,
where there are no rails. The final stage therefore starts with
``flow/trunk_route.tcl``, which takes the rule off ``fabric_clk``'s three
trunk nets and routes them again along their M6 and M7 guides. Tried on
``route.odb``, that left one M5 jog and no M4 pass. The jog step first put
that jog on an M7 track under a VDD stack pad, which the router's checker
refused (one metal spacing marker); it now skips any M7 track within the
rule's reach of an obstruction, a supply via or another net's M7 wire, and
took the track at x 104.848 um, which checked clean. In R15's final stage the
route took 38 minutes and left the same single jog:

.. code-block:: text

   trunk jogs moved from M5 to M7: 1
   fabric_clk_port: M5 jog at x 104.700 um, y 176.784 to 176.976 um moved to M7 at x 104.848 um

Sign-off S25 and project checks P21
-----------------------------------

At commit 6ff567b, ``make signoff-run`` (37 min 13 s) and ``make -k
project-checks`` (66 min 44 s) ran side by side after ``make views``. S25 ends in SIGNOFF
OPEN with 28 checks passed and only the goal ``cell_power_mw`` open:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN plumbago_eq (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_vector=30.1 bench_fill_cycles=40 ... synth_cells=81936 ... cell_area_um2=12044
   wire_length_um=5.5823e+05 power_mw=128.96 period_ns=0.909 setup_slack_ns=0.012639 hold_slack_ns=0.007846
   ... throughput_mvps=36.545 cell_power_mw=26.379

(the figures line shortened where it shows ``...``).

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (S25, P21)
     - R14 (S24, P20)
   * - cell power over ``workload`` at SS
     - 26.379 mW
     - 26.802 mW
   * - clock, register, combinational power (sign-off)
     - 4.917, 8.247, 13.215 mW
     - 4.900, 8.205, 13.697 mW
   * - idle window against the load window
     - 3.333 against 29.763 mW, 11.2%
     - 3.524 against 30.200 mW, 11.7%
   * - setup at SS, hold at FF (sign-off)
     - +12.6 ps, +7.8 ps
     - +12.8 ps, +6.8 ps
   * - ``core_clk`` skew, mean insertion
     - 57.3 ps, 316.6 ps
     - 46.8 ps, 289.4 ps
   * - ``fabric_clk`` skew, mean insertion
     - 38.4 ps, 200.5 ps
     - 39.5 ps, 209.8 ps
   * - SRAM clock leads
     - 67.4 to 77.4 ps
     - 49.6 to 76.2 ps
   * - port register skew (sign-off)
     - 29.7 ps
     - 20.4 ps
   * - SLVT share
     - 5.5%, 4,750 of 86,018
     - 7.4%, 6,545 of 88,633
   * - utilization
     - 51.6%
     - 52.0%
   * - synthesized cells
     - 81,936
     - 81,223

The rules report (``build/plumbago_eq/views/plumbago_eq_rules.txt``) traces
both trunks and passes all four rules; ``check-rules-fabric-bad`` (an M5
wire on ``fabric_clk``'s root net) and ``check-rules-bad`` are refused. The
scan check passes 16 chains of 10,495 flops and the 1,216 spares, and the
reset, Vt, utilization and clock checks pass, as do the gating proof, the
views (Liberty within 2 ps at every corner, reserved tracks open in the LEF,
outline and all pins equal to release 1.1's), the gate activity check and
the mutant proofs, and every bad input is refused. The one miss of P21 is
the idle ratio, 11.2% against the release target of 10%, as in R14.

``scripts/scan_en_arrival.tcl`` on R15's final database with its SS and FF
SPEF, one corner a session: 308 buffers in seven levels; latest flop enable
449.9 ps at SS and 257.5 ps at FF, earliest 322.6 and 172.4 ps, latest clock
gate enable 330.7 and 215.2 ps; settled 452.1 ps (SS) and 281.3 ps (FF)
ahead of a capture edge for setup, unchanged 33.1 ps (SS) and 67.1 ps (FF)
after an edge for hold.

Not run or not checked
----------------------

The core clock's mean insertion rose from 289.4 to 316.6 ps on the new
placement, inside the 350 ps limit; its cause was not analysed. No power
breakdown was run on R15. The commit message of b936869 gives the spare
list as 1,236 entries; the list holds 1,216 spares (1,088 gates and 128
flops) and a comment and header line.
