035: release 2.3 signed off at both grades
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a fresh clone of commit ``8a9676b`` beside
the project's locked copy, from an empty ``build/``, in 73 min 4 s (a release rebuild of 2.2 and two
release runs shared the machine for part of it). Commit ``8a9676b`` mends three faults of the RTL
(the plan, section "Release 2.3: register-port handshakes, coefficient responses and the write side's
rate"). The flow, constraints, outline, pins, macros, grid and spare groups are release 2.2's, and
the layout is new from synthesis on.

Cause and fix
-------------

The locked testbench, copied with its reset checks held to the specification, failed ``+test=coef_resets``
on the RTL of ``f81f77b``::

    fail run/test=coef_resets: BENCH FAIL core reset trial 3: SLVERR but the row was written

With that check taken out it failed on a register-port trial whose withdrawn write loaded the row.
Both come from the register port. It carried an access out at the end of its ready cycle whatever
the valids were then, and it answered SLVERR for a ``LOAD`` that a core reset ended even when the
sequencer's write pulse had reached the SRAMs. The third fault is the write side's rate: a word whose
bank the read side used waited in the stream input's skid with ``s_axis_tready`` low for two or three
cycles, and because both sides walk the banks in the same order the write met the read's bank again at
every multiple of 8 words and fell to the read rate. The port-level testbench (``tests/ports/``)
measured 115 of 256 offered words taken while the buffer had room.

In ``8a9676b`` the register port carries an access out a cycle after its handshake only if the pin
registers hold the valids of the handshake edge, a ``LOAD`` alone that the core reset ends answers
OKAY exactly when the sequencer's write pulse was high, and a word that meets a read waits a cycle in
its own data register (one for even, one for odd word addresses) and goes to its bank beside the next
word. The locked bench then passed all 12 runs, and every test of the port-level bench passed (make
``bench-ports``, 32 s) and failed on its bad input (``bench-ports-bad``).

Sign-off
--------

::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=44998 wire_length_um=4.0298e+05 power_mw=95.157 period_ns=0.66665 setup_slack_ns=0.03213 hold_slack_ns=0.008079 timed_endpoints=52501
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=44998 wire_length_um=4.0298e+05 power_mw=88.363 period_ns=0.7407 setup_slack_ns=0.10618 hold_slack_ns=0.008079 timed_endpoints=52501
    own-checks: pass

Both configurations carry release 2.2's power goals (97.0 and 90.05 mW) beside the locked 102.7 and
95 mW, and the goals check passed on both. The record step wrote the figures to ``runs/signoff.csv``,
committed in ``2557830``. The worst hold path is new, from the odd data register to bank 3
(``u_frame_buffer.g_write_data[1].data_q[10]`` to the bank's SRAM, +8.1 ps at FF). Sign-off's DRC check
found no violation beyond the stock cells' own markers (63,574, against 63,657 on release 2.2).

The mutants check passed at 28 of 30 in the whole draw and 19 of 20 in the control draw. The whole
draw's survivors are 8 and 25. Survivor 25 is release 2.2's, and survivor 8 inverts bit 1 of lane 1's
in-flight pair count as release 2.2's survivor 9 did, renumbered by the new RTL. The control draw's
survivor 91 is new: ``u_stream_in.skid_valid_q`` stuck at 0. The skid now holds a word only in the
cycle of an abandon after an underrun, which no run of the locked bench meets with a word arriving.

ECO stage
---------

::

    eco: pass 0: worst port register -10.8 ps (u_stream_in.pin_valid_q$_DFF_P_, slow), clk_axi's mean +7.8/+6.5 ps from clk_core's at SS/FF
    eco: pass 1: worst port register -10.9 ps (u_stream_in.pin_valid_q$_DFF_P_, slow), clk_axi's mean -0.5/+1.3 ps from clk_core's at SS/FF
    eco: pass 2: no size brings the clocks nearer
    eco: setup 27.8 ps, hold 1.2 ps, 0 limit violations
    eco: timing: 232 new or resized cells placed, 464 nets routed again
    eco: setup 27.8 ps, hold 9.5 ps, 0 limit violations
    eco: violations remain
    eco: 10993 recovered cells, worst setup through them 30.0 ps, worst slew 197.4 ps at SS
    eco: final: worst port register -10.7 ps (u_stream_in.pin_valid_q$_DFF_P_, slow), clk_axi's mean -0.3/+1.4 ps from clk_core's at SS/FF

The stage ended 0.5 ps under its own 10 ps hold aim on its extraction, which it reports as "violations
remain" and does not fail on. Sign-off's hold at FF is +8.1 ps against the goal's +6 ps.

Own checks
----------

::

    clock clk_core slow: 9369 flops, insertion 225.3 ps mean, 214.6 to 237.8, skew 23.1 ps
    clock clk_axi slow: 639 flops, insertion 225.0 ps mean, 222.5 to 227.2, skew 4.6 ps
    port_register_offset slow -10.7 ps, the worst of 216 (u_stream_in.pin_valid_q$_DFF_P_)
    clock clk_core fast: 9369 flops, insertion 130.1 ps mean, 122.7 to 135.9, skew 13.2 ps
    port_register_offset fast -4.9 ps, the worst of 216 (u_stream_in.pin_valid_q$_DFF_P_)
    stage_agreement: the stage's and the check's arrivals -0.00 ps apart at worst (u_regs.rdata_q\[30\]$_SDFF_PP0_, fast), 0 over 1 ps
    cells_without_spares 50459: LVT 7769, RVT 41235, SLVT 1455, other 0
    slvt_share_without_spares 2.9%
    hold_buffers sram_inputs: 109 (at most 300) pass
    hold_buffers design: 1003 (at most 1600) pass
    scan_chains 16, 625 to 626 flops, 10008 of 10008 scan flops
    latency 6 cycles
    check_slices: 6152 slice registers, 0 outside their slice (0 without a slice)
    PASS utilization: netlist 15774.4 um2, 61.98% of the notched core, with 1360 spare cells 62.55% (61% to 67%)
    PASS coverage: worst 23.68 um to a group's centre (limit 25) over 50459 cells
    PASS zones: worst 11.43 um to a group's centre (limit 12.5) over 1805 cells; 1 listed cell left out
    PASS sizing: 64 of 64 patch cells matched within 40 um, worst 27.95 um

The port-level testbench joined the own checks after ``8a9676b``, so this run's own checks did not
run it. It passed on the same RTL in the main tree (``make bench-ports``) and in CI.

The hold buffers rose from 680 to 1,003, and those on SRAM inputs from 0 to 109 (30 on bank 0 and 79
on bank 3, none on the others, ``build/flow/reports/sram_hold.txt``). Both are within their targets.
They follow the split data registers, whose paths into banks 0 and 3 are short against those banks'
early clocks; we did not examine the placement further. clk_core's skew at SS rose from 18.3 to
23.1 ps, within the 25 ps target and the ECO stage's 24 ps bound.

Release 2.2 against release 2.3
-------------------------------

Release 2.2's figures are from run 034, release 2.3's from this run on the same measurements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - cells at synthesis, registers in the scan chains
     - 44,598, 9,929
     - 44,998, 10,008
   * - power, sign-off, 1,500 / 1,350 MHz
     - 95.98 / 89.10 mW
     - 95.16 / 88.36 mW
   * - registers, sign-off, 1,500 / 1,350 MHz
     - 26.04 / 23.51 mW
     - 25.89 / 23.37 mW
   * - clock tree and gates, sign-off
     - 8.19 / 7.39 mW
     - 7.65 / 6.90 mW
   * - combinational cells, sign-off
     - 23.65 / 21.35 mW
     - 23.59 / 21.30 mW
   * - SRAM cells, Liberty, 1,500 / 1,350 MHz
     - 14.10 / 12.85 mW
     - 14.03 / 12.79 mW
   * - setup / hold, 1,500 MHz
     - +32.5 / +8.3 ps
     - +32.1 / +8.1 ps
   * - setup / hold, 1,350 MHz
     - +106.6 / +8.3 ps
     - +106.2 / +8.1 ps
   * - SLVT, without spares (target 12%)
     - 3.2%
     - 2.9%
   * - recovered cells, worst path through them, worst slew
     - 11,058, +30.0 ps, 196.6 ps
     - 10,993, +30.0 ps, 197.4 ps
   * - hold buffers, all / on SRAM inputs
     - 680 / 0
     - 1,003 / 109
   * - worst port register from its clock's mean, SS / FF
     - +10.8 / +10.2 ps
     - -10.7 / -4.9 ps
   * - clk_axi's mean against clk_core's, SS / FF
     - -2.4 / -0.5 ps
     - -0.3 / +1.4 ps
   * - clk_core insertion mean and skew, SS
     - 229.8 ps, 18.3 ps
     - 225.3 ps, 23.1 ps
   * - clk_core insertion mean and skew, FF
     - 132.8 ps, 17.4 ps
     - 130.1 ps, 13.2 ps
   * - utilization of the notched core, without / with spares
     - 61.78% / 62.36%
     - 61.98% / 62.55%
   * - static IR drop at the block's own M9 pins, VDD / VSS, 1,500 MHz
     - 0.72% / 0.73%
     - 0.84% / 0.71%
   * - stock cells' DRC markers, not judged
     - 63,657
     - 63,574
   * - mutants caught, whole draw / control draw
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20

Power fell by 0.82 mW at 1,500 MHz, most of it in the clock tree (0.54 mW). The new registers add
clock pins, so the drop comes from the new tree and placement, not from the RTL, and we did not take
it apart further.

Pins
----

``signoff/balsas_mod_1500-pins-2.2.toml`` compared the layout's ports, pins, pin order and outline
with release 2.2's final DEF, rebuilt on this machine by ``make release-rebuild RELEASE=2.2`` (its DEF
matched ``signoff/release-2.2.sha256``)::

    PASS  frozen       4 of 4 items passed, 1342 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

Release 2.2's pins equal those of releases 1.4, 2.0 and 2.1 (run 034), so release 2.3 keeps theirs
too. Releases 1.4, 2.0 and 2.1 were not rebuilt on this machine.

Release runs
------------

With ``runs/signoff.csv`` of ``2557830``, ``signoff run CONFIG --release`` ran on the same layout in
the same clone, the record check among its items::

    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their first start was stopped by the machine running out of memory. Three sign-off runs (the two
release runs and release 2.2's rebuild) and the frozen comparison of the pins ran side by side, and
the kernel stopped three of their processes. The two release runs were then started again side by
side, with nothing else of that size beside them, and passed as above.

Release 2.2 rebuilt
-------------------

``make release-rebuild RELEASE=2.2`` unpacked ``0a455fb`` and ran its ``make signoff`` at 6 threads
beside this run's sign-off. Its final DEF met ``signoff/release-2.2.sha256`` and its 1,500 MHz run
passed::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def: OK

Its 1,350 MHz run was among the runs stopped for lack of memory, and its own clock check ran past its
900 s time on the loaded machine, so the rebuild's ``make signoff`` ended with 2 and the target failed.
It was not run again. The DEF that the pins were compared with is that rebuild's.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``8c4a825`` with the locked copy beside it,
passed in 26 min 24 s (1,584 s), with three bump-offset runs of the sign-off command on the same
machine beside it. Its layout, at 8 threads, gave the same final DEF as this run's at 6
(``f3f21742...``). The own checks passed, the port-level testbench among them, and every own check
failed on its bad input, the port-level testbench's five edits among them. CI took 10 minutes more than
on release 2.2 (15 min 53 s). The port-level testbench and its bad inputs took 136 s of simulation in
it, and the bump-offset runs loaded the machine. The budget is 30 minutes.

Bump offsets
------------

``make -j3 bumps-offsets THREADS=6`` in the same clone fed the grid from the chip's 50 um bumps alone,
at the 1,500 MHz power, at the nine offsets of run 012, after the release runs and beside CI::

    0,0      VDD 1.38%  VSS 1.01%
    0,26     VDD 1.89%  VSS 1.44%
    25,26    VDD 1.58%  VSS 1.67%
    0,24     VDD 1.92%  VSS 1.75%
    25,24    VDD 1.89%  VSS 1.74%
    9.4,0    VDD 1.08%  VSS 1.22%
    34.4,0   VDD 1.13%  VSS 1.02%
    9.4,24   VDD 1.87%  VSS 1.77%
    34.4,24  VDD 1.96%  VSS 1.73%

Every offset is under 3% on both rails. The worst, 1.96% of VDD at (34.4, 24) um, is at the clock
buffer near the south edge that release 2.2's worst was at (1.95%).

Not checked
-----------

The flow's TT power report (``make power-report``), the class report and the clock-estimate report
were not run on this layout.

Release 2.3 rebuilt
-------------------

``make release-rebuild RELEASE=2.3`` (commit ``8c4a825``) unpacked ``2557830``, which is ``8a9676b``
with this run's recorded figures, the documents and the port-level testbench, and ran its ``make
signoff`` at 6 threads in 53 min 21 s, beside the last bump-offset runs::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own-checks: pass
    make signoff: exit 0
    build/flow/final.def: OK
