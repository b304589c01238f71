# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod of release 1.3, 302 x 101 um, notch at the top right, the 40 spare groups ringed](doc/images/balsas_mod_spares.png)

## Status

Release 1.3 puts 40 groups of spare cells (880 spares and 320 tie cells) into the fill space of
release 1.2's routed database, for metal-only changes once the base layers are taped out. No start
cell moved, was resized or removed, and no functional wire or via of M1 to M7 changed. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `98a97d7` rebuilt releases 1.1 and 1.2 byte for
byte, signed them off again, and built and signed off the spares: `SIGNOFF PASS balsas_mod_spares: 29
passed`, with every goal met (run [018](runs/018-release-1.3.rst)). Every own check passed on all three
databases but the spare report's sizing test, a listed miss: 48 of the 50 cells of release 1.2's patch
find a spare of their function, because the AO332 and OA332 that the patch used do not fit in a group
under the cap of 1,200 cells added. The command's release runs (`--release`) on the same layouts in the same checkout then gave `SIGNOFF PASS` for all three: 29, 30 and 30 passed, the record check among them. The stage is described in the
plan, section "Release 1.3: spare cells in the base", and its sign-off configuration is
`signoff/balsas_mod_spares.toml`.

Release 1.2 adds spectral inversion (register `SPECTRUM`, interface revision 2) to release 1.1 as a
functional ECO on its routed database: 52 cells added (50 of the patch, 2 hold buffers), 3 removed,
none moved, with release 1.1's ports, pins, outline, placement and clock tree kept. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `141064c` rebuilt release 1.1 byte for byte,
signed it off again, and built and signed off the ECO: `SIGNOFF PASS balsas_mod_spectrum: 29 passed`,
with every goal met, and every own check passed on both databases (run
[017](runs/017-release-1.2.rst)). The command's release runs (`--release`) on the same layouts in the same checkout then gave `SIGNOFF PASS balsas_mod: 29 passed` and `SIGNOFF PASS balsas_mod_spectrum: 30 passed`, the record check among them. The ECO is described in the plan, section "Release
1.2: spectral inversion as an ECO", and its sign-off configuration is
`signoff/balsas_mod_spectrum.toml`.

Release 1.1 is the layout of commit `ea04192`. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of that commit rebuilt synthesis, layout, GDS and views
from the committed files in 14.5 minutes and ran the sign-off command in full, in modes func and
shift at every corner: `SIGNOFF PASS balsas_mod: 28 passed`, with every goal met, and every own check
passed (run [016](runs/016-release-1.1.rst)). The command's release run (`--release`) on the same
layout then gave `SIGNOFF PASS balsas_mod: 29 passed`. `signoff/pending` holds no row that sign-off judges; its one row, `spare_report:sizing`, lists release 1.3's sizing miss. The design is one
flat level, so its flat timing is the level's own timing.

