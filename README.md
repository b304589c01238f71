# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

The block is signed off, and release 1.0 is the layout of commit `4a29c76`. `make signoff` in a
clean checkout of that commit rebuilt synthesis, layout, GDS and views from the committed files in
15 minutes and ran the sign-off command in full, in modes func and shift at every corner:
`SIGNOFF PASS balsas_mod: 28 passed`, with the die-area goal met, and every own check passed
(run [014](runs/014-signoff-grid.rst)). The command's release run (`--release`) on the same layout
then gave `SIGNOFF PASS balsas_mod: 29 passed`. The tag `v1.0` marks the commit that carries this
README, which differs from `4a29c76` only in documents, pictures and `runs/signoff.csv`, the figures
that run 014 recorded. `signoff/pending` is empty. The design is one flat level, so its flat timing is
the level's own timing.

RTL freeze is at commit `acc7951` with TAPS = 18 (the plan, section "RTL freeze"). The outline is
fixed in `flow/floorplan.tcl`: die 302.130 x 100.710 um, notch 90.666 x 45.360 um at the northeast
corner, bounding-box die area 30,427.5 um2, 61.75% utilization over the notched core. Since the
freeze, M8 and M9 carry a supply strap of each rail every 5.4 um instead of 10.8, so that the drop
stays under 3% wherever the chip's bump grid falls (run [012](runs/012-bump-offsets.rst)).

Every figure below is from run 014 at commit `4a29c76`, or from run 012 on the same layout (its DEF
has the same sha256), unless the row says otherwise.

| Target (the specification's) | Measured | Source |
|---|---|---|
| clk_core 740.7 ps, setup met at SS and FF, both modes, 5% OCV | +34.0 ps worst (func SS), shift +648 ps | run 014, sign-off slack |
| hold met at SS and FF, both modes | +8.4 ps worst (func and shift FF) | run 014, sign-off slack |
| die area at most 30,428 um2 (outline fixed at freeze) | 30,427.5 um2 | run 014, sign-off goals |
| two samples every cycle | 2.0 samples per cycle | run 014, bench workload |
| bit-exact against the reference model | every pair of 10 runs | run 014, sign-off bench and gatesim |
| shaper window-to-output latency at most 9 cycles | 6 cycles, both lanes | run 014, latency check |
| SLVT at most 28% of cells | 7.2% | run 014, SLVT check |
| static IR drop at most 3% per rail | 0.73% / 0.72% at the M9 pins; 1.01% to 2.26% over nine bump-grid offsets | runs 014 and 012 |
| port registers within 30 ps of their clock's mean arrival | 4.3 ps worst | run 014, clock check |
| clk_axi balanced to clk_core within 30 ps | +15.7 ps (SS), +10.5 ps (FF) | run 014, clock check |
| input delay 300 ps on the stream, output 260 ps on samples, 815 ps on AXI4-Lite | met; worst setup margins 197, 286 and 402 ps at SS | run 014, sign-off sdc and slack |
| hand-off models agree with flat timing | within 1.4 ps on every port group, SS and FF | run 014, views check |
| about 83,000 placed cells, TAPS 8 to 18 | 51,601 placed at TAPS = 18 (the top of the range) | runs 005 and 014 |
| 3:1 notched outline at 62% utilization | 61.75% | run 014, floorplan log |
| slice registers outside their slice: 0 | 0 of 6,152, also from a second netlist | runs 014 and 013 |
| 16 scan chains, every chain shifts | 16 of 16, 620 to 621 flops | run 014, scan check |
| no control output unknown after reset | 0 (RTL and final netlist) | run 014, four-state check |
| final netlist equal to the RTL | proved in two steps | run 014, sign-off equiv and own check |
| DRC and LVS | clean (DRC on the deck's drawn windows) | run 014, sign-off drc and lvs |
| coverage 90% of lines and branches | 99.6% and 99.1% | run 014, sign-off coverage |
| mutants 85% and 70% caught | 93.3% and 100% | run 014, sign-off mutants |

The placed cell count is below the specification's figure of about 83,000 because TAPS is already at
the top of its range, and the specification rules out logic added to reach a size. Figures on SRAM
paths are estimates, since the SRAM timing views are typical only, and so are the power and IR-drop
figures, whose SRAM powers are the specification's. The bump-grid range is the worst of nine
reasoned offsets, not of every position. Proved directly against the RTL, the final netlist was left
open when the prover's time ran out, so equivalence is proved through the synthesized netlist
(`tools/tools.mk`).

Open weaknesses, none of them a missed target:

- Two mutants survive every run (9 and 24), listed with the testbench's other known weaknesses in
  `tests/tb/README.rst`.
- DRC markers in rules that stock ASAP7 blocks break too, and that sign-off does not judge, rose from
  45,991 to 61,637 with the denser M8 grid, nearly all in V7.M8.AUX.2 (run 012).
- The hand-off models' clock-to-output arcs carry no derate, so the chip's run must apply its own
  (integration notes, "Port timing"). The clk_axi pin has no minimum-period arc, and `scan_out`
  gets clock-to-output arcs in the functional model.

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
| `make ci` | the test command: testbench, coverage and mutants, the flow through detailed routing, the floorplan and slice checks, the project's own checks on the routed design (and every check on its bad input), the early sign-off of the placed design, and sign-off's layout, slack, constraint and exception checks of the routed one |
| `make final` / `make gds` | synthesis and every layout stage to the final database, and the GDS |
| `make views` | the hand-off views in build/views/: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | GDS, views, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` / `make own-checks-bad` | the project's own checks on the final design, the views check among them, and each on its bad input |
| `make slice-rerun` | a second netlist (lanes flattened, RVT allowed) through placement, with the slice and floorplan checks |
| `make hold-report` | hold buffers at each SRAM's inputs, by pin edge |
| `make bumps` / `make bumps-offsets` | power and IR drop fed from a 50 um bump grid, at one position and at nine offsets |
| `make picture` | the placed and routed pictures in doc/images/ |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

The hand-off to chip integration is the routed database (`build/flow/final.odb`) and the views of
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
