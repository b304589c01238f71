Release notes
=============

Every release of ``balsas_mod`` is the routed database that ``make signoff`` rebuilds in a checkout of
the release's commit. Releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3 are built from the RTL. Release 1.2 is a functional ECO
on the routed database of release 1.1, release 1.3 adds spare cells to that of release 1.2, and release
1.4 rewires 14 of those spares in metal alone. So a checkout of ``141064c`` rebuilds and signs off
releases 1.1 and 1.2, a checkout of ``98a97d7`` the first three, and a checkout of ``03043e1`` all four.
``make release-rebuild RELEASE=1.4`` in the mainline does the last in a work tree of its own, from
``5d02793``, which adds only run 019's documents and recorded figures to ``03043e1``, and fails unless
the four final DEFs equal these of run 019 (``signoff/release-1.4.sha256``)::

    a92f2dae86bc1ccebeebc420dfed74dfe0469c6a6e0bade328505baf7e56db77  build/flow/final.def
    5bd8c35a4a737053084f6fc6beec5bf4caef799bab4dedeca9e5dc7df6daadfd  build/eco/flow/final.def
    166e407f8db18dd9d8ed0f9af3b18e673f6b365f379ade5a610d9968677f0098  build/spares/flow/final.def
    4a7e037b5e2638a68154eac23d980ce6bfc7ed8fd02062e2df19ba48dc525d22  build/toggle/flow/final.def

``make release-rebuild RELEASE=2.0`` rebuilds release 2.0 likewise at 6 threads, its sign-off run's
count, from ``8322748``, which adds run 026's documents and recorded figures to ``64f69d7``, and fails
unless its final DEF equals ``signoff/release-2.0.sha256``::

    17977b910958504b3f90fd2eab0ce0567083c4d3c269c7dde3426029b4c3f595  build/flow/final.def

Run 026's own DEF was not kept; this sum is from a flow build of ``64f69d7`` at 6 threads, which the
rebuild of run 027 met with SIGNOFF PASS at both grades.

Run 019 gave the first 12 digits of each. These full sums come from the rebuild of run 021, whose DEFs
were byte for byte run 019's, and run 022 met them again. Commits after a release's commit that change
only documents, pictures and ``runs/signoff.csv`` (the recorded figures) carry the same layout. The
pictures of releases 1.2 to 1.4 in ``doc/images/`` were drawn by make rules of those releases'
commits.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Sign-off
     - Power
     - Setup, func SS
     - Hold, FF
     - Hold buffers (SRAM inputs)
     - Placed cells, SLVT
   * - 1.0
     - ``4a29c76``
     - `014 <../runs/014-signoff-grid.rst>`__, `015 <../runs/015-release-1.0-power.rst>`__
     - PASS, 28 passed; release run 29
     - 115.2 mW
     - +34.0 ps
     - +8.4 ps
     - 2,574 (1,282)
     - 51,601, 7.2%
   * - 1.1
     - ``ea04192``
     - `016 <../runs/016-release-1.1.rst>`__
     - PASS, 28 passed; release run 29
     - 89.7 mW
     - +37.9 ps
     - +7.0 ps
     - 975 (0)
     - 49,683, 10.0%
   * - 1.2
     - ``141064c``
     - `017 <../runs/017-release-1.2.rst>`__
     - PASS, 29 passed (ECO); release run 30
     - 89.7 mW
     - +37.9 ps
     - +7.0 ps
     - 977 (0)
     - 49,732, 10.0%
   * - 1.3
     - ``98a97d7``
     - `018 <../runs/018-release-1.3.rst>`__
     - PASS, 29 passed (spares); release run 30
     - 89.7 mW
     - +37.9 ps
     - +7.0 ps
     - 977 (0)
     - 49,732, 10.0% (and 1,200 spare and tie cells)
   * - 1.4
     - ``03043e1``
     - `019 <../runs/019-release-1.4.rst>`__
     - PASS, 29 passed (toggle); release run 30
     - 89.7 mW
     - +37.9 ps
     - +6.8 ps
     - 977 (0)
     - 49,746 with the 14 used spares, 10.0% (and 1,186 free spare and tie cells)
   * - 2.0 at 1,500 MHz
     - ``64f69d7``
     - `026 <../runs/026-release-2.0.rst>`__
     - PASS, 28 passed; release run 29
     - 98.2 mW
     - +33.0 ps
     - +8.3 ps
     - 1,089 (28)
     - 50,502, 12.5% (and 1,360 spare and tie cells)
   * - 2.0 at 1,350 MHz
     - ``64f69d7``
     - `026 <../runs/026-release-2.0.rst>`__
     - PASS, 28 passed; release run 29
     - 91.1 mW
     - +107.1 ps
     - +8.3 ps
     - 1,089 (28)
     - the same layout
   * - 2.1 at 1,500 MHz
     - ``c532825``
     - `030 <../runs/030-release-2.1.rst>`__
     - PASS, 28 passed; release run 29
     - 99.0 mW
     - +43.8 ps
     - +8.4 ps
     - 786 (13)
     - 50,367, 17.8% (and 1,360 spare and tie cells)
   * - 2.1 at 1,350 MHz
     - ``c532825``
     - `030 <../runs/030-release-2.1.rst>`__
     - PASS, 28 passed; release run 29
     - 91.8 mW
     - +117.9 ps
     - +8.4 ps
     - 786 (13)
     - the same layout
   * - 2.2 at 1,500 MHz
     - ``22cebcb``
     - `034 <../runs/034-release-2.2.rst>`__
     - PASS, 28 passed; release run 29
     - 96.0 mW
     - +32.5 ps
     - +8.3 ps
     - 680 (0)
     - 49,633, 3.2% (and 1,360 spare and tie cells)
   * - 2.2 at 1,350 MHz
     - ``22cebcb``
     - `034 <../runs/034-release-2.2.rst>`__
     - PASS, 28 passed; release run 29
     - 89.1 mW
     - +106.6 ps
     - +8.3 ps
     - 680 (0)
     - the same layout
   * - 2.3 at 1,500 MHz
     - ``8a9676b``
     - `035 <../runs/035-release-2.3.rst>`__
     - PASS, 28 passed; release run 29
     - 95.2 mW
     - +32.1 ps
     - +8.1 ps
     - 1,003 (109)
     - 50,459, 2.9% (and 1,360 spare and tie cells)
   * - 2.3 at 1,350 MHz
     - ``8a9676b``
     - `035 <../runs/035-release-2.3.rst>`__
     - PASS, 28 passed; release run 29
     - 88.4 mW
     - +106.2 ps
     - +8.1 ps
     - 1,003 (109)
     - the same layout

