# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`. It takes mapped symbols on a 64-bit AXI4-Stream port, holds them
in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them, scrambles them and
resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs) into two complex
samples every clock cycle for the JESD204C transmit block, which sits in the outline's notch. An
AXI4-Lite port on the half-rate clock configures it. Release 2.1 is one layout signed off at two
clocks: 1,500 MHz for the next chip's 3.0 GS/s DACs and 1,350 MHz for the current chip.

![Routed balsas_mod of release 2.1, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

Release 2.1 is signed off at both grades. In run [030](runs/030-release-2.1.rst), `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of `c532825` gave `SIGNOFF PASS` for `balsas_mod_1500`
(1,500 MHz) and `balsas_mod` (1,350 MHz) on the one layout, every goal met and every own check passing,
release 2.1's clock targets among them, and `signoff run CONFIG --release` passed on both. Release 2.1
is release 2.0's netlist with the clock tree balanced where it is built: every port register stands
within 5.5 ps of its clock's mean arrival at SS and FF (release 2.0: 29.2 ps), by one measurement that
the clock check and the flow share, whose figures agree to 0.00 ps. Release 2.0 (`64f69d7`) was rebuilt by
`make release-rebuild RELEASE=2.0` with its DEF's checksum and `SIGNOFF PASS` on both grades (run
[027](runs/027-release-2.0-rebuild-and-baseline.rst)), and release 1.4 (`03043e1`) stays the signed-off
block of the current chip (run [022](runs/022-release-1.4-rebuild.rst)). The
[release notes](doc/releases.rst) give every release in detail. Open points:

- Two mutants survive the locked bench, the same two as in releases 1.2 to 2.0.
- SLVT rose from 12.1% to 17.4% of the cells in the routing stage's repair, and power by 0.76 mW at
  1,500 MHz (98.99 mW against 102.7); the cause was not pursued.
- The register port's read clock gate stands 13.3 um from a spare group's centre against the zone's
  12.5 um; it is listed with its reason (`flow/spares_beyond.csv`), not given a site.
- Figures on SRAM paths, power and IR drop are estimates (typical-only SRAM views with no power).

Release 2.1's targets (the plan, sections "Release 2.0: a 1,500 MHz speed grade" and "Release 2.1: the
port registers' clock arrival, balanced in the tree"), from run [030](runs/030-release-2.1.rst) on
commit `c532825`. Cell figures are without spares.

| Target | 1,500 MHz | 1,350 MHz | Source |
|---|---|---|---|
| two samples every clk_core cycle | 2.0 | 2.0 | sign-off bench |
| power at most 102.7 mW (1,500 MHz) and 95 mW (1,350 MHz), workload at TT | 98.99 mW | 91.83 mW | sign-off goals |
| setup at least +15 ps at func SS, hold at least +6 ps at FF, 5% OCV | +43.8 ps, +8.4 ps | +117.9 ps, +8.4 ps | sign-off goals |
| every port register within 15 ps of its clock's mean, SS and FF | -4.2 ps and -5.5 ps at worst | the same layout | own clock check |
| clk_axi's mean within 15 ps of clk_core's, SS and FF | -1.7 ps, -1.0 ps | the same layout | own clock check |
| clk_core skew no worse than release 2.0's 71.2 ps (SS) and 41.7 ps (FF) | 18.4 ps, 14.6 ps | the same layout | own clock check |
| reference registers within 1 ps of the mean; ECO stage and check within 1 ps | 0.06 ps; 0.00 ps | the same layout | own clock check |
| window-to-output latency exactly 6 cycles | 6 | 6 | own latency check |
| outline, notch, SRAM places and pins of releases 1.4 and 2.0 | kept, 0 changes against each | the same layout | own floorplan check; sign-off frozen comparison |
| slice registers outside their slice | 0 | the same layout | own slice checks |
| 16 balanced chains with every functional flop, spare flops in none | 620 to 621, 9,929 of 9,929, 80 spare flops tied | the same layout | own scan checks |
| SLVT at most 28%, with and without spares | 17.4% and 17.8% | the same layout | own SLVT check |
| static IR drop at most 3% per rail, over nine bump offsets | VDD 1.11% to 2.07%, VSS 1.07% to 1.94% | VDD 0.76% at the M9 pins | `make -j2 bumps-offsets` |
| spare reach on the final layout; sizing test, every cell of the patches of releases 1.2 and 1.4 | 23.9 um (25), zones 11.6 um (12.5) with one cell listed; 64 of 64 within 40 um | the same layout | spare report |
| hold buffers at most 300 on SRAM inputs and 1,600 in all | 13 and 786 | the same layout | own hold-buffer check |
| utilization of the notched core | 61.78%, 62.36% with 1,360 spare cells | the same layout | own floorplan check |
| CI at most 30 minutes | 18 min 7 s | | `.ci/run` in a fresh clone of `755fb24` |

## Releases

| Release | Commit | What it is | Sign-off run | How it is rebuilt |
|---|---|---|---|---|
| 1.0 | `4a29c76` | the design at RTL freeze with the power grid of run 012 | [014](runs/014-signoff-grid.rst) | `make signoff` in a checkout of its commit |
| 1.1 | `ea04192` | bank clock gating and early SRAM clocks | [016](runs/016-release-1.1.rst) | `make signoff` in a checkout of its commit, or with 1.4 |
| 1.2 | `141064c` | spectral inversion as a functional ECO on release 1.1 | [017](runs/017-release-1.2.rst) | with 1.4 |
| 1.3 | `98a97d7` | spare cells in the base of release 1.2 | [018](runs/018-release-1.3.rst) | with 1.4 |
| 1.4 | `03043e1` | `STATUS.SF_TOGGLE` and `ID` version 3 in metal alone on release 1.3's spares, the 1,350 MHz block of the current chip | [019](runs/019-release-1.4.rst), rebuilt in [022](runs/022-release-1.4-rebuild.rst) | `make release-rebuild RELEASE=1.4` (from `5d02793`, which adds run 019's recorded figures), which also rebuilds 1.1 to 1.3 and checks the four DEFs' SHA-256 |
| 2.0 | `64f69d7` | release 1.4's function at 1,500 MHz and 1,350 MHz in release 1.4's outline and pins, spares in the base | [026](runs/026-release-2.0.rst), rebuilt in [027](runs/027-release-2.0-rebuild-and-baseline.rst) | `make release-rebuild RELEASE=2.0` (from `8322748`, which adds run 026's recorded figures), which checks its DEF's SHA-256 |
| 2.1 | `c532825` | release 2.0's netlist with the port registers' clock balanced in the tree | [030](runs/030-release-2.1.rst) | `make signoff` in a checkout of its commit |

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
| `make ci` | the test command: bench, coverage and mutants, the flow to detailed routing, own checks and their bad inputs, early sign-off of both grades, and the routed design's macros, grid, routing, slack, constraint and exception checks (slack, constraints and exceptions at both grades) |
| `make final` / `make gds` / `make views` | the final database, its GDS, and the hand-off views at 1,500 MHz in build/views/ |
| `make signoff` | GDS, the whole sign-off at 1,500 MHz and at 1,350 MHz, and the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make spare-report` / `make spare-patch-cells` | the spare groups' report and sizing test; the patch cells of releases 1.2 and 1.4 that it matches, written from a release 1.4 rebuild |
| `make release-rebuild RELEASE=1.4` (or `2.0`) / `make pins-against-release` | a release rebuilt from its commit at its sign-off run's thread count; the layout's pins against releases 1.4's and 2.0's DEFs |
| `make clock-estimate-report` | the port registers' clock arrivals at the clock-tree stage's estimates and extracted, and the estimates' error |
| `make class-report` / `make slice-rerun` / `make hold-report` / `make sram-clock-report` | worst path of each timing class; slices of a second netlist; hold buffers; SRAM clocks and slacks |
| `make bumps` / `make -j3 bumps-offsets` / `make picture` | IR drop at the 1,500 MHz power from a 50 um bump grid, at nine offsets; the pictures in doc/images/ |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

CI (`.ci/run`) installs what the checks use and runs `make ci`. It leaves the GDS, DRC, LVS, gate
simulation, equivalence and RTL proofs of the sign-off command, power and IR, the bump offsets and the
release rebuild to `make signoff` and the targets above. It passed in 18 min 7 s on `755fb24`, with the release runs of the sign-off command beside it (run [030](runs/030-release-2.1.rst)).

The hand-off of release 2.1 is `build/flow/final.odb`, the views of `make views`, the spare list of
`make spare-report` (`build/flow/reports/spares/spare_list.csv`), the slice placement script
(`flow/slices.tcl`) and the sign-off record (`runs/`). The [integration notes](doc/integration.rst)
give clocks, resets, pin map, port timing, scan, SRAM models, power and spares. `build/` holds every
result.

## Layout of the repository

- `doc/`: the plan, the interface specification, the review table, integration and release notes
- `rtl/`, `models/`: the RTL, one module per file, and the coefficient SRAM's behavioural model
- `model/`, `tests/`: the reference model, the generated cases and the testbench
- `constraints/`: SDC by grade and mode, with the parts they share in `constraints/common/`
- `flow/`, `scripts/`: the layout stages, and the project's checks and reports
- `signoff/`: the sign-off configurations of both grades, the locked limits and the pending list
- `designs/`: the design file of the 1,500 MHz grade, whose bench runs at its clock
- `runs/`: one record for each run that decided something, and the table of runs
- `tools/`: the tool layer
