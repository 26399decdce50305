# Plumbago-EQ

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors, runs each block through one linear MMSE pass and two turbo passes
with the decoder's priors, and returns 6-bit extrinsic LLRs. The block,
`plumbago_eq`, is implemented flat on ASAP7 at 1.1 GHz with 14 SRAM macros,
eight complex multiplier lanes and an AHB-Lite register interface.

![routed block of build R16 (release 2.0), cells coloured by unit; drawn from R16, it is the same file as R15's](runs/r15_units.png)

![spare cells of build R16 in their 37 clusters; drawn from R16, the same file as R15's](runs/r15_spares.png)

**Status: release 2.0 is built; sign-off ends in SIGNOFF OPEN, not PASS.** Release 2.0
is a new set of base layers under release 1.1's abstract. Register clock gates
take the place of the hold multiplexers, the SRAMs are enabled only for used
reads and for writes, the lane operands hold while their product is
discarded, a recovery stage swaps cells with slack to slower flavours and the
clock tree's large buffers to LVT, and 1,216 spare cells stand ready for
metal-only changes. The core holds a command's result through a core reset,
so a refused `COEF_COMMIT` or `SWAP` always ends with ERROR, and both clocks
have a trunk on M6 and M7. Release 2.0 is build R16, run from an empty build
folder (record R16): R15's flow, whose stages it repeats figure for figure,
with one more step in the final stage, which takes out the 165 SRAM supply
stacks that stood at the edge of an M9 strap and broke rules of the ASAP7
design rule manual (an M9 edge under 40 nm, bends on M6 and M7, an M4 gap
under 40 nm). Sign-off's DRC reads a large die in windows only and passed
them; `scripts/check_metal_rules.py` reads every shape. Sign-off run S27
passes 27 checks, `drc`, `lvs`, `rtl` and `electrical` among them, with
setup +12.6 ps and hold +7.8 ps. Two items are open: the cell power goal,
26.379 mW against 25.0, the best figure so far, and `frozen`, since those
stacks' vias and pads were part of release 1.1's grid on M8, M9, V7 and V8;
the abstract keeps release 1.1's pins and outline. Of the project's checks
(run P22) one misses: the idle ratio, 11.2% against the release target of
10% (the specification's 15% holds). The bench passes all 12 of its runs at
each of `LANES` 7, 8 and 10 (run L2). These three items stand in
`tb/pending` with their causes. Sign-off run S29, on R16 at commit 10a342b,
gives S27's verdict and figures with the present bench, and passes the
`record` check against `runs/signoff.csv` as well (28 passed). The figures
below are R16's.
The stimulus is release 1.1's, and the bench's `workload` and `idle` runs are
unchanged, so every power figure rests on the same activity; the `coreReset`
run gained the reset sweep over a refused command. The record is
`runs/release_2_0.rst`.

`make signoff` builds release 2.0 from an empty build folder, runs the
sign-off command and every project check.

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
S18). The records are `runs/release_1_0_1.rst`, `runs/release_1_1.rst` and
`runs/r8_eco1.rst`, and ECO 1 itself is described in `doc/eco1.rst`.

The table gives each target of the specification against the measured
figure of releases 1.1 and 2.0, with the run it comes from (records in
`runs/`). Release 1.1 is R8d (runs S15, S18 and P13, P15 at commits 92271d2
and 4c4e79a), and release 2.0 is R16 (runs S27 and P22 at commit 1d0f196, with the pending list of the release record; R15, the same but for the SRAM stacks, is runs S25 and P21, and the earlier builds R10, R12, R13 and R14 are runs S20 and P16, S22 and P18, S23 and P19, S24 and P20).

| target (specification) | limit | release 1.1, R8d | release 2.0, R16 |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | WNS +10 ps at 909 ps | +12.6 ps (S15) | +12.6 ps (S27) |
| fabric clock at SS | WNS 0 at 3,333 ps | met (S15) | met (S27) |
| hold at SS, TT and FF | +5 ps | +6.7 ps (S15) | +7.8 ps at FF (S27; R14: +6.8 ps, S24) |
| throughput | 25 M vectors/s | 36.5 M vectors/s, 30.1 cycles a vector (S15) | the same (S27) |
| pipeline fill | 40 cycles | 40 cycles (S15) | 40 cycles (S27) |
| SLVT share | 28% of cells | 11.5%, 10,526 of 91,729 (P13) | 5.5%, 4,750 of 86,018 (`scripts/check_vt.py`, P22) |
| clock skew | 80 ps | 65.3 ps over the core flops (P13) | 57.3 ps core, 38.4 ps fabric (`scripts/check_clock.py` with SPEF, P22) |
| clock insertion | 350 ps | 285.8 ps mean (P13) | 316.6 ps core, 200.5 ps fabric (P22) |
| port register skew | 45.5 ps | met (S15) | met, 29.7 ps (S27) |
| SRAM clock lead | 40 to 80 ps ahead | 40.8 to 73.0 ps (P13) | 67.4 to 77.4 ps (P22) |
| cell power over `workload` at SS | 25.0 mW (release 2.0 goal) | 31.604 mW (S18, record B1) | **26.379 mW (S27, as R15 in S25), missed; R14: 26.802 mW (S24)** |
| idle power | 15% of load, 10% release target | 14.4%, 5.10 against 35.49 mW (P13) | **11.2%, 3.33 against 29.76 mW (`scripts/check_idle_power.py`, P22), target missed** |
| power at SS | | 134.2 mW on `workload`, SRAMs estimated (S15) | 129.0 mW (S27) |
| utilization | 53% +/- 3 points, spares counted | 52.9% (P13) | 51.6% (`scripts/check_util.py`, P22) |
| outline | 47,700 um2 | 47,631 um2, 265.68 um by 179.28 um (S15) | unchanged (S27, frozen outline and pins pass) |
| static IR drop | 3% per rail | 2.00% VDD (12.6 mV), 1.29% VSS (8.15 mV) at the 80 bump pads (S15) | 1.62% VDD (10.2 mV), 1.29% VSS (8.15 mV) (S27) |
| DRC and LVS | no marker beyond a stock block's | pass (S15), in sign-off's windows; the grid holds the 165 stacks that break M4, M6, M7 and M9 rules (record R16) | pass (S27); every shape of the GDS meets the M4 to M9 rules of `scripts/check_metal_rules.py` (P22) |
| manufacturability rules | trunk on M6/M7, pin-dense cells padded, reserved tracks free, a quarter reserved | all four hold (P13) | all four hold, trunks of both clocks traced (`scripts/check_rules.py`, P22) |
| hand-off views | Liberty within 2 ps of the block, reserved tracks open in the LEF | pass (P13) | pass (`make check-views`, P22) |
| RTL against the netlist | sign-off `rtl` | pass (S15) | pass (S27) |
| size | about 50,000 cells planned, corrected to the synthesized size | 91,187 cells after synthesis (S15) | 81,936 (S27) |

## Tools

The project needs the installed `signoff` command (version 1.6d) first, which
is its sign-off, together with Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model tests, the four-state reset check with the engine clock gate around reset, the bad inputs of the reset, Vt, utilization and clock checks, the mutant proofs and the gate-activity check with its bad input and, side by side with those, a quick global placement, the early sign-off on it and the floorplan check with its spare bad input, and the bench at 7 and 10 lanes with its bad input and the metal rules' bad input |
| `make place` | synthesis, floorplan, power grid, scan and timing-driven placement under `build/plumbago_eq/` |
| `make views` | clock tree, global routing (`grt`), detailed routing (`route`), the timing ECO (`eco`), leakage recovery with LVT clock buffers (`recover`), `fabric_clk`'s trunk routed again at the layers' own spacing, the trunk jogs moved up to M7, the SRAM supply stacks at the edge of an M9 strap taken out and fill (`final`), GDS and the hand-off views under `build/plumbago_eq/views/`: GDS, LEF abstract with the reserved tracks open, Liberty and SPEF at SS, TT and FF, netlist, constraints per mode, the bump pads |
| `make check-views` | each Liberty's port arcs against the routed block's own timing at its corner, the reserved tracks against the LEF, and the LEF's outline and pins against release 1.1's (the frozen check's start file) |
| `make pictures` | the routed block by unit, the clock tree, the global-route congestion and the static drop map |
| `make signoff` | every stage to the views, the full sign-off run and every project check (outside CI) |
| `make mutants` | proofs that the surviving mutants 0, 6, 18 and 97 change no output of their module, each with a near miss that the proof refuses, and the reset and gate-activity checks on mutant 94 (record V2) |
| `make check-gate-activity`, `make check-gate-activity-bad` | every clock gate counted in the bench's `idle` and `workload` runs against the specification's idle list and the breakdown's load shares (record A1) |
| `make prove-gating`, `make prove-gating-bad` | the register-by-register proof of the clock gates against release 1.1's RTL, from the repository's history |
| `make register-loads`, `make power-breakdown` | the power breakdown of the latest database by group, unit, gate and register group (record B1) |
| `make spares-list`, `make check-spares-list` | the place stage's spare list taken as `flow/spares.csv`, or compared with it |
| `make checks`, `make checks-bad` | the project's own checks (four-state reset, scan shift, Vt mix, utilization, idle power, clock tree) and the kept bad input of each |
| `make check-lanes`, `make check-lanes-bad` | the unchanged bench, every run of `design.json`, at `LANES` 7 and 10 with the banks laid out for each (`scripts/check_lanes.py`); a failing run passes only as a row `project:lanes:LANES<N>:<test>` of `tb/pending`, and the bad input inverts the lane-range test of `eq_combine`'s group adders, which no output shows at 8 lanes |
| `make check-metal-rules`, `make check-metal-rules-bad` | rules of the ASAP7 design rule manual for M4 to M9 and V4 to V8 on every shape of the final GDS (`scripts/check_metal_rules.py`): no bends on M4 to M7, their spacing across and along the routing direction, M8 and M9 feature length and spacing by edge length, vias inside their metals; sign-off's DRC reads a large die in windows only |
| `make check-rules`, `make check-clock-final` | the manufacturability rules report, which traces the trunk of both clocks, and the clock tree report on the routed block; `make check-rules-bad` breaks each rule once and `make check-rules-fabric-bad` puts an M5 wire on `fabric_clk`'s trunk, both refused; `make check-trunk-bad` gives the final stage's trunk check a jog moved onto a supply via stack, which it refuses |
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
