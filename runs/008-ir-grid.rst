008: supply grid for the 1.5% design target
============================================

The second whole sign-off, with the fixes of run 007, passed the specification's 3% but not the
design target of 1.5% at the block's M9 pins, which leaves the rest of the 3% to the chip grid::

    PASS  ir           drop/VDD: 2.1344 % (at most 3), 14.9 mV at clkbuf_leaf_95_clk_core (209.79, 93.69)
                       drop/VSS: 1.2587 % (at most 3), 8.81 mV at clkbuf_3_6__f__03878_ (197.424, 32.94)

The worst drop lay at lane 1's east end beside the notch, where the sum tree and output registers
are densest. We put the sign-off's own instance powers (115.6 mW with the SRAMs' 24 mW) on the
same database and solved the VDD grid with ``analyze_power_grid`` for a few strap plans. Our solve
read about 5% higher than sign-off's:

.. list-table::
   :header-rows: 1

   * - M7 pitch / M8 and M9 pitch (each rail)
     - Worst VDD drop
   * - 10.8 / 21.6 um (as routed)
     - 2.31%
   * - 5.4 / 21.6 um
     - 1.46%
   * - 10.8 / 10.8 um
     - 0.97%
   * - 5.4 / 10.8 um
     - 0.76%

Most of the drop was along the M7 straps between M8 crossings 21.6 um apart. M8 and M9 carry no
signals, so each rail now has an M8 and an M9 strap every 10.8 um, and M7, a signal layer, is
unchanged. The block has 28 supply pin shapes on M9 for each rail. The next whole run passed every
check but the record, which run 006 then wrote::

    PASS  ir           drop/VDD: 0.83014 % (at most 3), 5.81 mV at clkbuf_7_15__f_clk_core (209.736, 80.73)
                       drop/VSS: 0.8 % (at most 3), 5.6 mV at clkbuf_3_6__f__03878_ (197.424, 32.94)

.. list-table::
   :header-rows: 1

   * - Figure
     - M8 and M9 at 21.6 um
     - At 10.8 um
   * - IR drop VDD / VSS at the M9 pins
     - 2.13% / 1.26%
     - 0.83% / 0.80%
   * - sign-off setup / hold
     - +32.9 / +7.1 ps
     - +36.1 / +6.9 ps
   * - DRC markers beyond stock
     - 0
     - 0
   * - placed cells
     - 51,723
     - 51,621

Bump pitch
----------

``signoff/balsas_mod-bumps.toml`` feeds each rail at one point of each bump instead of over the
pins. It uses bumps 50 um apart on each rail, with the rails 25 um apart along x. Each bump feeds the
nearest M9 strap of its rail, and bumps over the notch are left out. On the signed-off layout of run 006
(``--only power,ir``)::

    OPEN  ir           drop/VDD: 4.3441 % (at most 3), 30.4 mV at clkbuf_leaf_106__03881_ (220.32, 4.59)
                       drop/VSS: 4.8899 % (at most 3), 34.2 mV at u_frame_buffer.g_bank[1].u_bank.u_macro (9.44, 78.84)

A single point on a 1.6 um strap takes each bump's whole current, so these figures are an upper
bound. Solved with ``analyze_power_grid -vsrc`` and a 16 um square source at each bump, the same grid
drops 2.5% (VDD) and 3.2% (VSS). The worst VSS point is the frame-buffer bank at the west edge, 37 um
from the nearest VSS bump. The row in ``signoff/pending`` keeps the figure open for the chip's bump
plan. SRAM powers are the specification's figures and the rest comes from one workload run, so every
drop here is an estimate.
