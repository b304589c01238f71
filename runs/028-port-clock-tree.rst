028: the port registers' clock, balanced in the tree
=====================================================

Trials of the 2.1 tree, each a layout of release 2.0's netlist from detailed placement (which came out
byte for byte release 2.0's, ``12_detail_place.def``) to the ECO stage, in folders of their own under
``build/t/`` at 3 or 4 threads, judged by the clock check's measurement (``flow/clock_arrival.tcl``)
at the stages' estimates and on extracted wires. Flow scripts as at ``3573b97`` for trial A, with the
changes named for the others.

Where release 2.0's port registers went late
--------------------------------------------

The clock-tree stage of release 2.0 was stopped after each of its steps and measured on the placement
estimate (clk_core at SS, worst port register of each bus):

.. list-table::
   :header-rows: 1

   * - After
     - clk_core skew SS / FF
     - stream-input registers SS / FF
     - sample registers SS
   * - the tree and clk_axi's root buffers
     - 8.5 / 10.8 ps
     - -0.6 to +0.4 / -6.4 to -5.6 ps
     - +1.4 to +3.5 ps
   * - the SRAM taps' climb
     - 34.4 / 16.9 ps
     - +26.1 to +28.0 / +6.6 to +7.7 ps
     - +10.1 to +11.9 ps
   * - setup and hold repair, legalization
     - 34.5 / 16.9 ps
     - unchanged
     - unchanged

The tree builder balanced the tree well; the SRAM taps' climb unbalanced it. The climb hung the gates of
frame-buffer banks 2, 3 and 7, with their wires, on ``clknet_3_0_0_clk_core``, a BUFx4 net, and bank
1's on the BUFx4 net below it; the 64 stream-input registers hang below both. On the routed database
they stood 31.3 ps late at SS (run 025), and the ECO stage then climbed them by whole buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Judged on
     - clk_core skew SS / FF
     - Worst port register
     - clk_axi against clk_core SS / FF
     - Result
   * - T1
     - ``repair_clock_tree -no_timing -judge_by skew -rounds 3`` after the tree
     - placement estimate
     - 25.7 / 16.6 ps (8.5 / 10.8 before it)
     - sample registers +11.4 ps
     - 
     - not kept: the layout tool's round judges skew over all ways and edges with derates (97 ps), which
       counts the SRAMs' early clocks, and made the registers' spread worse
   * - A
     - once the taps have climbed, the driver of each net that took a tap sized, either way, so that
       the registers below arrive as before the climb, at the clock-tree and routing stages;
       clk_axi's last root buffer sized both ways; ECO sizing passes
     - extracted, ECO stage
     - 18.4 / 14.6 ps
     - -6.5 ps (stream ``pin_valid_q``, FF)
     - +7.9 / +4.8 ps
     - kept: no ECO sizing pass was needed; setup +40.0 ps, hold +10.1 ps at the ECO stage
   * - B
     - A, and every clock net held to M4-M5 (``set_net_routing -layers M4-M5``), estimated with M4's
       and M5's values
     - extracted, ECO stage
     - 21.0 / 19.4 ps
     - +10.1 ps (``rdata_q[20]``, FF)
     - +4.8 / +2.0 ps
     - not kept: the global-route estimate read a 32.5 ps skew and +17.7 ps at ``rdata_q[4]``, setup
       fell to +31.7 ps, SLVT rose to 23.4%

In trial A, at the clock-tree stage, the restore sized ``clknet_3_0_0_clk_core``'s driver BUFx4 to
BUFx8 (the registers below went from +20.2/+10.0 ps against the tree before the climb to -3.6/-0.7 ps
at SS/FF), ``clknet_leaf_2_clk_core``'s BUFx8 to BUFx12, and ``clknet_4_2__f``'s BUFx12f to BUFx16f,
and left three nets as they were; at the routing stage it sized one more. The stage's figures:

.. list-table::
   :header-rows: 1

   * - Point
     - clk_core skew SS / FF
     - Worst port register
     - clk_axi SS / FF
   * - tree, placement estimate
     - 8.5 / 10.8 ps
     - -6.4 ps
     - +2.9 / +1.7 ps after 5 root buffers, the last sized
   * - after the taps and the restore
     - 18.9 / 15.4 ps
     - +5.2 ps
     - +2.9 / +1.5 ps
   * - global routes
     - 26.7 / 24.2 ps
     - -6.8 ps
     - -0.3 / -0.8 ps
   * - extracted (ECO stage)
     - 18.4 / 14.6 ps
     - -6.5 ps
     - +7.9 / +4.8 ps

Clock wires
-----------

In trial A's final DEF the leaf nets, which the layout tool routes in the signal range (its ``-clock`` range
serves only nets that reach no register), lie mostly on M2 and M3 (3,203 and 5,186 um of 11,253 um),
while the estimate prices them at M5's values; the trunks lie on M4 to M7. Trial B held every clock
net to M4-M5 and was worse on every count, so the leaves stay in the signal range. The error that
matters, each port register's offset from its clock's mean, stays small with either, because every
leaf carries the same kind of error; ``make clock-estimate-report`` on trial A:

.. list-table::
   :header-rows: 1

   * - Estimate
     - clk_core SS
     - clk_core FF
     - clk_axi SS
     - clk_axi FF
   * - placement
     - +2.9 to +5.0 ps
     - +1.2 to +2.5 ps
     - -0.7 to +5.2 ps
     - -0.7 to +3.5 ps
   * - global route
     - +1.0 to +4.5 ps
     - -0.9 to +4.2 ps
     - -1.2 to +0.8 ps
     - -1.1 to +0.4 ps

Not tried: port registers clustered on leaves of their own with the tree's mean as their target.
After trial A every port register stood within 6.5 ps of its clock's mean on extracted wires, so there
was nothing for separate clusters to correct.

Cost
----

Trial A's route-stage repair left more SLVT than release 2.0's (17.4% against 12.1% of the cells at the
ECO stage; its setup slack at the ECO stage is +40.0 against +27.5 ps). Sign-off's power check on trial
A read 98.99 mW at 1,500 MHz (``signoff run signoff/balsas_mod_1500.toml --only power``), against
98.23 mW for release 2.0 and the goal of 102.7 mW. Clock-tree cells: see run 029.
