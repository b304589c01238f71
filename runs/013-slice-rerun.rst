013: slice placement from a second netlist
==========================================

The specification asks that the slice placement reruns from any netlist. To try that, we synthesized
the frozen RTL (TAPS = 18) a second time with the lanes flattened and RVT allowed
(``SYNTH_FLATTEN_LANES=1 SYNTH_ALLOW_RVT=1``) and placed it in ``build/slice_rerun/``. Its lane gates
lose the lane's path from their names, and 86% of its cells are RVT. The registers keep their RTL
names. Synthesis with neither setting still gives the frozen netlist byte for byte (sha256
``d44ed7b3e16c`` for both). The rerun is ``make slice-rerun``, which synthesizes, places and runs the
slice and floorplan checks in its own folders.

First attempt
-------------

With the scripts of commit ``e5229bd`` the second netlist never reached global placement::

    macros: lane logic 1919.9 of 7003.3 um2, lanes from x = 181.23 um
    regions: lanes from x = 181.224 um, strip top at y = -24.300 um

The SRAM stage sized the lanes from the area of the cells whose names begin with
``u_engine.u_lane0.`` or ``u_engine.u_lane1.``, and the region stage put the same cells into the lane
groups. In the second netlist only the lanes' registers and SRAMs carry those names, so the lanes read
1,919.9 um2 instead of about 5,190 and were placed 59 um too far east. Lane 1's region came out
29.2 um wide, narrower than its 33.25 um SRAM, and the strip's top fell below the core. The slice
stage then ran for 10 minutes without a result and was stopped. Lane 1's path had a negative width,
and the loop that looks for the leg of each slice ran past the end of the path and never ended.

Fix
---

Lane membership is now a query in ``flow/setup.tcl`` (``lane_cells``) that the SRAM and region stages
both use. Registers and SRAMs are taken by their names, which synthesis keeps. Gates are taken by
name where the lane modules were kept. In a netlist without a single lane-named gate, a gate belongs
to a lane when every register, SRAM and port that its output reaches through other gates belongs to
that lane. The frozen netlist has named lane gates, so it keeps its old set. On the frozen
netlist, the fan-out rule would have added 136 inverters (5.9 um2) to the lane groups and so changed
the placement.

The slice stage now stops when a leg of a lane's path has no room. On the region database of the
first attempt it ended after 1.6 s with::

    slices: no room in lane 1's path at 221.554 -24.300 210.384 99.630 um

The slice scripts themselves needed no change, because they select registers by name alone.

Result
------

``make slice-rerun`` then placed the second netlist, and both checks passed::

    macros: lane logic 5184.1 of 7003.3 um2, lanes from x = 122.05 um
    regions: lanes from x = 122.040 um, strip top at y = 24.300 um
    slices: 6152 registers placed in 19 + 19 slices
    check_slices: 6152 slice registers, 0 outside their slice (0 without a slice)
    check_floorplan: 0 failed

Every slice register of the second netlist is placed on the same site, with the same orientation, as
from the frozen netlist (6,152 of 6,152, compared in the two ``8_slices.def``), because the slice boxes
come from the floorplan and the registers from their names.

The frozen netlist, synthesized again with the default settings, went through stages 1 to 12 with
the changed scripts in folders of its own::

    make place check-slices check-floorplan SYNTH=build/slice_rerun/frozen/synth \
        FLOW=build/slice_rerun/frozen/flow STAMPS=build/slice_rerun/frozen/stamps THREADS=4

Every stage's DEF, from ``1_floorplan.def`` to ``12_detail_place.def``, is byte for byte the same as
the frozen build's, and both checks passed as before. The stages from the clock tree on were not
rerun with the changed scripts, but their own scripts are unchanged and do not call the new
procedures, so the frozen layout and the sign-off of run 010 stand. The stamps follow the content of
the scripts, so the next ``make`` in ``build/`` reruns synthesis and every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen netlist
     - Second netlist
   * - synthesis settings
     - lanes kept as modules, RVT kept out
     - lanes flattened, RVT allowed
   * - cells, with the 10 SRAMs
     - 44,801
     - 44,632
   * - registers
     - 9,925
     - 9,925
   * - cells LVT / RVT / SLVT
     - 42,875 / 0 / 1,916
     - 4,117 / 38,542 / 1,963
   * - a lane gate
     - ``u_engine.u_lane0._19059_`` (26,695 gates carry a lane's path)
     - ``_050745_`` (no gate does)
   * - a register
     - ``u_engine.u_lane0.coef_pin_q[0]$_SDFF_PP0_``
     - ``u_engine.u_lane0.coef_pin_q[0]$_DFF_P_`` (2,159 suffixes differ, no slice register's)
   * - netlist sha256
     - ``d44ed7b3e16c``
     - ``8bc174efcebe``
   * - lane logic, lanes' west edge
     - 5,190.7 um2, x = 122.05 um
     - before 1,919.9 um2, x = 181.23 um; after 5,184.1 um2, x = 122.05 um
   * - cells in lane 0 / lane 1
     - 16,937 / 16,926
     - 17,306 / 17,270
   * - slice registers found
     - 6,152
     - 6,152
   * - outside their slice
     - 0
     - before, stage 8 did not end; after, 0
   * - slice registers on the frozen site
     - 6,152
     - 6,152
   * - utilization, netlist / placed
     - 61.75% / 66.01%
     - 61.82% / 66.01%
   * - lane density, lane 0 / lane 1
     - 59.9% / 60.0%
     - 61.5% / 61.4%
   * - detailed placement, WNS / hold (ideal clocks)
     - +24.8 / -6.2 ps
     - +45.9 / -6.5 ps
   * - placed cells, SLVT share
     - 47,793, 7.2%
     - 47,390, 6.6%

Cell counts and the cell mix are counted from the netlists. The placement figures come from the
stage reports and the floorplan check of each run. All runs used 4 threads.

Not run: the clock tree, routing and sign-off of the second netlist, its equivalence with the RTL and
the testbench on it. The second netlist is a test of the scripts and is never handed off.
