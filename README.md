# Plumbago-EQ

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors, runs each block through one linear MMSE pass and two turbo passes
with the decoder's priors, and returns 6-bit extrinsic LLRs. The block,
`plumbago_eq`, is implemented flat on ASAP7 at 1.1 GHz with 14 SRAM macros,
eight complex multiplier lanes and an AHB-Lite register interface.

![routed block of build R7, cells coloured by unit](runs/r7_units.png)

![cells of ECO 1 (build R8d) against R7: added, resized and swept](runs/r8_eco1.png)

**Status: release 2.0 is in work.** Release 2.0 is a new set of base
layers that recovers cell power and idle margin, keeps the abstract that the
modem top has placed, and carries spare cells for metal-only changes. Its
sources start from release 1.1 with ECO 1's RTL and bench changes folded into
`rtl/` and `tb/`, and `make` builds that design as `plumbago_eq` from an
empty build folder. The bench and its stimulus are those of release 1.1 and
stay unchanged through release 2.0, so that every power figure rests on the
same activity. Open items stand in `tb/pending`.

Releases 1.0.1 (build R7) and 1.1 (build R8d, ECO 1 on R7's final database)
are signed off and are rebuilt from commit 54c6a5d, the release 1.1 commit:

```
git clone <this repository> plumbago-1.1 && cd plumbago-1.1 && git checkout 54c6a5d
mkdir -p build && make signoff      # R7, its ECO R8d, both sign-off runs and every project check
make views                          # release 1.0.1 alone, views in build/plumbago_eq/views/
make eco1-views                     # release 1.1, views in build/eco1/close/views/
```

One such `make signoff` from a clean checkout of commit 4c4e79a (run M1,
4 h 34 min on 15 cores) ended in SIGNOFF PASS for both releases (runs S17 and
S18), and every project check passed on both databases (P14 and P15). The
records are `runs/release_1_0_1.rst`, `runs/release_1_1.rst` and
`runs/r8_eco1.rst`, and ECO 1 itself is described in `doc/eco1.rst`.

The table gives each target of the specification against the measured
figure of each release, with the run it comes from (records in `runs/`).
Release 1.0.1 is R7 (runs S11 and P11 at commit 08c3137, the same figures in
S13 and P12 on R7 rebuilt), and release 1.1 is R8d (run S15 at commit 92271d2, and
P13 with the scan check's chain record placed as commit 207e725 places it).
Run M1, one `make signoff` from a clean checkout of commit 4c4e79a, gave
every figure of both columns again (S17 and P14 on R7, S18 and P15 on R8d).

| target (specification) | limit | release 1.0.1, R7 | release 1.1, R8d |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | WNS 0 at 909 ps | +11.4 ps routed and extracted (S11) | +12.6 ps (S15) |
| fabric clock at SS | WNS 0 at 3,333 ps | met (S11) | met (S15) |
| hold at SS, TT and FF | 0 | +6.2 ps at the worst corner (S11) | +6.7 ps (S15) |
| throughput | 25 M vectors/s | 36.5 M vectors/s, 30.1 cycles a vector (S11 bench `workload`) | the same (S15) |
| pipeline fill | 40 cycles | 40 cycles (S11) | 40 cycles (S15) |
| SLVT share | 28% of cells | 10.9%, 9,890 of 90,659 cells (`scripts/check_vt.py`, P11) | 11.5%, 10,526 of 91,729 (P13) |
| clock skew | 80 ps | 66.8 ps over the core flops (`scripts/check_clock.py` with SPEF, P11) | 65.3 ps (P13) |
| clock insertion | 350 ps | 284.9 ps mean (P11) | 285.8 ps (P13) |
| port register skew | 45.5 ps | met at SS, TT and FF (S11) | met (S15) |
| SRAM clock lead | 40 to 80 ps ahead | 40.8 to 72.8 ps on all 14 (P11) | 40.8 to 73.0 ps (P13) |
| idle power | 15% of load | 13.8%, 4.88 against 35.29 mW of cell power at SS, SRAMs (estimates) kept out (`scripts/check_idle_power.py`, P11) | 14.4%, 5.10 against 35.49 mW (P13) |
| power at SS | | 134.0 mW on `workload`, SRAMs estimated (S11) | 134.2 mW (S15) |
| utilization | 53% +/- 3 points | 52.6% (`scripts/check_util.py`, P11) | 52.9% (P13) |
| outline | 47,700 um2 | 47,631 um2, 265.68 um by 179.28 um (S11) | unchanged (S15, frozen) |
| static IR drop | 3% per rail | 2.00% VDD (12.6 mV), 1.29% VSS (8.15 mV), fed at the 80 bump pads (S11) | the same (S15) |
| DRC and LVS | no marker beyond a stock block's | DRC passes on the judged rules (98 windows), LVS passes (S11) | the same (S15) |
| manufacturability rules | trunk on M6/M7, pin-dense cells padded, reserved tracks free, a quarter reserved | all four hold: no trunk wire below M6, 0 of 22,760 pin-dense cells unpadded, 0 signal shapes on reserved tracks, 25.03% of M6 and 25.01% of M7 reserved (`scripts/check_rules.py`, P11) | all four hold, 0 of 23,063 pin-dense cells unpadded (P13) |
| hand-off views | Liberty within a few ps of the block, reserved tracks open in the LEF | every Liberty arc within 2 ps at SS, TT and FF, 1,739 reserved tracks open in the LEF (`make check-views`, P11) | the same, and standalone constraints per corner read back (P13) |
| size | about 50,000 cells | 89,799 cells after synthesis (S11) | 91,187 (S15) |

The ECO's own goals, from its plan's estimate (`doc/eco1.rst`, Estimates and
goals), are in its configuration: 1,524 cells added against at most 1,800,
and 3,582 nets rerouted against at most 3,600 (S15).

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
| `make signoff` | every stage to the views, the full sign-off run and every project check (outside CI) |
| `make mutants` | proofs that the surviving mutants 0, 6, 18 and 97 change no output of their module, each with a near miss that the proof refuses, and the reset and gate-activity checks on mutant 94 (record V2) |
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
- `doc/eco1.rst`: ECO 1 (release 1.1), its stage, frozen table and goals, whose
  scripts are those of commit 54c6a5d
- `runs/`: the run table and a record of each run that decided something,
  with `runs/release_1_1.rst` and `runs/release_1_0_1.rst` for the releases
