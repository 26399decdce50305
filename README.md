# Plumbago-EQ

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors, runs each block through one linear MMSE pass and two turbo passes
with the decoder's priors, and returns 6-bit extrinsic LLRs. The block,
`plumbago_eq`, is implemented flat on ASAP7 at 1.1 GHz with 14 SRAM macros,
eight complex multiplier lanes and an AHB-Lite register interface.

![routed layout, run R2](runs/routed.png)

**Status: not signed off.** The current design is routed with its fill and
hand-off views (run R2, commit d8b0868). The full sign-off on that GDS in
both modes ends in SIGNOFF OPEN (run S3): 23 of its 34 checks pass, among them
the bench, gate-level simulation, equivalence with the synthesized netlist,
LVS, routing, the power grid and power, 5 do not apply, and 6 are open. The
first run on the block (run S2) ended in SIGNOFF FAIL, because the pending
list still held rows of the older layout and did not yet name the V8 markers.
The open misses are setup by 24.3 ps on the prior inputs, hold by up to
4.7 ps, port skew, the slew of one clock pin and of one tie net, static IR drop, V8 spacing in the grid and the RTL comparison. Each
stands in `signoff/pending` with its figure and cause, as do the project's
own misses (clock skew, SRAM clock offset, utilization, two of the three
manufacturability rules). The RTL is frozen at commit 2aea968 (`runs/freeze.rst`).
The table gives the targets of the specification against the latest measured
figures, each with the run that made it (the run records are in `runs/`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | WNS 0 at 909 ps | -10.0 ps after placement; -15.0 ps after the clock tree; -24.3 ps routed and extracted | P7; C5; S2 |
| fabric clock at SS | WNS 0 at 3,333 ps | met: no `fabric_clk` path is among the misses | S2 |
| hold at SS and FF | 0 | -2.7 ps at SS (scan input), -4.7 ps at FF (SRAM `ce_in`) | S2 |
| throughput | 25 M vectors/s | 36.5 M vectors/s (30.10 cycles a vector) | S2 bench `workload` |
| pipeline fill | 40 cycles | 40 cycles | S2 bench `workload` |
| SLVT share | 28% of cells | 10.8% | `scripts/check_vt.py` on R2 |
| clock skew | 80 ps | 130.5 ps over the core flops | `scripts/check_clock.py` on R2 with SPEF |
| clock insertion | 350 ps | 316.1 ps mean | `scripts/check_clock.py` on R2 with SPEF |
| port register skew | 45.5 ps | 93.3 ps | S2 |
| idle power | 15% of load | 13.1% (4.59 against 35.15 mW of cell power, SRAMs excluded) | `scripts/check_idle_power.py` on R2 with SPEF |
| power at SS | | 133.9 mW on `workload` | S2 |
| utilization | 53% | 49.8% | `scripts/check_util.py` on R2 |
| static IR drop | 3% per rail | 9.98% VDD, 11.1% VSS | S2 |
| DRC and LVS | no marker beyond a stock block's | LVS clean, 5,750 V8 spacing markers | S2 |
| manufacturability rules | trunk on M6/M7, pin-dense cells padded, reserved tracks free | padding holds, no signal wire on a reserved track; 5 trunk shapes below M6 and one M7 track short of a quarter | `scripts/check_rules.py` on R2 |
| size | about 50,000 cells | 90,366 cells, 81,156 of them logic | synthesis of a803ff1 |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, together with Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model tests, the four-state reset check, the bad inputs of the Vt, utilization and clock checks, a quick global placement, the early sign-off on it and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and timing-driven placement under `build/plumbago_eq/` |
| `make views` | clock tree, global routing (`grt`), detailed routing (`route`), fill (`final`), GDS and the hand-off views (Liberty and SPEF per corner, LEF, netlist, constraints) |
| `make signoff` | every stage to the views, then the full sign-off run and every project check (about three hours, outside CI) |
| `make checks`, `make checks-bad` | the project's own checks (four-state reset, scan shift, Vt mix, utilization, idle power, clock tree) and the kept bad input of each |
| `make check-rules`, `make check-clock-final` | the manufacturability rules report and the clock tree report on the routed block |
| `python3 -m unittest discover -s model -p 'test_*.py'` | reference model tests |

Each stage keeps a checkpoint and a stamp of the content of its inputs, and
reruns only when that content changes. `build/` is a scratch folder and may be
a link.

## Documents

- `doc/specification.rst`: function, arithmetic, block flow, memories, clocks
  and resets, floorplan, clock structure, power grid and budgets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review findings and the test or run for each
- `runs/`: the run table and a record of each run that decided something
