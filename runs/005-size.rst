005: choice of TAPS
===================

The size parameter TAPS is set once, from the first synthesis, so that the placed block comes nearest
the planned 83,000 cells within the specification's range of 8 to 18. The first synthesis of the whole
RTL at TAPS = 16 gave 42,019 cells, and the routed block of run 004 had 47,224. Both are about half the
plan's figure, because the cell area of the netlist is about half the first estimate (6,381 um2 of
cells against 12,500): the multipliers are radix-4 Booth with one carry-save stage, and the front half
came out at about 7,600 cells.

We synthesized the same RTL at TAPS = 18, the top of the range, and took it through the whole flow::

    TAPS = 16: 42,019 cells, 9,215 registers, area 14,453 um2 (synthesis)
    TAPS = 18: 44,816 cells, 9,925 registers, area 15,522 um2 (synthesis)
    TAPS = 18: 47,766 cells placed, 51,693 routed with the tree and repairs

No legal value comes nearer 83,000 than 18, so the top's default is now TAPS = 18, and the outline was
sized from that netlist. Nothing was added to the logic to make up the difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS = 16 (run 004)
     - TAPS = 18 (this run)
   * - synthesized cells
     - 42,019
     - 44,816
   * - placed cells
     - 43,594
     - 47,766
   * - routed cells
     - 47,224
     - 51,693
   * - outline (um)
     - 296.46 x 98.82
     - 302.13 x 100.71
   * - notch (um)
     - 88.94 x 44.55
     - 90.67 x 45.36
   * - utilization over the notched core
     - 61.72%
     - 61.75%
   * - setup / hold after routing (flow's timing)
     - +31.9 / +5.4 ps (sign-off)
     - +23.2 / +7.5 ps
   * - SLVT share
     - 7.4%
     - 7.4%

The flow's floorplan and slice checks pass at TAPS = 18 (lane free areas 5,017 and 5,010 um2,
densities 59.7% and 60.2%, 16 chains of 620 or 621 flops). Sign-off timing was not run on this layout
in this record.
