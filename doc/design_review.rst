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
