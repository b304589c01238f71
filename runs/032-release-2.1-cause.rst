032: the cause of release 2.1's SLVT rise
==========================================

Releases 2.0 and 2.1 are layouts of the same synthesized netlist, and release 2.1 signed off 0.76 mW
higher at 1,500 MHz and 0.69 mW higher at 1,350 MHz. Its SLVT share rose from 12.5% to 17.8% of the
cells without spares, all of it in the routing stage's setup repair on global-route wires. We read
both releases' databases (release 2.0 as rebuilt in run 027, release 2.1 as signed off in run 030,
each final DEF matching its release checksum in ``signoff/``) with ``make repair-cause-report
CAUSE_FLOW=... OTHER_FLOW=... THREADS=4``, which writes its CSVs and summaries to ``build/cause/`` and
never writes into either flow folder. Every session loads the slow
corner alone, with the 1,500 MHz flow constraints.

Cause
-----

The routing stage's repair resizes the whole design together, for slack and area, and not only the
cells of the paths that miss its margin. Its log says so on both releases, and its figures show it:
on release 2.1 it found 4 endpoints under its 20 ps margin and resized 8,169 cells. Of the 5,738 cells
on timed paths that it made SLVT or upsized, 5,712 (99.5%) sit on paths that already had more than
20 ps on global routes, and every one of them ends with at least +40 ps extracted. The repair runs
the same way with no endpoint under its margin at all: tried again in memory on release 2.1's
clock-tree database with an 8 ps margin, under which nothing fails, it still resized 5,987 cells and
took SLVT from 9.0% to 13.9%. With its changes held to the failing paths' cells (the layout tool's
own option, in ``tools/``), the same call changed 18 masters, 9 of them to SLVT, and still lifted the
worst slack on global routes from +8.6 to +28.1 ps.

The other three candidates account for little. The global-route estimate is slightly pessimistic
against extraction (median -2.1 ps at the endpoints under 100 ps), and its worst optimistic error of
+11.7 ps is inside the 20 ps margin. The balanced tree took no useful skew from these paths: their
capture-minus-launch arrival is the same in both layouts within 1.2 ps at the 5th and 95th
percentiles, and release 2.1 entered the routing stage with better slack than release 2.0 (+8.6
against -2.4 ps). Lowering the margin from 20 to 12 ps changes the stage's SLVT share by less than
0.2 points in the trials.

What we have not settled is why the same call went further on release 2.1 (4,404 cells to SLVT by
flavour alone) than on release 2.0 (2,069). The trials reproduce the difference from each release's
own clock-tree database (SLVT 8.99% to 19.04% and 9.13% to 13.07%, and a repeat of the first gave the same figures), so
it comes from the database that enters the stage and not from the run. Release 2.1 has more endpoints
within 40 ps of its worst on global routes (291 against 153), which fits a sizing that lifts the
whole near-critical population by about 28 ps, but we did not test that.

Cell changes by stage
---------------------

Master changes between each stage's DEF and the one before it (``scripts/repair_cause.py masters``),
without taps, fill, decaps and SRAMs. "To SLVT" counts flavour-only swaps from LVT or RVT. Spares are
added at ``11_spares`` (1,360 cells, none SLVT). The masters of every
cell at 11_repair, 11_spares and 12_detail_place are the same in both releases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release
     - VT swaps (to SLVT)
     - Upsized (to SLVT)
     - Downsized
     - New cells (SLVT)
     - SLVT, all cells
     - SLVT, without spares
   * - 11_repair
     - both
     - 5,003 (633)
     - 1,022 (417)
     - 469
     - 972 (209)
     - 7.1%
     - 7.1%
   * - 12_detail_place
     - both
     - 6,623 (1,443)
     - 557 (235)
     - 463
     - 61 (0)
     - 9.2%
     - 9.4%
   * - 13_cts
     - 2.0
     - 7,022 (554)
     - 473 (334)
     - 491
     - 2,406 (698)
     - 8.9%
     - 9.1%
   * - 13_cts
     - 2.1
     - 7,517 (677)
     - 449 (361)
     - 581
     - 2,653 (682)
     - 8.8%
     - 9.0%
   * - 14_route
     - 2.0
     - 5,729 (2,069)
     - 934 (497)
     - 302
     - 494 (159)
     - 12.3%
     - 12.6%
   * - 14_route
     - 2.1
     - 6,543 (4,404)
     - 1,335 (880)
     - 305
     - 452 (169)
     - 17.5%
     - 17.9%
   * - 15_final
     - both
     - 0
     - 0
     - 0
     - 0
     - as 14_route
     - as 14_route
   * - final
     - 2.0
     - 0
     - 13 (0)
     - 0
     - 437 (0)
     - 12.1%
     - 12.5%
   * - final
     - 2.1
     - 0
     - 15 (0)
     - 4
     - 248 (0)
     - 17.4%
     - 17.8%

