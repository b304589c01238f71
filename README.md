# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod of release 1.3, 302 x 101 um, notch at the top right, the 40 spare groups ringed](doc/images/balsas_mod_spares.png)

## Status

Release 1.3 is release 1.2's routed database with 40 groups of spare cells (880 spares and 320 tie
cells) in its fill space, for metal-only changes. In run [018](runs/018-release-1.3.rst), `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of `98a97d7` gave `SIGNOFF PASS` for `balsas_mod`,
`balsas_mod_spectrum` and `balsas_mod_spares`, and the release runs passed on all three. Every own
check passed except the spare report's sizing test, so `make signoff` ends with that failure and
release 1.3 is not signed off in full. The [release notes](doc/releases.rst) give these points and
every release in detail:

- The sizing test matches 48 of release 1.2's 50 patch cells, because AO332 and OA332 do not fit in
  the mix under the cap of 1,200 cells added. It is the one row of `signoff/pending`
  (`spare_report:sizing`), under a key that sign-off does not judge.
- Spare flops stand up to 16.9 um from their group's site in crowded rows, so the worst reach to a
  group's farthest cell is 31.3 um. The target is met to the groups' centres.
- DRC markers in rules that sign-off does not judge rose by 552 to 62,312. All but two lie inside
  spare cells, from the stock cells' own layouts.
- Two mutants survive the bench, which cannot see the banks' clock gates. Only the equivalence
  proofs show that the ECO's patch is right.
- The flow's hold at FF reads up to 3.4 ps above sign-off's. The hand-off models' clock-to-output
  arcs carry no derate.
- Figures on SRAM paths, power and IR drop are estimates (typical-only SRAM views).

Release 1.3's targets (the plan, section "Release 1.3: spare cells in the base"), from run 018.
Cell figures of the design are without spares.

| Target | Measured | Source |
|---|---|---|
| every limit and goal of release 1.1: power at most 95 mW, setup at least +15 ps, hold at least +6 ps | 89.7 mW (89.674), +37.9 ps, +7.0 ps (6.956) | sign-off of `balsas_mod_spares` |
| no start cell moved, removed or resized | 0, 0, 0 | sign-off frozen and goals |
| cells added at most the plan's budget of 1,200 | 1,200 (880 spares, 320 tie cells, 40 groups of 30) | sign-off `cells_added` goal, spare report |
| ports, pins, pin order, outline, placement, clock tree, netlist and M1 to M7 wiring of release 1.2 | kept, with only the `spare_*` cells and tie nets excepted | sign-off frozen |
| every placed cell within 25 um of a group, 12.5 um around the register port, assembler and scrambler | 23.81 um and 11.62 um to a group's centre | spare report |
| tie fanout at most 8, spares LVT or RVT only | 8; spares L, tie cells R | spare report |
| sizing test: release 1.2's patch onto distinct spares within 40 um | 48 of 50 (AO332 and OA332 not in the mix), a listed miss | spare report |
| hold buffers 977, 0 on SRAM inputs | 977, 0 | own checks |
| slice registers outside their slice: 0; 16 scan chains; latency 6 cycles | 0; 620 to 621 flops, 80 spare flops tied and in no chain; 6 cycles | own checks |
| SLVT at most 28% with and without spares | 9.8% and 10.0% | SLVT check |
| static IR drop at most 3% per rail over nine bump offsets | 1.01% to 1.79% / 0.92% to 1.61% | `make -j3 spares-bumps-offsets` |
| bench of release 1.2 on the routed netlist; equal to release 1.2's patched RTL | passes; proved, and by sign-off's equiv and rtl | sign-off gatesim, own checks |
| CI at most 30 minutes | 21 min 48 s | `.ci/run` in a fresh clone |

## Releases

| Release | Commit | What it is | Sign-off run |
|---|---|---|---|
| 1.0 | `4a29c76` | the design at RTL freeze with the power grid of run 012 | [014](runs/014-signoff-grid.rst) |
| 1.1 | `ea04192` | bank clock gating and early SRAM clocks | [016](runs/016-release-1.1.rst) |
| 1.2 | `141064c` | spectral inversion as a functional ECO on release 1.1 | [017](runs/017-release-1.2.rst) |
| 1.3 | `98a97d7` | spare cells in the base of release 1.2 | [018](runs/018-release-1.3.rst) |

## Tools

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the team's synthesis, layout, simulation and equivalence
tools, which [tools/README.rst](tools/README.rst) names with their versions and the steps they run.
The sign-off command is the project's sign-off, and only its verdict `SIGNOFF PASS` counts as signed
off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, the flow to detailed routing, own checks and their bad inputs, early sign-off, then the stages of releases 1.2 and 1.3 with their routing, slack, constraint and equivalence checks |
| `make final` / `make gds` / `make views` | the final database, its GDS, and the hand-off views in build/views/ |
| `make signoff` | every release to GDS, the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make slice-rerun` / `make hold-report` / `make sram-clock-report` | slices of a second netlist; hold buffers; SRAM clocks and slacks |
| `make bumps` / `make -j3 bumps-offsets` / `make picture` | IR drop from a 50 um bump grid, at nine offsets; the pictures in doc/images/ |
| `make eco` / `make eco-signoff` | release 1.2: patched copy, synthesis, patch and ECO stage; its sign-off and own checks |
| `make spares` / `make spares-signoff` / `make spare-report` | release 1.3: spare sites and stage; its sign-off and own checks; the spare report |
| `make drc-markers-spares` / `make drc-markers-bad` | DRC markers of release 1.3 against 1.2, by rule and place; the same on a truncated report |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

The releases' other targets (views, pictures, cases, bad inputs, bump offsets) are in `eco/`. CI
(`.ci/run`) installs what the checks use and runs `make ci`. It leaves most sign-off checks of
releases 1.2 and 1.3 (frozen comparisons, GDS, gate simulation, DRC, LVS, power and IR among them)
and their own checks other than equivalence to `make signoff`. On `98a97d7` it passed in 21 min 48 s.

The hand-off of release 1.3 is `build/spares/flow/final.odb`, the views of `make spares-views` with
the spare list, the slice placement script (`flow/slices.tcl`) and the sign-off record (`runs/`).
The [integration notes](doc/integration.rst) give clocks, resets, pin map, port timing, scan, SRAM
models and power. `build/` holds every result.

## Layout of the repository

- `doc/`: the plan, the interface specification, the review table, integration and release notes
- `rtl/`, `models/`: the RTL, one module per file, and the coefficient SRAM's behavioural model
- `model/`, `tests/`: the reference model, the generated cases and the testbench
- `constraints/`, `flow/`, `scripts/`: SDC by mode, the layout stages, and the project's checks
- `eco/`: the make rules and patches of releases 1.2 and 1.3
- `signoff/`: the sign-off configuration, the locked limits and the pending list
- `runs/`: one record for each run that decided something, and the table of runs
- `tools/`: the tool layer
