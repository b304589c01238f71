022: release 1.4 rebuilt from its commit
========================================

Release 2.0 moves the mainline to release 1.4's function and drops the stages of releases 1.2 to
1.4, so release 1.4 must stay buildable from its own commit. ``make release-rebuild RELEASE=1.4``
unpacks the commit into ``build/releases/1.4/``, runs that commit's ``make signoff`` there at 8
threads, and compares the four final DEFs with the SHA-256 sums of release 1.4's sign-off run
(``signoff/release-1.4.sha256``). It was run twice, before the mainline moved.

The work tree has no locked copy beside it, so sign-off's lock check found nothing to compare and read
N/A. The rebuilt release is held to the limits, bench and cases that
its own commit carries, which equalled the lock when release 1.4 was signed off.

First attempt, commit ``03043e1``
---------------------------------

The four final DEFs came out byte for byte those of run 019, and three configurations passed.
``balsas_mod_toggle`` failed its record check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for balsas_mod_toggle: run once with --record, and commit it
    SIGNOFF FAIL balsas_mod_toggle (not signed off): 28 passed; failed: record

Run 019 ran ``make signoff SIGNOFF_FLAGS=--record`` on ``03043e1`` and committed the recorded figures
in ``5d02793``, which changes only documents, ``runs/signoff.csv`` and a DRC-marker make rule. So
``03043e1`` carries no recorded figures for the toggle, and a plain ``make signoff`` there cannot pass
its record check. Runs 020 and 021 had rebuilt ``5d02793`` and ``deff086`` for that reason. The
target now takes ``5d02793``, whose record check compares the rebuilt figures with run 019's.

Every figure of the first attempt equals run 019's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power (mW)
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Cells added, nets rerouted
   * - ``balsas_mod`` (release 1.1)
     - PASS, 28 passed
     - 89.654
     - +37.869
     - +6.984
     -
   * - ``balsas_mod_spectrum`` (1.2)
     - PASS, 29 passed
     - 89.667
     - +37.869
     - +6.956
     - 52, 157
   * - ``balsas_mod_spares`` (1.3)
     - PASS, 29 passed
     - 89.674
     - +37.869
     - +6.956
     - 1,200, 320
   * - ``balsas_mod_toggle`` (1.4)
     - FAIL, record only
     - 89.680
     - +37.869
     - +6.796
     - 0, 43

The own checks passed on all four, and the spare report failed its sizing test with 48 of 50 patch
cells on releases 1.3 and 1.4, the miss that their pending list names. ``make signoff`` exited 2, as in
run 019. The whole run took 71 min 16 s.

Second attempt, commit ``5d02793``
----------------------------------

``make release-rebuild RELEASE=1.4`` passed in 75 min 18 s::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_toggle: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 22.57 um, unmatched AO332 1 OA332 1
    make signoff: exit 2
    build/flow/final.def: OK
    build/eco/flow/final.def: OK
    build/spares/flow/final.def: OK
    build/toggle/flow/final.def: OK

The record check passed 19 of 19 items on each configuration, so every recorded figure lies within 2%
of run 019's, and the figures are those of the first attempt above, to the last digit. The final DEFs
are byte for byte those of runs 019 to 021.

The GDS of each release was judged by sign-off's own GDS, DRC and LVS checks in the same runs, which
all passed. The bump offsets, pictures and bad inputs of release 1.4 were not run again.
