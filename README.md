# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`. It takes mapped symbols on a 64-bit AXI4-Stream port, holds them
in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them, scrambles them and
resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs) into two complex
samples every clock cycle for the JESD204C transmit block, which sits in the outline's notch. An
AXI4-Lite port on the half-rate clock configures it. Release 2.3 is one layout signed off at two
clocks: 1,500 MHz for the next chip's 3.0 GS/s DACs and 1,350 MHz for the current chip.

![Routed balsas_mod of release 2.3, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

Release 2.3 is signed off at both grades. In run [035](runs/035-release-2.3.rst), `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of `8a9676b` gave `SIGNOFF PASS` for `balsas_mod_1500`
(1,500 MHz, 95.16 mW against the release's 97.0 mW) and `balsas_mod` (1,350 MHz, 88.36 mW against
90.05 mW) on the one layout, every goal met and every own check passing, and `signoff run CONFIG
--release` passed on both. `make release-rebuild RELEASE=2.3` then rebuilt it from its commit with the
same DEF checksum and `SIGNOFF PASS`. Release 2.3 mends three faults of the RTL of every earlier release (the plan, section "Release 2.3: register-port handshakes,
coefficient responses and the write side's rate"): a register-port access that the master withdrew at
a register-port reset was still carried out, a coefficient `LOAD` that a core reset ended could answer
SLVERR with its row written, and the stream port fell to the read side's rate after bank collisions.
Each fault has a test that fails on the RTL before the mend: `coef_resets` of the locked testbench,
and the port-level testbench in `tests/ports/`. The layout is new from synthesis with release 2.2's
flow, outline, pins and goals, and its pins equal release 2.2's. The
[release notes](doc/releases.rst) give every release in detail. Open points:

- Mutants that survive the locked bench: 8 and 25 of the whole draw (the two of releases 1.2 to 2.2,
  renumbered), and 91 of the control draw, new in 2.3: `u_stream_in.skid_valid_q` stuck at 0. The
  skid now holds a word only in the cycle of an abandon after an underrun, which no locked run meets
  with a word arriving. The port-level testbench's `stream_conservation` catches it (bad input
  `tests/cases/ports_skid_lost.sed`), but sign-off's mutants check runs the locked bench alone.
- Hold buffers rose from 680 to 1,003, and those on SRAM inputs from 0 to 109 (banks 0 and 3, behind
  the split write-data registers), within their targets of 1,600 and 300. clk_core's skew at SS rose
  from 18.3 to 23.1 ps against the 25 ps target. Neither was examined further.
- Setup at 1,500 MHz is +32.1 ps, which recovery spent down to its +30 ps floor on the recovered
  paths. The stock cells' DRC markers, which sign-off does not judge, stand at 63,574.
- The flow's power report reads about 0.9 mW over sign-off, from its extractor's larger wire
  capacitance.
- The register port's read clock gate stands beyond a spare group's zone reach; it is listed with its
  reason (`flow/spares_beyond.csv`), not given a site.
- The port-level testbench's `commit_start` and `stream_conservation` probe internal signals (the
  assembler's superframe start, and the frame buffer's read requests, abandon and occupancy), and its
  90% run of `stream_rate` does not tell the old write side from the new one.
- A write is now carried out one clk_axi cycle after its handshake, so the interface specification
  gives 12 clk_core cycles from a commit's handshake to the pair whose lane 1 base decides its
  superframe. That figure is the 10 cycles of the earlier RTL plus this shift; it was not measured.
- Figures on SRAM paths, power and IR drop are estimates (typical-only SRAM views, whose power is what
  their Liberty and the specification's per-macro figures give).
- On this machine release 2.2 was rebuilt with its DEF's checksum and `SIGNOFF PASS` at 1,500 MHz, but
  its 1,350 MHz run was stopped by a lack of memory; releases 1.4, 2.0 and 2.1 were not rebuilt here.

Release 2.3's targets (the plan, sections "Release 2.1: the port registers' clock arrival, balanced
in the tree", "Release 2.2: power recovery at both grades" and "Release 2.3"), from run
[035](runs/035-release-2.3.rst) on commit `8a9676b`. Cell figures are without spares.

| Target | 1,500 MHz | 1,350 MHz | Source |
|---|---|---|---|
| two samples every clk_core cycle | 2.0 | 2.0 | sign-off bench |
| the stream port takes every word offered while the buffer has room | 256 of 256 in each judged window | the same RTL | port-level testbench |
| power at most 97.0 mW (1,500 MHz) and 90.05 mW (1,350 MHz), workload at TT; locked 102.7 and 95 mW | 95.16 mW | 88.36 mW | sign-off goals |
| setup at least +15 ps at func SS, hold at least +6 ps at FF, 5% OCV | +32.1 ps, +8.1 ps | +106.2 ps, +8.1 ps | sign-off goals |
| every path through a recovered cell at least +30 ps at SS, its slew at most 200 ps | +30.0 ps, 197.4 ps over 10,993 cells | the same layout | ECO stage |
| every port register within 15 ps of its clock's mean, SS and FF | -10.7 ps and -4.9 ps at worst | the same layout | own clock check |
| clk_axi's mean within 15 ps of clk_core's, SS and FF | -0.3 ps, +1.4 ps | the same layout | own clock check |
| clk_core skew at most 25 ps (SS) and 20 ps (FF) | 23.1 ps, 13.2 ps | the same layout | own clock check, ECO stage |
| window-to-output latency exactly 6 cycles | 6 | 6 | own latency check |
| outline, notch, SRAM places and pins of release 2.2 (itself equal to 1.4, 2.0 and 2.1) | kept, 0 changes | the same layout | own floorplan check; sign-off frozen comparison |
| slice registers outside their slice | 0 | the same layout | own slice checks |
| 16 balanced chains with every functional flop, spare flops in none | 625 to 626, 10,008 of 10,008, 80 spare flops tied | the same layout | own scan checks |
| SLVT at most 12% without spares (specification: 28%) | 2.9% | the same layout | own SLVT check |
| static IR drop at most 3% per rail, over nine bump offsets | VDD 1.08% to 1.96%, VSS 1.01% to 1.77% | | `make -j3 bumps-offsets` |
| spare reach on the final layout; sizing test, every cell of the patches of releases 1.2 and 1.4 | 23.7 um (25), zones 11.4 um (12.5) with one cell listed; 64 of 64 within 40 um | the same layout | spare report |
| hold buffers at most 300 on SRAM inputs and 1,600 in all | 109 and 1,003 | the same layout | own hold-buffer check |
| utilization of the notched core | 61.98%, 62.55% with 1,360 spare cells | the same layout | own floorplan check |
| CI at most 30 minutes | 26 min 24 s | | `.ci/run` in a fresh clone of `8c4a825` |

## Releases

| Release | Commit | What it is | Sign-off run | How it is rebuilt |
|---|---|---|---|---|
| 1.0 | `4a29c76` | the design at RTL freeze with the power grid of run 012 | [014](runs/014-signoff-grid.rst) | `make signoff` in a checkout of its commit |
| 1.1 | `ea04192` | bank clock gating and early SRAM clocks | [016](runs/016-release-1.1.rst) | `make signoff` in a checkout of its commit, or with 1.4 |
| 1.2 | `141064c` | spectral inversion as a functional ECO on release 1.1 | [017](runs/017-release-1.2.rst) | with 1.4 |
| 1.3 | `98a97d7` | spare cells in the base of release 1.2 | [018](runs/018-release-1.3.rst) | with 1.4 |
| 1.4 | `03043e1` | `STATUS.SF_TOGGLE` and `ID` version 3 in metal alone on release 1.3's spares, the 1,350 MHz block of the current chip | [019](runs/019-release-1.4.rst), rebuilt in [022](runs/022-release-1.4-rebuild.rst) | `make release-rebuild RELEASE=1.4` (from `5d02793`, which adds run 019's recorded figures), which also rebuilds 1.1 to 1.3 and checks the four DEFs' SHA-256 |
| 2.0 | `64f69d7` | release 1.4's function at 1,500 MHz and 1,350 MHz in release 1.4's outline and pins, spares in the base | [026](runs/026-release-2.0.rst), rebuilt in [027](runs/027-release-2.0-rebuild-and-baseline.rst) | `make release-rebuild RELEASE=2.0` (from `8322748`, which adds run 026's recorded figures), which checks its DEF's SHA-256 |
| 2.1 | `c532825` | release 2.0's netlist with the port registers' clock balanced in the tree | [030](runs/030-release-2.1.rst), rebuilt in [031](runs/031-release-2.1-rebuild.rst) | `make release-rebuild RELEASE=2.1` (from `755fb24`, which adds run 030's recorded figures), which checks its DEF's SHA-256 |
| 2.2 | `22cebcb` | release 2.1's netlist laid out for power: LVT before SLVT, repair of failing paths, recovery by flavour | [034](runs/034-release-2.2.rst) | `make release-rebuild RELEASE=2.2` (from `0a455fb`, which adds run 034's recorded figures), which checks its DEF's SHA-256 |
| 2.3 | `8a9676b` | register-port accesses only on a handshake, a coefficient `LOAD`'s response by its row, and a stream port at one word a cycle, laid out anew in release 2.2's outline and pins | [035](runs/035-release-2.3.rst) | `make release-rebuild RELEASE=2.3` (from `2557830`, which adds run 035's recorded figures), which checks its DEF's SHA-256 |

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
| `make ci` | the test command: bench, coverage and mutants, the flow to detailed routing, own checks (the port-level testbench among them) and their bad inputs, early sign-off of both grades, and the routed design's macros, grid, routing, slack, constraint and exception checks (slack, constraints and exceptions at both grades) |
| `make final` / `make gds` / `make views` | the final database, its GDS, and the hand-off views at 1,500 MHz in build/views/ |
| `make signoff` | GDS, the whole sign-off at 1,500 MHz and at 1,350 MHz, and the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make bench-ports` / `make bench-ports-bad` | the port-level testbench on the RTL (`tests/ports/`), and on the RTL edits that it must fail |
| `make spare-report` / `make spare-patch-cells` | the spare groups' report and sizing test; the patch cells of releases 1.2 and 1.4 that it matches, written from a release 1.4 rebuild |
| `make release-rebuild RELEASE=1.4` (or `2.0`, `2.1`, `2.2`, `2.3`) / `make pins-against-release` | a release rebuilt from its commit at its sign-off run's thread count; the layout's pins against the rebuilt DEFs of releases 1.4, 2.0, 2.1 and 2.2 (`PINS_RELEASES` picks some) |
| `make power-report POWER_STAGE=final POWER_GRADE=1500` | power at TT on a stage's database (13_cts, 14_route, 15_final or final) with the workload simulated on its netlist, by part, at either grade |
| `make repair-cause-report OTHER_FLOW=DIR` | the routing repair's cell changes, slacks and estimate errors against an earlier layout of the same netlist (run 032) |
| `make clock-estimate-report` | the port registers' clock arrivals at the clock-tree stage's estimates and extracted, and the estimates' error |
| `make class-report` / `make slice-rerun` / `make hold-report` / `make sram-clock-report` | worst path of each timing class; slices of a second netlist; hold buffers; SRAM clocks and slacks |
| `make bumps` / `make -j3 bumps-offsets` / `make picture` | IR drop at the 1,500 MHz power from a 50 um bump grid, at nine offsets; the pictures in doc/images/ |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

CI (`.ci/run`) installs what the checks use and runs `make ci`. It leaves the GDS, DRC, LVS, gate
simulation, equivalence and RTL proofs of the sign-off command, power and IR, the bump offsets and the
release rebuild to `make signoff` and the targets above. It passed in 26 min 24 s on `8c4a825`, with
three bump-offset runs of the sign-off command beside it (run [035](runs/035-release-2.3.rst)). The
port-level testbench and its bad inputs took 136 s of simulation in it.

The hand-off of release 2.3 is `build/flow/final.odb`, the views of `make views`, the spare list of
`make spare-report` (`build/flow/reports/spares/spare_list.csv`), the slice placement script
(`flow/slices.tcl`) and the sign-off record (`runs/`). The [integration notes](doc/integration.rst)
give clocks, resets, pin map, port timing, scan, SRAM models, power and spares. `build/` holds every
result.

## Layout of the repository

- `doc/`: the plan, the interface specification, the review table, integration and release notes
- `rtl/`, `models/`: the RTL, one module per file, and the coefficient SRAM's behavioural model
- `model/`, `tests/`: the reference model, the generated cases, the locked testbench and the port-level testbench
- `constraints/`: SDC by grade and mode, with the parts they share in `constraints/common/`
- `flow/`, `scripts/`: the layout stages, and the project's checks and reports
- `signoff/`: the sign-off configurations of both grades, the locked limits and the pending list
- `designs/`: the design file of the 1,500 MHz grade, whose bench runs at its clock
- `runs/`: one record for each run that decided something, and the table of runs
- `tools/`: the tool layer