The routing stage's VT swaps went mostly LVT to SLVT (3,290 on release 2.1, 1,737 on release 2.0) and
RVT to SLVT (1,114 and 332). The DEF comparison nets out cells that the stage changed twice and
includes the hold repair and the SRAM taps' trunk sizing, so its counts differ from the repair's own
(1,599 up, 24 down and 6,546 VT on release 2.1). The one clock-tree cell among them
(``clkbuf_6_11__f_clk_core``, BUFx6f to BUFx12f, the trunk restore of run 028) carries no data path
and is left out below.

Slack through the routing stage's cells
---------------------------------------

For each cell that the routing stage made SLVT or upsized, the worst setup slack through it at SS on
the clock-tree database routed globally in the session (as the repair saw it, before its changes)
and on the final database with the ECO stage's extraction. Per cell in
``build/cause/r21_route_cells.csv`` and ``r20_route_cells.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - cells on timed paths (flavour only, upsized)
     - 5,738 (4,404, 1,334)
     - 3,003 (2,069, 934)
   * - slack on global routes, median (5th, 95th percentile)
     - +59.2 (+34.2, +106.5) ps
     - +53.6 (+28.0, +113.4) ps
   * - slack extracted, median (5th, 95th percentile)
     - +133.2 (+93.4, +193.2) ps
     - +105.8 (+62.8, +179.9) ps
   * - worst slack extracted
     - +40.0 ps
     - +31.3 ps
   * - on paths over 30 / 50 / 80 ps extracted
     - 5,738 / 5,726 / 5,618
     - 3,003 / 2,948 / 2,575
   * - on paths already over the 20 ps margin on global routes
     - 5,712 (99.5%)
     - 2,954 (98.4%)
   * - cells on paths under the margin (their endpoints)
     - 26 (4)
     - 49 (14)

Note that the extracted figure includes the stage's own gain, so the two columns are not the
estimate's error. That error is measured on one database below.

Candidates
----------

Estimate error, on release 2.1's final database, endpoint setup slack at SS with each estimate less
the extracted slack (positive is optimistic), ``build/cause/r21_estimate_error.csv``::

    estimate_error placement, extracted slack under 100 ps: 396 endpoints, median -0.0, 5th -14.0, 95th +8.5, most optimistic +12.5, most pessimistic -31.0 ps
    estimate_error global_route, extracted slack under 100 ps: 396 endpoints, median -2.1, 5th -10.5, 95th +4.7, most optimistic +11.7, most pessimistic -51.5 ps
    estimate_error placement, every endpoint: 31543 endpoints, median -0.3, 5th -20.1, 95th +8.2, most optimistic +44.9, most pessimistic -56.3 ps
    estimate_error global_route, every endpoint: 31543 endpoints, median -2.6, 5th -14.3, 95th +3.4, most optimistic +40.6, most pessimistic -70.9 ps

The large errors over every endpoint are on paths with 100 ps or more (SRAM write-data inputs and
register-port readback), where no repair acts. 136 endpoints carry no setup check and are not
counted.

Useful skew, capture-minus-launch clock arrival at SS on each release's final database, extracted,
for the worst path through each of release 2.1's 5,738 cells (5,667 with a register or SRAM at both
ends, 71 at a port)::

    skew: capture less launch, this layout median -0.1, 5th -1.9, 95th +2.1, most optimistic +9.9, most pessimistic -28.3 ps
    skew: capture less launch, other layout median +0.1, 5th -2.8, 95th +2.7, most optimistic +70.6, most pessimistic -47.7 ps
    skew: useful skew lost (other less this), median +0.0, 5th -1.1, 95th +1.2, most optimistic +68.2, most pessimistic -43.2 ps
    skew: 52 paths lost over 10 ps

Release 2.0's 71 ps spread does not lie along these paths. None of the 26 cells under the margin would have cleared it with release 2.0's skew.

Margins against the measured errors:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Wires
     - Measured error (95th percentile, most optimistic)
   * - placement repair and detailed placement
     - 10 ps
     - placement estimate
     - +8.5, +12.5 ps
   * - clock-tree stage
     - 20 ps
     - placement estimate
     - +8.5, +12.5 ps
   * - routing stage
     - 20 ps
     - global-route estimate
     - +4.7, +11.7 ps
   * - ECO stage
     - 20 ps (target 15 and 5)
     - extracted
     - none from the estimate; its setup repair did not run on 2.1 (+40.0 ps)

