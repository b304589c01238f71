# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod of release 1.4, 302 x 101 um, notch at the top right, the 14 used spares ringed and the changed wires in yellow](doc/images/balsas_mod_toggle.png)

## Status

Release 1.4 adds `STATUS.SF_TOGGLE` and `ID` version 3 (interface revision 3) to release 1.3 in
metal alone, on 14 of its spare cells. No cell was added, removed, moved or resized, and 43 nets were
rerouted around the held wiring of every other net. In run [019](runs/019-release-1.4.rst), `make
signoff SIGNOFF_FLAGS=--record` in a clean checkout of `03043e1` gave `SIGNOFF PASS` for
`balsas_mod`, `balsas_mod_spectrum`, `balsas_mod_spares` and `balsas_mod_toggle`, and the release runs
passed on all four. Every own check passed on all four databases except the spare report's sizing
test of release 1.3. Run [020](runs/020-rebuild-new-machine.rst) rebuilt all four releases from an
empty `build/` on a replaced machine, with the same DEFs, figures and verdicts, and run
[021](runs/021-rebuild-checks.rst) did so again on the next machine, with CI, the own checks' bad
inputs, the bump offsets and the pictures. The
[release notes](doc/releases.rst) give every release in detail. Open points:

- The sizing test matches 48 of release 1.2's 50 patch cells, because AO332 and OA332 are not in the
  spare mix under the cap of 1,200 cells added. It is the one row of `signoff/pending`
  (`spare_report:sizing`), under a key that sign-off does not judge, and `make signoff` ends with it.
