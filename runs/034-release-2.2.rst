034: release 2.2 signed off at both grades
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=10`` ran in a fresh clone of commit
``22cebcb`` beside the project's locked copy, from an empty ``build/``, in 35 min 39 s. It is build D
of run 033 with the flow committed: every setup repair LVT first, the routing and ECO stages repairing
the failing paths' cells only, and the ECO stage's recovery by flavour. The final DEF
(``60429b796e79...``) is build D's, and the layout up to ``11_spares`` is release 2.1's byte for byte.

Sign-off
--------

::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=95.978 period_ns=0.66665 setup_slack_ns=0.032538 hold_slack_ns=0.008269
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=89.104 period_ns=0.7407 setup_slack_ns=0.10659 hold_slack_ns=0.008269
    own-checks: pass

Both configurations carry release 2.2's power goals (97.0 and 90.05 mW) beside the locked 102.7 and
95 mW, and the goals check passed on both. The record step wrote the figures to ``runs/signoff.csv``,
committed in ``0a455fb``. Sign-off's DRC check found no violation beyond the stock cells' own markers
(63,657 markers in the 14 rules that stock blocks break too, against 61,871 on release 2.1), and the
mutants check caught 28 of 30 with survivors 9 and 25, as before.

ECO stage
---------

::

    eco: pass 0: worst port register +8.6 ps (u_engine.sample_q1_q\[11\]$_DFF_P_, slow), clk_axi's mean +6.4/+3.3 ps from clk_core's at SS/FF
    eco: pass 1: worst port register +10.7 ps (u_stream_in.pin_data_q\[15\]$_DFF_P_, slow), clk_axi's mean -2.5/-0.6 ps from clk_core's at SS/FF
    eco: pass 2: no size brings the clocks nearer
    recover: 7275 cells kept for metal-only changes, 18110 candidates
    recover: 11125 cells changed flavour (L to R 10745, SL to R 132, SL to L 248)
    recover: round 1, 42 changes undone
    recover: round 2, 3 changes undone
    eco: timing: 84 new or resized cells placed, 168 nets routed again
    eco: 22 recovered cells under the floor after the timing repair, undone
    eco: 11058 recovered cells, worst setup through them 30.0 ps, worst slew 196.6 ps at SS
    eco: final: worst port register +10.8 ps (u_stream_in.pin_data_q\[15\]$_DFF_P_, slow), clk_axi's mean -2.4/-0.5 ps from clk_core's at SS/FF

The clock passes brought clk_axi from +6.4 ps to -2.4 ps at SS, but their leaf sizing moved the worst
port register from +8.6 to +10.8 ps and clk_core's skew at FF from 15.4 to 17.4 ps, all within the
targets. The passes run while anything stands beyond the 6 ps aim, and here they went the wrong way
for the port registers. That was not pursued. ``build/flow/reports/16_eco_recovered.csv`` lists every
recovered cell with its old and new master, setup and slew.

Clock check and other own checks
--------------------------------

::

    clock clk_core slow: 9292 flops, insertion 229.8 ps mean, 222.3 to 240.6, skew 18.3 ps
    clock clk_axi slow: 637 flops, insertion 227.4 ps mean, 224.1 to 232.1, skew 8.0 ps
    port_register_offset slow +10.8 ps, the worst of 216 (u_stream_in.pin_data_q\[15\]$_DFF_P_)
    clock clk_core fast: 9292 flops, insertion 132.8 ps mean, 125.6 to 143.0, skew 17.4 ps
    clock clk_axi fast: 637 flops, insertion 132.3 ps mean, 127.8 to 134.6, skew 6.8 ps
    port_register_offset fast +10.2 ps, the worst of 216 (u_stream_in.pin_data_q\[15\]$_DFF_P_)
    stage_agreement: the stage's and the check's arrivals -0.00 ps apart at worst (u_engine.sample_q0_q\[10\]$_DFF_P_, fast), 0 over 1 ps
    clock_target: met
    cells_without_spares 49633: LVT 7516, RVT 40529, SLVT 1588, other 0
    slvt_share_without_spares 3.2%
    slvt_target: without spares at most 12.0%
    hold_buffers sram_inputs: 0 (at most 300) pass
    hold_buffers design: 680 (at most 1600) pass
    scan_chains 16, 620 to 621 flops, 9929 of 9929 scan flops
    latency 6 cycles
    check_slices: 6152 slice registers, 0 outside their slice (0 without a slice)

