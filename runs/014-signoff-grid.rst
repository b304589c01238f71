014: sign-off of the layout with the new grid, and its worst paths by class
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ``4a29c76`` with an empty
``build/``. It rebuilt synthesis, layout, GDS and views and ran the whole sign-off and the own checks
in 14 min 39 s on 8 threads. Its final DEF has the same sha256 as run 012's build (``64f48b9f...``),
so run 012's bump figures are this layout's::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass

The die-area goal is met at 30,427.5 um2 against 30,428. The run's figures are in
``runs/signoff.csv``. ``signoff run signoff/balsas_mod.toml --release`` then ran on the same layout
in the same checkout, with that file, and passed with the record check among its items::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, run 010 (10.8 um grid) and this run
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 014
   * - setup, func SS
     - +27.4 ps
     - +34.0 ps
   * - setup, shift SS
     - +639 ps
     - +648 ps
   * - hold, func and shift FF
     - +8.2 ps
     - +8.4 ps
   * - IR drop at the M9 pins, VDD and VSS
     - 0.80%, 0.83%
     - 0.73%, 0.72%
   * - placed cells, SLVT share
     - 51,776, 7.1%
     - 51,601, 7.2%
   * - clk_axi mean insertion against clk_core, SS and FF
     - +2.6 ps, +2.2 ps
     - +15.7 ps, +10.5 ps
   * - DRC markers in rules that sign-off does not judge
     - 45,991
     - 61,637

The clk_axi offset grew with the new placement of the register port's clock tree. It stays inside
the specification's 30 ps, and sign-off's port-skew items read at most 3.1 ps at the port registers.

Worst paths
-----------

The lines below come from sign-off's timing reports of this run (``timing/MODE/CORNER/sta.tsv``
and ``setup.rpt``), slack in ns, endpoint then startpoint. Five worst setup paths, func at SS::

    0.034013  u_engine.u_lane1.g_tap[5].u_mult.prod_q_q[20]/D        <- u_engine.u_lane1.g_tap[5].u_mult.pp_carry_q_q[3]/QN
    0.034604  u_engine.u_lane1.g_tap[16].u_mult.prod_q_q[20]/D       <- u_engine.u_lane1.g_tap[16].u_mult.pp_sum_q_q[3]/QN
    0.035504  u_engine.u_lane0.g_tap[15].u_mult.prod_i_q[20]/D       <- u_engine.u_lane0.g_tap[15].u_mult.pp_sum_i_q[3]/QN
    0.037642  u_engine.u_lane0.u_sum.g_part[0].s3_sum_q[25]/D        <- u_engine.u_lane0.u_sum.g_part[0].g_s2[0].s2_row_q[2]/QN
    0.038761  u_engine.u_lane1.g_tap[14].u_mult.prod_q_q[20]/D       <- u_engine.u_lane1.g_tap[14].u_mult.pp_sum_q_q[3]/QN

Five worst hold paths, func at FF. Shift at FF gives the same five, since the clock trees are the
same and hold does not depend on the period::

    0.008413  u_engine.u_lane1.g_tap[9].u_mult.prod_i_q[11]/SI       <- u_engine.u_lane1.g_tap[10].u_mult.pp_sum_i_q[10]/QN
    0.008686  u_engine.u_lane0.u_sram.u_macro/wd_in[26]              <- u_regs.g_word[0].g_kept.stage_word_q[26]/QN
    0.009095  u_engine.u_lane1.g_tap[16].u_mult.pp_carry_i_q[19]/SI  <- u_engine.u_lane1.g_tap[17].u_mult.pp_carry_i_q[19]/QN
    0.009417  u_engine.u_lane0.g_tap[3].u_mult.pp_sum_q_q[10]/SI     <- u_engine.u_lane0.g_tap[3].u_mult.pp_carry_q_q[10]/QN
    0.009492  u_engine.u_lane0.g_tap[7].u_mult.prod_i_q[0]/SI        <- u_engine.u_lane0.g_tap[7].u_mult.pp_sum_i_q[0]/QN

Worst setup path in shift at SS, and the first scan path behind it::

    0.648329  u_core_reset.stage1_q/D                                 <- rst_core_n
    4.751309  u_frame_buffer.g_bank[2].address_q[0]/SI                <- scan_lockup_1/Q

