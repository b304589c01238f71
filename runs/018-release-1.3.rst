018: release 1.3, spare cells in the base
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ``98a97d7`` with an empty
``build/``. It rebuilt release 1.1 (final DEF ``a92f2dae86bc...``, as in runs 016 and 017) and release
1.2 (``5bd8c35a4a73...``, as in run 017), signed both off again, and then built and signed off the
spare cells on release 1.2's routed database (``166e407f8db1...``, the same as in the working build
and in a second run of the stage), in 50 min 24 s on 8 threads::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    PASS  frozen       22 of 22 items passed, 167 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS balsas_mod_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 21.71 um, unmatched AO332 1 OA332 1
    spare_report: FAIL: sizing

So every sign-off goal is met, and every own check passes on all three databases but the sizing test
of the spare report, which misses two patch cells by design (the plan, section "Release 1.3: spare cells in
the base", Mix), and ``make signoff`` exits 2 for it. The goals of ``balsas_mod_spares`` read
``power_mw=89.674 setup_slack_ns=0.037869 hold_slack_ns=0.006956 cells_moved=0 cells_removed=0
cells_resized=0 cells_added=1200``. Its figures are in ``runs/signoff.csv``.

``signoff run CONFIG --release`` then ran on all three layouts in the same checkout, with that file,
and passed with the record check among its items::

    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spectrum: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsas_mod_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sizing miss stands in ``signoff/pending`` under a key of the project's own
(``spare_report:sizing``), which sign-off does not judge.

Trial of a tied clock
---------------------

Before the stage was written, ``make spares-trial`` placed one group (two ``SDFHx1`` with D, SE, SI
and CLK tied low, an inverter, a NAND2 and a tie cell) beside the register port on a copy of release
1.2's database, routed its tie net by a plain incremental route, and ran sign-off's constraint, clock,
structure, equivalence and frozen checks on it::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
            pass registers: 9939 of 9939 registers' next states proved equal to the synthesised netlist
    PASS  constrained  19 of 19 items passed
            pass clock/func: 0 register clock pins have no clock
            pass registers: 0 registers are clocked in no mode
    PASS  clocks       16 of 16 items passed
            pass tree/func: 9939 clock pins
    FAIL  frozen       17 of 22 items passed
            fail layer/M2: 1 changes: _00554_ (wire new at 96.381 30.321)
            fail layer/V2: 1 changes: _00554_ (VIA23 gone from 95.409 30.321)

Sign-off takes a flop whose clock pin is tied low as no register clock pin, and neither counts it on
the tree nor as a register (9,939 clock pins, as on release 1.2). So spare flops keep their clocks
tied low, need no clock-tree exception and add no clock power. Only the project's own scan, floorplan
and clock checks needed to set them apart (review V1). The frozen failure showed the second finding:
the router moved a functional net, ``_00554_``, to make way for the one tie net.

How it got there
----------------

- The first full stage routed the 320 tie nets by an incremental route in the stage's own session,
  as release 1.2 did. It moved the wires of 57 functional nets, and moving groups a step and
  routing again did not converge in six rounds. The tie nets are now routed in a session of their
  own, read from the DEF, where every other net is a special net with its wires as special wires,
  which the router keeps. Reading the result back by an incremental DEF read took the spares'
  places but not the tie nets' wiring, so the stage encodes that wiring from the file itself.
- With the wiring held, the spare flops shorted with M2 wires over them: ``SDFHx1`` holds M2 inside
  it, on three tracks. The flops are now placed first, where their M2 is clear of release 1.2's M2
  along its track, off the ends of wires on the next tracks, and where their outline is clear of M1
  wiring. In dense places that search goes up to 17 um from the site (group ``g05``).
- Pins that the held wiring shut in (5 at first) and spares beside the router's last violations are
  moved a step and placed again: 13 spares moved, and the route ended in 9 rounds with none left.
- The mix was first drawn with every function of the release 1.2 patch. At 40 sites, 34 cells a group
  are 1,360 cells added, over the cap of 1,200, so AO332 and OA332 were left out (the plan).
- The stage first counted 62 inputs a group, leaving out the flops' clock pins; it counts 64 now.
  Eight tie cells served either way.

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``98a97d7``) passed in 21 min 48 s, against the
plan's budget of 30 minutes and 25 min 42 s at release 1.2. It no longer runs release 1.2's frozen
comparison (190 s here) and runs release 1.3's stage (about 1 min 40 s) and checks instead.

