001: first placement at full size
=================================

The first netlist of the whole RTL (41,147 cells, 9,092 registers, TAPS = 16) went through the floorplan
and placement. The outline came out at 296.46 x 98.82 um, with a notch of 88.94 x 44.55 um, because the
netlist has about half the cell area of the first estimate (6,383 um2 of cells against 12,500). The
placed design met its timing target, but the floorplan check failed twice::

    FAIL macro_legality: 10 SRAMs, 1 faults {u_engine.u_lane0.u_sram.u_macro 5.29 um from the north edge}
    lane 0: region 6390.4 um2, free 4745.2 um2, placed 2682.5 um2, density 56.5%
    lane 1: region 6407.7 um2, free 4763.5 um2, placed 3660.4 um2, density 76.8%
    FAIL lane_density: 56.5% and 76.8%, 30.5% apart

The band under the notch is 52.1 um tall in this outline, so lane 0's SRAM (46.8 um) leaves 5.29 um
below the notch's south edge, where rows would be too short for taps and routes. We fill such a gap with
a hard placement blockage, cut the rows under it before the taps go in, and let the check accept a gap
that a hard blockage fills. The lane split now counts the blockage with the SRAMs and halos.

The density gap came from the rule that lets a cell outside the lanes' modules join a lane when every
placed neighbour belongs to that lane. Within one pass each new member made its neighbours eligible in
turn, so lane 1 took in the assembler's queue, both frame-buffer data registers and the stream input,
about 4,900 cells. The rule now decides each pass on the state at its start, which leaves each lane its
queue output, its eight select copies and its sample port registers (about 70 cells a lane).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - After the fix (run 002)
   * - lane 0 / lane 1 density
     - 56.5% / 76.8%
     - 57.7% / 57.9%
   * - lane free area apart
     - 0.4%
     - 0.2%
   * - lane 0 SRAM gap
     - 5.29 um, open rows
     - 5.29 um, hard blockage, rows cut
   * - WNS / hold at detailed placement (ideal clocks)
     - +22.2 / -8.5 ps
     - see run 002

Not checked in this run: clock tree, routing and sign-off.
