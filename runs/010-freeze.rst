010: clean rebuild and sign-off at RTL freeze
=============================================

At RTL freeze the floorplan script stopped sizing the die from the netlist and took the outline that
it had given for the frozen netlist as fixed numbers (302.130 x 100.710 um, notch 90.666 x 45.360 um).
``make final`` then rebuilt the same layout as run 006 (51,776 cells, ECO stage setup +20.9 ps and
hold +9.4 ps on its own extraction).

``make signoff`` ran in a clean checkout of commit ``bed5d09`` with an empty ``build/`` at 8 threads.
It synthesized, laid out and streamed the block, ran the whole sign-off and then the project's own
checks, in 14 minutes::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  ir           2 of 2 items passed, 718 s
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    own-checks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (``make gds`` in the working tree)
     - Run 010 (``make signoff``, clean checkout)
   * - verdict
     - PASS, 28 passed (record written by that run)
     - PASS, 29 passed
   * - setup slack func SS / shift SS
     - +27.4 / +639.3 ps
     - +27.4 / +639.3 ps
   * - hold slack func FF / shift FF
     - +8.2 / +8.2 ps
     - +8.2 / +8.2 ps
   * - IR drop at the M9 pins, VDD / VSS
     - 0.83% worst
     - 0.80% / 0.83% (5.6 / 5.8 mV)
   * - own checks
     - not wired
     - every one passed

The layout is the same as run 006's, so sign-off's figures are too. The sign-off command's release
run (``signoff run signoff/balsas_mod.toml --release``, in which nothing may be open) then ran on the
same layout in the working tree at commit ``072241e`` and also ended in
``SIGNOFF PASS balsas_mod: 29 passed``. The design is one flat level,
so its flat timing is the level's own timing.

Own checks
----------

Each own check ran on the final netlist or database of this run. Each was also run on its bad input
(``make own-checks-bad``) and failed there. The floorplan check ran on the placed database of the same
commit in the working tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - four-state simulation after both resets, RTL and final netlist
     - no control output unknown
     - 0 unknown in 541 cycles, 356 sample pairs, both
   * - scan shift through every chain of the final netlist
     - every chain delivers the pattern
     - 16 of 16 chains, 620 to 621 flops each, 9,925 scan flops
   * - shaper window-to-output latency, both lanes
     - at most 9 cycles
     - 6 cycles
   * - SLVT share of cells
     - at most 28%
     - 7.1% (3,691 of 51,776)
   * - clk_axi against clk_core mean insertion, SS / FF
     - within 30 ps
     - +2.6 / +2.2 ps
   * - port registers against their clock's mean arrival, SS / FF
     - within 30 ps
     - 6.1 / 5.6 ps worst of 216
   * - equivalence, synthesized netlist to RTL and final netlist to synthesized
     - proved
     - proved in 6 s and 12 s
   * - slice registers outside their slice, routed database
     - 0
     - 0 of 6,152
   * - utilization over the notched core (floorplan check, placed database)
     - 62%
     - 61.75% (15,715.8 of 25,449.4 um2), 66.01% once placed

The clock report reads the same insertion at SS (212.3 ps mean over clk_core's 9,289 flops, skew
11.8 ps) as sign-off's clock arrival (212.5 ps).

Hold buffers at the SRAM inputs
-------------------------------

``make hold-report`` walks back from every SRAM input other than the clock through the chain of hold
buffers that drives it. On the layout of this commit:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin edge
     - Input pins
     - Hold buffers
     - Longest chain
   * - lane 0 coefficients
     - west
     - 264
     - 270
     - 3
   * - lane 1 coefficients
     - east
     - 264
     - 804
     - 7
   * - frame-buffer banks 0, 1
     - east
     - 74 each
     - 68, 70
     - 2, 3
   * - frame-buffer banks 2, 3
     - west
     - 74 each
     - 60, 65
     - 2
   * - frame-buffer banks 4, 5
     - east
     - 74 each
     - 60, 64
     - 2
   * - frame-buffer banks 6, 7
     - west
     - 74 each
     - 65, 0
     - 2, 0
   * - all ten
     -
     - 1,120
     - 1,526 (1.36 a pin)
     -

Of the design's 3,185 hold buffers, the chains end on 753 SRAM pins, 923 scan inputs and 344 other
pins. The SRAM clock pins hang on the register tree, so each SRAM's clock arrives where its branch
reaches it. At FF, bank 7's clock arrives first (104 ps of network latency) and its inputs need no
buffer, while lane 1's coefficient SRAM is reached last (175 ps) and takes 3.05 buffers a pin. The
plan's allowance of about four buffers a pin (4,000 over the ten SRAMs) holds with room to spare.

Not run here: the IR analysis at a 50 um bump pitch, which has its own record below, and the
hand-off views.
