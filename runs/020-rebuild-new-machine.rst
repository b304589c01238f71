020: all four releases rebuilt on a replaced machine
===================================================

The machine that ran run 019 was replaced, and ``build/`` started empty. ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone of commit ``5d02793`` (release 1.4's layout, as
``03043e1``), on 8 threads of 15 cores, in 68 min 49 s. It rebuilt every release from the committed
files, and each final DEF is byte for byte that of run 019::

    a92f2dae86bc...  build/flow/final.def          release 1.1
    5bd8c35a4a73...  build/eco/flow/final.def      release 1.2
    166e407f8db1...  build/spares/flow/final.def   release 1.3
    4a7e037b5e26...  build/toggle/flow/final.def   release 1.4

The verdicts and goals are those of run 019::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 21.71 um, unmatched AO332 1 OA332 1
    PASS  frozen       10 of 10 items passed, 201 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS balsas_mod_toggle: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 22.57 um, unmatched AO332 1 OA332 1

``make signoff`` exits 2 for the listed sizing miss of release 1.3, as in runs 018 and 019. Every
figure of sign-off's reports is the same as in run 019 (release 1.4: power 89.680 mW, setup +37.869 ps
at func SS, hold +6.796 ps at FF, 0 cells added, removed, moved or resized, 43 nets rerouted), so the
record step left ``runs/signoff.csv`` unchanged.

``signoff run CONFIG --release`` then ran on all four layouts in the same clone, two at a time, each
with its own ``--out``::

    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spectrum: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS balsas_mod_toggle: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 19 of 19 items on each.

CI
--

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``5d02793``) passed but took 30 min 10 s on
this machine, over the budget of 30 minutes; run 019 had measured 26 min 17 s for the same steps. The
time went to steps in series, by the times of the files they wrote: the function checks (2 min 10 s),
the flow and own checks (3 min 50 s), the early sign-off (1 min 54 s), the layout checks (7 min 2 s),
the stages of releases 1.2 to 1.4 (6 min 27 s), release 1.4's checks (8 min 8 s) and its equivalence
(40 s). Each sign-off run only reads what earlier steps built, so commit ``a2f073b`` starts each one
in the background beside the make steps that follow it, and shows its log when both have ended. In a
fresh clone of ``a2f073b`` CI then passed in 21 min 12 s, with the same checks and verdicts (own
checks pass, every own check fails on its bad input, ``toggle-cases: PASS``, release 1.4's seven
checks passed, equivalence proved).

``make ci SIGNOFF_CONFIG=signoff/missing.toml`` in that clone ran the flow and own checks in the
foreground, then failed the step with the background run's ``SIGNOFF ERROR`` and exit 2, so a failed
background run fails CI.

Not run here: the bump offsets (``make -j3 toggle-bumps-offsets``), the pictures and the bad inputs
of the own checks, whose results in run 019 came from the same DEFs.