The routing stage's repair tried again in memory on each release's clock-tree database, after global
routes (``flow/report_repair_trial.tcl``, without the SRAM taps' climb, which moved no setup slack on
either release), ``build/cause/trials.txt``:

.. list-table::
   :header-rows: 1

   * - Release
     - Margin
     - Cells changed
     - Worst slack on global routes
     - Masters changed (to SLVT)
     - SLVT without spares
   * - 2.1
     - 20 ps
     - all
     - +8.6 to +35.9 ps
     - 8,787 (5,117)
     - 8.99% to 19.04%
   * - 2.1
     - 15 ps
     - all
     - +8.6 to +26.3 ps
     - 8,394 (5,332)
     - 8.99% to 19.32%
   * - 2.1
     - 12 ps
     - all
     - +8.6 to +26.5 ps
     - 8,124 (5,126)
     - 8.99% to 18.88%
   * - 2.1
     - 8 ps
     - all
     - +8.6 to +23.8 ps
     - 5,981 (2,741)
     - 8.99% to 13.88%
   * - 2.1
     - 20 ps
     - failing paths
     - +8.6 to +28.1 ps
     - 18 (9)
     - 8.99% to 9.01%
   * - 2.0
     - 20 ps
     - all
     - -2.4 to +27.3 ps
     - 7,105 (2,314)
     - 9.13% to 13.07%
   * - 2.0
     - 20 ps
     - failing paths
     - -2.4 to +28.1 ps
     - 63 (34)
     - 9.13% to 9.20%

Shares of the rise
------------------

Of the routing stage's SLVT increase on release 2.1 (8.9 points without spares, against 3.5 on
release 2.0), the repair's sizing of cells on paths that met accounts for practically all of it: held
to failing paths, the stage adds 0.02 points on release 2.1 and 0.07 on release 2.0, so neither the
stage's rise nor the 5.3 points between the releases would have arisen. The global-route estimate's error accounts for at most the 26 cells on the 4 endpoints under
the margin (0.5% of the cells), because the sizing runs even where no endpoint fails. The lost useful
skew accounts for at most the 52 cells whose paths lost over 10 ps (0.9%), none of which decided
whether the repair ran. The margins' excess over the measured error (20 ps against a worst optimistic
+11.7 ps at the routing stage) moves the share by under 0.5 points between 12 and 20 ps, and not in
one direction, while the placement margin of 10 ps is under that estimate's worst optimistic error.

Power by part
-------------

``scripts/power_parts.py`` on each grade's ``power/instances.tsv`` of the release 2.1 sign-off (run
030), with ``--limits signoff/balsas_mod.limits.toml``, beside release 2.0's from run 026, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0, 1,500 MHz
     - 2.1, 1,500 MHz
     - 2.0, 1,350 MHz
     - 2.1, 1,350 MHz
   * - SRAM cells, from Liberty
     - 14.10
     - 14.10
     - 12.85
     - 12.85
   * - registers (10,010)
     - 26.67
     - 26.80
     - 24.08
     - 24.19
   * - clock tree and gates (805)
     - 8.32
     - 8.31
     - 7.52
     - 7.50
   * - combinational cells
     - 25.13
     - 25.78
     - 22.69
     - 23.28
   * - SRAMs, the specification's figures
     - 24.00
     - 24.00
     - 24.00
     - 24.00
   * - total
     - 98.23
     - 98.99
     - 91.14
     - 91.83
   * - leakage, inside the above
     - 1.38
     - 1.40
     - 1.38
     - 1.40

The combinational cells carry 0.65 of the 0.76 mW at 1,500 MHz and 0.59 of the 0.69 mW at 1,350 MHz,
and the registers most of the rest. Leakage moved by 0.02 mW, so the rise is switching power of
upsized and faster cells, not the SLVT flavour's leakage at TT.

Not checked
-----------

- Which property of release 2.1's clock-tree database draws the all-cells sizing further than release
  2.0's. The trials show only that it comes with the database.
- The trials leave out the SRAM taps' climb and the hold repair that follow the setup repair in the
  stage, and they run at 4 threads against the release's 6. They change 8,787 masters where the
  stage's DEF comparison shows 8,183 (VT, up and down), so they stand for the stage's behaviour, not
  its exact layout.
- No trial was routed, extracted or signed off. The slack that a repair held to failing paths would
  leave after extraction, and its power, are still to be measured.
- The clock-tree and detailed-placement stages' repairs log the same all-cells sizing. We measured
  their counts, not their slack or share.
- Sessions time the slow corner only. The fast corner and hold were not looked at.
