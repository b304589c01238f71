016: release 1.1, bank clock gating and early SRAM clocks
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ``ea04192`` with an empty
``build/``. It rebuilt synthesis, layout, GDS and views from the RTL with the bank clock gates and ran
the whole sign-off and the own checks in 14 min 27 s on 8 threads. Its final DEF (sha256
``a92f2dae86bc...``) is byte for byte that of the working build in which the flow changes below were
tried, so the figures of ``make sram-clock-report`` and ``make bumps-offsets`` from that build are
this layout's::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass

The goals are the die area of release 1.0 and the release's power, setup and hold goals
(``power_mw=89.654 setup_slack_ns=0.037869 hold_slack_ns=0.006984``). The run's figures are in
``runs/signoff.csv``. ``signoff run signoff/balsas_mod.toml --release`` then ran on the same layout in
the same checkout, with that file, and passed with the record check among its items::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same layout, ``make -j3 bumps-offsets`` passed at all nine offsets of run 012 (worst 1.79% on
VDD at 34.4,24 and 1.61% on VSS at 9.4,24), ``make slice-rerun`` left 0 of 6,152 slice registers of the
second netlist outside their slice, and ``make own-checks-bad`` saw every own check fail on its bad
input, the new hold-buffer and clock-pin cases among them. CI (``.ci/run`` with an empty HOME, in a
fresh clone of ``f5bda12``, which differs from ``ea04192`` only in ``tools/README.rst``) passed in
12 min 17 s.

How it got there
----------------

The first build of the new RTL and clock-tree step (margins of 8 ps at the clock tree and at global
route, and the ECO stage repairing hold to 9 ps whenever it ran) reached setup +14.4 ps in the flow and
1,864 hold buffers, then 2,949 after the ECO stage, which ran for setup and buffered every end under
9 ps. Three causes were found and fixed:

- The router's hold repair also pads ends that meet its margin narrowly. Scan inputs, whose slacks
  crowd just above the margin, took most of it (1,061 and then 1,877 chain ends). Repair now buffers
  only ends that miss the margin (``tools/pnr_options.tcl``), and the margins are back at 5 ps after
  the clock tree and 7 ps after global route.
- Lane 0's coefficient SRAM read +31.9 ps of input hold at the clock-tree stage and was not moved,
  but +2.4 ps on global-route wires, and took 214 hold buffers. Its write data come from the register
  port's clk_axi stage registers across the die, a long wire that placement estimates badly. The
  routing stage now climbs again under 10 ps; lane 0's SRAM went up one level there (22.4 ps).
- With the ECO stage aiming at +6 ps, the flow read +6.7 ps and sign-off +4.5 ps, which failed the
  hold goal. Timed end by end, the flow's hold at FF ran up to 3.4 ps above sign-off's (median
  0.35 ps, over 1,601 ends under 15 ps), from the other extractor and the flow's two corners in one
  session. The ECO stage now aims at 10 ps. Setting the cut layers' resistance before extraction, as
  sign-off does, changed none of the flow's figures.

Before and after
----------------

