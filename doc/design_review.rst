Design review
=============

The plan was reviewed against the requirements before design work. Each finding below has a failing case that was worked through the plan, and the fix that went into
the specification or the RTL. A second set of cases (S1 to S6) came later from another reading of the
plan and the requirements, and was handled the same way. The last column names the testbench run
(``+test=NAME``) or flow run that covers the finding, and the status column says whether that run has
passed on the current design. Runs are described in ``tests/tb/README.rst`` and ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Stop so that the lane clock gate closes, then reset the core for 32 cycles: the lane registers see no
       edge and keep old samples through the reset.
     - serious
     - Every clock gate's enable includes its group's reset copy.
     - ``core_reset`` (core reset after a stop, once the lane gate has closed); sign-off gatesim from random starts
     - passed (run 010: sign-off gatesim, and the four-state check with no control output unknown
       after reset on the RTL and the final netlist)
   * - R2
     - With the modulator stopped, a coefficient load answers OKAY but no edge reaches the SRAM.
     - serious
     - The coefficient SRAMs and their pin registers have their own gate, enabled by running, a pending
       command or reset.
     - ``coef`` (load and readback after a fresh reset and after a stop, then samples compared)
     - passed (run 010)
   * - R3
     - A frame underruns at symbol 9,001 and is padded; the mapper's late words are then parsed as a
       descriptor. The same after a core reset in mid-frame.
     - serious
     - The write side frames by the descriptor's length and drops the unread rest of an underrun frame;
       after a core reset it drops words up to the next descriptor tag; a stop never cuts a data frame.
     - ``underrun``, ``core_reset``, ``restart``
     - passed (run 010)
   * - R4
     - ``scan_en`` held at 1 in shift gives every ICG a test enable of 1, so no shift path is timed, and
       clk_axi as a divided clock in shift is timed at 20 ns against a 10 ns tester clock.
     - serious
     - ``scan_en`` is case 0 in func and a timed input in shift; the flow reads one SDC with ``scan_en``
       free; the shift SDC declares both clocks at 10 ns in phase.
     - sign-off timing in mode shift at SS and FF; ``signoff --early`` in both modes
     - passed (run 010: shift setup +639 ps at SS, hold +8.2 ps at FF)
   * - R5
     - Step 0 is committed: the superframe never ends, a stop never takes effect and every coefficient
       command is refused.
     - serious
     - The step resets to 2^31; a write below 2^24 answers SLVERR and has no effect.
     - ``frames`` (configuration writes while a commit is pending)
     - passed (run 010)
   * - R6
     - At step 0.6 x 2^32 lane 0's base moves by 1, 2, 1, 1, 1 while adv is 1, 1, 1, 2, 1, so a lane 0
       window stepped by adv is wrong at most symbol rates.
     - serious
     - Lane 1 advances by adv(k), lane 0 by c1(k-1) + c0(k); both selects are registered and replicated.
     - ``steps`` (0.3 and 0.6 of 2^32, near 2^32), ``marker``
     - passed (run 010)
   * - R7
     - Splitting the east region by box area puts lane 0's 46.8 um SRAM in a 29 um strip and gives the
       lanes 5,960 and 10,490 um2 of free area.
     - serious
     - Lanes are split by free area after their SRAMs; lane 1's SRAM at its region's west end against
       the north edge, lane 0's in the southeast corner against the east edge.
     - floorplan check (lane free area within 5%, no macro across a lane boundary)
     - passed (5,017 and 5,010 um2 free, run 010)
   * - R8
     - The block's own grid drops under 1%, but the chip grid above adds 1.5 to 3%, and drops add.
     - serious
     - The specification's 3% per rail stays the sign-off limit; the design target is 1.5% at the block's
       pins, and one run with feed points at a 50 um bump pitch is reported in the integration notes.
     - sign-off ir check; bump-pitch run
     - passed: 0.83% worst at the pins (run 010); 2.78% worst at a 50 um bump pitch with pad feeds
       (run 011), 4.89% with one point a bump (run 008)
   * - R9
     - After the last superframe symbol about 28 samples are never made, or come out after the next
       enable.
     - minor
     - TAPS/2 + 2 zero symbols (rounded up to even) flush the window; the lane gate closes after the
       last pair leaves; enable clears the lanes.
     - ``restart``, ``steps``
     - passed (run 010)
   * - R10
     - At step 2^30 a queue at 7 of 8 takes a pair and holds 9; writing one symbol instead slips the
       scrambler.
     - minor
     - Pairs only, 16 entries, and a credit count of pairs in flight (see S5).
     - RTL queue assertions in every run; ``steps``, ``workload``
     - passed (run 010)
   * - R11
     - One 1,476-symbol unit leaves 756 symbols after SOSF and SFFI, which is not a whole number of
       capacity units.
     - minor
     - Each 1,476-symbol block is 16 capacity units and a 36-symbol superframe-aligned pilot field.
     - ``frames`` (one and two blocks), ``workload`` (415 blocks)
     - passed (run 010)
   * - R12
     - ``sample_sf_start`` and the latency end point were undefined for an even number of taps and two
       lanes.
     - minor
     - The marker is the first pair in which lane 0 holds the first SOSF symbol at tap TAPS/2 or older
       (see S1); stage R is the port register, 6 cycles after the window register.
     - every run checks the marker's pair; the latency script
     - passed (run 010: marker, and the latency script reads 6 cycles on the final netlist)
   * - R13
     - The SRAMs' Liberty views are typical only.
     - minor
     - 10% derates early and late on both SRAM cells in every mode; SRAM-path figures are estimates.
     - sign-off sdc check
     - passed (run 010)
   * - R14
     - Every SRAM input needs about 50 ps of hold, about four buffers a pin.
     - minor
     - Room at each SRAM's pin edge; the buffers are counted in the cell estimate.
     - hold-buffer count per SRAM and pin edge (``make hold-report``) in the run record
     - counted (run 010): 1.36 buffers a pin over 1,120 SRAM inputs, at most 3.05 a pin (lane 1)
   * - S1
     - Step 2^31 + 2^20: lane 0 moves from tap 7 to tap 9 past the marked tap, so no pair is marked and
       the superframe has no start pulse.
     - serious
     - Mark the first pair with the symbol at tap TAPS/2 or any older tap.
     - ``marker`` (a superframe in which lane 0 skips tap TAPS/2)
     - passed (run 010)
   * - S2
     - The first frame after power-up, or after a core reset between frames, is accepted and dropped
       by the tlast-based resynchronization.
     - serious
     - After a core reset the write side drops words only up to the next word with the descriptor tag
       ``0x8``, which no data word uses, and stores it.
     - ``core_reset`` (a whole frame after the reset is sent)
     - passed (run 010)
   * - S3
     - A step committed while running has no defined first sample: it depends on queue occupancy.
     - serious
     - The superframe mark travels with the symbols; the new step applies from pair m + 8 after the
       superframe's marked pair m.
     - ``marker`` (two step changes while running)
     - passed (run 010)
   * - S4
     - After a core reset alone the active step returns to 2^31 while the shadow still reads 2^30; after a
       register-port reset alone the shadows return to reset values and a partial commit changes the step.
     - serious
     - A core reset clears ENABLE and every start copies the shadows; a register-port reset loads the
       shadows from the active values.
     - ``core_reset``, ``axi_reset``
     - passed (run 010)
   * - S5
     - Reserving 2 entries for each register stage between the check and the write lets a 16-entry
       queue fall to 1 and underflow at step 0.95 x 2^32.
     - serious
     - The producer's credit counts pairs actually in flight.
     - ``workload`` and ``underrun`` at 0.95 x 2^32, RTL queue assertions
     - passed (run 010)
   * - S6
     - Shadow writes between a commit and the superframe start mix two configurations.
     - serious
     - While a commit is pending, configuration writes answer SLVERR; STATUS shows the pending state.
     - ``frames`` (configuration writes while a commit is pending)
     - passed (run 010)

