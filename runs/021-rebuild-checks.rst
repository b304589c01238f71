021: rebuild, CI, bad inputs, bump offsets and pictures on a replaced machine
=============================================================================

The machine was replaced again, and ``build/`` started empty. On this machine (15 cores, 47 GB),
commit ``deff086`` (release 1.4's layout, as ``03043e1``) ran the steps that run 020 did not run,
besides CI and the clean rebuild.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of ``deff086``, passed in 19 min 13 s (1,153 s),
with the sign-off runs beside the make steps as in ``a2f073b``. Own checks passed, every own check
failed on its bad input, ``toggle-cases: PASS``, release 1.4's seven sign-off checks passed and its
equivalence was proved.

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``deff086``, on 8 threads, took 78 min
4 s (run 020: 68 min 49 s on the machine before). Each final DEF is byte for byte that of runs 019
and 020::

    a92f2dae86bc...  build/flow/final.def          release 1.1
    5bd8c35a4a73...  build/eco/flow/final.def      release 1.2
    166e407f8db1...  build/spares/flow/final.def   release 1.3
    4a7e037b5e26...  build/toggle/flow/final.def   release 1.4

::

    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spectrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    SIGNOFF PASS balsas_mod_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 21.71 um, unmatched AO332 1 OA332 1
    PASS  frozen       10 of 10 items passed, 263 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS balsas_mod_toggle: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: pass
    FAIL sizing: 48 of 50 patch cells matched within 40 um, worst 22.57 um, unmatched AO332 1 OA332 1

``make signoff`` exited 2 for the listed sizing miss, as in runs 018 to 020, and the record step left
``runs/signoff.csv`` unchanged, so every recorded figure is the same.

Bad inputs of the own checks
----------------------------

In the same clone, one after another::

    make own-checks-bad           exit 0, 97 s    own-checks-bad: every check failed on its bad input
    make eco-own-checks-bad       exit 0, 141 s   own-checks-bad: every check failed on its bad input
    make spares-own-checks-bad    exit 0, 105 s   own-checks-bad: every check failed on its bad input
    make toggle-own-checks-bad    exit 0, 315 s   own-checks-bad: every check failed on its bad input
                                                  own-checks-used-bad: every check failed on its bad input
                                                  toggle-bench-bad: every run that reads the toggle or ID
                                                  failed on release 1.2's RTL

In ``toggle-hold-bad`` each of leaves 81, 80 and 79 lost hold and the stage failed, the edited
``steps.pairs.hex`` failed ``toggle-cases``, and release 1.2's RTL failed each of the nine bench runs that
release 1.4 rewrote, on a read of ``ID`` or ``STATUS``, and passed the other three (``steps``,
``underrun``, ``coef_resets``).

Bump offsets
------------

``make -j3 toggle-bumps-offsets`` passed at all nine offsets in 32 min 38 s: VDD 1.01% to 1.79%, VSS
0.92% to 1.61% (limit 3% per rail), the figures of run 019.

Pictures
--------

``make picture eco-picture spares-picture toggle-picture`` redrew the five committed pictures from
this rebuild. ImageMagick's ``compare -metric AE`` counts 0 differing pixels in each against the
committed file; the files differ in bytes only in the date fields that ImageMagick writes.

Not run here: the release runs (``--release``), which passed on the same DEFs in run 020.