Worst setup slack of each class at func SS, from the same report:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst path
   * - multiplier's final addition (3,167 endpoints)
     - +34.0
     - ``g_tap[5].u_mult.pp_carry_q_q[3]`` to ``prod_q_q[20]``, lane 1
   * - sum tree (1,360)
     - +37.6
     - ``u_sum.g_part[0].g_s2[0].s2_row_q[2]`` to ``s3_sum_q[25]``, lane 0
   * - NCO into the engine (1,125)
     - +44.0
     - ``u_nco.acc_q[28]`` to ``sof_distance_q[4]``
   * - NCO recurrence (38)
     - +89.2
     - ``u_nco.acc_q[6]`` to ``u_nco.acc_q[16]``
   * - superframe assembly (2,209)
     - +59.0
     - ``u_sequencer.frames_q[0]`` to ``frames_q[31]``
   * - window's 0/1/2 select (686)
     - +286.1
     - ``u_nco.select_window1_q[5]`` to ``u_window.g_tap[2].sym_q_q[9]``, lane 1
   * - coefficient fan-out, pin register to the 32 multipliers' copies (553)
     - +378.3
     - ``coef_pin_q[116]`` to ``g_tap[9].u_mult.coef_q[8]``, lane 1
   * - coefficient SRAM clock to output (191)
     - +244.2
     - ``u_sram.u_macro/rd_out[48]`` to ``coef_pin_q[48]``, lane 0 (estimate, typical view)
   * - frame-buffer read data (64)
     - +127.3
     - ``read_bank_2_q[2]`` to ``read_data_q[47]``, the bank select, not an SRAM output
   * - SRAM inputs (1,040)
     - +213.1
     - ``running_q`` to lane 0's ``u_sram.u_macro/ce_in``

Ports against their budgets, worst slack after the budget is taken (func)::

    s_axis in      setup SS 0.1971  hold FF 0.0236   (300 ps)
    s_axis_tready  setup SS 0.2407  hold FF 0.0671   (300 ps)
    sample_* out   setup SS 0.2858  hold FF 0.0498   (260 ps)
    s_axil in      setup SS 0.4414  hold FF 0.0102   (815 ps)
    s_axil out     setup SS 0.4024  hold FF 0.0600   (815 ps)
    rst_core_n     setup SS 0.6483  (set_max_delay 740.7 ps to the synchronizer)

Electrical margins, the same at every corner within a few ps::

    slew         worst hold8604/A 0.2598 ns (at most 0.32), SS
    capacitance  worst u_engine.u_lane0._19767_/Y 7.446 fF (at most 23.04)
    fanout       neither Liberty nor the SDC limits fanout, so sign-off reports no margin

What limits each class
----------------------

- The multiplier's final addition adds the registered partial sums and carries of a 12 x 10 bit
  product. Synthesis maps it as a ripple of FAx1 cells (12 on the worst path) and a few majority
  gates, 566 ps from the register's output (0.3089 ns) to the product register's D (0.8749 ns).
  Next we would try a parallel-prefix adder for this addition in synthesis, which shortens the
  carry chain. Moving part of the addition into the partial-product stage would need an RTL change,
  which the freeze forbids.
- The sum tree's last stage (S3) is a carry chain of the same kind and would gain from the same
  adder.
- The NCO's worst path is not its recurrence (+89 ps) but the superframe-start distance that the
  engine computes from the accumulator's top bits (+44 ps). The two registers stand 11 um apart, so
  it is logic depth, not wire. Computing the distance a cycle earlier would need an RTL change.
- The window's select and the coefficient fan-out have over 280 ps to spare. Their registers sit in
  the slices, so the fan-out of 192 bits to 32 multipliers is short wire.
- The SRAM paths are estimates on typical-only views with a 10% derate, and leave over 200 ps.
- Hold is set by the repair margins, 5 ps after the clock tree (``flow/cts.tcl``) and 3 ps after
  routing (``flow/route.tcl``). The worst holds are scan paths between neighbouring registers in one
  slice (SI pins), and the register port's writes into lane 0's coefficient SRAM. A larger margin
  buys hold at the cost of more buffers, most of them on the SRAM pins (``make hold-report``). Hold
  inside a block can read 4 to 6 ps worse in a chip's flat timing than alone (the sign-off
  command's closing notes), which the 8.4 ps covers.
- Ports: AXI4-Lite input hold at FF (+10.2 ps) is the tightest. It is the budget's zero minimum input
  delay against the port register's clock arrival. No constraint times a class wrongly, and no
  repair was forced by the floorplan, so nothing was changed.

Not run: a search over synthesis adder settings, which would change the frozen netlist.
