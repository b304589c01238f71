029: first sign-off of the 2.1 layout
=====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a fresh clone of commit ``a2bb0f9`` beside the
project's locked copy, from an empty ``build/``, in 25 min 27 s. It built the 2.1 layout from the RTL,
its GDS, ran the whole sign-off at 1,500 MHz and at 1,350 MHz on the one layout, and then the own
checks::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=98.993 period_ns=0.66665 setup_slack_ns=0.043806 hold_slack_ns=0.008421
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=91.833 period_ns=0.7407 setup_slack_ns=0.11786 hold_slack_ns=0.008421
    own-checks: pass

The final DEF (``2bdaf7b2cc9a...``) is byte for byte that of the working build and of trial A of run
028 (at 4 threads). The record step wrote both configurations' figures to ``runs/signoff.csv``,
committed in ``7ab0838``. Sign-off's DRC check found no violation beyond the stock cells' own markers
(61,873 markers of the kit's deck, against 62,162 in release 2.0), and the mutants check caught 28 of
30 with survivors 9 and 25, as in releases 1.2 to 2.0.

Clock check
-----------

::

    clock_target: port registers and clk_axi's mean within 15.0 ps, clk_core skew within 71.2 ps at slow and 41.7 at fast
    clock clk_core slow: 9292 flops, insertion 250.5 ps mean, 240.5 to 258.9, skew 18.4 ps
    clock clk_axi slow: 637 flops, insertion 258.4 ps mean, 254.2 to 263.3, skew 9.0 ps
    clk_axi_offset slow +7.9 ps (within 30.0)
    reference clk_core slow: u_engine.u_lane1.u_sum.g_part\[1\].g_s1\[3\].s1_row_q\[5\]$_DFF_P_, -0.04 ps from the mean (within 1)
    reference clk_axi slow: u_regs.g_word\[2\].g_kept.stage_word_q\[19\]$_SDFF_PP0_, -0.02 ps from the mean (within 1)
    port_register_offset slow -4.2 ps, the worst of 216 (u_regs.aw_addr_q\[5\]$_DFF_P_)
    clock clk_core fast: 9292 flops, insertion 146.0 ps mean, 137.1 to 151.7, skew 14.6 ps
    clock clk_axi fast: 637 flops, insertion 150.8 ps mean, 145.9 to 153.1, skew 7.2 ps
    clk_axi_offset fast +4.8 ps (within 30.0)
    reference clk_core fast: u_engine.u_lane1.u_sum.g_part\[1\].g_s1\[3\].s1_row_q\[5\]$_DFF_P_, +0.02 ps from the mean (within 1)
    reference clk_axi fast: u_regs.g_word\[2\].g_kept.stage_word_q\[19\]$_SDFF_PP0_, +0.02 ps from the mean (within 1)
    port_register_offset fast -6.5 ps, the worst of 216 (u_stream_in.pin_valid_q$_DFF_P_)
    stage_agreement: the stage's and the check's arrivals +0.00 ps apart at worst (u_engine.sample_i0_q\[0\]$_DFF_P_, fast), 0 over 1 ps
    clock_target: met
    check_clocks: pass

The ECO stage needed no sizing pass: on extracted wires every port register and clk_axi's mean stood
within its 14 ps target at its first measurement. Its final figures equal the check's to 0.00 ps at
all 216 port registers at both corners, because both now extract, write and read one SPEF the same
way with the same code.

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
    hold_buffers: 789 in the design, 13 on SRAM inputs (at most 1,600 and 300)
    spare report: coverage 23.86 um (limit 25), zones 11.61 um (limit 12.5) with the read gate listed
        at 13.28 um, sizing 64 of 64 within 40 um

``make own-checks-bad`` in the working build of the same layout: every check failed on its bad input,
among them the new ones: one buffer ahead of ``sample_valid_q``'s clock (``clock_target fast: ...
port registers over 15 ps``), the stream's budgets counted from the latest flop (``reference clk_core
slow: ... +8.39 ps``, over 1 ps), the stage's figure at one register moved 2.5 ps (``stage_agreement:
... 1 over 1 ps``), and the spare list naming a register within reach. The reference bad input first
picked an SRAM, which ``all_registers`` also gives, and the check failed for finding no register
rather than on the offset; it now takes the latest flop (``f198b6f``).

Release runs
------------

With ``runs/signoff.csv`` of ``7ab0838``, ``signoff run CONFIG --release`` ran on the same layout in
the same clone::

    SIGNOFF PASS balsas_mod_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Pins
----

``make pins-against-release`` in the working build of the same layout (final DEF ``2bdaf7b2cc9a...``),
with releases 1.4 and 2.0 rebuilt by runs 022 and 027: sign-off's frozen comparison found 0 changes in
ports, pins, pin order and outline against each. Against release 2.0 it counted 1,839 cells added,
1,971 removed, 9,721 resized and 4,692 moved, and 31,808 nets routed again, which is the new tree and
every stage after it.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``7ab0838`` with the locked copy beside it, passed
in 16 min 32 s (992 s), with the release runs of the sign-off command beside it. Its layout, at 8
threads, gave the same final DEF. The own checks passed and every own check failed on its bad input.

What followed
-------------

Every target was met, but clk_axi's mean stood +7.9 ps from clk_core's at SS: within the 14 ps target,
so the ECO stage ran no sizing pass, and clk_axi's root was balanced only on the clock-tree stage's
estimate. The ECO stage now runs its passes while anything stands more than its 6 ps aim from the
mean (``c532825``), so that what the tree leaves is balanced on extracted wires. Run 030 is the release
run of that layout.
