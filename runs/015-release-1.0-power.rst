015: power and hold buffers of release 1.0
==========================================

Release 1.1 starts from the power and hold-buffer figures of release 1.0. We rebuilt release 1.0 from
commit ``327308b`` (the layout of ``4a29c76``) with ``make gds hold-report`` on 8 threads, and ran
sign-off's power and IR-drop checks on it (``signoff run signoff/balsas_mod.toml --only power,ir``).
``scripts/power_parts.py`` splits sign-off's ``power/instances.tsv`` by part.

The rebuilt DEF does not have run 014's sha256 (``040d500eaa45...`` against ``64f48b9f...``). Its flow
figures are run 014's (ECO stage: setup +28.2 ps, hold +8.5 ps, 51,601 cells, 7.2% SLVT), but the
two DEFs were not compared, since run 014's build is gone.

Power
-----

Sign-off gave 115.17 mW in the workload at TT, with 0.73% (VDD) and 0.72% (VSS) of IR drop at the M9
pins::

    PASS  power        4 of 4 items passed, 408 s
    PASS  ir           2 of 2 items passed, 506 s
    figures: power_mw=115.17

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - SRAM cells, from their Liberty views
     - 10
     - 37.93
   * - the specification's per-macro figures (2 mW a 256x64, 4 mW a 64x256)
     - 10
     - 24.00
   * - registers
     - 9,926
     - 23.92
   * - combinational cells, hold buffers among them
     - 101,050
     - 22.01
   * - clock tree and clock gates
     - 799
     - 7.30
   * - total
     -
     - 115.17
   * - leakage (inside the above)
     -
     - 1.35

The combinational count includes taps, fill and decap, which draw nothing. Each SRAM's Liberty power
is almost all internal power on its clock pin, 1.345 pJ at every rising edge, charged whether the chip
enable is asserted or not:

.. list-table::
   :header-rows: 1

   * - SRAM
     - mW
     - internal mW
   * - coefficients, lane 0 and lane 1 (64x256)
     - 3.821, 3.751
     - 3.539 each
   * - frame-buffer banks 0 to 7 (256x64)
     - 3.793 to 3.798
     - 3.643 each

Each bank draws as much as a coefficient SRAM that is read in every cycle, because every bank is
clocked in every cycle. In the workload the banks see about two thirds of an access per cycle between
them. Gating each bank's clock on its chip enable leaves about 0.30 mW a bank, so the block should
come to about 89 mW. This is the reason for release 1.1's bank clock gating.

Hold buffers
------------

``make hold-report`` on the rebuilt database::

    sram_inputs: 1120 pins, 1282 hold buffers, 1.14 a pin
    hold_buffers: 2574 in the design; chain ends on 729 SRAM pins, 845 scan inputs, 257 other pins

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin edge
     - Inputs
     - Buffers
     - Most on a pin
   * - coefficients, lane 0
     - west
     - 264
     - 110
     - 2
   * - coefficients, lane 1
     - east
     - 264
     - 630
     - 6
   * - banks 0 to 6
     - east or west
     - 74 each
     - 70 to 87 each
     - 2 to 3
   * - bank 7
     - west
     - 74
     - 8
     - 1

Of the 2,574 hold buffers, 1,282 stand on the SRAMs' inputs, whose models ask for 50 ps of hold at
every corner, while every SRAM was clocked at its registers' depth in the tree or a gate later. The
other 1,292 end on 845 scan inputs and 257 other pins. Release 1.1 clocks each SRAM early by its own
hold need and leaves the scan chains in location order (the plan, section "Release 1.1: bank clock
gating and early SRAM clocks").