Release 1.1 gates each frame-buffer bank's clock on its chip enable and clocks every SRAM early
against its input registers (the plan, section "Release 1.1: bank clock gating and early SRAM
clocks"). Power fell from 115.2 to 89.7 mW and hold buffers from 2,574 to 975, none of them on an
SRAM input. Everything else of release 1.0 holds, in the same outline.

| Release | Commit | Run | Sign-off | Power | Setup, func SS | Hold, FF | Hold buffers (SRAM inputs) | Placed cells, SLVT |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `4a29c76` | [014](runs/014-signoff-grid.rst), [015](runs/015-release-1.0-power.rst) | PASS, 28 passed; release run 29 | 115.2 mW | +34.0 ps | +8.4 ps | 2,574 (1,282) | 51,601, 7.2% |
| 1.1 | `ea04192` | [016](runs/016-release-1.1.rst) | PASS, 28 passed; release run 29 | 89.7 mW | +37.9 ps | +7.0 ps | 975 (0) | 49,683, 10.0% |
| 1.2 | `141064c` | [017](runs/017-release-1.2.rst) | PASS, 29 passed (ECO); release run 30 | 89.7 mW | +37.9 ps | +7.0 ps | 977 (0) | 49,732, 10.0% |
| 1.3 | `98a97d7` | [018](runs/018-release-1.3.rst) | PASS, 29 passed (spares); release run 30 | 89.7 mW | +37.9 ps | +7.0 ps | 977 (0) | 49,732, 10.0% (and 1,200 spare and tie cells) |

Each release is rebuilt by `make signoff` in a checkout of its commit. Commits after a release's
commit that change only documents, pictures and `runs/signoff.csv` (the recorded figures) carry the
same layout. Run 015 rebuilt release 1.0 on this machine with the same flow figures as run 014, but
its DEF is not byte for byte run 014's. Release 1.2 is built on top of release 1.1 in the same
checkout (`make eco`), so a checkout of `141064c` rebuilds and signs off both, and release 1.3 on
release 1.2 (`make spares`), so a checkout of `98a97d7` rebuilds and signs off all three.

Release 1.3's own targets (the plan, section "Release 1.3: spare cells in the base"), from run 018 at
commit `98a97d7`. Cell figures of the design are without spares.

| Target (release 1.3) | Measured | Source |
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

Release 1.2's own targets (the plan, section "Release 1.2: spectral inversion as an ECO"), from run
017 at commit `141064c`:

| Target (release 1.2) | Measured | Source |
|---|---|---|
| every limit and goal of release 1.1: power at most 95 mW, setup at least +15 ps, hold at least +6 ps | 89.7 mW, +37.9 ps, +7.0 ps (6.956) | sign-off of `balsas_mod_spectrum` |
| no start cell moved | 0 moved, 0 resized | sign-off frozen, `cells_moved` goal |
| at most 300 cells added, hold buffers included | 52 (50 patch, 2 hold buffers), 3 removed | sign-off frozen, `cells_added` goal |
| patch budget before layout | 50 cells, 3 flops, 3 removed, 80 nets touched; proved equal to the new netlist | `make eco-patch`, the plan |
| ports, pins, pin order, outline, placement and clock tree of release 1.1 | kept (new flops and removed cells excepted) | sign-off frozen |
| hold buffers at most 300 on SRAM inputs and 1,600 in all | 0 and 977 | ECO own checks |
| slice registers outside their slice: 0 | 0 of 6,152 | ECO own checks |
| 16 scan chains within one flop of each other | 620 to 621, every chain shifts | ECO own checks |
| latency 6 cycles, two samples a cycle | 6 cycles; 2.0 samples a cycle with `INVERT` at 0 and at 1 | latency check, bench |
| static IR drop at most 3% per rail | 0.79% / 0.71% at the M9 pins; 1.01% to 1.79% / 0.92% to 1.61% over nine bump-grid offsets | sign-off ir, `make -j3 eco-bumps-offsets` |
| every release 1.1 case bit-exact with `INVERT` at 0 | every case regenerated byte for byte but the command files of `coef`, `frames`, `axi_reset` | `make eco-cases` |
| ECO netlist equal to the patched RTL | proved in two steps, and by sign-off's equiv and rtl | ECO own checks, sign-off |

Every figure below is from run 016 at commit `ea04192`, unless the row says otherwise.

| Target (the specification's, and the release's) | Measured | Source |
|---|---|---|
| clk_core 740.7 ps, setup met at SS and FF, both modes, 5% OCV | +37.9 ps worst (func SS), shift +671 ps | sign-off slack |
| setup slack at least +15 ps, func SS (release 1.1) | +37.9 ps | sign-off goals |
| hold met at SS and FF, both modes; at least +6 ps at FF (release 1.1) | +7.0 ps worst (func and shift FF) | sign-off slack and goals |
| power in the workload at TT at most 95 mW (release 1.1) | 89.7 mW | sign-off power and goals |
| hold buffers at most 300 on SRAM inputs and 1,600 in all (release 1.1) | 0 and 975 | `make hold-report`, own check |
| die area at most 30,428 um2 (outline fixed at freeze) | 30,427.5 um2 | sign-off goals |
| two samples every cycle | 2.0 samples per cycle | bench workload |
| bit-exact against the reference model | every pair of 10 runs | sign-off bench and gatesim |
| shaper window-to-output latency at most 9 cycles | 6 cycles, both lanes | latency check |
| SLVT at most 28% of cells | 10.0% | SLVT check |
| static IR drop at most 3% per rail | 0.79% / 0.71% at the M9 pins; 1.01% to 1.79% / 0.92% to 1.61% over nine bump-grid offsets | sign-off ir, `make bumps-offsets` |
| port registers within 30 ps of their clock's mean arrival | 18.6 ps worst (SS) | clock check |
| clk_axi balanced to clk_core within 30 ps | +2.0 ps (SS), +2.6 ps (FF) | clock check |
| input delay 300 ps on the stream, output 260 ps on samples, 815 ps on AXI4-Lite | met at SS and FF | sign-off sdc and slack, views check |
| hand-off models agree with flat timing, and give each clock pin its limits | within 1.3 ps on every port group, and every clock pin's limits, SS and FF | views check |
| about 83,000 placed cells, TAPS 8 to 18 | 49,683 placed at TAPS = 18 (the top of the range) | run 005 and this run |
| 3:1 notched outline at 62% utilization | 61.75% (the outline of release 1.0) | floorplan |
| slice registers outside their slice: 0 | 0 of 6,152, also from a second netlist | slice checks, `make slice-rerun` |
| 16 scan chains, every chain shifts | 16 of 16, 620 to 621 flops | scan check |
| no control output unknown after reset | 0 (RTL and final netlist) | four-state check |
| final netlist equal to the RTL | proved in two steps | sign-off equiv and own check |
| DRC and LVS | clean (DRC on the deck's drawn windows) | sign-off drc and lvs |
| coverage 90% of lines and branches | 99.6% and 99.1% | sign-off coverage |
| mutants 85% and 70% caught | 93.3% and 100% | sign-off mutants |

The placed cell count is below the specification's figure of about 83,000 because TAPS is already at
the top of its range, and the specification rules out logic added to reach a size. Figures on SRAM
paths are estimates, since the SRAM timing views are typical only, and so are the power and IR-drop
figures, whose SRAM powers are the specification's. The bump-grid range is the worst of nine
reasoned offsets, not of every position. Proved directly against the RTL, the final netlist was left
open when the prover's time ran out, so equivalence is proved through the synthesized netlist
(`tools/tools.mk`).

Open weaknesses. Only the first is a missed target:

- The spare report's sizing test matches 48 of release 1.2's 50 patch cells. The patch's AO332 and
  OA332 (one cell each) are not in the spare mix, since with their 16 inputs a group would need 34
  cells and 40 groups would add 1,360 cells, over the cap of 1,200. So `make signoff` and `make
  spares-own-checks` end with that failure.
- In crowded rows a group's spare flops stand up to 16.9 um from its site (group `g05`), because an
  SDFH holds M2 and needs clear M2 tracks. The reach target is met to groups' centres (23.8 um); to
  a group's farthest cell the worst reach is 31.3 um.

- Two mutants survive every run (9 and 24; 9 and 25 in the ECO's patched bench, the same two), listed
  with the testbench's other known weaknesses in `tests/tb/README.rst`. The bench cannot see the banks' clock gates, so a gate that never closed
  would pass it.
- DRC markers in rules that stock ASAP7 blocks break too, and that sign-off does not judge, stand at
  61,737, nearly all in V7.M8.AUX.2 of the M8 grid (run 012).
- The ECO's patch is derived by simulation, so only its equivalence proof (before layout, and after it)
  shows that it is right. A hand-made mutant that sets the reset value of the scrambler's own
  `INVERT` copy to 1 passes the patched bench; no output can show it, since every superframe start
  loads that copy before a symbol is rotated.
- The flow's hold figure at FF can read up to 3.4 ps above sign-off's at one end, from another
  extractor, so the ECO stage aims at 10 ps to meet sign-off's 6 (run 016). That aim costs about 220
  hold buffers.
- The hand-off models' clock-to-output arcs carry no derate, so the chip's run must apply its own
  (integration notes, "Port timing"), and `scan_out` gets clock-to-output arcs in the functional
  model. Their minimum period is the signed-off period, not a measured limit.

## Tools

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` names with their versions and the steps they run.
The sign-off command is the project's sign-off, and only its verdict `SIGNOFF PASS` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through detailed routing, the floorplan and slice checks, the project's own checks on the routed design (and every check on its bad input), the early sign-off of the placed design, and sign-off's layout, slack, constraint and exception checks of the routed one; then release 1.2's patch and ECO stage and `make eco-cases`, release 1.3's spare-cell stage, sign-off's bench, routing, slack, constraint and exception checks of its final database, and its equivalence with the patched RTL |
| `make final` / `make gds` | synthesis and every layout stage to the final database, and the GDS |
| `make views` | the hand-off views in build/views/: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | GDS, views, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks on the final design, the views check among them, and each on its bad input |
| `make slice-rerun` | a second netlist (lanes flattened, RVT allowed) through placement, with the slice and floorplan checks |
| `make hold-report` | hold buffers at each SRAM's inputs, by pin edge, and in the whole design by the pin each chain ends on |
| `make sram-clock-report` | each SRAM's clock arrival and its input, gate-enable and output slacks at SS and FF, beside its hold buffers |
| `make bumps` / `make -j3 bumps-offsets` | power and IR drop fed from a 50 um bump grid, at one position and at nine offsets |
| `make picture` | the placed and routed pictures in doc/images/ |
| `make eco` | release 1.2: the patched copy (`eco-source`), its synthesis (`eco-synth`), the patch (`eco-patch`) and the ECO stage on release 1.1's routed database |
| `make eco-signoff` | the ECO's GDS, the sign-off of `balsas_mod_spectrum` and the own checks on the ECO's database (`make signoff` runs it after release 1.1) |
| `make eco-cases` / `make eco-views` / `make eco-picture` | the regenerated cases against release 1.1's; the ECO's hand-off views; its picture with the added cells ringed |
| `make eco-own-checks-bad` / `make -j3 eco-bumps-offsets` | the ECO's own checks on their bad inputs, the patch on a bad netlist among them; IR drop at the nine bump offsets |
| `make spares` | release 1.3: the spare sites (`spares-sites`) and the spare-cell stage on release 1.2's routed database, with the tie nets' route around the held wiring |
| `make spares-signoff` | the spares' GDS, the sign-off of `balsas_mod_spares` and the own checks on its database, the spare report among them (`make signoff` runs it after release 1.2) |
| `make spare-report` / `make spares-views` / `make spares-picture` | counts, groups, ties, reach and the sizing test; the hand-off views with the spare list; the picture with the groups ringed |
| `make spares-own-checks-bad` / `make -j3 spares-bumps-offsets` / `make spares-trial` | the spares' own checks on their bad inputs (a forced group in the stage among them); IR drop at the nine bump offsets; the trial of a tied spare clock |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

CI runs release 1.2's patch with its proof, its stage and regenerated cases, then release 1.3's stage,
sign-off's bench (release 1.2's), routing, slack, constraint and exception checks of its final
database, and its equivalence with release 1.2's patched RTL. It leaves to `make signoff` both frozen
comparisons, both GDS, gate simulation, coverage and mutants of the patched bench, sign-off's equiv,
rtl, crossings, structure, placement, macros, grid, electrical, clocks, DRC, LVS, power and IR checks
of both, their goals and record, and both releases' own checks other than that equivalence (views,
scan shift, four-state, latency, SLVT, clocks, slices, hold buffers, floorplan and chains, and the
spare report). CI on commit `98a97d7` (`.ci/run` with an empty HOME, in a fresh clone) passed in
21 min 48 s.

The hand-off of release 1.3 is the spares' routed database (`build/spares/flow/final.odb`) and the
views of `make spares-views`, the spare list `balsas_mod_spares.csv` among them. The hand-off of
release 1.2 is the ECO's routed database (`build/eco/flow/final.odb`) and the views
of `make eco-views`; that of release 1.1 is the routed database (`build/flow/final.odb`) and the views of
`make views`, with the slice placement script (`flow/slices.tcl`) and the sign-off record (`runs/`).
The integration notes (`doc/integration.rst`) give the clocks, resets, bring-up, pin map, port timing,
scan, SRAM models and power figures.

`build/` holds every result; `make` rebuilds it from the committed files, and a stage reruns when
the content of its inputs changes.

## Layout of the repository

- `doc/`: the plan (`plan.rst`), the interface specification (`interface.rst`), the review table
  (`design_review.rst`) and the integration notes (`integration.rst`)
- `rtl/`, `models/`: the RTL, one module per file, and the coefficient SRAM's behavioural model
- `model/`, `tests/`: the reference model, the generated cases and the testbench
- `constraints/`, `flow/`, `scripts/`: SDC by mode, the layout stages, and the project's checks
- `signoff/`: the sign-off configuration, the locked limits and the pending list
- `runs/`: one record for each run that decided something, and the table of runs
- `tools/`: the tool layer
