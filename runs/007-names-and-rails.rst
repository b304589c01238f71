007: netlist names and the V1 corner rule
=========================================

This was the first whole sign-off on a streamed GDS, run on the TAPS = 18 layout of run 005 (RTL of
commit ``f5f5bd8``) before any of the fixes below. Timing, LVS and routing passed, but every check
that reads the final netlist in Yosys stopped, and the deck found one rule that stock blocks never
break::

    ERROR rtl          yosys exited with 1: final.v:112943: ERROR: Cannot add cell `\scan_lockup_1'
                       because a signal with the same name was already created
    FAIL  parasitics   8 of 57480 loaded nets have no or partial parasitics: sram_clock_1, sram_clock_2, ...
    FAIL  drc          rule/V1.S.3: 131 of 'Min. corner-to-corner spacing between two V1 instances,
                       both without a 5 nm M2 end-cap : 30nm' at (163.33, 76.70) ... ; stock blocks have none
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed

The same error also stopped structure, crossings, equiv, gatesim, power and ir. The scan stitching gave the
lockup latch and its output net one name (``scan_lockup_1``), and the clock tree stage did the same
for each SRAM's clock buffer and its net (``sram_clock_N``). A Verilog netlist cannot hold both. The
nets are now ``scan_lockup_N_q`` and ``sram_clock_N`` with buffers ``sram_clock_buffer_N``, and the
fill stage stops if any instance shares its name with a net.

Every V1.S.3 marker paired a signal via (``VIA12``) with a cut of the grid's M1-to-M5 via stack
under an M5 strap, 27 nm apart corner to corner. The grid had M1 rails only, so the stack's M2 pad
was a 0.1 um stub, and the router, which has no corner-to-corner rule for V1, put signal vias on the
tracks beside it. The grid now has M2 rails over the M1 rails, as the platform's own grid does, so
the rail's V1 cuts lie under continuous M2 and no signal via comes near them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 008's first layout)
   * - checks stopped by the netlist names
     - 7, and parasitics on 8 nets
     - 0
   * - DRC markers beyond stock (69 of 341 windows)
     - 131 (V1.S.3)
     - 0
   * - router violations
     - 0
     - 0
   * - global route
     - not read
     - 8 gcell edges over adjusted capacity, all with free tracks
   * - sign-off setup / hold
     - +36.0 / +7.5 ps
     - +32.9 / +7.1 ps

Coverage (88.8% of branches, from the workload run alone) and the record check also failed here;
run 006 gives their fixes. The deck ran on a fifth of the die's windows, so the rest was not checked.
