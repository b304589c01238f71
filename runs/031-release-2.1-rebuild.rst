031: release 2.1 rebuilt before the mainline's layout moves
===========================================================

Release 2.2 is a new layout of release 2.1's netlist, so release 2.1 was rebuilt from its commit
first. Its final DEF from run 030 was still in the working build, and both copies read::

    1329eff58a5329bfb36c2c0b8eca803f58ad281708d309812a88085859ef5838  build/flow/final.def

which is now ``signoff/release-2.1.sha256``. ``make release-rebuild RELEASE=2.1`` (commit ``a797ca2``)
unpacked ``755fb24``, which is ``c532825`` with run 030's recorded figures and no file that the layout
reads, and ran its ``make signoff`` at 6 threads from 11:44 to 12:23, beside other runs on the
machine::

    SIGNOFF PASS balsas_mod_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=98.988 period_ns=0.66665 setup_slack_ns=0.043806 hold_slack_ns=0.00842
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=91.828 period_ns=0.7407 setup_slack_ns=0.11786 hold_slack_ns=0.00842
    own-checks: pass
    make signoff: exit 0
    build/flow/final.def: OK

The record check passed on both configurations, so the figures equal run 030's. The work tree has no
locked copy beside it, and the lock check read N/A, as in run 027. The rebuilt DEF is the one that the
pin comparisons of release 2.2 read (``build/releases/2.1/build/flow/final.def``).
