024: first layout at 666.7 ps, and the slack classes
=====================================================

The implementation plan's class table for release 2.0 took run 014's slack of each class at 740.7 ps
and subtracted 74 ps, which left five classes short by 15 to 40 ps and asked for RTL changes in each.
Before writing any of them, we synthesized and laid out release 1.4's function as it stands (commit
``e297094``) at the new period, with nothing changed but the flow constraints' clk_core period
(666.7 ps, clk_axi 1,333.4 ps, resets bounded to 666.7 ps). The whole flow, synthesis to the ECO stage,
took 2 min 56 s on 6 threads, and its database is the first routed 2.0 layout (no spare groups yet).

Synthesis
---------

Synthesis at 666.7 ps gave 44,523 cells (9,929 registers, 15,516 um2), against 44,569 cells and
15,506 um2 for the same RTL at 740.7 ps. The netlists are nearly the same, and the multipliers and
adders are built alike in both (4,018 against 4,036 full adders). So the faster clock costs almost
nothing in synthesis, which was also the finding of run 023 for one lane (about 180 cells a lane).

Layout
------

The flow's own figures, at SS for setup and at both corners for hold::

    9_global_place:  worst slack max -234.43 worst slack min -7.79   cells 46989, SLVT 6.8%
    11_repair:       worst slack max 22.27   worst slack min -4.01   cells 47752, SLVT 8.7%
    12_detail_place: worst slack max 22.06   worst slack min -0.10   cells 47732, SLVT 7.5%
    13_cts:          worst slack max 22.00   worst slack min 5.19    cells 49045, SLVT 8.4%
    16_eco:          worst slack max 28.81   worst slack min 9.91    cells 49740, SLVT 9.3%

Global routing left an overflow of 34 after its first pass, which its later passes cleared, and the
router reported no DRC violation. Sign-off's slack, electrical and clock checks, run alone on this
layout with the 1,500 MHz limits, passed with setup +33.0 ps and hold +8.8 ps.

Classes
-------

``flow/report_classes.tcl`` gives the worst setup path of each class at SS, on the placement estimate
after detailed placement and on the extracted wires of the ECO stage. The first two columns are the
plan's.

.. list-table::
   :header-rows: 1

   * - Class
     - 740.7 ps (run 014)
     - 666.7 ps, plan's estimate
     - placed
     - routed
     - worst path, routed
   * - multiplier final addition
     - +34.0
     - -40
     - +22.1
     - +28.8
     - ``g_tap[8].u_mult.pp_carry_i_q[3]`` to ``prod_i_q[20]``, lane 1
   * - sum tree S3
     - +37.6
     - -36
     - +25.1
     - +31.7
     - ``g_s2[0].s2_row_q[2]`` to ``s3_sum_q[26]``, lane 0
   * - NCO to superframe-start distance
     - +44.0
     - -30
     - +29.4
     - +53.5
     - ``u_nco.acc_q[6]`` to ``sof_distance_q[2]``
   * - superframe assembly
     - +59.0
     - -15
     - +48.8
     - +53.6
     - ``frames_q[2]`` to ``frames_q[31]``
   * - register-port read cone
     - +41.0 (run 017)
     - -33
     - +223.7
     - +140.9
     - the register port's reset copy to ``rdata_q[26]``
   * - NCO recurrence
     - +89.2
     - +15
     - +30.7
     - +39.8
     - ``acc_q[6]`` to ``acc_q[31]``
   * - frame-buffer read data
     - +127.3
     - +53
     - +115.6
     - +97.3
     - the frame buffer's reset copy to ``read_data_q[58]``
   * - window select
     - +286.1
     - +212
     - +278.0
     - +227.4
     - ``select_window1_q[3]`` to lane 1's ``sym_q_q[9]``
   * - coefficient fan-out
     - +378.3
     - +304
     - +199.0
     - +152.2
     - ``coef_pin_q[181]`` to a readback register
   * - SRAM clock to output (estimate)
     - +244.2
     - +170
     - +202.3
     - +152.9
     - lane 0's SRAM to ``coef_pin_q[31]``
   * - SRAM inputs (estimate)
     - +213.1
     - +139
     - +115.1
     - +162.7
     - ``running_q`` to lane 0's SRAM address

Diagnosis
---------

Every class closes at 666.7 ps with the RTL as it is. The plan's estimate assumed that a path keeps
its delay when the period shrinks, but synthesis fits each path to the clock it is given. At 740.7 ps
it estimated its latest path at about 739 ps (the clock met with 2 ps to spare), at 666.7 ps at about
673 ps, for 0.07% more area and the same number of full adders. The layout's repairs then reach their
margins at either period with the same effort: release 1.4's own rebuild (``make release-rebuild``,
run 022) reads +22.5 ps after repair and +33.2 ps at the ECO stage at 740.7 ps, with 17,043 um2 and
10.0% SLVT, against +22.3 ps, +28.8 ps, 17,098 um2 and 9.3% SLVT here. So the slack that run 014 gave
each class was what synthesis left at 740.7 ps, not the limit of those paths. None of the plan's RTL
changes has a report behind it, and none was made. The RTL stays as at ``e297094``, and its freeze for
release 2.0 is declared in the plan.

The register-port read cone changed class. Its worst path at 740.7 ps ended on a read of a core
register. Here the core side of the read cone has over 140 ps, and the worst path is the register
port's own reset copy.

Not checked in this run: power, IR drop, DRC and LVS, the own checks, and the hold goal at sign-off's
FF corner beyond the slack check's +8.8 ps. The flow's clk_axi period of 1,333.4 ps is 0.1 ps over the
grade's 1,333.3 ps, which sign-off's sdc check reported, so the grade's constraints take clk_core at
666.65 ps from here on.
