025: first sign-off of the 2.0 layout, and the port registers' clock
=====================================================================

With the grade's constraints (clk_core 666.65 ps), both sign-off configurations and the 40 spare
groups in place, the flow ran from the RTL to the ECO stage in 3 min 18 s on 4 threads, and ``make
signoff`` ran both configurations and the own checks on that layout (the layout of commit ``f01d916``,
with the own checks as at ``24fb483``).

Sign-off
--------

Both configurations passed every check but the record check, which had no 2.0 figures yet::

    SIGNOFF FAIL balsas_mod_1500 (not signed off): 28 passed; failed: record
    figures: power_mw=98.17 period_ns=0.66665 setup_slack_ns=0.033049 hold_slack_ns=0.008801
    SIGNOFF FAIL balsas_mod (not signed off): 28 passed; failed: record
    figures: power_mw=91.088 period_ns=0.7407 setup_slack_ns=0.1071 hold_slack_ns=0.008801

Power is 98.2 mW at 1,500 MHz against the goal of 102.7, and 91.1 mW at 1,350 MHz against 95. The
mutants check caught 28 of 30 with the same two survivors as releases 1.2 to 1.4 (survivor 9 in
``symbol_queue.v`` and 25, the former 24, in ``sf_sequencer.v``).

Own checks
----------

Every own check passed except the clock check::

    clock clk_core slow: 9292 flops, insertion 254.0 ps mean, 244.8 to 285.3, skew 40.5 ps
    port_register_offset slow +31.3 ps, the worst of 216 (u_stream_in.pin_data_q\[44\]$_DFF_P_)
    port registers slow: 64 outside their limit
    check_clocks: FAIL

The 64 stream-input registers stand at the west edge, the farthest from the clock root, and their four
leaves came out up to 31.3 ps after clk_core's mean arrival at SS, against the check's 30 ps. Sign-off's
own clock check, which allows 5% of the period (33.3 ps), passed. The port budgets count from the
mean arrival, so a late port register eats into the stream's input budget.

Fix
---

Each clock leaf that reaches a port register more than 20 ps after its clock's mean now climbs the
tree one buffer at a time, as the SRAM taps do (``flow/port_clocks.tcl``). Where the climb is judged
decided the result, because the estimates put these leaves far off their extracted arrival:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Judged on
     - Leaves climbed
     - Worst port register at SS, own clock check
   * - none
     - 
     - 0
     - +31.3 ps (64 outside)
   * - clock-tree stage
     - placement estimate (leaves read +21 to +44 ps)
     - 9
     - +41.6 ps (67 outside)
   * - routing stage
     - global-route wires (leaves read +57 to +63 ps)
     - 9
     - -31.2 ps (3 outside)
   * - ECO stage
     - extracted wires
     - 9
     - -29.2 ps (pass)

The third is kept (``a9531f8``). Its stage read setup +27.5 ps and hold +9.6 ps, against +27.5 and
+9.75 ps before, with 842 nets routed again and no router DRC violation. The stream registers now
come early rather than late, with 0.8 ps to spare, so the check passes narrowly. The stage's extracted
arrivals and the check's differ by up to 20 ps at these leaves, which we have not explained.

Not run in this run: the bump offsets and the release runs.