- The core reset has no copy near the `sample_sf_start` port register, so the toggle's reset comes
  from the reset's buffer at x = 120 um through three spare buffers, not from a copy of the port's
  region as first planned (the plan, section "Release 1.4: superframe toggle in metal
  alone").
- Two mutants survive the bench, the same as in release 1.2. The draw placed no mutant in the toggle
  logic, so the mutant figure says nothing about the toggle's tests.
- Sign-off's hold at FF is +6.796 ps, 0.16 ps less than release 1.3's, at an end that the stage's own
  extractor reads above 10 ps and so does not watch.
- The flow's hold at FF reads up to 3.4 ps above sign-off's, and the hand-off models' clock-to-output
  arcs carry no derate. Figures on SRAM paths, power and IR drop are estimates (typical-only SRAM
  views).

Release 1.4's targets (the plan, section "Release 1.4: superframe toggle in metal alone"), from run
019. Cell figures of the design are without spares.

| Target | Measured | Source |
|---|---|---|
| every limit and goal of release 1.1: power at most 95 mW, setup at least +15 ps, hold at least +6 ps | 89.7 mW (89.68), +37.9 ps, +6.8 ps (6.796) | sign-off of `balsas_mod_toggle` |
| cells added, removed, moved and resized | 0 each | sign-off goals |
| nets rerouted at most the plan's budget of 43 | 43 | sign-off `nets_rerouted` goal |
| ports, pins, pin order, outline, placement, base layers (fill included) and the grid's M8, M9, V7 and V8 of release 1.3, no `except` | kept, 10 of 10 | sign-off frozen |
| no hold end under 10 ps on the stage's extractor loses more than 0.5 ps | worst loss 0.15 ps, leaf 81 kept | the stage's timing step |
| hold buffers 977, 0 on SRAM inputs | 977, 0 | own checks |
| slice registers outside their slice: 0; 16 chains with every functional flop; latency 6 cycles | 0; 9 of 621 and 7 of 620 flops, 9,929 of 9,929, 79 spare flops tied and in no chain; 6 cycles | own checks |
| SLVT at most 28% with and without spares | 9.8% and 10.0% | SLVT check |
| static IR drop at most 3% per rail over nine bump offsets | VDD 1.01% to 1.79%, VSS 0.92% to 1.61% (runs 019 and 021) | `make -j3 toggle-bumps-offsets` |
| bench on the patched RTL and the routed netlist; routed netlist equal to the patched RTL | 12 runs pass on both; proved, and by sign-off's equiv and rtl | sign-off bench, gatesim, equiv, rtl; own checks |
| views and spare list from the 1.4 database, used spares taken off | written, 1,186 of 1,200 spare and tie cells listed | `make toggle-views`, views check |
| CI at most 30 minutes | 19 min 13 s (run 021, `deff086`); 21 min 12 s in run 020 (`a2f073b`); 26 min 17 s in run 019, 30 min 10 s for the same commit in run 020 before the sign-off runs went beside the make steps | `.ci/run` in a fresh clone |

## Releases

| Release | Commit | What it is | Sign-off run |
|---|---|---|---|
| 1.0 | `4a29c76` | the design at RTL freeze with the power grid of run 012 | [014](runs/014-signoff-grid.rst) |
| 1.1 | `ea04192` | bank clock gating and early SRAM clocks | [016](runs/016-release-1.1.rst) |
| 1.2 | `141064c` | spectral inversion as a functional ECO on release 1.1 | [017](runs/017-release-1.2.rst) |
| 1.3 | `98a97d7` | spare cells in the base of release 1.2 | [018](runs/018-release-1.3.rst) |
| 1.4 | `03043e1` | `STATUS.SF_TOGGLE` and `ID` version 3 in metal alone on release 1.3's spares | [019](runs/019-release-1.4.rst) |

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
| `make ci` | the test command: bench, coverage, mutants, the flow to detailed routing, own checks and their bad inputs, early sign-off, then the stages of releases 1.2 to 1.4 with release 1.4's cases check, bench, routing, slack, constraint and equivalence checks |
| `make final` / `make gds` / `make views` | the final database, its GDS, and the hand-off views in build/views/ |
| `make signoff` | every release to GDS, the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make slice-rerun` / `make hold-report` / `make sram-clock-report` | slices of a second netlist; hold buffers; SRAM clocks and slacks |
| `make bumps` / `make -j3 bumps-offsets` / `make picture` | IR drop from a 50 um bump grid, at nine offsets; the pictures in doc/images/ |
| `make eco` / `make eco-signoff` | release 1.2: patched copy, synthesis, patch and ECO stage; its sign-off and own checks |
| `make spares` / `make spares-signoff` / `make spare-report` | release 1.3: spare sites and stage; its sign-off and own checks; the spare report |
| `make toggle` / `make toggle-signoff` / `make toggle-own-checks-bad` | release 1.4: patched copy, cases, mapping proof and metal-only stage; its sign-off and own checks; their bad inputs |
| `make drc-markers-spares` / `make drc-markers-toggle` / `make drc-markers-bad` | DRC markers of release 1.3 against 1.2 and of 1.4 against 1.3, by rule and place; the same on a truncated report |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

The releases' other targets (views, pictures, cases, bad inputs, bump offsets) are in `eco/`. CI
(`.ci/run`) installs what the checks use and runs `make ci`. It leaves most sign-off checks of
releases 1.2 to 1.4 (frozen comparisons, GDS, gate simulation, DRC, LVS, power and IR among them)
and their own checks other than equivalence to `make signoff`. It runs each sign-off step beside the
make steps after it, and passed in 21 min 12 s on `a2f073b` (run 020) and in 19 min 13 s on
`deff086` (run 021).

The hand-off of release 1.4 is `build/toggle/flow/final.odb`, the views of `make toggle-views` with
the spare list less the used spares, the list of used spares (`build/toggle/flow/reports/spares_used.csv`), the slice placement script (`flow/slices.tcl`) and the sign-off record (`runs/`).
The [integration notes](doc/integration.rst) give clocks, resets, pin map, port timing, scan, SRAM
models and power. `build/` holds every result.

## Layout of the repository

- `doc/`: the plan, the interface specification, the review table, integration and release notes
- `rtl/`, `models/`: the RTL, one module per file, and the coefficient SRAM's behavioural model
- `model/`, `tests/`: the reference model, the generated cases and the testbench
- `constraints/`, `flow/`, `scripts/`: SDC by mode, the layout stages, and the project's checks
- `eco/`: the make rules and patches of releases 1.2 to 1.4, and release 1.4's mapping onto the spares
- `signoff/`: the sign-off configuration, the locked limits and the pending list
- `runs/`: one record for each run that decided something, and the table of runs
- `tools/`: the tool layer
