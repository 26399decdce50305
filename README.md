# Plumbago-EQ

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors, runs each block through one linear MMSE pass and two turbo passes
with the decoder's priors, and returns 6-bit extrinsic LLRs. The block,
`plumbago_eq`, is implemented flat on ASAP7 at 1.1 GHz with 14 SRAM macros,
eight complex multiplier lanes and an AHB-Lite register interface.

![placed layout, run P5](runs/placed.png)

**Status: not signed off.** The RTL passes its testbench (15 of 15 items,
98% of lines and 96% of branches covered, 26 of 30 and 17 of 20 mutants
caught) and the current design is placed with its clock tree (setup -13.2 ps at SS, run C3). An older
netlist of the same design went through routing, fill, the hand-off views and
one full sign-off run (run S1), which ended in SIGNOFF FAIL. Every open item
stands in `signoff/pending` with its figure and cause. The RTL is not frozen.
The table gives the targets of the specification against the latest measured
figures, each with the run that made it (the run records are in `runs/`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | WNS 0 at 909 ps | -77.9 ps after placement, -13.2 ps after the clock tree; -304.9 ps routed | P5, C3; R1 (older netlist) |
| fabric clock at SS | WNS 0 at 3,333 ps | met, +1,257 ps after placement | P2 |
| hold at SS and FF | 0 | +21.2 ps at SS after the clock tree; -29.8 ps routed (scan inputs) | C3; S1 on R1 |
| throughput | 25 M vectors/s | 36.5 M vectors/s (30.10 cycles a vector) | bench `workload`, commit 24480a1 |
| pipeline fill | 40 cycles | 40 cycles | bench `workload`, commit 24480a1 |
| SLVT share | 28% of cells | 5.7% | `make check-vt`, placement of 18:10 |
| clock skew | 80 ps | 71.6 ps over the core flops | C3 (read by hand) |
| clock insertion | 350 ps | 363.4 ps mean | C3 (read by hand) |
| idle power | 15% of load | 11.9% (3.70 against 31.20 mW, SRAMs excluded) | `make check-idle-power`, tree of 18:27 |
| utilization | 53% | 52.1% | S1 on R1 |
| static IR drop | 3% per rail | not measured | S1 (feed points miss R1's outline) |
| DRC and LVS | no marker beyond a stock block's | LVS clean, 6,330 V6 spacing markers | S1 on R1 |
| manufacturability rules | trunk on M6/M7, pin-dense cells padded, reserved tracks free | all three hold | `make check-rules` on R1 |
| size | about 50,000 cells | 77,523 logic cells | synthesis of 0701206 |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, together with Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through a quick global placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and timing-driven placement under `build/plumbago_eq/` |
| `make signoff` | every stage to GDS and the hand-off views, then the full sign-off run (hours, outside CI) |
| `make checks` | the project's own checks: four-state reset, scan shift, Vt mix, utilization, idle power |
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
