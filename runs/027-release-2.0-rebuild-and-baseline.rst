027: release 2.0 rebuilt, and the clock figures that release 2.1 is held to
============================================================================

Release 2.1 is a new layout of release 2.0's netlist, so release 2.0 was rebuilt from its commit
before the mainline's layout moved, and the clock check of release 2.1 (``flow/clock_arrival.tcl``,
``scripts/check_clocks.tcl`` at ``51ea0b8``) was run on its final database for the baseline.

Release 2.0's final DEF
-----------------------

Run 026 ran in a clone that is gone, and its final DEF was not kept. A flow build of ``64f69d7`` at
6 threads (``make final``, 3 minutes) gave::

    17977b910958504b3f90fd2eab0ce0567083c4d3c269c7dde3426029b4c3f595  build/flow/final.def

which is now ``signoff/release-2.0.sha256``. Then ``make release-rebuild RELEASE=2.0`` unpacked
``8322748`` (``64f69d7`` with run 026's recorded figures, documents, the release targets and the
frozen-pin configuration, and no file that the layout reads) and ran its ``make signoff`` at 6
threads, from 07:18 to 07:50::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=98.227 period_ns=0.66665 setup_slack_ns=0.033049 hold_slack_ns=0.008306
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=91.139 period_ns=0.7407 setup_slack_ns=0.1071 hold_slack_ns=0.008306
    own-checks: pass
    make signoff: exit 0
    build/flow/final.def: OK

The record check passed on both configurations, so the figures equal run 026's. The work tree has no
locked copy beside it, and the lock check read N/A. The DEF of the first build and of the rebuild
agree, so the checksum stands for release 2.0 as built from its commit at 6 threads; whether it is
byte for byte run 026's own DEF cannot be shown now.

Baseline on release 2.0's final database
----------------------------------------

The clock check, extracted, with the 1,500 MHz functional constraints read after extraction::

    clock clk_core slow: 9292 flops, insertion 254.4 ps mean, 225.2 to 296.4, skew 71.2 ps
    clock clk_axi slow: 637 flops, insertion 258.3 ps mean, 253.9 to 263.2, skew 9.2 ps
    clk_axi_offset slow +3.9 ps (within 30.0)
    reference clk_core slow: u_engine.u_lane1.g_tap\[6\].u_mult.pp_sum_i_q\[6\]$_DFF_P_, +0.06 ps from the mean (within 1)
    reference clk_axi slow: u_regs.g_word\[2\].g_kept.stage_word_q\[15\]$_SDFF_PP0_, +0.03 ps from the mean (within 1)
    port_register_offset slow -29.2 ps, the worst of 216 (u_stream_in.pin_valid_q$_DFF_P_)
    clock_target slow: 73 port registers over 15 ps from their clock's mean
    clock clk_core fast: 9292 flops, insertion 148.3 ps mean, 124.5 to 166.2, skew 41.7 ps
    clock clk_axi fast: 637 flops, insertion 150.7 ps mean, 145.7 to 153.0, skew 7.2 ps
    clk_axi_offset fast +2.4 ps (within 30.0)
    reference clk_core fast: u_engine.u_lane1.g_tap\[6\].u_mult.pp_sum_i_q\[6\]$_DFF_P_, -0.05 ps from the mean (within 1)
    reference clk_axi fast: u_regs.g_word\[2\].g_kept.stage_word_q\[15\]$_SDFF_PP0_, -0.14 ps from the mean (within 1)
    port_register_offset fast -23.7 ps, the worst of 216 (u_stream_in.pin_valid_q$_DFF_P_)
    clock_target fast: 73 port registers over 15 ps from their clock's mean

So release 2.0 misses the 2.1 targets at 73 port registers (the 67 stream-input registers and six of
the sample registers, climbed by the ECO stage), and its clk_core skew of 71.2 ps at SS and 41.7 ps at
FF is the bound that release 2.1 must not exceed. The 296.4 ps register at SS is not a port register.
Every port register's offset at both corners is in ``runs/027-port-registers.csv``, written by the
clock check (``CHECK_PORT_CSV``) in this run and committed as it came.

