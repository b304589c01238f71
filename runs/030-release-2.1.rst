030: release 2.1 signed off at both grades
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a fresh clone of commit ``c532825`` beside the
project's locked copy, from an empty ``build/``, in 29 min 48 s. It is run 029's layout with the ECO
stage's clock passes run while anything stands more than 6 ps from its clock's mean. Two passes sized
clk_axi's last root buffer (BUFx4 to BUFx4f) and four stream-input leaf drivers (BUFx12f to BUFx10 or
BUFx12), each pass routed, extracted and measured again::

    eco: pass 0: worst port register -6.5 ps (u_stream_in.pin_valid_q$_DFF_P_, fast), clk_axi's mean +7.9/+4.8 ps from clk_core's at SS/FF
    eco: pass 1: clk_axi root buffer axi_balance5001 BUFx4_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L, clk_axi's mean +7.9/+4.8 -> -0.8/-0.6 ps from clk_core's at SS/FF on these wires
    eco: pass 1: clknet_leaf_20_clk_core (21 port registers) BUFx12f_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, worst 6.1 -> 4.1 ps from the mean on these wires
    eco: pass 1: clknet_leaf_18_clk_core (3 port registers) BUFx12f_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, worst 6.5 -> 3.5 ps from the mean on these wires
    eco: pass 1: worst port register -7.4 ps (u_stream_in.pin_data_q\[28\]$_DFF_P_, fast), clk_axi's mean -1.6/-1.0 ps from clk_core's at SS/FF
    eco: pass 2: clknet_leaf_19_clk_core (21 port registers) BUFx12f_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, worst 7.4 -> 3.7 ps from the mean on these wires
    eco: pass 2: clknet_leaf_21_clk_core (22 port registers) BUFx12f_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, worst 6.9 -> 3.4 ps from the mean on these wires
    eco: pass 2: worst port register -5.5 ps (u_stream_in.pin_data_q\[8\]$_DFF_P_, fast), clk_axi's mean -1.7/-1.0 ps from clk_core's at SS/FF

Each pass chose its sizes on the wires it had, and routing moved the result by up to 0.8 ps on clk_axi
and 3 ps on a leaf; the second pass took the three stream leaves that the first had left beyond the
aim. The final DEF (``1329eff58a53...``) is that of the working build.

Sign-off
--------

::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=98.988 period_ns=0.66665 setup_slack_ns=0.043806 hold_slack_ns=0.00842
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=91.828 period_ns=0.7407 setup_slack_ns=0.11786 hold_slack_ns=0.00842
    own-checks: pass

