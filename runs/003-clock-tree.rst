003: clock tree
===============

The first tree had a latency of 165.5 to 280.4 ps (114.9 ps of skew) and slews up to 389 ps at the
registers, and hold repair then added 5,408 buffers. The clock skew report showed the SRAMs at the head
of the list::

    554.76 source latency u_engine.u_lane0.u_sram.u_macro/clk ^
   -169.25 target latency u_engine.u_lane0.coef_pin_q[6]$_SDFF_PP0_/CLK ^

Two causes showed in the paths. The coefficient SRAMs' own clock gates (ICGx1) stood 50 to 56 um from
their SRAMs, so each SRAM was clocked some 380 ps after the registers that feed it, and every SRAM
input needed hold buffers. The lane regions held the lanes' cells as fences, and legalization moved the
tree's leaf buffers, which belong to no lane, out of them: ``clkbuf_leaf_128`` stood at x = 113.9 um for
sinks at x = 246 to 254 um.

We now place each gate that drives SRAMs alone beside its SRAM's clock pin and size it to ICGx4, drop
the lanes' groups once their cells are placed (the regions stay as the record of the lanes' areas),
bound the tree's slew to 70 ps at the slow corner, and bring clk_axi's mean arrival to within 15 ps of
clk_core's with buffers at its port. Most remaining hold buffers sit on scan shift paths and SRAM
inputs: of the buffers that end a hold chain, 1,323 drive scan inputs and 478 SRAM data pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Gates moved and fences dropped
   * - clk_core latency
     - 165.5 to 280.4 ps
     - 197.8 to 208.3 ps
   * - skew
     - 114.9 ps
     - 10.5 ps
   * - largest slew at a register
     - 389.2 ps
     - 54.7 ps
   * - clk_axi mean against clk_core
     - 80 ps early
     - within 10 ps
   * - hold buffers
     - 5,408
     - about 1,850
   * - WNS / hold after repair
     - -26.9 / +2.7 ps
     - +22.5 / +5.1 ps

Slack here is on placement estimates at the slow corner for setup and both corners for hold.