``make clock-estimate-report`` on the rebuilt release gives the estimates' error at the port
registers, offset from the mean on the clock-tree stage's database against the same on the routed
database extracted (``15_final``, before the ECO stage):

.. list-table::
   :header-rows: 1

   * - Estimate
     - clk_core SS
     - clk_core FF
     - clk_axi SS
     - clk_axi FF
   * - placement
     - -4.0 to +5.4 ps
     - -1.7 to +2.6 ps
     - -0.5 to +5.1 ps
     - -0.7 to +3.3 ps
   * - global route
     - -6.1 to +4.0 ps
     - -4.5 to +3.4 ps
     - -1.9 to +1.2 ps
     - -1.5 to +0.6 ps

The "10 to 30 ps" of run 025 were late arrivals on stale wires (below), not this measurement.

Release 2.0's 20 ps between the ECO stage and the check
--------------------------------------------------------

``flow/report_port_clocks.tcl`` on release 2.0's final database prints for each port leaf the check's
figure (midway arrival less the check's mean) beside the figure that release 2.0's ECO stage judged by
(the late arrival less the helper's ``mean_clock_arrival``). The ECO stage's own figure is from its
log, printed after each climb:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Port registers
     - ECO stage printed
     - Late less helper's mean, extracted
     - Check
     - Late less midway
     - Stale wires
   * - clknet_leaf_20_clk_core
     - 21
     - -17.7
     - -3.3 to -2.7
     - -23.7 to -23.2
     - 20.4
     - -14.7
   * - clknet_leaf_19_clk_core
     - 21
     - -11.1
     - -3.2 to -2.5
     - -23.6 to -23.0
     - 20.4
     - -8.2
   * - clknet_leaf_21_clk_core
     - 22
     - -3.4
     - -3.2 to -2.6
     - -23.6 to -23.1
     - 20.5
     - -0.5
   * - clknet_leaf_18_clk_core
     - 3
     - -5.3
     - -9.7 to -9.5
     - -29.2 to -29.1
     - 19.5
     - +4.3
   * - clknet_leaf_71_clk_core
     - 10
     - +4.5
     - +7.0 to +8.8
     - -10.9 to -9.3
     - 18.0
     - -3.4
   * - clknet_leaf_75_clk_core
     - 10
     - +18.0
     - +20.9 to +21.6
     - +1.8 to +2.4
     - 19.1
     - -3.2
   * - clknet_leaf_72_clk_core
     - 12
     - +5.8
     - +7.4 to +8.5
     - -10.6 to -9.6
     - 18.1
     - -2.2
   * - clknet_leaf_74_clk_core
     - 6
     - -8.9
     - -10.9 to -10.6
     - -27.2 to -27.0
     - 16.4
     - +1.8
   * - clknet_leaf_73_clk_core
     - 12
     - +11.8
     - +8.4 to +9.2
     - -9.8 to -9.0
     - 18.2
     - +3.0

All in ps at SS. The stage's figure less the check's is +5.8 to +23.8 ps, and it splits into two
parts, which add up at every leaf:

- 16.4 to 20.5 ps is the late arrival against a midway mean: the stage compared each leaf's late
  arrival with the helper's mean, which, like the check's, is midway between early and late. The two
  means agree within 0.02 ps (254.46 and 254.44 ps).
- -14.7 to +4.3 ps is the stale wires: the stage climbed with an empty update, so each figure it
  printed was timed with the moved tap's old parasitics, and the later routing moved each leaf again
  unjudged.

Neither is a difference between the two extractions: the check and the stage now extract, write and
read one SPEF the same way, and on the 2.1 layout they agree to 0.00 ps (run 029).