The reference registers stand within 0.13 ps of their clocks' means. The spare report's coverage is
23.91 um (limit 25), its zones 11.64 um (limit 12.5) with the read clock gate listed, and its sizing
64 of 64 within 40 um. Utilization is release 2.1's (61.78%, 62.36% with spares), since the netlist
and spares are the same.

Release 2.1 against release 2.2
-------------------------------

Release 2.1's figures are from runs 030 and 031, release 2.2's from this run on the same measurements.
The TT report is ``make power-report`` on each final database (the ECO stage's extraction, each
release's own simulated activity); on release 2.2 it ran on build D in run 033's clone, whose final DEF
is this run's. Cells by flavour and drive are from ``scripts/cell_mix.py`` on the two final DEFs, and
the worst path of each class from the class report on the final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - power, sign-off, 1,500 / 1,350 MHz
     - 98.99 / 91.83 mW
     - 95.98 / 89.10 mW
   * - power, TT report, 1,500 / 1,350 MHz
     - 99.95 / 92.70 mW
     - 96.91 / 89.95 mW
   * - registers, sign-off, 1,500 / 1,350 MHz
     - 26.80 / 24.19 mW
     - 26.04 / 23.51 mW
   * - clock tree and gates, sign-off
     - 8.31 / 7.50 mW
     - 8.19 / 7.39 mW
   * - combinational cells, sign-off
     - 25.78 / 23.28 mW
     - 23.65 / 21.35 mW
   * - registers / clock / combinational, TT report, 1,500 MHz
     - 27.01 / 8.52 / 26.31 mW
     - 26.25 / 8.39 / 24.15 mW
   * - SRAM cells and the specification's SRAM figures
     - 14.10 + 24.00 mW
     - 14.10 + 24.00 mW
   * - leakage (inside the above)
     - 1.40 mW
     - 1.32 mW
   * - combinational cells, LVT / RVT / SLVT
     - 7,675 / 22,330 / 8,841
     - 4,606 / 32,090 / 1,533
   * - registers, LVT / RVT / SLVT
     - 6,216 / 3,615 / 99
     - 2,153 / 7,759 / 18
   * - clock-tree cells and gates, LVT / SLVT
     - 759 / 46
     - 757 / 37
   * - cells without spares by drive, x1 / x2 / x3 to x4 / over x4
     - 34,353 / 13,036 / 1,410 / 1,568
     - 34,683 / 12,376 / 1,119 / 1,455
   * - SLVT, without / with spares (target 12% without)
     - 17.8% / 17.4%
     - 3.2% / 3.1%
   * - hold buffers, all / on SRAM inputs
     - 786 / 13
     - 680 / 0
   * - setup / hold, 1,500 MHz
     - +43.8 / +8.4 ps
     - +32.5 / +8.3 ps
   * - setup / hold, 1,350 MHz
     - +117.9 / +8.4 ps
     - +106.6 / +8.3 ps
   * - worst path, multiplier final addition
     - +40.0 ps
     - +27.6 ps
   * - worst path, sum tree S3
     - +41.9 ps
     - +30.1 ps
   * - worst path, NCO into the engine / NCO recurrence
     - +88.5 / +54.3 ps
     - +30.5 / +31.4 ps
   * - worst path, superframe assembly
     - +76.2 ps
     - +50.3 ps
   * - worst path, register-port read cone
     - +131.0 ps
     - +137.0 ps
   * - worst path, frame-buffer read data
     - +138.4 ps
     - +34.8 ps
   * - worst path, window select / coefficient fan-out
     - +215.7 / +134.5 ps
     - +208.2 / +146.2 ps
   * - worst path, SRAM clock to output / SRAM inputs
     - +188.5 / +140.5 ps
     - +178.2 / +148.2 ps
   * - worst port register from its clock's mean, SS / FF
     - -4.2 / -5.5 ps
     - +10.8 / +10.2 ps
   * - clk_axi's mean against clk_core's, SS / FF
     - -1.7 / -1.0 ps
     - -2.4 / -0.5 ps
   * - clk_core insertion mean and skew, SS
     - 250.5 ps, 18.4 ps
     - 229.8 ps, 18.3 ps
   * - clk_core insertion mean and skew, FF
     - 146.1 ps, 14.6 ps
     - 132.8 ps, 17.4 ps
   * - IR drop over the nine bump offsets, VDD / VSS
     - 1.11 to 2.07% / 1.07 to 1.94%
     - 0.98 to 1.95% / 0.99 to 1.75%
   * - stock cells' DRC markers, not judged
     - 61,871
     - 63,657
   * - CI (at most 30 minutes)
     - 18 min 7 s
     - 15 min 53 s

The class figures are at SS on the flow's extraction (``flow/report_classes.tcl``). The classes that
recovery reached now sit near its +30 ps floor, and the register-port read cone, which recovery left
alone, kept its slack. The clock tree's insertion is 21 ps shorter at SS. It was built on another
placement (LVT first at detailed placement), and why it came out shorter was not examined.

Release runs and pins
---------------------

With ``runs/signoff.csv`` of ``0a455fb``, ``signoff run CONFIG --release`` ran on the same layout in
the same clone, the record check among its items::

    SIGNOFF PASS balsas_mod_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make pins-against-release`` compared the layout's ports, pins, pin order and outline with the
rebuilt final DEFs of releases 1.4, 2.0 and 2.1 by sign-off's frozen comparison: 0 changes in each of
the four items against each release.

Release 2.2 rebuilt
-------------------

``make release-rebuild RELEASE=2.2`` (commit ``2e8df16``) unpacked ``0a455fb``, which is ``22cebcb``
with this run's recorded figures, and ran its ``make signoff`` at 6 threads from 14:25 to 15:01,
beside the bump-offset runs::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=95.978 period_ns=0.66665 setup_slack_ns=0.032538 hold_slack_ns=0.008269
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=89.104 period_ns=0.7407 setup_slack_ns=0.10659 hold_slack_ns=0.008269
    own-checks: pass
    make signoff: exit 0
    build/flow/final.def: OK

Bump offsets
------------

``make -j3 bumps-offsets THREADS=6`` in the same clone fed the grid from the chip's 50 um bumps alone,
at the 1,500 MHz power, at the nine offsets of run 012, after the release runs::

    0,0      VDD 1.27%  VSS 1.03%
    0,26     VDD 1.77%  VSS 1.39%
    25,26    VDD 1.46%  VSS 1.64%
    0,24     VDD 1.87%  VSS 1.71%
    25,24    VDD 1.87%  VSS 1.67%
    9.4,0    VDD 0.98%  VSS 1.22%
    34.4,0   VDD 1.14%  VSS 0.99%
    9.4,24   VDD 1.83%  VSS 1.75%
    34.4,24  VDD 1.95%  VSS 1.67%

Every offset is under 3% on both rails. The drops are lower than release 2.1's (VDD 1.11 to 2.07%),
since the power is lower.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``0a455fb`` with the locked copy beside it, passed
in 15 min 53 s (953 s), with the release runs of the sign-off command on the same machine beside it.
Its layout, at 8 threads, gave the same final DEF as this run's at 6. The own checks passed and every
own check failed on its bad input.

Bad inputs of the new bounds
----------------------------

The own checks' bad inputs ran in CI (``make own-checks-bad``), the two new ones among them.
``check-vt-target-bad`` swaps one cell in six to SLVT, and the check failed at 19.3% without spares,
over the 12% target and under the specification's 28%. ``check-clocks-skew-bad`` puts two buffers ahead
of an NCO register's clock, and the check failed at 49.4 ps at SS and 25.8 ps at FF against clk_core's
25 and 20 ps bounds. The ECO stage's skew bound failed once on purpose: the stage run on this
run's ``15_final.odb`` with ``ECO_SKEW_BOUNDS="slow 10 fast 10"`` stopped with::

    eco: clk_core skew 18.3 ps at slow, over 10.0 ps

The power goals are sign-off's own goals check and were not tried on a bad input.

Not checked
-----------

The spare groups are release 2.1's and the DEF up to ``11_spares`` is byte for byte release 2.1's,
but detailed placement, which now sees other cell flavours and sizes, moved some spare cells by
hundredths to tenths of a micron (group g34's extent went from 32.37 to 32.75 um). The spare report's
reach and sizing passed on the final layout. The TT report was not run on this clone's databases (run 033's build D has the same final DEF). The
clock passes' worsening of the port registers was not examined. The hand-off views' arcs were checked
by ``make check-views`` among the own checks; the integration notes take their figures from them.
