002: placed design on its floorplan
===================================

With the fixes of run 001 the placed design passes the floorplan and slice checks and
``signoff run --early`` in both modes. The RTL was still changing between runs, so the netlist moved from
41,079 to 40,702 cells; the figures below are from the last one (netlist sha256 eca4ba208978).

The outline is 296.46 x 98.82 um with the notch 88.94 x 44.55 um. Cells and macros of the synthesized
netlist (6,381 um2 and 8,730 um2) fill 61.72% of the notched core (24,485 um2). The lanes start at
x = 122.05 um and the south strip ends at y = 22.95 um, which gives the lanes 4,660 and 4,668 um2 of free
area. Every scan flop is in one of 16 chains of 575 or 576 flops, with the 588 clk_axi flops in one
segment behind a lockup latch. From ``check-floorplan`` and ``check-slices``::

    PASS utilization: netlist 15097.5 um2 over the notched core of 24484.9 um2: 61.72%
    PASS lane_density: 57.7% and 57.9%, 0.2% apart
    PASS scan_chains: 16 chains of 575 576 flops, 9215 of 9215 flops, 0 ending on a synchronizer, ...
    check_slices: 5544 slice registers, 0 outside their slice (0 without a slice)

Placed setup at the slow corner, with OCV and uncertainty applied and clocks still ideal, ranged from
-39 ps to +20 ps over the RTL's edits, because legalization lengthened the NCO's path by up to 60 ps
after repair. A second, small setup repair after legalization now holds it at +27.4 ps. The two paths
that set it are the RTL's:

- ``u_engine.u_nco.step_q[4]`` to ``u_engine.u_nco.row0_q[2]`` (-34.0 ps): the NCO adds the step to the
  accumulator and registers the top six bits as the coefficient row in the same cycle.
- ``g_tap[*].u_mult.pp_carry_*_q[3]`` to ``prod_*_q[20]`` (+20 ps): the M2 stage's 22-bit
  carry-propagate add.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - SLVT
   * - global placement
     - -183.4 ps
     - -126.1 ns
     - -7.9 ps
     - 42,932
     - 7.1%
   * - repair
     - +25.9 ps
     - 0
     - -7.5 ps
     - 43,380
     - 7.1%
   * - detailed placement, one repair
     - -34.0 ps
     - -0.05 ns
     - -7.5 ps
     - 43,380
     - 7.1%
   * - detailed placement, repair again
     - +27.4 ps
     - 0
     - -6.3 ps
     - 43,594
     - 8.1%

Hold before the tree is the hold uncertainty against ideal clocks. Sign-off early passed lock,
placement (taps), constrained, exceptions and sdc in both modes; it judges no slack.
