026: release 2.0 signed off at both grades
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a fresh clone of commit ``64f69d7`` beside the
project's locked copy, from an empty ``build/``, in 29 min 1 s. It built the 2.0 layout from the RTL
(flow to the ECO stage in about 3 minutes), its GDS, ran the whole sign-off at 1,500 MHz and at
1,350 MHz on the one layout, and then the own checks::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=98.227 period_ns=0.66665 setup_slack_ns=0.033049 hold_slack_ns=0.008306
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=91.139 period_ns=0.7407 setup_slack_ns=0.1071 hold_slack_ns=0.008306
    own-checks: pass

The record step wrote the figures of both configurations to ``runs/signoff.csv``, committed in
``8322748``. Then ``signoff run CONFIG --release`` ran on the same layout in the same clone, with that
file::

    SIGNOFF PASS balsas_mod_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage climbed the nine late port-register leaves of run 025 and read setup +27.5 ps and hold
+9.6 ps. Sign-off's DRC check found no violation beyond the stock cells' own markers (62,162 markers
of the kit's deck, against 62,329 in release 1.4), and its LVS traced every wire and via of the GDS to
the cells' pins. The bench passed its 12 runs on the RTL and on the routed netlist at each grade's
clock, and the mutants check caught 28 of 30, with survivors 9 and 25 as in run 025.

Own checks
----------

::

    unknowns 0 in 541 cycles after reset, on the RTL and the netlist
    scan_chains 16, 620 to 621 flops, 9929 of 9929 scan flops; 80 spare flops tied low, in no chain
    latency 6 cycles in both lanes
    slvt_share 12.1%, 12.5% without spares
    port_register_offset slow -29.2 ps (limit 30), clk_axi offset +3.9 ps
    equivalence: synthesized netlist against the RTL and final netlist against the synthesized one, proved
    check_slices: 6152 slice registers, 0 outside their slice
    utilization: netlist 61.78% of the notched core, 62.36% with the 1,360 spare cells (61% to 67%)
    lane_density: 62.5% and 63.4% with spares, 1.4% apart
    hold_buffers: 28 on SRAM inputs (at most 300), 1,089 in the design (at most 1,600)
    views at 1,500 MHz against flat timing: pass
    spare report: coverage 23.89 um (25), zones 11.34 um (12.5), sizing 64 of 64 within 40 um

``make slice-rerun`` in the same clone synthesized the RTL again with the lanes flattened and RVT
allowed (44,434 cells), placed it with the slice script, and read 0 of 6,152 slice registers outside
their slice, with the floorplan check's 0 failed. ``make pins-against-release`` on the same layout
found 0 changes in ports, pins, pin order and outline against release 1.4's rebuilt DEF (run 022).

Global routing left an overflow of 92 after the repair's incremental pass, which its later passes
cleared, and the router reported no DRC violation at either detailed route.

Power by part (``scripts/power_parts.py`` on each configuration's ``power/instances.tsv``), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1,500 MHz
     - 1,350 MHz
   * - SRAM cells, from Liberty
     - 14.10
     - 12.85
   * - registers (10,010)
     - 26.67
     - 24.08
   * - clock tree and gates (805)
     - 8.32
     - 7.52
   * - combinational cells
     - 25.13
     - 22.69
   * - SRAMs, the specification's figures
     - 24.00
     - 24.00
   * - total
     - 98.23
     - 91.14
   * - leakage, inside the above
     - 1.38
     - 1.38

IR drop at the bump offsets
---------------------------

``make -j2 bumps-offsets THREADS=3`` in the same clone fed the grid from the chip's 50 um bumps alone,
at the nine offsets of run 012, with the 1,500 MHz workload's power (98.2 mW). All nine passed, in
47 minutes:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - VDD
     - VSS
   * - 0, 0
     - 1.41%
     - 1.17%
   * - 0, 26
     - 1.88%
     - 1.44%
   * - 25, 26
     - 1.55%
     - 1.76%
   * - 0, 24
     - 1.96%
     - 1.85%
   * - 25, 24
     - 1.94%
     - 1.80%
   * - 9.4, 0
     - 1.10%
     - 1.23%
   * - 34.4, 0
     - 1.14%
     - 1.04%
   * - 9.4, 24
     - 1.91%
     - 1.90%
   * - 34.4, 24
     - 2.02%
     - 1.78%

The worst, 2.02% of VDD at the offset (34.4, 24), lies at a clock buffer near the south edge
(``clkbuf_leaf_86__03885_`` at 219.9, 3.5 um), and meets the plan's estimate of 2.0%. Release 1.4 read 1.79% at worst
(run 021).

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``8322748`` with the locked copy beside it, passed
in 14 min 15 s (855 s), with the 1,500 MHz release run of the sign-off command on the same machine
beside it. The own checks passed and every own check failed on its bad input.

Release 1.4 against release 2.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 019)
     - Release 2.0 at 1,500 MHz
     - Release 2.0 at 1,350 MHz
   * - clk_core period
     - 740.7 ps
     - 666.65 ps
     - 740.7 ps
   * - setup, func SS
     - +37.9 ps
     - +33.0 ps
     - +107.1 ps
   * - hold, FF
     - +6.8 ps
     - +8.3 ps
     - +8.3 ps
   * - power, workload at TT (estimate)
     - 89.7 mW
     - 98.2 mW (goal 102.7)
     - 91.1 mW (goal 95)
   * - placed cells without spares, and spare and tie cells
     - 49,746 with 14 used spares, and 1,186
     - 50,502 and 1,360
     - the same layout
   * - netlist utilization of the notched core
     - 61.75%
     - 61.78% (62.36% with spares)
     - the same layout
   * - SLVT, with and without spares
     - 9.8% and 10.0%
     - 12.1% and 12.5%
     - the same layout
   * - IR drop at the M9 pins, VDD (estimate)
     - 0.79% (release 1.1)
     - 0.84%
     - 0.75%
   * - IR drop over the nine bump offsets (estimate)
     - VDD 1.01% to 1.79%, VSS 0.92% to 1.61%
     - VDD 1.10% to 2.02%, VSS 1.04% to 1.90%
     - not run
   * - hold buffers, design and SRAM inputs
     - 977 and 0
     - 1,089 and 28
     - the same layout
   * - stock DRC markers (unjudged)
     - 62,329
     - 62,162
     - the same layout
   * - CI
     - 19 min 13 s (run 021)
     - 14 min 15 s (``8322748``)
     -

Power rose by 1.5 mW at 1,350 MHz against release 1.4, for the faster netlist, the 1,360 spare cells
and 112 more hold buffers. Scaled to 1,500 MHz by the plan's rule (24 mW of SRAMs and 1.35 mW of
leakage fixed) it would read 98.4 mW, against 98.2 mW measured.

Not run or not judged
---------------------

- The mutants check leaves survivors 9 and 25, the same as in releases 1.2 to 1.4. The locked bench
  cannot change, so no better test was added.
- The port registers' clock passes its own check by 0.8 ps, and the stage's extracted arrivals and the
  check's differ by up to 20 ps at those leaves, which is not explained.
- Power, IR drop and every SRAM path are estimates, since the SRAM views are typical only and carry
  no power.
