# Plumbago-EQ

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors, runs each block through one linear MMSE pass and two turbo passes
with the decoder's priors, and returns 6-bit extrinsic LLRs. The block,
`plumbago_eq`, is implemented flat on ASAP7 at 1.1 GHz with 14 SRAM macros,
eight complex multiplier lanes and an AHB-Lite register interface.

![routed block of build R7, cells coloured by unit](runs/r7_units.png)

**Status: release 1.0.1 (build R7) is signed off; release 1.1 (ECO 1, the
`VARIANCE` register) is not yet built or signed off.** R7 was rebuilt from an
empty build folder with the flow of commit 08c3137 and gave the same
database figures (setup +11.4 ps, hold +6.2 ps after its timing ECO), and the
full sign-off of it (run S13) ends in SIGNOFF PASS with 28 checks and figures
equal to `runs/signoff.csv`. Run S11 before it was `make signoff` from an
empty build folder, and the release run S12 ended in SIGNOFF PASS with 29
checks. Every project check passed on R7 in run P11, and the project checks
were not rerun on the rebuilt R7.

Release 1.1 adds the read-only `VARIANCE` register (specification,
Configuration and crossings) as an ECO on R7's final database: the RTL and
bench changes are patches in `eco/`, and `eco/eco1.sh` synthesizes the patched
RTL, proves which registers changed, brings their cones into the database,
places and routes only the new logic and refills (`doc/eco1.rst`). Its own
sign-off configuration is `signoff/plumbago_eq_eco1.toml`. On the patched copy
the lock, design, bench, coverage and mutant checks pass. The first ECO build
(R8a) routed with 0 violations but its fill was refused, because the repair
had sized up start cells in place, and R8b, which asked the repair to keep
footprints, repeated it because the kit's Liberty defines none
(`runs/r8_eco1.rst`).
`signoff/pending` holds no row, since no sign-off run of the ECO's database
has been made yet.

Release 1.0 (build R6, `runs/release_1_0.rst`) had one piece of clock trunk
wire below M6. Its cause was a reserved M7 track beside the `core_clk` pin:
the detailed router kept one end-of-line marker between the pin and that
track's blockage and, in the ECO's routing, rerouted the clock root net
around it down to M3. The power grid stage now keeps reserved tracks 40 nm
from every pin (record R7). The RTL is frozen at commit 2aea968 with one
later change (`runs/freeze.rst`).

The table gives each target of the specification against the latest
measured figure, with the run and the commit it comes from (records in
`runs/`).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | WNS 0 at 909 ps | +11.4 ps routed and extracted (R3: -39.5 ps) | S11 on R7, 08c3137 |
| fabric clock at SS | WNS 0 at 3,333 ps | met | S11 on R7, 08c3137 |
| hold at SS, TT and FF | 0 | +6.2 ps at the worst corner (R3: -2.8 ps at FF) | S11 on R7, 08c3137 |
| throughput | 25 M vectors/s | 36.5 M vectors/s (30.1 cycles a vector) | S11 bench `workload`, 08c3137 |
| pipeline fill | 40 cycles | 40 cycles | S11 bench `workload`, 08c3137 |
| SLVT share | 28% of cells | 10.9% (9,890 of 90,659 cells) | `scripts/check_vt.py` on R7 (P11) |
| clock skew | 80 ps | 66.8 ps over the core flops | `scripts/check_clock.py` on R7 with SPEF (P11) |
| clock insertion | 350 ps | 284.9 ps mean | `scripts/check_clock.py` on R7 with SPEF (P11) |
| port register skew | 45.5 ps | met at SS, TT and FF | S11 on R7, 08c3137 |
| SRAM clock lead | 40 to 80 ps ahead | 40.8 to 72.8 ps on all 14 | `scripts/check_clock.py` on R7 with SPEF (P11) |
| idle power | 15% of load | 13.8% (4.88 against 35.29 mW of cell power at SS; SRAMs 37.3 and 43.3 mW, estimates, kept out) | `scripts/check_idle_power.py` on R7 with SPEF (P11) |
| power at SS | | 134.0 mW on `workload` (SRAMs estimated, see the integration notes) | S11 on R7, 08c3137 |
| utilization | 53% +/- 3 points | 52.6% | `scripts/check_util.py` on R7 (P11) |
| outline | 47,700 um2 | 47,631 um2 (265.68 um by 179.28 um) | S11 on R7 |
| static IR drop | 3% per rail | 2.00% VDD (12.6 mV), 1.29% VSS (8.15 mV), fed at the 80 bump pads | S11 on R7, 08c3137 |
| DRC and LVS | no marker beyond a stock block's | DRC passes on the judged rules (98 windows), LVS passes | S11 on R7, 08c3137 |
| manufacturability rules | trunk on M6/M7, pin-dense cells padded, reserved tracks free, a quarter reserved | all four hold: no trunk wire below M6, 0 of 22,760 pin-dense cells unpadded, 0 signal shapes on reserved tracks, 25.03% of M6 and 25.01% of M7 reserved (R6: 1 piece of trunk wire below M6, 2.674 um) | `scripts/check_rules.py` on R7 (P11) |
| hand-off views | Liberty within a few ps of the block, reserved tracks open in the LEF | every Liberty arc within 2 ps at SS, TT and FF; 1,739 reserved tracks open in the LEF | `make check-views` on R7 (P11) |
| size | about 50,000 cells | 89,799 cells after synthesis | S11 |

## Tools

The project needs the installed `signoff` command (version 1.6d) first, which
is its sign-off, together with Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model tests, the four-state reset check with the engine clock gate around reset, the bad inputs of the reset, Vt, utilization and clock checks and, side by side with those, a quick global placement, the early sign-off on it and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and timing-driven placement under `build/plumbago_eq/` |
| `make views` | clock tree, global routing (`grt`), detailed routing (`route`), the timing ECO (`eco`), fill (`final`), GDS and the hand-off views under `build/plumbago_eq/views/`: GDS, LEF abstract with the reserved tracks open, Liberty and SPEF at SS, TT and FF, netlist, constraints per mode, the bump pads |
| `make check-views` | each Liberty's port arcs against the routed block's own timing at its corner, and the reserved tracks against the LEF |
| `make pictures` | the routed block by unit, the clock tree, the global-route congestion and the static drop map |
| `make signoff` | every stage to the views of R7 and of ECO 1, then the full sign-off run of both configurations and every project check on both databases (hours, outside CI) |
| `make eco1-src`, `make eco1`, `make eco1-views` | the patched copy of the RTL and bench, the ECO stage on R7's final database, and the ECO's hand-off views with standalone constraints per corner |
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
- `doc/integration.rst`: what the top level receives and must keep: supply
  and bump pads, reserved tracks, pins, clock latency, budgets, resets, scan
- `runs/`: the run table and a record of each run that decided something
