# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`. It takes mapped symbols on a 64-bit AXI4-Stream port, holds them
in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them, scrambles them and
resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs) into two complex
samples every clock cycle for the JESD204C transmit block, which sits in the outline's notch. An
AXI4-Lite port on the half-rate clock configures it. Release 2.2 is one layout signed off at two
clocks: 1,500 MHz for the next chip's 3.0 GS/s DACs and 1,350 MHz for the current chip.

![Routed balsas_mod of release 2.2, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

Release 2.2 is signed off at both grades. In run [034](runs/034-release-2.2.rst), `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of `22cebcb` gave `SIGNOFF PASS` for `balsas_mod_1500`
(1,500 MHz, 95.98 mW against the release's 97.0 mW) and `balsas_mod` (1,350 MHz, 89.10 mW against
90.05 mW) on the one layout, every goal met and every own check passing, and `signoff run CONFIG
--release` passed on both. `make release-rebuild RELEASE=2.2` then rebuilt it from its commit with the
same DEF checksum and `SIGNOFF PASS`. Release 2.2 is release 2.1's netlist laid out again for power: the setup
repairs try LVT before SLVT and, from the routing stage on, change only the failing paths' cells, and
the ECO stage takes 11,058 cells to a slower flavour where every path through them keeps +30 ps at SS.
Run [032](runs/032-release-2.1-cause.rst) found the cause of release 2.1's SLVT rise (the routing
repair sized every cell, paths that met included), and run [033](runs/033-power-recovery-trials.rst)
the method, judged by a power report at TT (`make power-report`). Release 2.1 (`c532825`) was
rebuilt by `make release-rebuild RELEASE=2.1` with its DEF's checksum and `SIGNOFF PASS` on both
grades (run [031](runs/031-release-2.1-rebuild.rst)), as were releases 2.0 and 1.4 before it (runs
[027](runs/027-release-2.0-rebuild-and-baseline.rst) and [022](runs/022-release-1.4-rebuild.rst)).
The [release notes](doc/releases.rst) give every release in detail. Open points:

- Two mutants survive the locked bench, the same two as in releases 1.2 to 2.1.
- Setup at 1,500 MHz fell from +43.8 ps to +32.5 ps, which recovery spent down to its +30 ps floor on
  the recovered paths; the stock cells' DRC markers, which sign-off does not judge, rose from 61,871 to
  63,657.
- The flow's power report reads about 0.9 mW over sign-off, from its extractor's larger wire
  capacitance; differences between layouts carry over.
- The register port's read clock gate stands beyond a spare group's zone reach; it is listed with its
  reason (`flow/spares_beyond.csv`), not given a site.
- The ECO stage's clock passes moved the worst port register from +8.6 ps to +10.8 ps of its clock's
  mean (target 15 ps) while they brought clk_axi in, which took 3.8 ps from the stream inputs' hold
  margin in the views; this was not examined.
- Figures on SRAM paths, power and IR drop are estimates (typical-only SRAM views, whose power is what
  their Liberty and the specification's per-macro figures give).

Release 2.2's targets (the plan, sections "Release 2.1: the port registers' clock arrival, balanced
in the tree" and "Release 2.2: power recovery at both grades"), from run [034](runs/034-release-2.2.rst)
on commit `22cebcb`. Cell figures are without spares.

| Target | 1,500 MHz | 1,350 MHz | Source |
|---|---|---|---|
| two samples every clk_core cycle | 2.0 | 2.0 | sign-off bench |
| power at most 97.0 mW (1,500 MHz) and 90.05 mW (1,350 MHz), workload at TT; locked 102.7 and 95 mW | 95.98 mW | 89.10 mW | sign-off goals |
| setup at least +15 ps at func SS, hold at least +6 ps at FF, 5% OCV | +32.5 ps, +8.3 ps | +106.6 ps, +8.3 ps | sign-off goals |
| every path through a recovered cell at least +30 ps at SS, its slew at most 200 ps | +30.0 ps, 196.6 ps over 11,058 cells | the same layout | ECO stage |
| every port register within 15 ps of its clock's mean, SS and FF | +10.8 ps and +10.2 ps at worst | the same layout | own clock check |
| clk_axi's mean within 15 ps of clk_core's, SS and FF | -2.4 ps, -0.5 ps | the same layout | own clock check |
| clk_core skew at most 25 ps (SS) and 20 ps (FF) | 18.3 ps, 17.4 ps | the same layout | own clock check, ECO stage |
| reference registers within 1 ps of the mean; ECO stage and check within 1 ps | 0.13 ps; 0.00 ps | the same layout | own clock check |
| window-to-output latency exactly 6 cycles | 6 | 6 | own latency check |
| outline, notch, SRAM places and pins of releases 1.4, 2.0 and 2.1 | kept, 0 changes against each | the same layout | own floorplan check; sign-off frozen comparison |
| slice registers outside their slice | 0 | the same layout | own slice checks |
| 16 balanced chains with every functional flop, spare flops in none | 620 to 621, 9,929 of 9,929, 80 spare flops tied | the same layout | own scan checks |
| SLVT at most 12% without spares (specification: 28%) | 3.2% (3.1% with spares) | the same layout | own SLVT check |
| static IR drop at most 3% per rail, over nine bump offsets | VDD 0.98% to 1.95%, VSS 0.99% to 1.75% | | `make -j3 bumps-offsets` |
| spare reach on the final layout; sizing test, every cell of the patches of releases 1.2 and 1.4 | 23.9 um (25), zones 11.6 um (12.5) with one cell listed; 64 of 64 within 40 um | the same layout | spare report |
| hold buffers at most 300 on SRAM inputs and 1,600 in all | 0 and 680 | the same layout | own hold-buffer check |
| utilization of the notched core | 61.78%, 62.36% with 1,360 spare cells | the same layout | own floorplan check |
| CI at most 30 minutes | 15 min 53 s | | `.ci/run` in a fresh clone of `0a455fb` |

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
| `make release-rebuild RELEASE=1.4` (or `2.0`, `2.1`, `2.2`) / `make pins-against-release` | a release rebuilt from its commit at its sign-off run's thread count; the layout's pins against the DEFs of releases 1.4, 2.0 and 2.1 |
| `make power-report POWER_STAGE=final POWER_GRADE=1500` | power at TT on a stage's database (13_cts, 14_route, 15_final or final) with the workload simulated on its netlist, by part, at either grade |
| `make repair-cause-report OTHER_FLOW=DIR` | the routing repair's cell changes, slacks and estimate errors against an earlier layout of the same netlist (run 032) |
| `make clock-estimate-report` | the port registers' clock arrivals at the clock-tree stage's estimates and extracted, and the estimates' error |
| `make class-report` / `make slice-rerun` / `make hold-report` / `make sram-clock-report` | worst path of each timing class; slices of a second netlist; hold buffers; SRAM clocks and slacks |
| `make bumps` / `make -j3 bumps-offsets` / `make picture` | IR drop at the 1,500 MHz power from a 50 um bump grid, at nine offsets; the pictures in doc/images/ |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

CI (`.ci/run`) installs what the checks use and runs `make ci`. It leaves the GDS, DRC, LVS, gate
simulation, equivalence and RTL proofs of the sign-off command, power and IR, the bump offsets and the
release rebuild to `make signoff` and the targets above. It passed in 15 min 53 s on `0a455fb`, with the release runs of the sign-off command beside it (run [034](runs/034-release-2.2.rst)).

The hand-off of release 2.2 is `build/flow/final.odb`, the views of `make views`, the spare list of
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