Release 2.2: power recovery at both grades
------------------------------------------

Commit ``22cebcb``, run `034 <../runs/034-release-2.2.rst>`__ (with runs `031 <../runs/031-release-2.1-rebuild.rst>`__ to
`033 <../runs/033-power-recovery-trials.rst>`__ before it).

Release 2.2 is release 2.1's netlist laid out anew from detailed placement on, for power. The
function, RTL, outline, pins, SRAM places, power grid, spare groups, latency, slices, scan and clock
targets are release 2.1's, and the layout up to the spare groups is release 2.1's byte for byte. The
ports, pins, pin order and outline equal the rebuilt DEFs of releases 1.4, 2.0 and 2.1 under sign-off's
frozen comparison (``make pins-against-release``). The plan, section "Release 2.2: power recovery at
both grades", gives the cause and the method.

Release 2.1's routing stage sized every cell for slack, paths that met included, and left 17.8% of the
cells SLVT (run 032). In release 2.2 every setup repair tries LVT before SLVT, the routing and ECO
stages change the failing paths' cells only, and the ECO stage takes 11,058 cells to a slower flavour
on extracted wires where every path through them keeps +30 ps at SS. The kit's faster flavours draw
more internal energy per transition at TT, so this recovers switching-time power and not only
leakage. Registers change by flavour alone, with their clock wires in place, and the cones where later
metal-only changes land are left alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - power at 1,500 / 1,350 MHz (goals 97.0 / 90.05 mW)
     - 98.99 / 91.83 mW
     - 95.98 / 89.10 mW
   * - SLVT without spares (target 12%)
     - 17.8%
     - 3.2%
   * - setup / hold at 1,500 MHz, at 1,350 MHz
     - +43.8 / +8.4 ps, +117.9 / +8.4 ps
     - +32.5 / +8.3 ps, +106.6 / +8.3 ps
   * - hold buffers (SRAM inputs)
     - 786 (13)
     - 680 (0)
   * - clk_core skew, SS / FF (at most 25 / 20 ps)
     - 18.4 / 14.6 ps
     - 18.3 / 17.4 ps

Run 034 gives the whole comparison. Release 2.1 is rebuilt by ``make release-rebuild RELEASE=2.1``
from ``755fb24`` at 6 threads, and fails unless its final DEF equals ``signoff/release-2.1.sha256``
(run 031 met it)::

    1329eff58a5329bfb36c2c0b8eca803f58ad281708d309812a88085859ef5838  build/flow/final.def