The record step wrote both configurations' figures to ``runs/signoff.csv``, committed in ````755fb24````.
Sign-off's DRC check found no violation beyond the stock cells' own markers (61,871 markers of the
kit's deck), and the mutants check caught 28 of 30 with survivors 9 and 25, as in releases 1.2 to 2.0.

Clock check
-----------

::

    clock clk_core slow: 9292 flops, insertion 250.5 ps mean, 240.5 to 258.9, skew 18.4 ps
    clock clk_axi slow: 637 flops, insertion 248.9 ps mean, 244.7 to 253.7, skew 9.0 ps
    clk_axi_offset slow -1.7 ps (within 30.0)
    reference clk_core slow: u_engine.u_lane1.u_sum.g_part\[1\].g_s1\[3\].s1_row_q\[5\]$_DFF_P_, -0.06 ps from the mean (within 1)
    reference clk_axi slow: u_regs.g_word\[2\].g_kept.stage_word_q\[19\]$_SDFF_PP0_, -0.03 ps from the mean (within 1)
    port_register_offset slow -4.2 ps, the worst of 216 (u_regs.aw_addr_q\[5\]$_DFF_P_)
    clock clk_core fast: 9292 flops, insertion 146.1 ps mean, 137.1 to 151.7, skew 14.6 ps
    clock clk_axi fast: 637 flops, insertion 145.0 ps mean, 140.1 to 147.3, skew 7.2 ps
    clk_axi_offset fast -1.0 ps (within 30.0)
    reference clk_core fast: u_engine.u_lane1.u_sum.g_part\[1\].g_s1\[3\].s1_row_q\[5\]$_DFF_P_, +0.01 ps from the mean (within 1)
    reference clk_axi fast: u_regs.g_word\[2\].g_kept.stage_word_q\[19\]$_SDFF_PP0_, +0.01 ps from the mean (within 1)
    port_register_offset fast -5.5 ps, the worst of 216 (u_stream_in.pin_data_q\[8\]$_DFF_P_)
    stage_agreement: the stage's and the check's arrivals +0.00 ps apart at worst (u_regs.rdata_q\[4\]$_SDFF_PP0_, fast), 0 over 1 ps
    clock_target: met
    check_clocks: pass

Other own checks
----------------

::

    unknowns 0 in 541 cycles after reset, on the RTL and the netlist
    scan_chains 16, 620 to 621 flops, 9929 of 9929 scan flops
    latency 6 cycles
    slvt_share 17.4%, 17.8% without spares
    equivalence: synthesized netlist against the RTL and final netlist against the synthesized one, proved
    check_slices: 6152 slice registers, 0 outside their slice
    utilization: netlist 61.78% of the notched core, 62.36% with the 1,360 spare cells (61% to 67%)
    hold_buffers: 786 in the design, 13 on SRAM inputs (at most 1,600 and 300)
    spare report: coverage 23.86 um (limit 25) over 50,367 cells, zones 11.61 um (limit 12.5) with the
        read gate listed at 13.28 um, sizing 64 of 64 within 40 um

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from runs 026 and 027 (its rebuild, with the same DEF), release 2.1's from
this run, on one measurement, the clock check's. The estimates' error is from run 028's trial A,
whose clock-tree and routed databases this layout shares (the ECO stage comes after them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - worst port register from clk_core's mean, SS / FF
     - -29.2 / -23.7 ps (stream ``pin_valid_q``)
     - -3.3 / -5.5 ps (``sample_q1_q[6]``, stream ``pin_data_q[8]``)
   * - worst port register from clk_axi's mean, SS / FF
     - -4.4 / -5.0 ps (``aw_addr_q[5]``)
     - -4.2 / -5.0 ps (``aw_addr_q[5]``)
   * - port registers over 15 ps, SS / FF
     - 73 / 73
     - 0 / 0
   * - clk_axi's mean against clk_core's, SS / FF
     - +3.9 / +2.4 ps
     - -1.7 / -1.0 ps
   * - clk_core insertion mean and skew, SS
     - 254.4 ps, 71.2 ps (225.2 to 296.4)
     - 250.5 ps, 18.4 ps (240.5 to 258.9)
   * - clk_core insertion mean and skew, FF
     - 148.3 ps, 41.7 ps (124.5 to 166.2)
     - 146.1 ps, 14.6 ps (137.1 to 151.7)
   * - clk_axi insertion mean and skew, SS / FF
     - 258.3 ps, 9.2 ps / 150.7 ps, 7.2 ps
     - 248.9 ps, 9.0 ps / 145.0 ps, 7.2 ps
   * - estimate's error at the port registers, placement (clk_core SS, FF; clk_axi SS, FF)
     - -4.0 to +5.4, -1.7 to +2.6, -0.5 to +5.1, -0.7 to +3.3 ps
     - +2.9 to +5.0, +1.2 to +2.5, -0.7 to +5.2, -0.7 to +3.5 ps
   * - estimate's error at the port registers, global route
     - -6.1 to +4.0, -4.5 to +3.4, -1.9 to +1.2, -1.5 to +0.6 ps
     - +1.0 to +4.5, -0.9 to +4.2, -1.2 to +0.8, -1.1 to +0.4 ps
   * - the ECO stage's figure against the check's
     - +5.8 to +23.8 ps (run 027)
     - 0.00 ps
   * - setup / hold, 1,500 MHz (goal +15 / +6 ps)
     - +33.0 / +8.3 ps
     - +43.8 / +8.4 ps
   * - setup / hold, 1,350 MHz
     - +107.1 / +8.3 ps
     - +117.9 / +8.4 ps
   * - power at 1,500 MHz / 1,350 MHz (goals 102.7 / 95 mW)
     - 98.23 / 91.14 mW
     - 98.99 / 91.83 mW
   * - clock-tree cells (buffers of the tree, SRAM clock buffers and clk_axi's root) and clock gates
     - 741 and 64
     - 741 and 64
   * - clock tree and gates' power, 1,500 / 1,350 MHz
     - 8.32 / 7.52 mW
     - 8.31 / 7.50 mW
   * - hold buffers, all / on SRAM inputs (at most 1,600 / 300)
     - 1,089 / 28
     - 786 / 13
   * - SLVT share of the cells
     - 12.1%
     - 17.4%
   * - stock cells' DRC markers, not judged
     - 62,162
     - 61,871
   * - CI (at most 30 minutes)
     - 14 min 15 s
     - 18 min 7 s

The clock-tree power is ``scripts/power_parts.py`` on each sign-off run's ``power/instances.tsv``
(the tree's buffers, the SRAM clock buffers, clk_axi's root and the clock gates). Power rose 0.76 mW
at 1,500 MHz, in the registers and the combinational cells, from the larger SLVT share that the
routing stage's repair left (run 028); the goals hold with 3.7 and 3.2 mW to spare. The hold buffers
fell by 303; the narrower spread of clock arrivals is the likely cause, which was not examined
further.


Release runs
------------

With ``runs/signoff.csv`` of ``755fb24``, ``signoff run CONFIG --release`` ran on the same layout in
the same clone::

    SIGNOFF PASS balsas_mod_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Pins
----

``make pins-against-release`` in the working build of the same layout (final DEF ``1329eff58a53...``),
with releases 1.4 and 2.0 rebuilt by runs 022 and 027: sign-off's frozen comparison found 0 changes in
ports, pins, pin order and outline against each. Against release 2.0 it counted 1,836 cells added,
1,971 removed, 9,727 resized and 4,692 moved, and 31,809 nets routed again: the new tree and every
stage after it.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``755fb24`` with the locked copy beside it, passed
in 18 min 7 s (1,087 s), with the 1,500 MHz release run and two bump-offset runs of the sign-off
command on the same machine beside it (run 029's CI, on ``7ab0838`` with only the release runs beside
it, took 16 min 32 s). Its layout, at 8 threads, gave the same final DEF. The own checks passed and
every own check failed on its bad input.

Bump offsets
------------

``make -j2 bumps-offsets THREADS=3 SIGNOFF_JOBS=3`` in the same clone fed the grid from the chip's
50 um bumps alone, at the 1,500 MHz power, at the nine offsets of run 012, in 58 min 26 s (beside the
release runs and CI)::

    0,0      VDD 1.42%  VSS 1.21%
    0,26     VDD 1.89%  VSS 1.46%
    25,26    VDD 1.57%  VSS 1.78%
    0,24     VDD 2.00%  VSS 1.89%
    25,24    VDD 1.99%  VSS 1.84%
    9.4,0    VDD 1.11%  VSS 1.23%
    34.4,0   VDD 1.16%  VSS 1.07%
    9.4,24   VDD 1.94%  VSS 1.94%
    34.4,24  VDD 2.07%  VSS 1.82%

VDD 1.11% to 2.07% and VSS 1.07% to 1.94%, against 1.10% to 2.02% and 1.04% to 1.90% for release 2.0;
the worst, 2.07% of VDD at (34.4, 24), lies at the clock buffer ``clkbuf_4_7__f__03885_`` near the
south edge, where release 2.0's worst (``clkbuf_leaf_86__03885_``) lay too. All are within the 3% limit.
