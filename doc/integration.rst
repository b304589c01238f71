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

The specification's static IR-drop limit is 3% per rail for the block and the chip grid above it
together. The block is designed for 1.5% at its own M9 supply pins, which leaves the rest for the
chip grid. Sign-off's static analysis with the grid fed over the block's own M9 pins reads 0.80% on
VDD and 0.83% on VSS (runs/008). Fed instead at one point of each bump on a 50 um bump pitch
(``signoff/balsas_mod-bumps.toml``) it reads 4.34% on VDD and 4.89% on VSS, over the limit; the worst
point is frame-buffer bank 1 at the west edge, 37 um from the nearest VSS bump. The one-point figure
is an upper bound (about 2.5% and 3.2% with each bump spread over a 16 um pad, an estimate), so the
chip's bumps over the block must be spread across their pads or set closer than 50 um.
