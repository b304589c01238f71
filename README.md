# Balsas-MOD

Balsas-MOD is the DVB-S2X superframe modulator of the satellite-gateway modulator ASIC, hardened as
one flat ASAP7 block, `balsas_mod`, at 1.35 GHz. It takes mapped symbols on a 64-bit AXI4-Stream
port, holds them in a frame buffer of eight 256x64 SRAMs, builds Annex E superframes around them,
scrambles them and resamples them through a two-lane polyphase shaper (two 64x256 coefficient SRAMs)
into two complex samples every clock cycle for the JESD204C transmit block, which sits in the
outline's notch. An AXI4-Lite port on the half-rate clock configures it.

![Routed balsas_mod, 302 x 101 um, notch at the top right](doc/images/balsas_mod_routed.png)

## Status

The block is signed off: the whole run of the sign-off command on the routed layout and GDS
(run [006](runs/006-signoff.rst), RTL of commit `acc7951`, layout scripts of `a696acc`) ended in
`SIGNOFF PASS balsas_mod: 28 passed`. The project's own scripts are written but not yet wired into
`make own-checks`, so `make signoff` does not pass yet; `signoff/pending` lists what is open.
The RTL is not frozen yet.

| Target (the specification's) | Measured | Source |
|---|---|---|
| clk_core 740.7 ps, setup met at SS and FF, both modes, 5% OCV | +27.4 ps worst (func SS) | run 006, sign-off slack |
| hold met at SS and FF, both modes | +8.2 ps worst (func FF) | run 006, sign-off slack |
| two samples every cycle | 2.0 samples per cycle | run 006, bench workload |
| bit-exact against the reference model | every pair of 10 runs | run 006, sign-off bench |
| shaper window-to-output latency at most 9 cycles | 6 cycles by design (W to R) | doc/plan.rst; own script not wired |
| SLVT at most 28% of cells | 7.1% | run 006, flow report |
| static IR drop at most 3% per rail | 0.83% (5.8 mV) at the block's M9 pins | run 006, sign-off ir |
| input delay 300 ps on the stream, output 260 ps on samples, 815 ps on AXI4-Lite | met | run 006, sign-off sdc and slack |
| about 83,000 placed cells, TAPS 8 to 18 | 51,776 placed at TAPS = 18 (the top of the range) | runs 005 and 006 |
| 3:1 notched outline at 62% utilization | 302.13 x 100.71 um, notch 90.67 x 45.36 um, 61.75% | run 006, floorplan check |
| slice registers outside their slice: 0 | 0 of 6,152 (placed database) | floorplan and slice checks |
| DRC and LVS | clean (DRC on the deck's drawn windows) | run 006, sign-off drc and lvs |
| coverage 90% of lines and branches | 99.6% and 99.1% | run 006, sign-off coverage |
| mutants 85% and 70% caught | 93.3% and 100% | run 006, sign-off mutants |

Figures on SRAM paths are estimates, since the SRAM timing views are typical only.

## Tools

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` names with their versions and the steps they run.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench and mutants, the flow through detailed routing, the floorplan and slice checks (and their bad inputs), the early sign-off of the placed design, and sign-off's layout and slack checks of the routed one |
| `make final` / `make gds` | synthesis and every layout stage to the final database, and the GDS |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/views/ |
| `make signoff` | the whole sign-off and the project's own scripts |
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
