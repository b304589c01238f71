017: release 1.2, spectral inversion as a functional ECO
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ``141064c`` with an empty
``build/``. It rebuilt release 1.1 from the RTL to GDS (the final DEF is again ``a92f2dae86bc...``,
byte for byte run 016's), signed it off, and then built and signed off the ECO: the patched copy, its
synthesis, the patch, the ECO stage on release 1.1's routed database, GDS and views, in
33 min 34 s on 8 threads::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass
    PASS  frozen       7 of 7 items passed, 189 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass

The ECO's goals are release 1.1's (``power_mw=89.667 setup_slack_ns=0.037869 hold_slack_ns=0.006956``)
and the release's own (``cells_moved=0``, ``cells_added=52``). Its final DEF is ``5bd8c35a4a73...``,
the same as that of the working build. Both configurations' figures are in ``runs/signoff.csv``.
``signoff run CONFIG --release`` then ran on both layouts in the same checkout, with that file, and
passed with the record check among its items::

    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsas_mod_spectrum: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make -j3 eco-bumps-offsets`` ran in the working build on the same DEF and passed at all nine
offsets (worst 1.79% on VDD at 34.4,24 and 1.61% on VSS at 9.4,24, as in release 1.1), and ``make
eco-own-checks-bad`` saw every own check fail on its bad input there, the patch on a netlist with a
gate changed outside the change's cones among them (24 unexpected endpoints).

How it got there
----------------

The patch is derived by ``scripts/eco_patch.py`` from the two netlists (the plan, section "Release
1.2: spectral inversion as an ECO"). Its first versions cut every changed cone where the frozen netlist
had a net of the same function on the search patterns, and proved the result afterwards. Two things
came out of the proofs and runs:

- With other random seeds, the derivation gave patches that were wrong only for a write to ``0x028``
  with byte strobe 0 low, about 3 patterns in 65,536. The proof failed them (exit 2). Each derivation
  is now checked on independent patterns and on variants of the patterns at each moved pin, and
  derived again with the misses; seeds 1 to 6 then all ended proved, with 40 to 50 cells.
- Two clean runs wrote the same 50 cells under other names, because Python's set order follows a
  string hash drawn at every start. The script now fixes the hash, and two runs with different
  starting hashes wrote the same ``patch.json``.

The patch uses the layout's cell list (a simplification had mapped two cells to ``NOR4xp25``, which
the layout keeps out), and a gated register is compared only where its clock gate opens, which took
the changed endpoints from 248 to 26.

The first sign-off of the ECO failed the crossing check in shift mode, with 1,285 crossings between
clk_core and clk_axi: ``related_clocks`` had been written below ``[vars]`` in the configuration, so
that TOML read it as a variable. Moved to the top level, the check passed. The first run of the
views check on the ECO compared its views with flat timing of release 1.1's database (the timing
script reads the database of the flow's build folder), and failed by up to 28 ps on two ports; the
check now times the database of the views it checks. The floorplan check counts placed area, so on
the ECO it runs on the route step's database, before fill. The ECO's bump-offset target first ran
over an empty list of offsets, because its make file was read before the offsets were set, and passed
without running anything; it is now read last, and fails on an empty list. The ECO stage's wiring
check, an option of the layout tool, first went into the options file that release 1.1's stages
read, which changed their inputs and rebuilt them (to the same DEF); it now has a file of its own.

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``ed2a577``, which differs from ``141064c`` only
in documents, the recorded figures and the CI's package list) passed in 25 min 42 s, the ECO's patch,
stage, cases, bench, frozen comparison, routing, slack and equivalence among it.

Budget and result
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget (the plan)
     - Result (sign-off's frozen check)
   * - cells added
     - 50 patch cells, with hold buffers at most 300 in all
     - 52 (50 patch cells, 2 hold buffers)
   * - flops added
     - 3
     - 3, in chains 0, 2 and 4, which now hold 621 flops (the others 620 or 621)
   * - cells removed
     - 3
     - 3 (``_13390_``, ``_13391_``, ``_13443_``)
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets routed again
     - about 140
     - 157

Before and after
----------------

Release 1.1 figures are from run 016. Release 1.2 figures are sign-off's on the ECO's layout, and the
own checks', from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power in the workload at TT
     - 89.65 mW
     - 89.67 mW
   * - setup, func SS
     - +37.9 ps
     - +37.9 ps (same path)
   * - hold, FF
     - +7.0 ps
     - +7.0 ps (6.956)
   * - placed cells, SLVT share
     - 49,683, 10.0%
     - 49,732, 10.0%
   * - hold buffers in the design, on SRAM inputs
     - 975, 0
     - 977, 0
   * - scan chains
     - 16 of 620 to 621
     - 16 of 620 to 621 (9,928 flops)
   * - IR drop at the M9 pins, VDD and VSS
     - 0.79%, 0.71%
     - 0.79%, 0.71%
   * - IR drop over the nine bump-grid offsets, VDD and VSS
     - 1.01 to 1.79%, 0.92 to 1.61%
     - 1.01 to 1.79%, 0.92 to 1.61%
   * - clk_axi against clk_core, SS and FF; port registers (SS)
     - +2.0, +2.6 ps; 18.6 ps
     - +2.1, +2.6 ps; 18.6 ps
   * - slice registers outside their slice
     - 0 of 6,152
     - 0 of 6,152
   * - latency, window to output
     - 6 cycles
     - 6 cycles
   * - views against flat timing
     - within 1.3 ps
     - within 1.3 ps
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1% (12 runs)
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 100% (survivors 9 and 25, the same two as before)
   * - equivalence with the RTL
     - proved in two steps
     - proved in two steps (6 s and 11 s), and sign-off's equiv and rtl

The worst paths through the new logic, from the ECO stage's extracted timing (``eco_timing_after.rpt``),
at SS for setup and FF for hold::

    setup +41.0 ps  u_frame_buffer.dropped_q[0] -> ... -> eco_spectrum_43..47 -> u_regs.rdata_q[0]/D (clk_core to clk_axi)
    hold  +12.7 ps  the worst end of any path through a patch cell
    hold  +24.5 ps  u_scrambler.invert_q -> u_scrambler.y_q[13]/SI (the new scan link)

Not run or not covered
----------------------

- Gate-level simulation of the new runs ran only inside sign-off's gatesim (on the new netlist and on
  the ECO's netlist), not on any other netlist.
- The patch is derived by simulation; only the equivalence proof (before layout, and sign-off's
  ``equiv`` and the own equivalence check after it) shows that it is right.
- The two surviving mutants of release 1.1 survive in the patched bench too; the new logic had three
  drawn mutants, all caught.
