Runs
====

Each row is the last database that a run reached. WNS, TNS and hold are at the slow corner for setup
and both corners for hold, from the flow's estimates, except where sign-off timed the routed design.
Area is cells and SRAMs; cells leave out taps, row ends and fill. Until the first commit the RTL was
the working tree's, so the netlist is named by its cell count and the first digits of its sha256.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Netlist
   * - `001 <001-first-placement.rst>`_
     - detailed placement
     - +22.2
     - 0
     - -8.5
     - not routed
     - not routed
     - 16,109
     - about 43,000
     - 41,147 cells
   * - `002 <002-placement.rst>`_
     - detailed placement
     - +27.4
     - 0
     - -6.3
     - not routed
     - not routed
     - 16,141
     - 43,594
     - 40,702 cells, eca4ba208978
   * - `003 <003-clock-tree.rst>`_
     - clock tree
     - +22.2
     - 0
     - +6.5
     - not routed
     - not routed
     - 16,414
     - 45,950
     - 40,702 cells, eca4ba208978
   * - `004 <004-route.rst>`_
     - detailed route and fill
     - +31.9 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 13 gcell edges, 14 tracks
     - 0
     - 16,518
     - 47,224
     - 40,702 cells, eca4ba208978
   * - `005 <005-size.rst>`_
     - detailed route and fill
     - +23.2
     - 0
     - +7.5
     - not read
     - not read
     - 17,113 (tree)
     - 51,693
     - 44,816 cells, TAPS = 18
   * - `006 <006-signoff.rst>`_
     - GDS, whole sign-off (PASS)
     - +27.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 64 gcell edges, resolved by rerouting
     - 0
     - 17,222
     - 51,776
     - 44,791 cells, commit acc7951
   * - `007 <007-names-and-rails.rst>`_
     - GDS, whole sign-off (FAIL: names, V1.S.3)
     - +36.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - not read
     - 131 (V1.S.3, 69 of 341 windows)
     - 17,126
     - 51,693
     - 44,816 cells, commit f5f5bd8
   * - `008 <008-ir-grid.rst>`_
     - GDS, whole sign-off (IR 2.13%), then PASS but record
     - +36.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 8 gcell edges, all with free tracks
     - 0
     - 17,123
     - 51,621
     - 44,816 cells, RTL of acc7951
   * - `009 <009-eco-and-views.rst>`_
     - ECO (nothing to fix) and hand-off views
     - +20.9 (flow extraction)
     - 0
     - +9.4 (flow extraction)
     - as run 006
     - 0
     - 17,222
     - 51,776
     - 44,791 cells, commit acc7951
   * - `010 <010-freeze.rst>`_
     - clean rebuild to GDS, whole sign-off (PASS) and own checks
     - +27.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - as run 006
     - 0
     - 17,222
     - 51,776
     - 44,791 cells, commit bed5d09
   * - `011 <011-bump-pitch.rst>`_
     - power and IR at a 50 um bump pitch
     - as run 010
     - 0
     - as run 010
     - as run 006
     - 0
     - 17,222
     - 51,776
     - 44,791 cells, commit bed5d09
   * - `012 <012-bump-offsets.rst>`_
     - IR at nine bump offsets, then M8 and M9 straps every 5.4 um, rebuilt to GDS (ECO estimates)
     - +28.2 (flow extraction)
     - 0
     - +8.5 (flow extraction)
     - as run 006
     - 0
     - 17,210
     - 51,601
     - 44,791 cells, commit e5229bd with the new grid
   * - `013 <013-slice-rerun.rst>`_
     - detailed placement of a second netlist (lanes flattened, RVT allowed)
     - +45.9
     - 0
     - -6.5
     - not routed
     - not routed
     - 16,799
     - 47,390
     - 44,632 cells, RTL of acc7951
   * - `014 <014-signoff-grid.rst>`_
     - clean rebuild to GDS with the new grid, whole sign-off (PASS), release run (PASS) and own checks
     - +34.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     - as run 006
     - 0
     - 17,210
     - 51,601
     - 44,791 cells, commit 4a29c76
   * - `015 <015-release-1.0-power.rst>`_
     - rebuild of release 1.0 to GDS, sign-off power and IR, hold buffers by class
     - +28.2 (flow extraction)
     - 0
     - +8.5 (flow extraction)
     - as run 014
     - 0
     - 17,210
     - 51,601
     - 44,791 cells, commit 327308b (layout of 4a29c76)
   * - `016 <016-release-1.1.rst>`_
     - release 1.1: clean rebuild to GDS with bank clock gates and early SRAM clocks, whole sign-off
       (PASS), release run and own checks
     - +37.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 gcell edges, 4 tracks
     - 0
     - 17,043
     - 49,683
     - 44,733 cells, commit ea04192
   * - `017 <017-release-1.2.rst>`_
     - release 1.2: release 1.1 rebuilt and signed off, then the spectral-inversion ECO on its routed
       database to GDS, whole sign-off of both (PASS), release runs and own checks
     - +37.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - incremental route of 157 nets
     - 0
     - 17,049
     - 49,732
     - 44,602 cells, commit 141064c
   * - `018 <018-release-1.3.rst>`_
     - release 1.3: releases 1.1 and 1.2 rebuilt and signed off, then 40 spare groups in release
       1.2's base to GDS, whole sign-off of all three (PASS), release runs and own checks (sizing
       test 48 of 50)
     - +37.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 320 tie nets around the held wiring
     - 0
     - 17,049 (17,178 with spares)
     - 49,732 (and 1,200 spare and tie cells)
     - 44,602 cells, commit 98a97d7
   * - `019 <019-release-1.4.rst>`_
     - release 1.4: releases 1.1 to 1.3 rebuilt and signed off, then the superframe toggle in metal
       alone on 14 of release 1.3's spares to GDS, whole sign-off of all four (PASS), release runs and
       own checks (sizing test 48 of 50)
     - +37.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 43 changed nets around the held wiring
     - 0
     - 17,049 (17,178 with spares)
     - 49,746 with 14 used spares (and 1,186 free spare and tie cells)
     - 44,559 cells, commit 03043e1
   * - `020 <020-rebuild-new-machine.rst>`_
     - releases 1.1 to 1.4 rebuilt from an empty build on a replaced machine, whole sign-off of all
       four (PASS, the same DEFs as run 019), release runs and own checks (sizing test 48 of 50); CI
       after its sign-off runs went beside the make steps
     - +37.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 43 changed nets around the held wiring
     - 0
     - 17,049 (17,178 with spares)
     - 49,746 with 14 used spares (and 1,186 free spare and tie cells)
     - 44,559 cells, commit 5d02793
   * - `021 <021-rebuild-checks.rst>`_
     - releases 1.1 to 1.4 rebuilt on another replaced machine (PASS, the same DEFs), CI, the own
       checks' bad inputs, release 1.4's nine bump offsets and the five pictures redrawn
     - +37.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 43 changed nets around the held wiring
     - 0
     - 17,049 (17,178 with spares)
     - 49,746 with 14 used spares (and 1,186 free spare and tie cells)
     - 44,559 cells, commit deff086
   * - `022 <022-release-1.4-rebuild.rst>`_
     - release 1.4 rebuilt from its commit (5d02793): the four DEFs of run 019, PASS on all four
     - +37.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 43 changed nets around the held wiring
     - 0
     - 17,049 (17,178 with spares)
     - 49,746 with 14 used spares (and 1,186 free spare and tie cells)
     - 44,559 cells, commit 5d02793
   * - `023 <023-adder-trial.rst>`_
     - synthesis of one lane in four adder forms at 666.7 ps
     - +57.5 (S3, timer without wires)
     - not timed
     - not timed
     - not placed
     - not placed
     - 2,604 a lane
     - 16,677 a lane
     - trial RTL, not kept
   * - `024 <024-first-layout-1500.rst>`_
     - release 1.4's function laid out at 666.7 ps, without spares, to the ECO stage
     - +28.8 (+33.0 sign-off)
     - 0
     - +9.9 (+8.8 sign-off)
     - 34 after the first pass, 0 after
     - 0
     - 17,098
     - 49,740
     - 44,523 cells, commit e297094
   * - `025 <025-first-signoff-2.0.rst>`_
     - first 2.0 layout with spares, signed off at both grades (record check open); port-register clock fix
     - +33.0 at 1,500 MHz, +107.1 at 1,350 MHz (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 17,319 (with spares)
     - 50,321 (and 1,360 spare and tie cells)
     - 44,598 cells, commit f01d916
   * - `026 <026-release-2.0.rst>`_
     - release 2.0, clean make signoff at both grades (PASS), release runs (PASS), nine bump offsets, CI
     - +33.0 at 1,500 MHz, +107.1 at 1,350 MHz (sign-off)
     - 0
     - +8.3 (sign-off)
     - 92 after the repair's incremental pass, 0 after
     - 0
     - 17,334 (with spares)
     - 50,502 (and 1,360 spare and tie cells)
     - 44,598 cells, commit 64f69d7
   * - `027 <027-release-2.0-rebuild-and-baseline.rst>`_
     - release 2.0 rebuilt from its commit at 6 threads (PASS at both grades, DEF checksum met); the clock check's baseline on it
     - +33.0 at 1,500 MHz, +107.1 at 1,350 MHz (sign-off)
     - 0
     - +8.3 (sign-off)
     - as run 026
     - 0
     - 17,334 (with spares)
     - 50,502 (and 1,360 spare and tie cells)
     - 44,598 cells, commit 64f69d7
   * - `028 <028-port-clock-tree.rst>`_
     - 2.1 tree trials to the ECO stage: trunk restore after the SRAM taps kept; repair_clock_tree and clock nets on M4-M5 not kept
     - +40.0 (ECO stage, extracted, trial A)
     - 0
     - +10.1 (ECO stage, trial A)
     - 128 after the repair's incremental pass, then 5 edges over the adjusted capacity with free tracks
     - 0
     - 17,338 (with spares)
     - 50,370 (and 1,360 spare and tie cells)
     - 44,598 cells, commit 3573b97
   * - `029 <029-first-signoff-2.1.rst>`_
     - first 2.1 layout, clean make signoff at both grades (PASS), release runs (PASS), pins against releases 1.4 and 2.0, CI
     - +43.8 at 1,500 MHz, +117.9 at 1,350 MHz (sign-off)
     - 0
     - +8.4 (sign-off)
     - as run 028
     - 0
     - 17,338 (with spares)
     - 50,370 (and 1,360 spare and tie cells)
     - 44,598 cells, commit a2bb0f9
   * - `030 <030-release-2.1.rst>`_
     - release 2.1: run 029's layout with the ECO stage's clock passes beyond 6 ps; clean make signoff at both grades (PASS), release runs, nine bump offsets, CI
     - +43.8 at 1,500 MHz, +117.9 at 1,350 MHz (sign-off)
     - 0
     - +8.4 (sign-off)
     - as run 028
     - 0
     - 17,338 (with spares)
     - 50,367 (and 1,360 spare and tie cells)
     - 44,598 cells, commit c532825
   * - `031 <031-release-2.1-rebuild.rst>`_
     - release 2.1 rebuilt by make release-rebuild RELEASE=2.1 (PASS at both grades, DEF checksum matched)
     - +43.8 at 1,500 MHz, +117.9 at 1,350 MHz (sign-off)
     - 0
     - +8.4 (sign-off)
     - as run 028
     - 0
     - 17,338 (with spares)
     - 50,367 (and 1,360 spare and tie cells)
     - 44,598 cells, commit 755fb24
   * - `032 <032-release-2.1-cause.rst>`_
     - cause of release 2.1's SLVT rise, read from the 2.0 and 2.1 databases (no new layout)
     - as runs 027 and 030
     - 0
     - as runs 027 and 030
     - as run 028
     - 0
     - as run 030
     - as run 030
     - 44,598 cells, commit cbd4c7c
   * - `033 <033-power-recovery-trials.rst>`_
     - repair and recovery trials to the ECO stage and sign-off; build D kept
     - +32.5 at 1,500 MHz (sign-off, build D)
     - 0
     - +8.3 (sign-off, build D)
     - 1 edge over the adjusted capacity with free tracks
     - 0
     - 17,242 (with spares, ECO stage)
     - 49,633 (and 1,360 spare and tie cells)
     - 44,598 cells, working clone of 6a47e51
   * - `034 <034-release-2.2.rst>`_
     - release 2.2: clean make signoff at both grades (PASS), release runs, pins against releases 1.4, 2.0 and 2.1, nine bump offsets, CI
     - +32.5 at 1,500 MHz, +106.6 at 1,350 MHz (sign-off)
     - 0
     - +8.3 (sign-off)
     - 1 edge over the adjusted capacity with free tracks
     - 0
     - 17,242 (with spares, ECO stage)
     - 49,633 (and 1,360 spare and tie cells)
     - 44,598 cells, commit 22cebcb
   * - `035 <035-release-2.3.rst>`_
     - release 2.3: the RTL's three fixes laid out anew, clean make signoff at both grades (PASS), release runs, pins against release 2.2, nine bump offsets, CI
     - +32.1 at 1,500 MHz, +106.2 at 1,350 MHz (sign-off)
     - 0
     - +8.1 (sign-off)
     - 5 edges over the adjusted capacity, in lane 1
     - 0
     - 17,342 (with spares, ECO stage)
     - 50,459 (and 1,360 spare and tie cells)
     - 44,998 cells, commit 8a9676b
