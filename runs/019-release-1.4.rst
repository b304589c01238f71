019: release 1.4, the superframe toggle in metal alone
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ``03043e1`` with an empty
``build/``, on 8 threads, in 68 min 51 s. It rebuilt releases 1.1, 1.2 and 1.3 byte for byte (final
DEFs ``a92f2dae86bc...``, ``5bd8c35a4a73...`` and ``166e407f8db1...``, as in run 018), signed them off
again, and then built release 1.4 on release 1.3's routed database (``4a7e037b5e26...``, the same DEF
as in two runs of the stage in the working build)::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 21.71 um, unmatched AO332 1 OA332 1
    PASS  frozen       10 of 10 items passed, 213 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS balsas_mod_toggle: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 22.57 um, unmatched AO332 1 OA332 1

Every goal of ``balsas_mod_toggle`` is met: ``power_mw=89.680 setup_slack_ns=0.037869
hold_slack_ns=0.006796 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0
nets_rerouted=43``, against the plan's budget of 43. The frozen check kept ports, pins, pin order,
outline, placement and base layers of release 1.3, fill included, and every wire and via of M8, M9, V7
and V8, with no ``except``. Every own check passed on all four databases but release 1.3's sizing
test, a listed miss, so ``make signoff`` exits 2 as in run 018. The figures are in
``runs/signoff.csv``.

``signoff run CONFIG --release`` then ran on all four layouts in the same checkout, with that file,
two at a time, and passed with the record check among its items::

    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spectrum: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsas_mod_toggle: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``03043e1``) passed in 26 min 17 s, against
the budget of 30 minutes. It ran release 1.4's stage, its cases check (``toggle-cases: PASS``), and its
lock, design, bench, routing, slack, constraint and exception checks (7 passed) and equivalence.
``make toggle-own-checks-bad`` and ``make -j3 toggle-bumps-offsets`` ran in the working build, on the
same release 1.4 DEF, and passed.

The patch and its mapping
-------------------------

