023: adder trial on one lane
============================

Left as run 014 built them, two carry-propagate adders of the shaper lane would miss 666.7 ps by the
most (-40 and -36 ps). They are the product addition in stage M2 of ``tap_multiplier`` (22 bits, the
carry-save pair plus the sign constant) and the final addition in stage S3 of ``sum_tree`` (27 bits,
two rows plus the offset). The implementation plan, section "Release 2.0: a 1,500 MHz speed grade",
leaves the adder to a trial synthesis of one lane. This run is that trial. It compared four forms, each
with the five stages M1, M2, S1, S2 and S3 as they are:

(a) the RTL as it is, with ``+`` operators, whose carry network synthesis builds from the timing.

(b) a Sklansky prefix adder written out in gates.

(c) a Brent-Kung prefix adder written out in gates.

(d) no M2 adder, with the carry-save pair registered at M2 and added in the sum tree as two rows per
    tap (36 rows, so S1 has six 3:2 levels in place of four, and the per-tap constant joins the S3
    offset).

In (b) and (c) the constant is folded in by one level of 3:2 cells ahead of the prefix tree, so both
stages add a plain pair. Each candidate's RTL, constraints, scripts, netlists and logs were kept in
``build/h_adder/`` and are not part of the project.

Method
------

Each candidate's ``shaper_lane`` was synthesized alone with ``TAPS=18`` and the coefficient SRAM as a
macro, with the block's synthesis set-up: SS libraries, the same cells kept out (RVT among them), and
registers kept as written. The trial constraints put one 666.7 ps clock on ``clk_datapath``,
``clk_sram`` and ``clk_readout``, with 25 ps of setup uncertainty, 5% derates (10% on the SRAM), 220 ps
on the inputs and 80 ps on the samples. Each netlist was then timed by the static timer at SS with
the same constraints, with ideal clocks and no wires.

For power, the testbench's workload case ran on the whole block with each candidate's lane files
(``+test=workload +period_ns=0.6667``), and the activity of every net was written as SAIF over the
whole run, in which ``sample_valid`` is high 97% of the time. The bench passed with every candidate,
so all four are bit-exact. The activity of lane 0's ports, registers and SRAM read data was put on
the netlist by register name (3,428 register and SRAM pins and 302 ports in (a) to (c), 3,886 pins in
(d)). The timer carried it through the gates and gave the power at TT without the SRAM.

Results
-------

Each slack is given as synthesis's estimate, with wires from the area, then the timer's figure. Power
is at TT for lane 0's logic.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Cells
     - Registers
     - Area um2
     - Worst M2 slack ps
     - Worst S3 slack ps
     - Power mW
     - Note
   * - ``+`` in the RTL (a)
     - 16,677
     - 3,292
     - 2,603.8
     - -8.7 / +62.2
     - -12.4 / +57.5
     - 40.5
     - 5.8% SLVT
   * - Sklansky (b)
     - 18,162
     - 3,292
     - 2,757.3
     - -15.5 / +64.5
     - -3.7 / +76.3
     - 41.8
     - 1.3% SLVT
   * - Brent-Kung (c)
     - 18,048
     - 3,292
     - 2,733.3
     - -13.4 / +64.1
     - -4.1 / +67.4
     - 41.2
     - 1.5% SLVT
   * - carry-save into S1 (d)
     - 17,330
     - 3,862
     - 2,725.9
     - +558.2 / +563.7 (register copy)
     - +11.6 / +79.9
     - 52.3
     - S1 +29.0 / +85.2, against +199.1 / +238.5 in (a)

Cells and area leave out the SRAM. In synthesis's estimate the worst path of the lane is in M1 in
every candidate. It runs from the window registers through the Booth recoding and the three 3:2
levels to ``pp_sum_*_q``:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Worst M1 endpoint
     - Synthesis ps
     - Timer ps
   * - ``+`` in the RTL (a)
     - ``g_tap[16].u_mult.pp_sum_q_q[8]``
     - -31.4
     - +80.3
   * - Sklansky (b)
     - ``g_tap[14].u_mult.pp_sum_i_q[8]``
     - -28.0
     - +80.6
   * - Brent-Kung (c)
     - ``g_tap[13].u_mult.pp_sum_i_q[8]``
     - -30.2
     - +81.1
   * - carry-save into S1 (d)
     - ``g_tap[14].u_mult.pp_sum_q_q[8]``
     - -26.0
     - +85.6

Synthesis called the 666.7 ps clock met, with 1 to 3 ps to spare, in all four. Two more syntheses
show how the cost of (a) follows the clock. At 740.7 ps (a) has 16,497 cells and 2,581.8 um2, so the
faster grade costs it 180 cells and 22 um2 a lane. At 560 ps (a) to (c) were called met again, with
1 ps to spare, at 17,131, 19,077 and 18,272 cells, so the network that synthesis builds in (a) can
still widen.

Choice
------

We keep (a), the ``+`` operators of the RTL. At 666.7 ps synthesis builds a wider carry network than
the 12 full adders that run 014 had on the worst M2 path. On M2 it is within 7 ps of the written-out
adders, and on S3 it is 8 to 9 ps behind them in synthesis's estimate and 10 to 19 ps behind in the
timer's, with +57.5 ps left there. It costs 1,485 fewer cells a lane than Sklansky and 1,371 fewer than
Brent-Kung (about 2,700 to 3,000 fewer for the block), and its power is 0.7 to 1.3 mW lower. The prefix
adders gain so little because synthesis sizes their gates down to the clock just as it does its own
network. Form (d) adds the fewest cells, but it also adds 570 slice registers a lane, takes 150 to 170
ps of slack from S1 and draws the most power.

With (a), the faster grade therefore adds about 360 cells to the block (180 a lane) in place of the
7,500 that the plan allows for Sklansky adders, and the utilization and power budgets can be set from
that. In
synthesis's estimate M1 is the lane's worst stage in every form, so no part of the product addition
can move into M1. If the routed M2 or S3 still misses, Brent-Kung is the fallback, because it is the
smaller of the two written-out adders and draws less power.

Not measured
------------

- Timing is before placement. The timer's figures have no wires and ideal clocks, and synthesis's
  estimate has wires from the area only, so neither predicts the routed slack.
- Power is an estimate. Only ports, registers and SRAM read data carry simulated activity. Activity
  inside the gates is propagated without glitches, which favours the ripple-like chains of (a) over
  the prefix trees. There are no wires and no clock tree, and the activity covers the whole workload
  run rather than only its steady part. The lane's combinational figure (28.0 mW in (a)) is above
  run 015's figure for all of the block's combinational cells (22.01 mW at 1,350 MHz), so only the
  differences between candidates should be read.
- The SRAM's power was left out, and so were hold timing, the other lane, the rest of the block, the
  SLVT share of the whole block and an equivalence check of the netlists. The bench was run on the
  RTL of each candidate, not on its netlist.
- The 180 cells that (a) gains are measured on one lane alone. The block's figure will come from its
  own synthesis at 666.7 ps.