``make -j3 spares-bumps-offsets`` passed at all nine offsets in the working build on the same DEF,
and ``make spares-own-checks-bad`` saw every own check fail on its bad input: the new cases with a
functional flop out of its chain or clock, the spare report with the spare flops dropped (45 of 50
matched), and the stage with group ``g26`` forced to its site::

    eco_spares_route: the forced group g26 stays, and spare_g26_or5_0: a pin without access point

Budget and result
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget (the plan)
     - Result
   * - groups, spares, tie cells
     - 40, 880, 320
     - 40, 880, 320 (spare report)
   * - cells added
     - 1,200, the cap
     - 1,200 (sign-off ``cells_added``)
   * - cells moved, removed, resized
     - 0
     - 0, 0, 0
   * - nets with new wiring
     - the 320 tie nets
     - 320 (sign-off ``nets_rerouted``), and no functional wire or via of M1 to M7 changed
   * - reach of a group's centre from every placed cell
     - 25 um, 12.5 um in the zone
     - 23.81 um, 11.62 um
   * - sizing test
     - 48 of 50
     - 48 of 50, worst 21.71 um

Before and after
----------------

Both columns are from this run. Cell figures of the design are without spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func SS
     - +37.9 ps
     - +37.9 ps (0.037869)
   * - hold, FF
     - +6.956 ps
     - +6.956 ps
   * - power in the workload at TT
     - 89.667 mW
     - 89.674 mW
   * - placed cells (functional), SLVT share
     - 49,732, 10.0%
     - 49,732, 10.0%
   * - spare and tie cells, SLVT share with them
     - none
     - 880 and 320, 9.8%
   * - hold buffers in the design, on SRAM inputs
     - 977, 0
     - 977, 0
   * - IR drop at the M9 pins, VDD and VSS
     - 0.79%, 0.71%
     - 0.79%, 0.71%
   * - IR drop over the nine bump-grid offsets, VDD and VSS
     - 1.01 to 1.79%, 0.92 to 1.61%
     - 1.01 to 1.79%, 0.92 to 1.61%
   * - DRC markers in rules that sign-off does not judge (69 of 341 windows)
     - 61,760
     - 62,312
   * - scan chains, latency, slices
     - 16 of 620 to 621, 6 cycles, 0 outside
     - the same, with 80 spare flops tied and in no chain
   * - views against flat timing
     - within 1.3 ps
     - within 1.3 ps
   * - CI
     - 25 min 42 s
     - 21 min 48 s

Spare report
------------

From ``make spare-report`` on the final DEF::

    PASS counts: 880 spares (L 880), 320 tie cells, 40 groups, 1200 cells added
    PASS mix: 40 groups, 40 with the common mix of 30 cells
    PASS groups: 40 groups, largest extent 25.95 um (g05)
    PASS ties: 2560 spare inputs on 320 tie nets, largest fanout 8 (spare_g00_tie_0, limit 8)
    PASS coverage: worst 23.81 um to a group's centre (limit 25) over 49732 cells; 31.29 um to the nearest group's farthest cell
    PASS zones: worst 11.62 um to a group's centre (limit 12.5) over 1803 cells; 16.82 um to the nearest group's farthest cell
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 21.71 um, unmatched AO332 1 OA332 1

Paths nearest the groups
------------------------

The worst paths through the 1,569 cells within 3 um of a group's first cell, from the stage's
extracted timing (``spares_nearest_paths.rpt``)::

    setup SS +33.8 ps  u_engine.u_lane1.g_tap[5].u_mult.pp_sum_q_q[3] -> prod_q_q[20]
    hold  SS +17.8 ps  u_engine.u_queue1.take_q[6] -> u_engine.u_nco.select1_stage2_q[1]/SI
    hold  FF +10.4 ps  s_axil_wdata[2] -> u_regs.w_data_q[2]

On the stage's extractor the whole design read setup +32.9 ps (SS) and hold +10.0 ps (FF), 0.3 and
0.1 ps under the start, from the tie wires' coupling. Sign-off read no change at all.

.. image:: ../doc/images/balsas_mod_spares.png

Not run or not covered
----------------------

- The sizing test misses AO332 and OA332, one patch cell each, which the mix leaves out under the
  cap. It stays in the own checks as a listed miss.
- The reach target is taken to a group's centre. To a group's farthest cell the worst reach is
  31.3 um, because in crowded rows the spare flops stand up to 16.9 um from their group's site
  (``g05``; ``g36``, ``g26`` and ``g22`` 7.7 to 10.7 um, the others at most 5.1 um).
- That a spare's tie level suits its function is not checked; every input is tied low.
- No metal-only change has been made with the spares yet, so their use is untried. Release 1.4 will
  be the first.
- The 552 new DRC markers lie in the rules that sign-off does not judge, on the 69 windows that it
  ran; the other windows were not run.