Release 1.0 figures are from runs 014 (sign-off) and 015 (power by part and hold buffers of the same
commit, rebuilt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power in the workload at TT
     - 115.17 mW
     - 89.65 mW
   * - SRAM cells from Liberty (clock pins almost all)
     - 37.93 mW
     - 12.85 mW
   * - each frame-buffer bank
     - 3.79 mW
     - 0.66 mW
   * - coefficient SRAMs, lane 0 and lane 1
     - 3.82, 3.75 mW
     - 3.84, 3.76 mW
   * - per-macro figures of the specification
     - 24.00 mW
     - 24.00 mW
   * - registers
     - 23.92 mW
     - 24.02 mW
   * - combinational cells
     - 22.01 mW
     - 21.89 mW
   * - clock tree and gates
     - 7.30 mW
     - 6.89 mW
   * - leakage (inside the above)
     - 1.35 mW
     - 1.35 mW
   * - setup, func SS
     - +34.0 ps
     - +37.9 ps
   * - hold, func and shift FF
     - +8.4 ps
     - +7.0 ps
   * - hold buffers in the design
     - 2,574
     - 975
   * - on SRAM inputs (chains ending there)
     - 1,282 (729)
     - 0 (0)
   * - chains ending on scan inputs
     - 845
     - 570
   * - chains ending on other pins
     - 257
     - 130
   * - hold buffers added at the clock tree, global route and ECO stages
     - 1,696, 876, 0
     - 577, 136, 258
   * - placed cells, SLVT share
     - 51,601, 7.2%
     - 49,683, 10.0%
   * - IR drop at the M9 pins, VDD and VSS
     - 0.73%, 0.72%
     - 0.79%, 0.71%
   * - IR drop over the nine bump-grid offsets, VDD and VSS
     - 1.01 to 2.26%, 1.09 to 2.21%
     - 1.01 to 1.79%, 0.92 to 1.61%
   * - clk_axi mean insertion against clk_core, SS and FF
     - +15.7, +10.5 ps
     - +2.0, +2.6 ps
   * - port registers against their clock's mean arrival
     - 4.3 ps
     - 18.6 ps (SS), limit 30
   * - DRC markers in rules that sign-off does not judge
     - 61,637
     - 61,737

The ECO stage's 10 ps aim costs hold buffers: the same layout with a 6 ps aim (repair to 7 ps) had 756
in all, 219 fewer, and read +4.5 ps at sign-off. The scan chains stay in location order. Their
chain-end count fell from 845 to 570 with the repair of missed ends only, not with any chain order.
SLVT rose with the setup margins of 20 ps at the clock tree and global route (10 and 5 ps in release
1.0), which took the flow's setup from +14.4 ps in the first build to +35.3 ps in the second.

Each SRAM
---------

From the clock-tree and routing logs, the levels that each SRAM's tap climbed and its late clock
arrival at SS before and after (placement estimates, then global-route wires for the routing stage):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Levels (clock tree, route)
     - Clock at SS (ps)
     - Input hold before, after (ps)
   * - coefficients, lane 0
     - 0, 1
     - 322.1 to 284.1
     - +2.4, +22.4 (route)
   * - coefficients, lane 1
     - 2, 0
     - 331.9 to 246.4
     - -17.1, +28.9
   * - banks 0, 2, 3, 5, 6, 7
     - 3, 0
     - 319.7 to 334.3, to 193.5 to 200.3
     - -39.4 to -30.7, +24.1 to +35.2
   * - banks 1 and 4
     - 2, 0
     - 328.7 and 334.9, to 230.0 and 239.2
     - -34.3 and -36.5, +18.5 and +11.5

``make sram-clock-report`` on the routed database, extracted, at SS (ps; early is how far the SRAM's
clock is ahead of the mean arrival at clk_core's registers, 230.5 ps; gate is the worst setup at the
gate's ENA and SE in the flow's constraints, where ``scan_en`` is timed at a 222 ps budget)::

    sram                                 clock  early   hold  setup   gate out_setup out_hold
    u_engine.u_lane0.u_sram.u_macro      264.9  -34.5   88.1  225.3  135.0    299.1    208.7
    u_engine.u_lane1.u_sram.u_macro      227.6    2.9   94.6  289.4   88.8    400.7    162.9
    u_frame_buffer.g_bank[0]...          191.3   39.1  111.5  317.8  147.4    326.0    177.2
    u_frame_buffer.g_bank[4]...          230.5   -0.0   83.9  347.9   90.9    334.8    195.5
    u_frame_buffer.g_bank[5]...          185.8   44.7  101.7  305.9   55.4    378.1    153.6

and at FF, where hold binds::

    u_engine.u_lane0.u_sram.u_macro      146.0  -12.6   28.6  438.4  282.9    393.4    191.7
    u_frame_buffer.g_bank[4]...          129.1    4.3   13.3  501.0  263.2    410.7    189.2

Every SRAM has 0 hold buffers. At sign-off the worst SRAM input hold is +11.9 ps at FF (bank 4's
``addr_in[2]``), the worst SRAM input setup +235.2 ps at SS (lane 0's ``addr_in[2]``, from the
register port), the worst bank-gate enable +206.3 ps, and the paths out of the SRAMs keep at least
+149.8 ps of hold at SS (bank 7 to ``read_data_q[52]``) and +355.7 ps of setup. The setup that the
shift costs on the SRAM inputs is therefore taken from slack of over 200 ps, and the worst SRAM input
setup is higher than in release 1.0 (+213.1 ps).

Worst paths
-----------

From sign-off's timing reports of this run (``timing/MODE/CORNER/sta.tsv``), slack in ns, endpoint
then startpoint. Five worst setup paths, func at SS::

    0.037869  u_engine.u_lane0.u_sum.g_part[0].s3_sum_q[25]/D      <- u_engine.u_lane0.u_sum.g_part[0].g_s2[0].s2_row_q[2]/QN
    0.039878  u_engine.u_lane1.g_tap[5].u_mult.prod_q_q[20]/D      <- u_engine.u_lane1.g_tap[5].u_mult.pp_sum_q_q[3]/QN
    0.039926  u_engine.u_lane1.g_tap[9].u_mult.prod_i_q[20]/D      <- u_engine.u_lane1.g_tap[9].u_mult.pp_carry_i_q[3]/QN
    0.040066  u_engine.u_lane1.g_tap[6].u_mult.prod_i_q[20]/D      <- u_engine.u_lane1.g_tap[6].u_mult.pp_carry_i_q[3]/QN
    0.040126  u_engine.u_lane0.g_tap[16].u_mult.prod_q_q[20]/D     <- u_engine.u_lane0.g_tap[16].u_mult.pp_carry_q_q[3]/QN

Five worst hold paths, func at FF (shift at FF gives the same)::

    0.006984  u_engine.u_nco.select_window1_q[5]/SI                <- u_engine.u_lane1.u_window.g_tap[0].sym_i_q[2]/QN
    0.007978  u_engine.u_lane0.g_tap[12].u_mult.pp_carry_i_q[19]/SI <- u_engine.u_nco.select_window0_q[18]/QN
    0.008613  u_engine.u_lane0.g_tap[9].u_mult.prod_q_q[10]/SI     <- u_engine.u_lane1.u_sum.g_part[0].s3_sum_q[12]/QN
    0.008626  u_engine.u_nco.select_window1_q[12]/SI               <- u_engine.u_lane1.g_tap[6].u_mult.prod_i_q[20]/QN
    0.008649  u_regs.w_data_q[15]/D                                <- s_axil_wdata[15]

Worst setup in shift at SS: +671.4 ps (``rst_core_n`` to its synchronizer), as in release 1.0.

The setup limit is the same as in release 1.0: the sum tree's last stage and the multipliers' final
addition, both ripple carry chains of FAx1 cells. The worst hold ends are scan inputs where a chain
passes between neighbouring registers of different units, set by the ECO stage's 10 ps aim less the
gap to sign-off's extraction.

What was not run
----------------

The IR-drop figures rest on the specification's SRAM powers, and every SRAM path figure on
typical-only views, so both are estimates. The bump-grid range is the worst of the nine offsets of
run 012, not of every position.
