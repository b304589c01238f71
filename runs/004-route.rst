004: routing and sign-off timing
================================

The first detailed route of the placed and clocked design stopped with 380 violations. They fell into
three groups, each from the floorplan scripts rather than from congestion (global routing had 18 gcell
edges over their adjusted capacity, each with free tracks left):

- 253 pins off their preferred-direction tracks: the pin script placed the stream and register-port
  pins at evenly spread positions that were not on the M4 and M5 grids (48 nm from 12 nm).
- 27 spacing faults, two of them between the obstructions of the back-to-back banks 2 and 4 (and 3 and
  5), which stood 20 nm apart where wide metal needs 72 nm.
- 100 end-of-line and short markers on the 50 sample pins. On an inner edge of a polygon die the
  router's checker takes the area beyond the edge for a blockage, so a pin that ends on the notch's
  edge touches it.

We put every pin on its track and make it 0.4 um long, keep the back-to-back banks 72 nm apart, and let
the notch pins stand 80 nm inside the notch's edges. The route then closed with no violation.

The routed design was then timed by sign-off (``--only slack,electrical,clocks``) at both corners in
both modes, with extracted parasitics. Two faults showed on the way and were mended: six ports had no
buffer before their logic (``port_buffers``), now buffered after global placement; and the frame-buffer
SRAMs, hung on their registers' leaf nets, slowed those leaves (91 ps of clock slew at TT against 60)
and one stream register's clock (41.6 ps from the mean against 37). Each SRAM now has its own clock
buffer, fed one stage above the leaves, and the tree's skew bound is 20 ps::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.031895 hold_slack_ns=0.005382

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Last route
   * - router violations
     - 380
     - 0
   * - sign-off setup / hold
     - not run
     - +31.9 / +5.4 ps
   * - port skew (clk_core, SS)
     - 41.6 ps (first timed route)
     - within 37 ps
   * - clock slew at TT
     - 91.4 ps (first timed route)
     - within 60 ps
   * - cells (no taps or fill)
     - 46,651
     - 47,224

Paths that touch the SRAMs are estimates, since their views are typical only. Not run here: GDS, DRC,
LVS, the power grid and IR drop, and the rest of sign-off.