Release 1.1
-----------

The plan's section "Release 1.1: bank clock gating and early SRAM clocks" changes the frame buffer's
clocking, so it was reviewed the same way before the release was built, by a reviewer who had no part
in it and had the requirements, the plan and the released design's files. The reviewer worked bank
accesses cycle by cycle through the gate (a write and then a read of one bank, read-wins, an abandon
after an underrun, the first access after reset), held read data with a stopped bank clock, reset and
scan shift through the new gates, the gate enable's setup and hold against an early clock, and the
clock-pin power, and found no fault in those. The findings below (T1 to T8) were worked against the
plan and a first build of it. C1 to C3 are cases that the release itself asks to be kept in this
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The plan said that every change after RTL freeze is an ECO on the frozen database, yet release
       1.1 changes the RTL and the clock-tree, routing and ECO stages and is rebuilt from synthesis, so
       make at the new commit no longer rebuilds release 1.0.
     - serious
     - Release 1.1 is a new freeze in the same outline, with its reason in the plan ("RTL freeze").
       Release 1.0 stays the layout of ``4a29c76``, rebuilt from that commit (run 015), and the README
       names each release by its commit.
     - ``make signoff`` in a clean checkout of each release's commit
     - passed (run 016 at ``ea04192``; release 1.0 rebuilt from ``327308b`` in run 015)
   * - T2
     - Of 2,574 hold buffers in release 1.0, 1,292 are off the SRAM inputs, so a total of 1,600 leaves
       8 buffers of room while the plan raises the hold-repair margins. A first build with margins of
       8, 8 and 9 ps gave 1,864 and then 2,949 buffers, with 1,061 and then 1,877 on scan inputs.
     - medium
     - Hold repair buffers only the ends that miss its margin; by default the router's repair also
       padded ends that met it narrowly. Margins of 5 ps at the clock tree and 7 ps at global route,
       and the ECO stage's target set from the measured gap to sign-off (C3).
     - ``make hold-report`` and the hold-buffer own check
     - passed (run 016: 975 hold buffers, none on SRAM inputs)
   * - T3
     - The plan set no limit on the setup cost of an early SRAM clock and understated it: taps move by
       whole tree levels and overshoot the need (85 to 135 ps at SS against the plan's 95 ps).
     - medium
     - The 60 ps setup floor over the SRAM's inputs and its gate's enables is in the plan, with the
       measured shifts.
     - ``make sram-clock-report``; sign-off setup at SS
     - passed (run 016: SRAM inputs +235.2 ps and bank gate enables +206.3 ps of setup at SS)
   * - T4
     - The shift was chosen once, from placement estimates. Lane 0's coefficient SRAM read +31.9 ps of
       input hold at the clock-tree stage, was not moved, and ended with 214 hold buffers (110 in
       release 1.0).
     - medium
     - The routing stage reads every SRAM's input hold again on global-route wires and climbs further
       under 10 ps. Lane 0's SRAM read +2.4 ps there and climbed one level.
     - route log; ``make hold-report`` per SRAM
     - passed (run 016: no hold buffer on any SRAM input)
   * - T5
     - The power estimate took two thirds of a bank access per cycle, but the workload runs at 1.9
       symbols a cycle and about 1.16 accesses a cycle (about 4.2 mW in the banks, 90 mW in all).
     - low
     - The plan's estimate is corrected and says where it comes from.
     - sign-off power and its 95 mW goal
     - passed (run 016: 89.65 mW, 0.66 mW a bank)
   * - T6
     - The plan said that the SRAM input hold slack holds the SRAMs' 10% derate, but the SDC derates
       their cell delays only, so it enters the paths out of the SRAM and not the input check.
     - low
     - Wording of the plan and the clock-tree script corrected.
     - none needed
     - fixed
   * - T7
     - The plan listed none of the documents and records that the change moves (integration notes at
       115 mW, the README's targets, this table, a run record, the views).
     - low
     - The release section lists them.
     - the release's run record and ``make check-views``
     - done (run 016; views check passes)
   * - T8
     - An early SRAM clock takes the whole shift off the hold margin of the paths out of the SRAM,
       tightest at SS, and the plan did not mention it (about +40 ps for a bank, estimated).
     - low
     - The plan says so, and ``make sram-clock-report`` prints the output hold of each SRAM at SS and FF.
     - ``make sram-clock-report``; sign-off hold
     - passed (run 016: at least +149.8 ps of hold out of the SRAMs at SS)
   * - C1
     - Hold buffers by class before and after the release.
     - case
     - Counted on release 1.0 (run 015) and on release 1.1.
     - run record of release 1.1
     - recorded (run 016: 2,574 to 975 in all, 1,282 to 0 on SRAM inputs)
   * - C2
     - The scan chains are left in location order, because the scan-input buffers sit between
       neighbours on one clock-tree leaf, where no chain order helps.
     - case
     - No change to the chains; the scan-input count before and after is in the run record.
     - run record of release 1.1; scan check
     - recorded (run 016: 845 to 570 chain ends on scan inputs; every chain shifts)
   * - C3
     - The flow's hold-repair margins against sign-off's hold figure: an end that the flow leaves just
       above its margin can read under +6 ps at sign-off.
     - case
     - On the first 1.1 layout the ECO stage read +6.7 ps and sign-off +4.5 ps. At one end the flow
       read up to 3.4 ps above sign-off (median 0.35 ps), so the ECO stage aims hold at 10 ps.
     - sign-off's ``hold_slack_ns`` goal (at least 0.006)
     - passed (run 016: +7.0 ps at sign-off)

Release 1.2
-----------

The plan's section "Release 1.2: spectral inversion, a functional ECO on release 1.1" was reviewed
the same way before the layout was touched, by a reviewer who had no part in it and had the
requirements, the plan, the released design's RTL, model, cases and flow, and run 016. Saturation
after the conjugate (it acts on symbols before the shaper), the conjugate table for R = 0 to 3, pairs
that never straddle a superframe boundary (superframes start on even indices), scan balance with a
few new flops, and the power and setup margins held up. The findings below (U1 to U4) were fixed in
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - The plan said that every release 1.1 case passes unchanged, but the coefficient case reads
       ``ID`` (``0xBA150112``) and probes ``0x028`` for DECERR, and the frame and register-port reset
       cases read ``ID`` too. On the new netlist ``ID`` is ``0xBA150212`` and ``0x028`` answers OKAY.
     - high
     - Those three cases are regenerated from the new model in the patched copy. The claim is that
       every sample pair, marker and count is unchanged with ``INVERT`` at 0, and ``make eco-cases``
       shows every other case regenerated byte for byte.
     - ``make eco-cases``; sign-off bench and gatesim of the ECO
     - passed (run 017: every other case file regenerated byte for byte; 12 runs pass on the patched
       RTL, the new netlist and the ECO's netlist)
   * - U2
     - The patch replaces the Q-output selects of both rotations and the old cones of the write
       response and read-data bits. The dead gates are removed, and a kept placement counts a removed
       start cell as moved.
     - medium
     - Every removed start cell is listed under ``[frozen]`` ``except`` with the reason, from the
       patch's own list of dead cells.
     - sign-off frozen check of the ECO
     - passed (run 017: 3 removed cells listed, frozen 7 of 7, 0 cells moved)
   * - U3
     - Copying the cones of the write response (write-data merge, refusal decode), three read-data
       bits and both rotations' Q outputs back to registers is about 450 cells before hold buffers,
       over the target of 300 added cells.
     - medium
     - The patch is cut at nets that the frozen netlist already has with the same function, and its
       budget is derived and written in the plan before the layout is touched. The 300-cell target
       stays, hold buffers included.
     - the plan's budget; sign-off's ``cells_added`` goal
     - passed (run 017: 50 patch cells, 52 added with the hold buffers)
   * - U4
     - New flops change the sink sets of existing gated clock nets, whose reroute moves every sink's
       arrival. Shadow-to-active and scan links on those nets are not touched paths, and release 1.1
       reads +7.0 ps against the +6 ps goal with up to 3.4 ps of flow-to-sign-off gap.
     - medium
     - After the reroute the whole design is timed and hold is repaired at every end under 10 ps, as
       in release 1.1's ECO stage, with those buffers counted in the cells added.
     - sign-off hold at FF and its ``hold_slack_ns`` goal
     - passed (run 017: 2 hold buffers, +7.0 ps at sign-off)

Release 1.3
-----------

The plan's section "Release 1.3: spare cells in the base" was reviewed before the stage was written,
by one reviewer who read the requirements, the whole plan, the released design's flow scripts, own
checks, release 1.2 stage and run 017, and the sign-off command's notes on frozen comparison,
structure and equivalence, and ran nothing. That the lanes' regions are no longer fences in the routed
database, so that groups can be legalized inside them, held up. The findings below (V1 to V6) were
fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - Every register is an SDFH after scan insertion. A tied spare SDFH in no chain fails the scan
       check's count and the floorplan check's scan-enable and chain items, a plain spare flop fails
       the count of plain flops, and a later change with a non-scan flop leaves full scan.
     - high
     - Spares are SDFH of the size and flavour most registers have. The scan, floorplan and clock
       checks set the ``spare_*`` flops apart by name and report them as tied and in no chain, and
       hold every other flop as before. A later change stitches each spare flop it uses into a chain
       of 620 flops.
     - own scan, floorplan and clock checks on the release 1.3 database, each with a bad case that
       leaves a functional flop out of its chain or its clock
     - passed (run 018: scan, floorplan and clock checks pass with 80 spare flops tied and in no chain,
       9,928 of 9,928 functional flops in 16 chains; each new bad case failed)
   * - V2
     - A spare flop with a tied clock may be an unclocked register: the clock check asks for a clock
       at every flop's clock pin, and the timer lists a register clock pin held constant as
       unclocked, which the constraint check fails.
     - high
     - One group is tried on a copy of release 1.2's database with sign-off's constraint, clock,
       structure and equivalence checks before the stage is written. Only if the tied clock is
       reported are spare flops clocked from a gated leaf.
     - ``make spares-trial``
     - passed (run 018: constraint, clock, structure and equivalence checks pass with the clock tied,
       0 register clock pins without a clock, 9,939 clock pins as release 1.2; clocks stay tied)
   * - V3
     - CI was 25 min 42 s at release 1.2 against its 30 minute aim, and release 1.3 adds a stage over
       the whole routed block, its checks and an equivalence proof.
     - high
     - Release 1.3's checks on the final database replace release 1.2's on its intermediate one in
       CI. Release 1.2's patch proof and bench stay, and both frozen comparisons and the GDS move to
       ``make signoff``.
     - CI's measured time
     - passed (run 018: CI 21 min 48 s)
   * - V4
     - A group beside a flop can take the access of a pin, and the router then reroutes functional
       nets, unseen by a frozen table without wires, at under 1 ps of hold room.
     - high
     - A spare whose pins the held wiring shuts in moves before the final route, and the stage fails
       rather than move a functional wire. The frozen table keeps the wires and vias of M1 to M7 with
       only the ``spare_*`` cells and nets excepted.
     - sign-off frozen check of release 1.3; ``make spares-force-bad``
     - passed (run 018: frozen 22 of 22 with M1 to M7 kept, 320 tie nets excepted; the forced
       group failed the stage)
   * - V5
     - The plan bounded a tie cell's fanout by the locked limits, which set no fanout.
     - low
     - At most 8 inputs a tie cell.
     - spare report
     - passed (run 018: largest fanout 8 over 320 tie cells)
   * - V6
     - The layout's repair uses L, R and SL cells, while the plan said no SLVT spare.
     - low
     - Spares are LVT and RVT only.
     - spare report
     - passed (run 018: 880 spares of L, 320 tie cells of R)

Release 1.4
-----------

The plan's section "Release 1.4: superframe toggle in metal alone" follows a review of the
release 1.4 plan by one reviewer, who read the requirements, the whole plan with its
release 1.4 section, the released register-port RTL, the release 1.3 stage and sign-off
configuration, the case generator, the own checks, run 018 and the sign-off command's notes on frozen
comparison, the bench and electrical checks, and ran nothing. That the lanes' gate passes the edge
after the last marked pair, that the core reset clears the toggle and the register-port reset keeps
it, that a read gives a fixed clk_core offset, that only ``ID`` bit 8 changes, the chain count, and
that ``base_layers`` matches by master and place so that rewiring passes with no ``except``, all held
up. The findings below (W1 to W5) were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - A used spare fails either the frozen figures or the own checks. Renamed to its register's name,
       the spare SDFH counts as one cell added and one removed, and a placement change. Kept as
       ``spare_gNN_sdfh_K``, it is held by the scan, floorplan and clock checks to be tied and in no
       chain, and the chains count 9,928 functional flops.
     - high
     - Used spares keep their names. The stage writes the list of spares it used, and the scan,
       floorplan, clock and SLVT checks and the spare report take listed spares as functional cells,
       each with a bad case in which a listed spare is left tied.
     - sign-off frozen and goals of release 1.4; own checks with ``USED_SPARES``;
       ``make toggle-own-checks-bad``
     - passed (run 019: 0 cells added, removed, moved or resized, frozen 10 of 10; scan, floorplan and clock checks with 14 listed spares, 9,929 of 9,929 flops in chains; each listed-spare bad case failed)
   * - W2
     - Release 1.2's ``STATUS`` expectations break the cases. The case generator writes literal
       ``STATUS`` values, and the frames case reads 1 after its first marked pair where the patched
       model gives ``0x11``.
     - high
     - Every ``STATUS`` expectation comes from the patched model. Every case that reads ``STATUS``
       after a marked pair, or reads ``ID``, is written again by make in the copy, and the cases check
       lists them and shows every other case byte for byte.
     - ``make toggle-cases``; sign-off bench of release 1.4
     - passed (run 019: bench 12 of 12 runs on the patched RTL and the routed netlist; make toggle-cases passed, 13 files differ as listed)
   * - W3
     - The bench has no run to spare: release 1.2's bench has 12 runs, sign-off's most.
     - medium
     - The toggle's tests go into runs that are written again anyway, and no run is added.
     - sign-off design and bench checks of release 1.4
     - passed (run 019: design check with 12 runs, bench 15.3 s)
   * - W4
     - The toggle crosses about 200 um with a x1 driver, which would give a slew near 420 ps at SS, and
       on the port register's net would add about 170 ps to ``sample_sf_start``.
     - medium
     - The flop and its gates stand in g24, 10 um from the port register, and load the port register's
       QN net by one pin. The toggle reaches the read cone through the BUFx4 spares of three groups.
       Slew and the clk_core to clk_axi path are estimated from the placement before routing.
     - the stage's estimate and timing reports; sign-off slack and electrical checks
     - passed (run 019: toggle QN slew 136 ps routed, 102 ps estimated; toggle to rdata_q[4] +79.7 ps routed, +85.2 ps estimated; electrical check passed)
   * - W5
     - Hold room is under 1 ps in sign-off, while the stage's extractor reads more, so a loss of 1 to
       4 ps at a clock leaf with one more sink could pass the stage and fail sign-off.
     - medium
     - The stage compares every hold end under 10 ps on its extractor with the start, chooses the
       leaf on which none loses more than 0.5 ps, and fails otherwise.
     - the stage's timing step; ``make toggle-hold-bad``; sign-off hold goal
     - passed (run 019: worst loss 0.15 ps on leaf 81; make toggle-hold-bad failed on all three leaves; sign-off hold +6.796 ps)

Release 2.0
-----------

The plan's section "Release 2.0: a 1,500 MHz speed grade" follows a review of the release 2.0 plan by
one reviewer, who read the requirements and the whole plan with its release 2.0 section and ran
nothing. The slack table (74.0 ps less for every class, 148.1 ps less on the register port), the power
and IR scaling, the notched core's area, and the claim that hold does not depend on the period for
single-cycle paths between the aligned clocks all held up. The findings below (X1 to X5) were fixed in
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - X1
     - A latency change passes every check and breaks the 1,350 MHz chip. If a faster product adder
       still leaves M2 short and M2 is split, the latency becomes 7 (8 with S3). The bench cannot see
       latency, ``ID`` stays 3 and the latency check allowed up to 9, so both sign-offs pass, while in
       the current chip every superframe start lands 1 to 2 cycles off the beam-hopping timer.
     - medium
     - The latency stays exactly 6 and the latency check fails on anything else. Logic moves across
       the existing stage boundaries instead. A class that cannot close without a seventh stage after
       three attempts stays a listed miss, because a latency change is a new interface revision.
     - own latency check on the routed netlist, with a bad input for each direction
     - passed (run 026: 6 cycles in both lanes; the bad inputs read 7 and 5 cycles and fail)
   * - X2
     - The two power goals disagree. The SRAMs' 24 mW and about 1.35 mW of leakage do not scale with
       the clock, so 95 mW at 1,350 MHz is 102.7 mW at 1,500 MHz, not 105.5. A layout reading 105.0 mW
       would pass the grade and read 97.0 mW at 1,350 MHz, failing release 1.1's goal.
     - medium
     - The grade's goal is 102.7 mW, and the adders, spares and upsizing are budgeted against 95 mW at
       1,350 MHz.
     - power goals of both sign-off configurations on the one layout
     - passed (run 026: 98.2 mW at 1,500 MHz, 91.1 mW at 1,350 MHz)
   * - X3
     - The spare sizing test loses its reference. It anchors release 1.2's patch cells at the sites
       that release 1.2's ECO stage gave them, and that stage and its database leave the mainline.
     - medium
     - The cell lists of release 1.2's and 1.4's patches (each cell's kind and the registers it
       connects, by RTL name) are kept as a generated file with its generator, and the test anchors
       each cell at those registers' 2.0 positions.
     - spare report and its bad input
     - passed (run 026: 64 of 64 patch cells matched within 40 um; with the spare flops dropped 60 of 64, which fails)
   * - X4
     - A release rebuilt from its commit is held to nothing outside it, and its base can drift. A work
       tree under ``build/`` has no locked copy beside it, and a tool update that moves one cell of
       release 1.1 gives a release 1.3 base that no longer matches the released one.
     - medium
     - The rebuilt release is held to the limits and bench that its own commit carries, and the record
       says so. The release notes give the SHA-256 of release 1.4's four final DEFs, and ``make
       release-rebuild`` fails on a difference.
     - ``make release-rebuild RELEASE=1.4``
     - passed (run 022: the four DEFs' SHA-256 matched and all four configurations passed, from ``5d02793``)
   * - X5
     - The adder's cell count is half the real figure. A 22-bit Sklansky adder is about 112 cells
       against 22 FAx1, so 72 product adders and 4 sum adders add about 7,500 cells, 2 to 2.6 points of
       utilization, not 4,000.
     - low
     - The plan gives about 7,500 cells and 65 to 67% utilization, names smaller adders and
       carry-save products into S1 as alternatives, and the adder is chosen from a trial synthesis of
       one lane before the utilization and power budgets are set.
     - adder trial on one lane
     - passed (run 023: the ``+`` operators kept, 16,677 cells a lane; run 026: 61.78% utilization)

Release 2.1
-----------

The plan's section "Release 2.1: the port registers' clock arrival, balanced in the tree" follows a
review of the release 2.1 plan by one reviewer, who read the requirements, the whole plan with its
release 2.1 section, the released 2.0 flow's clock-tree, routing and ECO stages, the clock check, the
shared constraints, the spare report, runs 014, 015, 022, 025 and 026 and the sign-off command's SDC
helper and timing notes, and ran nothing. The arithmetic of release 2.0's correction, most of the
20 ps gap, the clock wires' estimate on M5 against routing on M4 to M7, the sizing steps, the power
and hold-buffer headroom and the CI room all held up. The findings below (Y1 to Y5) were fixed in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Y1
     - Port budgets count from a reference register picked before any wire exists. The SDC helper
       picks the register nearest the mean when the constraints are read; the route and ECO stages,
       the clock check and the views' SDC read them before parasitics, sign-off after extraction.
       Moving the stream registers to within 15 ps removes up to 44 ps of input hold cushion, and a
       reference 5 ps later in sign-off reads about +5 ps against the +6 ps goal.
     - high
     - Every session that times the ports reads the constraints after its parasitics; the clock
       check prints the reference register's offset from the mean at SS and FF and fails above 1 ps.
     - clock check (reference lines) and its bad input ``tests/cases/clock_reference_late.sdc``;
       ``read_port_constraints`` refuses constraints read behind the tree before parasitics
     - passed (run 030: references within 0.06 ps at both corners; the bad input reads +8.39 ps and fails)
   * - Y2
     - The fine step is judged before it is routed, and never again. The ECO stage climbs with an
       empty update, so each move is timed on the old wires; the later reroute moves the parent
       branch and sibling leaves unjudged, and the stage writes the final database with violations.
     - medium
     - The leaf driver is sized in either direction; each pass routes the changed nets, extracts and
       measures with the check's code, up to three passes, and the stage fails outside the target.
       Release 2.0's stale-wire error is measured in run 027 (-14.7 to +4.3 ps).
     - ECO stage's final figures against the clock check (1 ps agreement) and its bad input
     - passed (run 030: two passes, worst port register -6.5 ps before and -5.5 ps after; stage and
       check 0.00 ps apart at every port register; the bad input, 2.5 ps apart, fails)
   * - Y3
     - The clk_axi target rests on a one-sided loop of whole buffers on estimates: one BUFx4 is about
       36 ps at SS, and an estimated +20 ps lands at about -16 ps.
     - medium
     - clk_axi's root is balanced in both directions by root-buffer size, at the clock-tree stage on
       the estimate and at the ECO stage on extracted wires, with the check's code at SS and FF.
     - clock check (clk_axi offset against the 15 ps target)
     - passed (run 030: +7.9 ps and +4.8 ps at SS and FF before the ECO stage's pass, -1.7 ps and
       -1.0 ps after)
   * - Y4
     - The release target would rebuild 2.0 at the wrong thread count. It ran every release at 8
       threads; release 2.0's DEF came from run 026 at 6, and byte identity was shown only at equal
       counts.
     - medium
     - The target runs each release at its sign-off run's thread count (2.0 at 6, 1.x at 8).
     - ``make release-rebuild RELEASE=2.0``
     - passed (run 027: DEF checksum matched, SIGNOFF PASS at both grades, own checks passed)
   * - Y5
     - The skew bound is not release 2.0's figure: 40.5 ps is run 025's, before the ECO stage moved
       the stream registers; run 026 prints no skew.
     - low
     - The bound is measured by the check on release 2.0's final database at SS and FF.
     - clock check's targets (``CLOCKS_SKEW_BOUNDS`` in ``scripts/checks.mk``)
     - passed (run 027: 71.2 ps at SS, 41.7 ps at FF on release 2.0; run 030: 18.4 and 14.6 ps)

Release 2.2
-----------

The plan's section "Release 2.2: power recovery at both grades" follows a review of the release 2.2
plan by one reviewer, who read the requirements, the whole plan with its release 2.2 section, the
released flow's setup, repair, detailed placement, clock-tree, routing and ECO stages, the synthesis
and layout option files, runs 026 and 028 to 030, the sign-off configurations and the locked limits,
and ran nothing. The quoted 2.1 figures, release 2.0's power by part, the repair margins of every
stage and the room on hold buffers, IR, port registers and CI all held up. The findings below (Z1 to
Z5) were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Z1
     - Recovery spends the headroom that later metal-only changes need. Release 1.4's change added a
       pin to the core reset's inverter (155 to 215 ps of slew at SS) and kept +15 ps only where
       slack stood far above it; recovered to the goal, the same pin takes the reset paths under
       +15 ps and a downsized inverter past Liberty's 320 ps.
     - high
     - Recovery keeps every path through a changed cell at +30 ps or more at 1,500 MHz SS and each
       changed driver's slew within 200 ps at SS, and leaves the register port, the assembler, the
       scrambler, the reset and scan-enable trees and the output ports' cones alone.
     - the ECO stage's recovery (``flow/recover.tcl``), its closing figures and
       ``reports/16_eco_recovered.csv``
     - passed (run 034: 11,058 cells changed, worst setup through them +30.0 ps, worst slew
       196.6 ps; 7,275 cells left alone)
   * - Z2
     - Register recovery reroutes clock leaves after the clock passes. The ECO stage reroutes every
       net whose pins changed, master included, and a rerouted leaf moves up to 3 ps, so at FF
       14.6 ps of skew can read 20.6 ps against 20.
     - medium
     - Registers change by flavour alone, which keeps their pins and wires, so no net is routed again;
       the ECO stage's last clock check bounds clk_core's skew as well.
     - the ECO stage's last clock check (24 / 19 ps), the clock check's skew bounds and their bad
       input ``tests/cases/clock_register_late.tcl``
     - passed (run 034: 18.3 / 17.4 ps at SS / FF; the bad input fails)
   * - Z3
     - The flow's power estimate is not at sign-off's corner: at SS leakage reads about seven times
       its TT figure, so a flavour swap looks several times better than it is.
     - medium
     - Ideas are judged by a power report at TT with the stage's wires and the workload's activity,
       beside sign-off's power check on the same database.
     - ``make power-report`` and its bad inputs
     - passed (run 033: on release 2.1 it reads 0.96 mW over sign-off, from the flow extractor's
       wire capacitance, and every idea was judged by it)
   * - Z4
     - The SLVT target does not say which count: 12.1% and 17.4% include the 1,360 spare cells, and
       without them releases 2.0 and 2.1 read 12.5% and 17.8%.
     - low
     - The target is 12% of the cells without spares.
     - the SLVT check's target and its bad input ``tests/cases/vt_some_slvt.tcl``
     - passed (run 034: 3.2% without spares, 3.1% with them; the bad input fails)
   * - Z5
     - The 1,350 MHz goal binds, not the 1,500 MHz one: power moved 0.905 times as much at 1,350 MHz
       as at 1,500 MHz from 2.0 to 2.1, so a layout at 97.0 mW reads 90.03 mW against 90.0.
     - low
     - The 1,350 MHz goal is 90.05 mW.
     - sign-off's goals in ``signoff/balsas_mod.toml``
     - passed (run 034: 89.10 mW)

Release 2.3
-----------

The RTL of releases 1.0 to 2.2 fails the three cases below, each of which runs at the ports. They were
fixed in the RTL of release 2.3 (the plan, section "Release 2.3: register-port handshakes, coefficient
responses and the write side's rate"), and each failing case is a test that fails on the RTL before
the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A write of ``ENABLE`` = 1 is presented while stopped, and ``rst_axi_n`` falls with the valids
       after the first clk_axi edge that samples them. ``s_axil_awready`` rises with the valids low,
       BVALID follows and the modulator starts. A withdrawn ``COEF_CMD`` loads the staged row, and a
       withdrawn read gets RVALID.
     - serious
     - An access is carried out in the cycle after its ready cycle, only if the pin registers hold the
       valids of the handshake edge.
     - ``withdrawn_write`` and ``withdrawn_read`` of the port-level testbench; ``coef_resets``
     - passed (run 035, and ``make bench-ports``)
   * - T2
     - ``rst_core_n`` falls one or two clk_core cycles before a ``LOAD`` alone is taken. The sequencer
       starts before the core-reset copy rises, its write pulse reaches both SRAMs, and the response
       is SLVERR.
     - serious
     - A ``LOAD`` alone that the core reset ends answers OKAY exactly when its write pulse was high.
     - ``coef_resets`` (core reset trial 3)
     - passed (run 035)
   * - T3
     - At ``STEP`` = 0xABAE2D49 with two-block superframes, frames of 300 to 500 slots and a word
       offered every cycle, the port takes 114 to 190 of 256 words while the buffer is far from full.
     - medium
     - A word that meets a read of its bank waits a cycle in its own data register, even or odd, and
       is written in the next cycle beside the next word, without lowering ``s_axis_tready``.
     - ``stream_rate`` of the port-level testbench
     - passed (``make bench-ports``: 256 of 256 words in every judged window)