The patch derived against release 1.2's routed netlist has 5 cells: the toggle flop, an AO33 and an
inverter for its next state, and an OA222 and an AO31 that bring it into the read cone of
``rdata_q[4]``. ``ID`` bit 8 is a rewire of an existing AND5 (``_13582_/E``). The mapping file
``eco/toggle/spares.txt`` rebuilds them from 14 spares of 7 groups, and the connect step's mapped
netlist was proved equal to the release 1.4 netlist before routing (the plan, section "Release 1.4:
superframe toggle in metal alone", gives the table). Two mappings were tried and dropped before this
one:

- The toggle through the OA211 and the AND2 gave the path from the toggle to ``rdata_q[4]`` 8.0 ps of
  setup slack on the stage's extractor. With the toggle's OR2 last, into the AO21, it has 79.7 ps.
- With the OA211 in g14, its output ran on M6 beside the clock trunk ``clknet_2_3__f_clk_core`` and
  added 0.56 fF to it. Leaf 61 came 0.69 ps later, and ``u_engine.u_nco.row0_q[1]/SI`` lost 0.65 ps
  of hold, more than the 0.5 ps allowed, so the stage stopped. In g09 the router left 4 violations at
  the pins of the AND2 and AO21 beside it. The OA211 stands in g15.

Paths through the new logic
---------------------------

On the stage's extractor, with the placement estimate before routing beside the routed figure:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate, slack
     - Routed, slack
   * - toggle to ``rdata_q[4]``, clk_core to clk_axi, SS (QN, three BUFx4, OR2, AO21, existing cone)
     - +85.2 ps
     - +79.7 ps
   * - core reset to the toggle, SS (three BUFx2, NOR2)
     - +227.9 ps
     - +195.9 ps
   * - ``sample_sf_start`` port register to the toggle, hold at FF
     - 
     - +53.5 ps
   * - chain 14, ``pp_sum_q_q[13]`` to the toggle's SI, hold at FF
     - 
     - +24.4 ps
   * - chain 14, the toggle to ``pp_carry_q_q[13]/SI``, hold at FF
     - 
     - +20.4 ps (+13.1 ps before, from ``pp_sum_q_q[13]``)

Routed, the toggle's QN has a slew of 136 ps at SS on 10.2 fF (102 ps estimated), and every other
spare output at most 75 ps (``spare_g21_buf_0``), against Liberty's 320 ps. Two existing drivers took
one more pin: the port register's QN went from 43 to 69 ps, and the core reset's inverter ``_14857_``
from 155 to 215 ps. Sign-off's electrical check and its output timing passed, whose worst output setup slack
is at ``s_axis_tready``, not ``sample_sf_start``.

Hold
----

Three hold ends read under 10 ps on the stage's extractor after the change. On the chosen leaf
(``clknet_leaf_81_clk_core``, the port register's own) they compare with the start as follows:

.. list-table::
   :header-rows: 1

   * - End (FF)
     - Start
     - Release 1.4
   * - ``u_regs.g_word[4].g_kept.readback_word_q[16]/SI``
     - +10.08 ps
     - +9.95 ps
   * - ``u_engine.u_lane1.coef_pin_q[48]/SI``
     - +10.13 ps
     - +9.98 ps
   * - ``u_assembler.u_queue.g_entry[5].entry_q[14]/SI``
     - +9.99 ps
     - +9.99 ps

Leaves 80 and 79 lose 0.21 ps at the first end (``make toggle-hold-bad``, which allows no loss and so
fails on all three). Sign-off's worst hold at FF is +6.796 ps, at
``u_engine.u_nco.select_window1_q[5]/SI``, where release 1.3 had +6.956 ps. That end reads above
10 ps on the stage's extractor, so the stage does not watch it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.3 (run 018)
     - Release 1.4 (run 019)
   * - setup, func SS
     - +37.869 ps
     - +37.869 ps
   * - hold, FF
     - +6.956 ps
     - +6.796 ps
   * - power, workload at TT
     - 89.674 mW
     - 89.680 mW
   * - spares used
     - none of 880
     - 14 in 7 groups (1 SDFHx1, 1 XNOR2x2, 1 NOR2x1, 3 BUFx4, 3 BUFx2, 2 OR2x2, 1 OA211x2, 1 AND2x2,
       1 AO21x2)
   * - nets rerouted
     - 320 tie nets
     - 43 (14 new, 14 functional, 15 tie nets)
   * - hold buffers, all and on SRAM inputs
     - 977, 0
     - 977, 0
   * - IR drop over the nine bump offsets
     - VDD 1.01% to 1.79%, VSS 0.92% to 1.61%
     - the same (``make -j3 toggle-bumps-offsets``, working build of the same DEF)
   * - unjudged DRC markers (69 windows)
     - 62,312
     - 62,329
   * - CI
     - 21 min 48 s
     - 26 min 17 s

DRC markers
-----------

``scripts/drc_markers.py`` matched the markers of run 019's ``spares_full`` and ``toggle_full`` drc
folders one to one. Release 1.4 added 19 and removed 2, all in two rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.3
     - Release 1.4
     - Added
     - Removed
     - Added, on the changed nets' wires
     - Added, elsewhere
   * - V5.M6.AUX.2
     - 5,961
     - 5,974
     - 13
     - 0
     - 13
     - 0
   * - M4.S.5
     - 1,272
     - 1,276
     - 6
     - 2
     - 4
     - 2

None lies on a used spare. The two elsewhere are the far edges of M4.S.5 pairs whose other edge is a
changed wire, as for release 1.3's one M4.S.5 pair.

The 552 markers that release 1.3 added to release 1.2's (run 018) were placed by
``make drc-markers-spares`` and are given in ``doc/releases.rst``, section "DRC markers added by the
spare cells": 550 lie inside spare cells and come from the stock cells' own layouts (503 on 104
TIELOx1, 47 on 24 SDFHx1; LIG.LISD.S.7 400, M1.S.2 24, LIG.S.4-5 23, and V0.S.1), and the other two
are one M4.S.5 pair at a tie net's via.

Bench
-----

Sign-off's bench on the release 1.4 RTL passed all 12 runs (15.3 s), and its gate simulation of the
routed netlist passed. Coverage is 99.6% of lines and 99.1% of branches, and 28 of 30 mutants were
caught. The two survivors are the same as in release 1.2, and no mutant of the draw fell in the
toggle's logic. Release 1.2's RTL fails the nine rewritten runs of the new bench
(``make toggle-bench-bad``).

Not checked
-----------

- The bench aims its reads at a marked pair by the read delay of the last plain read. A port whose
  read delay varied could land a read off target and still pass; only the aimed reads in ``marker``
  and ``spectrum_sustained`` would see a toggle a few cycles late.
- No mutant landed in the toggle's logic, so the mutant figure does not measure its tests.
- Release 1.3's tie levels are still not checked against each spare's function.
- The toggle's reset comes from the core reset's buffer through three spare BUFx2 instead of a reset
  copy of the port's region (the plan gives why).
- The IR drop offsets were run on the working build, whose release 1.4 DEF is the same as run 019's.
