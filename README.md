# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

The block is signed off and its RTL is frozen. `make signoff` in a clean checkout of commit
`bed5d09` rebuilt synthesis, layout and GDS from the committed files in 14 minutes and ran the
sign-off command in full, in modes func and shift at every corner: `SIGNOFF PASS balsas_mod:
29 passed` (run [010](runs/010-freeze.rst)). The project's own checks then passed. `signoff/pending`
is empty, and the command's release run (`--release`) on the same layout at commit `072241e` also
passed. The design is one flat level, so its flat timing is the level's own timing.

RTL freeze is at commit `acc7951` with TAPS = 18 (see doc/plan.rst, "RTL freeze"). The outline is
fixed in `flow/floorplan.tcl`: die 302.130 x 100.710 um, notch 90.666 x 45.360 um at the northeast
corner, bounding-box die area 30,427.5 um2, 61.75% utilization over the notched core.

| Target (the specification's) | Measured | Source |
|---|---|---|
| clk_core 740.7 ps, setup met at SS and FF, both modes, 5% OCV | +27.4 ps worst (func SS), shift +639 ps | run 010, sign-off slack |
| hold met at SS and FF, both modes | +8.2 ps worst (func and shift FF) | run 010, sign-off slack |
| two samples every cycle | 2.0 samples per cycle | run 010, bench workload |
| bit-exact against the reference model | every pair of 10 runs | run 010, sign-off bench and gatesim |
| shaper window-to-output latency at most 9 cycles | 6 cycles, both lanes | run 010, latency check |
| SLVT at most 28% of cells | 7.1% | run 010, SLVT check |
| static IR drop at most 3% per rail | 0.83% at the block's M9 pins; 2.78% at a 50 um bump pitch | runs 010 and 011 |
| port registers within 30 ps of their clock's mean arrival | 6.1 ps worst | run 010, clock check |
| clk_axi balanced to clk_core within 30 ps | +2.6 ps (SS), +2.2 ps (FF) | run 010, clock check |
| input delay 300 ps on the stream, output 260 ps on samples, 815 ps on AXI4-Lite | met | run 010, sign-off sdc and slack |
| about 83,000 placed cells, TAPS 8 to 18 | 51,776 placed at TAPS = 18 (the top of the range) | runs 005 and 010 |
| 3:1 notched outline at 62% utilization | 61.75% | run 010, floorplan check |
| slice registers outside their slice: 0 | 0 of 6,152 (placed and routed databases) | run 010 |
| 16 scan chains, every chain shifts | 16 of 16, 620 to 621 flops | run 010, scan check |
| no control output unknown after reset | 0 (RTL and final netlist) | run 010, four-state check |
| final netlist equal to the RTL | proved in two steps | run 010, sign-off equiv and own check |
| DRC and LVS | clean (DRC on the deck's drawn windows) | run 010, sign-off drc and lvs |
| coverage 90% of lines and branches | 99.6% and 99.1% | run 010, sign-off coverage |
| mutants 85% and 70% caught | 93.3% and 100% | run 010, sign-off mutants |

Figures on SRAM paths are estimates, since the SRAM timing views are typical only, and so are the
IR-drop figures, whose SRAM powers are the specification's. Known weaknesses of the testbench,
including the two surviving mutants, are listed in `tests/tb/README.rst`. Proved directly against
the RTL, the final netlist was left open when the prover's time ran out, so equivalence is proved
through the synthesized netlist (`tools/tools.mk`).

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
| `make ci` | the test command: testbench, coverage and mutants, the flow through detailed routing, the floorplan and slice checks, the project's own checks on the routed design (and every check on its bad input), the early sign-off of the placed design, and sign-off's layout, slack, constraint and exception checks of the routed one; 11 minutes at commit `072241e` in a fresh clone |
| `make final` / `make gds` | synthesis and every layout stage to the final database, and the GDS |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/views/ |
| `make signoff` | GDS, the whole sign-off and the project's own checks |
| `make own-checks` / `make own-checks-bad` | the project's own checks on the final design, and each on its bad input |
| `make hold-report` | hold buffers at each SRAM's inputs, by pin edge |
| `make bumps` | power and IR drop with the block fed at a 50 um bump pitch (`signoff/balsas_mod-bumps.toml`) |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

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