Release 2.2's final DEF, from run 034 and equal to that of run 033's build D, is in
``signoff/release-2.2.sha256``, and ``make release-rebuild RELEASE=2.2`` rebuilds it from ``0a455fb``
(``22cebcb`` with run 034's recorded figures) at 6 threads, and its first run met the sum with
SIGNOFF PASS at both grades (run 034)::

    60429b796e79e0539bd603735569feba4a79493dc0137245f93a42db07ded86c  build/flow/final.def

Release 2.1: the port registers' clock arrival, balanced in the tree
--------------------------------------------------------------------

Commit ``c532825``, run `030 <../runs/030-release-2.1.rst>`__ (and run `029 <../runs/029-first-signoff-2.1.rst>`__, its first sign-off).

Release 2.1 is release 2.0's netlist with its clock tree, and every stage after it, laid out anew, so
that the port registers' clock arrival is a property of the tree and not of a late correction. The
function, RTL, outline, pins, SRAM places, power grid, spare groups, latency, slices and scan are
release 2.0's, and the layout up to detailed placement is release 2.0's byte for byte. The ports,
pins, pin order and outline equal release 2.0's and release 1.4's rebuilt DEFs under sign-off's frozen
comparison (``make pins-against-release``, 0 changes on each). The plan, section "Release 2.1: the
port registers' clock arrival, balanced in the tree", and runs `027 <../runs/027-release-2.0-rebuild-and-baseline.rst>`__
and `028 <../runs/028-port-clock-tree.rst>`__ give the cause and the trials.

Release 2.0's SRAM taps, climbing after the tree was balanced, loaded two BUFx4 trunk nets and made
the stream-input registers 27 ps late; the ECO stage then moved them 24 to 29 ps early by whole
buffers, judged on a late arrival against a midway mean and on stale wires. In release 2.1 the drivers
of the nets that take taps are sized back so that the registers below arrive as before the climb,
clk_axi's root is balanced both ways by size, and the ECO stage sizes leaf drivers on extracted wires
while anything stands more than 6 ps from its clock's mean (two passes, five cells resized). One measurement (``flow/clock_arrival.tcl``) serves the clock check and every
stage, and every session reads the constraints after its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - worst port register from its clock's mean, SS / FF
     - -29.2 / -23.7 ps
     - -4.2 / -5.5 ps
   * - port registers over 15 ps
     - 73
     - 0
   * - clk_axi's mean against clk_core's, SS / FF
     - +3.9 / +2.4 ps
     - -1.7 / -1.0 ps
   * - clk_core skew, SS / FF
     - 71.2 / 41.7 ps
     - 18.4 / 14.6 ps
   * - the ECO stage's figure against the check's
     - +5.8 to +23.8 ps
     - 0.00 ps
   * - setup / hold at 1,500 MHz, at 1,350 MHz
     - +33.0 / +8.3 ps, +107.1 / +8.3 ps
     - +43.8 / +8.4 ps, +117.9 / +8.4 ps
   * - power at 1,500 / 1,350 MHz
     - 98.23 / 91.14 mW
     - 98.99 / 91.83 mW
   * - hold buffers (SRAM inputs)
     - 1,089 (28)
     - 786 (13)
   * - SLVT
     - 12.1%
     - 17.4%

Run 030 gives the whole comparison, with the estimates' error, the clock-tree cells and power, the
DRC markers and CI. The spare report now measures reach on the final layout, where the register
port's read clock gate stands 13.3 um from a group's centre against the zone's 12.5 um; it is listed
with its reason in ``flow/spares_beyond.csv``.

Release 2.0: a 1,500 MHz speed grade
------------------------------------

Commit ``64f69d7``, run `026 <../runs/026-release-2.0.rst>`__.

Release 2.0 has release 1.4's function (interface revision 3, ``ID`` version 3) in release 1.4's
outline, notch, SRAM places and pin order, laid out anew from the RTL at a clk_core of 666.65 ps with
40 spare groups in its base. The one layout is signed off at 1,500 MHz (``signoff/balsas_mod_1500.toml``)
and at 1,350 MHz (``signoff/balsas_mod.toml``, with release 1.1's goals), so it serves the next chip
and the current one. Its latency is 6 cycles, as release 1.4's, and software sees no difference from
release 1.4. The plan, section "Release 2.0: a 1,500 MHz speed grade", derives it, and the README's
table gives its targets against the results of run 026.

No RTL change was needed for the faster clock. Synthesis at 666.65 ps builds the same netlist within
0.1% of its area, and every class of paths met the period after placement (run 024), so the planned
prefix adders and restructured counters and read cone were not written (run 023 chose the adder).
The ports, pins, pin order and outline equal release 1.4's rebuilt DEF under sign-off's frozen
comparison (``make pins-against-release``, 0 changes on each).

Every own check passed on the 2.0 database, and the spare report's sizing test now matches all 50
cells of release 1.2's patch and the 14 of release 1.4's. The stream-input registers' clock leaves are
climbed by the ECO stage (run 025), which leaves the clock check 0.8 ps inside its 30 ps limit.

Release 1.4: superframe toggle in metal alone
---------------------------------------------

Commit ``03043e1``, run `019 <../runs/019-release-1.4.rst>`__.

Release 1.4 adds ``STATUS.SF_TOGGLE`` and ``ID`` version 3 (interface revision 3) to release 1.3 by
rewiring 14 of its spares: the toggle flop, its next-state XNOR2 and NOR2 beside the
``sample_sf_start`` port register, three BUFx4 that carry the toggle west to the read cone, three BUFx2
that carry the core reset east to the toggle, and five gates in the read cone. No cell was added,
removed, moved or resized, fill stayed, and the 43 changed nets were routed around the held wiring of
every other net. The plan, section "Release 1.4: superframe toggle in metal alone", gives the patch,
its mapping, the clock leaf and the chain, and the README's table gives the targets against the
results of run 019. The sign-off configuration is ``signoff/balsas_mod_toggle.toml``.

Every own check passed on the 1.4 database except release 1.3's sizing test, which now maps release
1.2's patch onto the 866 free spares and still matches 48 of 50. The spare report counts 14 used spares
in 7 groups, and the hand-off list leaves them out.

The toggle's reset departs from the first plan, a reset copy of the port's region. There is no copy of the core reset near the port
register, and the sample engine's registered copies are a cycle late, which would let a read show
``CORE_RESET`` = 1 with ``SF_TOGGLE`` = 1. So the reset comes from its buffer at x = 120 um through
three spare BUFx2.

DRC markers of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 019 drew the same 69 windows for releases 1.3 and 1.4, and ``make drc-markers-toggle`` matched
their markers one to one. Release 1.4 added 19 markers and removed 2, which takes the unjudged count
from 62,312 to 62,329. The 13 added V5.M6.AUX.2 markers and 4 of the 6 added M4.S.5 markers lie on
the changed nets' wires and vias, and the other 2 are the far edges of M4.S.5 pairs with a changed
wire. None lies on a used spare. The run record gives the table.

Release 1.3: spare cells in the base
------------------------------------

Commit ``98a97d7``, run `018 <../runs/018-release-1.3.rst>`__.

Release 1.3 puts 40 groups of spare cells (880 spares and 320 tie cells) into the fill space of
release 1.2's routed database, for metal-only changes once the base layers are taped out. No start
cell moved, was resized or removed, and no functional wire or via of M1 to M7 changed. ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of ``98a97d7`` rebuilt releases 1.1 and 1.2 byte for
byte, signed them off again, and built and signed off the spares with ``SIGNOFF PASS
balsas_mod_spares: 29 passed`` and every goal met. The release runs (``--release``) on the same
layouts in the same checkout gave ``SIGNOFF PASS`` for all three, with 29, 30 and 30 passed and the
record check among them. The stage is described in the plan, section "Release 1.3: spare cells in the
base", and its sign-off configuration is ``signoff/balsas_mod_spares.toml``. The release's targets
against the results of run 018 are below. Cell figures of the design are without spares.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Source
   * - every limit and goal of release 1.1: power at most 95 mW, setup at least +15 ps, hold at least +6 ps
     - 89.7 mW (89.674), +37.9 ps, +7.0 ps (6.956)
     - sign-off of ``balsas_mod_spares``
   * - no start cell moved, removed or resized
     - 0, 0, 0
     - sign-off frozen and goals
   * - cells added at most the plan's budget of 1,200
     - 1,200 (880 spares, 320 tie cells, 40 groups of 30)
     - sign-off ``cells_added`` goal, spare report
   * - ports, pins, pin order, outline, placement, clock tree, netlist and M1 to M7 wiring of release 1.2
     - kept, with only the ``spare_*`` cells and tie nets excepted
     - sign-off frozen
   * - every placed cell within 25 um of a group, 12.5 um around the register port, assembler and scrambler
     - 23.81 um and 11.62 um to a group's centre
     - spare report
   * - tie fanout at most 8, spares LVT or RVT only
     - 8; spares L, tie cells R
     - spare report
   * - sizing test: release 1.2's patch onto distinct spares within 40 um
     - 48 of 50 (AO332 and OA332 not in the mix), a listed miss
     - spare report
   * - hold buffers 977, 0 on SRAM inputs
     - 977, 0
     - own checks
   * - slice registers outside their slice: 0; 16 scan chains; latency 6 cycles
     - 0; 620 to 621 flops, 80 spare flops tied and in no chain; 6 cycles
     - own checks
   * - SLVT at most 28% with and without spares
     - 9.8% and 10.0%
     - SLVT check
   * - static IR drop at most 3% per rail over nine bump offsets
     - 1.01% to 1.79% / 0.92% to 1.61%
     - ``make -j3 spares-bumps-offsets``
   * - bench of release 1.2 on the routed netlist; equal to release 1.2's patched RTL
     - passes; proved, and by sign-off's equiv and rtl
     - sign-off gatesim, own checks
   * - CI at most 30 minutes
     - 21 min 48 s
     - ``.ci/run`` in a fresh clone

Every own check passed on all three databases except the spare report's sizing test, which is a
listed miss. Only 48 of the 50 cells of release 1.2's patch find a spare of their function. The
patch's AO332 and OA332 (one cell each) are not in the spare mix, because with their 16 inputs a group
would need 34 cells, and 40 groups would add 1,360 cells, over the cap of 1,200. For this reason ``make
signoff`` and ``make spares-own-checks`` end with that failure. It stands in ``signoff/pending`` under
``spare_report:sizing``, a key that sign-off does not judge.

The reach target is met to the groups' centres (23.8 um). In crowded rows, though, a group's spare
flops are placed up to 16.9 um from its site (group ``g05``), because an SDFH holds M2 and needs clear
M2 tracks. Measured to a group's farthest cell, the worst reach is 31.3 um.

The hand-off is the spares' routed database (``build/spares/flow/final.odb``) and the views of ``make
spares-views``, the spare list ``balsas_mod_spares.csv`` among them. ``make spare-report`` gives the
counts, groups, ties, reach and sizing test, ``make spares-picture`` rings the groups, ``make
spares-own-checks-bad`` runs the own checks on their bad inputs (a forced group in the stage among
them), ``make -j3 spares-bumps-offsets`` gives IR drop at the nine bump offsets, and ``make
spares-trial`` repeats the trial of a tied spare clock.

DRC markers added by the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs its DRC deck on 69 of the die's 341 windows. It counts the markers of 14 rules that
stock blocks break too, but does not judge them. In run 018 (commit ``98a97d7``) that count rose from
61,760 on release 1.2 to 62,312 on release 1.3. We matched the markers of the two runs by rule and
shape with ``make drc-markers-spares`` (``scripts/drc_markers.py``), pointed at run 018's two drc
folders and at release 1.3's final DEF (``166e407f8db1...``).

The markers match one to one. Both runs drew the same 69 windows, although 30 of them carry another
number in the second run, and every release 1.2 marker of a window shows up again in its pair. No
marker went away, and 552 were added:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.2
     - Release 1.3
     - Added
   * - V7.M8.AUX.2
     - 31,543
     - 31,543
     - 0
   * - V4.M5.AUX.2
     - 8,471
     - 8,471
     - 0
   * - V5.M6.AUX.2
     - 5,961
     - 5,961
     - 0
   * - M1.S.2
     - 4,426
     - 4,450
     - 24
   * - LIG.S.4-5
     - 4,271
     - 4,294
     - 23
   * - V2.M3.AUX.2
     - 3,915
     - 3,915
     - 0
   * - M4.S.5
     - 1,270
     - 1,272
     - 2
   * - V6.M7.AUX.2
     - 1,263
     - 1,263
     - 0
   * - LIG.LISD.S.7
     - 160
     - 560
     - 400
   * - M5.S.5
     - 254
     - 254
     - 0
   * - GATE.S.1
     - 143
     - 143
     - 0
   * - V0.S.1
     - 55
     - 158
     - 103
   * - M4.S.3
     - 16
     - 16
     - 0
   * - M4.S.4
     - 12
     - 12
     - 0
   * - Total
     - 61,760
     - 62,312
     - 552

Nearly all the added markers lie inside spare cells, and none of them reaches past its cell's
outline:

.. list-table::
   :header-rows: 1

   * - Where
     - Added
     - Rules
   * - inside a spare tie cell (``TIELOx1``, RVT), 104 cells
     - 503
     - 400 LIG.LISD.S.7, 103 V0.S.1
   * - inside a spare flop (``SDFHx1``, LVT), 24 cells
     - 47
     - 23 LIG.S.4-5, 24 M1.S.2
   * - at the end of a tie net's M4 wire, and on the wire beside it
     - 2
     - M4.S.5

Of the 550 markers inside spare cells, 91 also touch a tie net's wire or via where it lands on a pin.
They come from the cells' own layouts. Of the 104 tie cells, 96 carry exactly 4 LIG.LISD.S.7 and 1
V0.S.1, and of the 24 flops, 23 carry exactly 1 LIG.S.4-5 and 1 M1.S.2. The other nine cells carry the
same set in the window reports, but sign-off's list leaves part of it out. We also counted release
1.2's listed markers once, by cell, with the script's readers. Its 40 functional tie cells that carry
listed markers (``TIELOx1``, LVT) carry exactly the same five each, and 2,675 of the 2,799 functional
``SDFHx1`` (LVT) that carry listed markers have one LIG.S.4-5 and one M1.S.2, as the spare flops do.
So the spare cells add no new kind of marker, and the rise follows the number of spare cells that fall
inside the windows.

Only the two M4.S.5 markers come from the tie nets' routing. They are the two edges of one parallel
run on adjacent M4 tracks that is shorter than the rule's 44 nm. The M4 landing of
``spare_g17_tienet_3``'s via at (44.433, 46.332) ends 1 nm past the start of net ``_03267_``'s M4
wire on the next track. The script files the edge on the tie net's via under its wire, and the edge
on ``_03267_``'s wire as elsewhere. The same rule has 1,270 markers in release 1.2.

Some things were not covered. Only the 69 windows were run, so spare cells and tie wires on the other
272 windows were not checked. If each of the 320 tie cells and 80 spare flops carries its set, they add
about 1,760 markers over the whole die, but that figure is an estimate. The script places a marker by
its bounding box in the plane, on any layer. A marker counts as on a cell or wire if it touches the
outline or the drawn wire, within 0.5 nm.

Release 1.2: spectral inversion as an ECO
-----------------------------------------

Commit ``141064c``, run `017 <../runs/017-release-1.2.rst>`__.

Release 1.2 adds spectral inversion (register ``SPECTRUM``, interface revision 2) to release 1.1 as a
functional ECO on its routed database. It adds 52 cells (50 of the patch and 2 hold buffers) and removes
3, with none moved, and keeps release 1.1's ports, pins, outline, placement and clock tree. ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``141064c`` rebuilt release 1.1 byte for byte,
signed it off again, and built and signed off the ECO with ``SIGNOFF PASS balsas_mod_spectrum: 29
passed``. Every goal was met and every own check passed on both databases. The release runs
(``--release``) on the same layouts in the same checkout then gave ``SIGNOFF PASS balsas_mod: 29
passed`` and ``SIGNOFF PASS balsas_mod_spectrum: 30 passed``, the record check among them. The ECO is
described in the plan, section "Release 1.2: spectral inversion as an ECO", and its sign-off
configuration is ``signoff/balsas_mod_spectrum.toml``.

.. list-table::
   :header-rows: 1

   * - Target (release 1.2)
     - Measured
     - Source
   * - every limit and goal of release 1.1: power at most 95 mW, setup at least +15 ps, hold at least +6 ps
     - 89.7 mW, +37.9 ps, +7.0 ps (6.956)
     - sign-off of ``balsas_mod_spectrum``
   * - no start cell moved
     - 0 moved, 0 resized
     - sign-off frozen, ``cells_moved`` goal
   * - at most 300 cells added, hold buffers included
     - 52 (50 patch, 2 hold buffers), 3 removed
     - sign-off frozen, ``cells_added`` goal
   * - patch budget before layout
     - 50 cells, 3 flops, 3 removed, 80 nets touched; proved equal to the new netlist
     - ``make eco-patch``, the plan
   * - ports, pins, pin order, outline, placement and clock tree of release 1.1
     - kept (new flops and removed cells excepted)
     - sign-off frozen
   * - hold buffers at most 300 on SRAM inputs and 1,600 in all
     - 0 and 977
     - ECO own checks
   * - slice registers outside their slice: 0
     - 0 of 6,152
     - ECO own checks
   * - 16 scan chains within one flop of each other
     - 620 to 621, every chain shifts
     - ECO own checks
   * - latency 6 cycles, two samples a cycle
     - 6 cycles; 2.0 samples a cycle with ``INVERT`` at 0 and at 1
     - latency check, bench
   * - static IR drop at most 3% per rail
     - 0.79% / 0.71% at the M9 pins; 1.01% to 1.79% / 0.92% to 1.61% over nine bump-grid offsets
     - sign-off ir, ``make -j3 eco-bumps-offsets``
   * - every release 1.1 case bit-exact with ``INVERT`` at 0
     - every case regenerated byte for byte but the command files of ``coef``, ``frames``, ``axi_reset``
     - ``make eco-cases``
   * - ECO netlist equal to the patched RTL
     - proved in two steps, and by sign-off's equiv and rtl
     - ECO own checks, sign-off

The patch is derived by simulation, so only its equivalence proof (before layout and after it) shows
that it is right. A hand-made mutant that sets the reset value of the scrambler's own ``INVERT`` copy
to 1 passes the patched bench. No output can show it, since every superframe start loads that copy
before a symbol is rotated. The patched bench leaves mutants 9 and 25 alive, which are the same two
that survive release 1.1's bench.

The hand-off is the ECO's routed database (``build/eco/flow/final.odb``) and the views of ``make
eco-views``. ``make eco-cases`` compares the regenerated cases with release 1.1's, ``make eco-picture``
rings the ECO's cells, ``make eco-own-checks-bad`` runs the own checks on their bad inputs (the patch
on a bad netlist among them), and ``make -j3 eco-bumps-offsets`` gives IR drop at the nine bump
offsets.

Release 1.1: bank clock gating and early SRAM clocks
----------------------------------------------------

Commit ``ea04192``, run `016 <../runs/016-release-1.1.rst>`__.

Release 1.1 gates each frame-buffer bank's clock on its chip enable and clocks every SRAM early
against its input registers (the plan, section "Release 1.1: bank clock gating and early SRAM
clocks"). Power fell from 115.2 to 89.7 mW and hold buffers from 2,574 to 975, none of them on an
SRAM input. Everything else of release 1.0 holds, in the same outline. ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of ``ea04192`` rebuilt synthesis, layout, GDS and views
from the committed files in 14.5 minutes and ran the sign-off command in full, in modes func and shift
at every corner, with ``SIGNOFF PASS balsas_mod: 28 passed``. Every goal was met and every own check
passed. The release run (``--release``) on the same layout then gave ``SIGNOFF PASS balsas_mod: 29
passed``. The design is one flat level, so its flat timing is the level's own timing.

Every figure below is from run 016 at commit ``ea04192``, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target (the specification's, and the release's)
     - Measured
     - Source
   * - clk_core 740.7 ps, setup met at SS and FF, both modes, 5% OCV
     - +37.9 ps worst (func SS), shift +671 ps
     - sign-off slack
   * - setup slack at least +15 ps, func SS (release 1.1)
     - +37.9 ps
     - sign-off goals
   * - hold met at SS and FF, both modes; at least +6 ps at FF (release 1.1)
     - +7.0 ps worst (func and shift FF)
     - sign-off slack and goals
   * - power in the workload at TT at most 95 mW (release 1.1)
     - 89.7 mW
     - sign-off power and goals
   * - hold buffers at most 300 on SRAM inputs and 1,600 in all (release 1.1)
     - 0 and 975
     - ``make hold-report``, own check
   * - die area at most 30,428 um2 (outline fixed at freeze)
     - 30,427.5 um2
     - sign-off goals
   * - two samples every cycle
     - 2.0 samples per cycle
     - bench workload
   * - bit-exact against the reference model
     - every pair of 10 runs
     - sign-off bench and gatesim
   * - shaper window-to-output latency at most 9 cycles
     - 6 cycles, both lanes
     - latency check
   * - SLVT at most 28% of cells
     - 10.0%
     - SLVT check
   * - static IR drop at most 3% per rail
     - 0.79% / 0.71% at the M9 pins; 1.01% to 1.79% / 0.92% to 1.61% over nine bump-grid offsets
     - sign-off ir, ``make bumps-offsets``
   * - port registers within 30 ps of their clock's mean arrival
     - 18.6 ps worst (SS)
     - clock check
   * - clk_axi balanced to clk_core within 30 ps
     - +2.0 ps (SS), +2.6 ps (FF)
     - clock check
   * - input delay 300 ps on the stream, output 260 ps on samples, 815 ps on AXI4-Lite
     - met at SS and FF
     - sign-off sdc and slack, views check
   * - hand-off models agree with flat timing, and give each clock pin its limits
     - within 1.3 ps on every port group, and every clock pin's limits, SS and FF
     - views check
   * - about 83,000 placed cells, TAPS 8 to 18
     - 49,683 placed at TAPS = 18 (the top of the range)
     - run 005 and this run
   * - 3:1 notched outline at 62% utilization
     - 61.75% (the outline of release 1.0)
     - floorplan
   * - slice registers outside their slice: 0
     - 0 of 6,152, also from a second netlist
     - slice checks, ``make slice-rerun``
   * - 16 scan chains, every chain shifts
     - 16 of 16, 620 to 621 flops
     - scan check
   * - no control output unknown after reset
     - 0 (RTL and final netlist)
     - four-state check
   * - final netlist equal to the RTL
     - proved in two steps
     - sign-off equiv and own check
   * - DRC and LVS
     - clean (DRC on the deck's drawn windows)
     - sign-off drc and lvs
   * - coverage 90% of lines and branches
     - 99.6% and 99.1%
     - sign-off coverage
   * - mutants 85% and 70% caught
     - 93.3% and 100%
     - sign-off mutants

The placed cell count is below the specification's figure of about 83,000 because TAPS is already at
the top of its range, and the specification rules out logic added to reach a size. Figures on SRAM
paths are estimates, since the SRAM timing views are typical only, and so are the power and IR-drop
figures, whose SRAM powers are the specification's. The bump-grid range is the worst of nine reasoned
offsets, not of every position. Proved directly against the RTL, the final netlist was left open when
the prover's time ran out, so equivalence is proved through the synthesized netlist
(``tools/tools.mk``).

The hand-off is the routed database (``build/flow/final.odb``) and the views of ``make views``, with
the slice placement script (``flow/slices.tcl``) and the sign-off record (``runs/``).

Known weaknesses of release 1.1 carry over to the releases built on it:

- Two mutants survive every run (9 and 24). They are listed with the testbench's other known
  weaknesses in ``tests/tb/README.rst``. The bench cannot see the banks' clock gates, so a gate that
  never closed would pass it.
- Markers in DRC rules that stock ASAP7 blocks break too, and that sign-off does not judge, stand at
  61,737. About half of them are V7.M8.AUX.2, whose count the grid of run 012 doubled with its
  M7 and M8 crossings.
- The flow's hold figure at FF can read up to 3.4 ps above sign-off's at one end, from another
  extractor, so the flow's ECO stage aims at 10 ps to meet sign-off's 6 (run 016). That aim costs
  about 220 hold buffers.
- The hand-off models' clock-to-output arcs carry no derate, so the chip's run must apply its own
  (integration notes, "Port timing"), and ``scan_out`` gets clock-to-output arcs in the functional
  model. Their minimum period is the signed-off period, not a measured limit.

Release 1.0
-----------

Commit ``4a29c76``, runs `014 <../runs/014-signoff-grid.rst>`__ and
`015 <../runs/015-release-1.0-power.rst>`__.

Release 1.0 is the design at RTL freeze with the power grid of run 012, M8 and M9 straps every 5.4 um
a rail. ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``4a29c76`` gave ``SIGNOFF PASS
balsas_mod: 28 passed``, and the release run 29 passed (run 014). Its figures are the first row of the
table at the top of this page. Run 015 rebuilt release 1.0 on this machine with the same flow figures
as run 014, but its DEF is not byte for byte run 014's. That run measured the power (115.2 mW) and the
hold buffers on the SRAM inputs (1,282 of 2,574) that release 1.1 then set out to cut.

Release 2.3: register-port handshakes, coefficient responses and the write side's rate
--------------------------------------------------------------------------------------

Commit ``8a9676b``, run `035 <../runs/035-release-2.3.rst>`__.

Release 2.3 mends three faults of the RTL that every earlier release carries, and is laid out anew
from synthesis with release 2.2's flow, outline, pins, SRAM places, power grid, spare groups and goals.
Its ports, pins, pin order and outline equal release 2.2's rebuilt DEF under sign-off's frozen
comparison. The interface is revision 3, and ``ID`` gives version 3.

- A register-port write or read that the master withdraws at a register-port reset, before its
  handshake, now has no effect and gets no response. Earlier releases carried it out. Every access and
  its response now come one clk_axi cycle after the handshake.
- A coefficient ``LOAD`` alone that a core reset ends answers OKAY exactly when its row went to the
  SRAMs. Earlier releases could answer SLVERR with the row written.
- The stream port takes one word a cycle while the buffer has room. Earlier releases lowered
  ``s_axis_tready`` for two or three cycles at each bank collision with the read side, and once the
  write side had caught up with the read side it fell to the read rate (114 to 190 of 256 words).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - power at 1,500 / 1,350 MHz (goals 97.0 / 90.05 mW)
     - 95.98 / 89.10 mW
     - 95.16 / 88.36 mW
   * - SLVT without spares (target 12%)
     - 3.2%
     - 2.9%
   * - setup / hold at 1,500 MHz, at 1,350 MHz
     - +32.5 / +8.3 ps, +106.6 / +8.3 ps
     - +32.1 / +8.1 ps, +106.2 / +8.1 ps
   * - hold buffers (SRAM inputs)
     - 680 (0)
     - 1,003 (109)
   * - clk_core skew, SS / FF (at most 25 / 20 ps)
     - 18.3 / 17.4 ps
     - 23.1 / 13.2 ps

Run 035 gives the whole comparison. Release 2.3's final DEF, from run 035, is in
``signoff/release-2.3.sha256``, and ``make release-rebuild RELEASE=2.3`` rebuilds it from ``2557830``
(``8a9676b`` with run 035's recorded figures and the documents and port-level testbench that followed
it, none of which the layout reads) at 6 threads. Its first run met the sum with SIGNOFF PASS at both
grades (run 035), and CI's layout at 8 threads gave the same DEF::

    f3f21742956983bc6f41611aa4074c4be96b594edac2e57845d3f8331d758391  build/flow/final.def

Release 2.2 was rebuilt on this machine by ``make release-rebuild RELEASE=2.2`` and its final DEF met
``signoff/release-2.2.sha256``, with SIGNOFF PASS at 1,500 MHz. Its 1,350 MHz sign-off run was stopped
by the machine running out of memory, with three sign-off runs side by side, and its clock check ran
past its time, so that rebuild is not a full pass (run 035).
