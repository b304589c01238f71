Integration notes
=================

These notes are for the chip team that places the two copies of ``balsas_mod``, one for each RF
output, and joins them to the mapper, the JESD204C transmit block and the register fabric.

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two, with its rising edges aligned with every second
rising edge of ``clk_core`` at the block's pins. The block times every transfer between the two
domains as a single-cycle path and has no synchronizer between them, so a clock with any other
relation breaks it. The block's clk_axi tree is balanced to its clk_core insertion delay, so the
chip's two clock roots must arrive at the pins within the skew that the chip's timing run allows
between them.

In scan shift both clocks run at 100 MHz in phase and ``scan_en`` is 1.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins and synchronized inside. Hold
``rst_core_n`` low for at least 32 clk_core cycles and ``rst_axi_n`` for at least 16 clk_axi cycles
with the clocks running. Either can be asserted alone. A core reset stops the modulator and
empties the frame buffer, but leaves the register port working. A register-port reset leaves the
sample stream running.

Bring-up
--------

1. Release both resets.
2. Load the coefficient table: for each row r of 64, write the row to ``COEF_STAGE[0..7]``, ``r`` to
   ``COEF_ROW`` and ``LOAD`` to ``COEF_CMD``. The SRAMs have no reset.
3. Write ``STEP``, ``SF_BLOCKS``, ``SF_FORMAT``, ``SOSF_INDEX`` and the scrambler states.
4. Optionally send the first frames, which the buffer accepts while the modulator is stopped.
5. Write ``ENABLE``. The first sample pair leaves within 64 clk_core cycles.

Beam hopping
------------

``sample_sf_start`` marks one pair in each superframe, defined in ``doc/interface.rst``. The shaper's
window-to-output latency is 6 clk_core cycles and fixed.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the block's pins
     - Clock
   * - ``s_axis_*``
     - 300 ps input and output delay
     - clk_core
   * - ``sample_*``
     - 260 ps output delay
     - clk_core
   * - ``s_axil_*``
     - 815 ps input and output delay
     - clk_axi
   * - ``scan_*``
     - 3 ns input and output delay at 10 ns
     - shift

Power and IR drop
-----------------

The specification's static IR-drop limit is 3% per rail. The block is designed for 1.5% at its own
M9 supply pins, which leaves the rest of the 3% for the chip grid above it. The table gives the
static drop at the workload's power (115 mW, SRAMs at the specification's 2 and 4 mW) with three ways
of feeding the grid.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Run
   * - over the block's M9 pins (sign-off's measure)
     - 0.80%
     - 0.83%
     - runs/010
   * - 50 um bump pitch, each bump's 16 um pad on the M9 straps beneath it
     - 1.64%
     - 2.78%
     - runs/011
   * - 50 um bump pitch, one point a bump (upper bound)
     - 4.34%
     - 4.89%
     - runs/008

The bump runs place each rail's bumps on a 50 um grid, the two rails 25 um apart along x, and none
over the notch. The worst VSS point is frame-buffer bank 1 at the west edge, 40 um from the nearest
VSS bump. A bump plan that lands pads over the block's west edge, or a finer pitch, lowers it.
