Balsas-MOD implementation plan
==============================

Balsas-MOD is the superframe modulator of the satellite-gateway modulator ASIC. The chip carries two
copies, one for each RF output, and each feeds a 2.7 GS/s DAC through the chip's JESD204C transmit
block. The block takes mapped symbols from the mapper, holds them in a frame buffer, builds DVB-S2X
Annex E superframes around them, scrambles them and resamples them through a polyphase shaper into
two complex samples in every clk_core cycle. It is hardened as one flat ASAP7 block, ``balsas_mod``,
at 1.35 GHz. What is seen at the ports and registers is specified in the Balsas-MOD interface
specification.

Units and data flow
-------------------

Symbols move from west to east through the units below. Each unit is one module, or a few, and each
module is one file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Job
   * - Stream input
     - ``stream_in``
     - clk_core
     - AXI4-Stream slave, clamp, tag split, write skid
   * - Frame buffer
     - ``frame_buffer``, ``sram_256x64``
     - clk_core
     - 2,048 words in eight ``fakeram_256x64`` banks (bank = word address mod 8), write-side framing
   * - Superframe assembler
     - ``sf_assembler`` and its submodules
     - clk_core
     - SOSF, SFFI, PL headers, pilots, dummy frames, frame choice, stop, two symbols a cycle
   * - PL scrambler
     - ``pl_scrambler``
     - clk_core
     - reference and payload Gold-code generators, two symbols a cycle
   * - Sample engine
     - ``sample_engine``, ``symbol_queue``, ``timing_nco``
     - clk_core
     - registered hops to the lanes, two symbol queues, the NCO, marker and step timing
   * - Shaper lane (two)
     - ``shaper_lane``, ``tap_window``, ``sram_64x256``, ``tap_multiplier``, ``sum_tree``, ``round_saturate``
     - clk_core
     - tap window, coefficient read, TAPS complex products, exact sum, rounding and saturation
   * - Register port
     - ``axil_regs``
     - clk_axi
     - AXI4-Lite slave, shadow registers, coefficient staging and commands, status
   * - Wrappers
     - ``clock_gate``, ``reset_sync``, ``sram_*``
     - both
     - the only modules that name ICG, synchronizer and SRAM cells

Size
----

The size parameter is ``TAPS``, the taps per lane. It is planned at 16, and the specification accepts
8 to 18. Each lane has 2 x TAPS multipliers of 12 by 10 bits, which with their pipeline registers are
most of the block's cells, so eight taps take roughly 40% off the block. The parameter is set once,
from the first synthesis, so that the placed block comes nearest 83,000 cells. The testbench never
overrides it.

Throughput and latency
----------------------

The block makes two samples in every clk_core cycle, which at 1.35 Gbaud is two samples a symbol
(step 2^31). The NCO and each lane's window advance are one-cycle recurrences, so neither can be
pipelined away: the NCO's adder and the window's 3:1 select are the only logic in those loops, and
the select is registered and copied so that each copy drives about 64 select inputs.

The shaper's stages, counted from the tap window register, are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Contents
   * - W
     - 0
     - tap window register (TAPS symbols)
   * - M1
     - 1
     - partial products, first compression, carry-save
   * - M2
     - 2
     - 2 x TAPS products of 22 bits
   * - S1
     - 3
     - sum tree to four rows
   * - S2
     - 4
     - sum tree to two rows
   * - S3
     - 5
     - carry-propagate sum, 27 bits
   * - R
     - 6
     - rounded and saturated, the sample port register

The window-to-output latency is therefore 6 cycles, against the specification's limit of 9, which
leaves three stages for timing fixes. The latency is fixed because the chip's beam-hopping timer
schedules superframe starts against it.

The product of a Q1.11 coefficient and a Q1.9 component is Q2.20 in 22 bits. A sum of 16 products
fits 26 bits and one of 18 fits 27, and rounding drops 9 fraction bits.

Each coefficient SRAM's read data (12 x TAPS bits) is registered at the SRAM pins and registered again
in each tap's slice, because it fans out to 2 x TAPS multipliers across the lane.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - clk_core
     - port ``clk_core``
     - 740.7 ps
     - every datapath register and SRAM
   * - clk_axi
     - port ``clk_axi``
     - 1,481.4 ps
     - divided by 2 from clk_core outside the block, rising edges aligned at the ports

In mode ``func`` the SDC declares clk_axi as a clock generated from the clk_core port, so transfers
between the two domains are timed single-cycle paths with no synchronizer. The clk_axi tree is
balanced to clk_core's insertion delay. In mode ``shift`` the tester drives both clocks at 100 MHz in
phase, so the shift SDC declares each as its own 10 ns clock with aligned edges. ``scan_en`` is held
at 0 by case analysis in ``func`` and timed as an ordinary input in ``shift``. The flow reads one SDC
with ``scan_en`` free, so that placement and repair see both functional and shift paths.

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Derates of 5% early and late
apply to cells and nets, and 10% to the two SRAMs, whose Liberty views are typical only. Figures on
SRAM paths are therefore estimates.

Resets
------

Each clock domain has its own reset, synchronized by a two-stage ``reset_sync`` in its own domain and
then spread through registered copies, one for each unit or slice group. Every register has a
synchronous reset, and every clock gate's enable includes its group's reset copy, so that gated
registers get clock edges through the whole reset. The minimum lengths (32 clk_core and 16 clk_axi
cycles) cover the synchronizer, the reset copies and a flush of the lane pipeline.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
   * - symbol stream
     - west
     - 300 ps in and out, clk_core
   * - samples
     - notch (lane 0 and control on the notch's south edge, lane 1 on its west edge)
     - 260 ps out, clk_core
   * - register port
     - south
     - 815 ps in and out of 1,481.4 ps, clk_axi
   * - clocks and resets
     - south
     - resets bounded to their synchronizers within one clk_core period
   * - scan
     - south
     - 3 ns in and out at 100 MHz, shift

Budgets count from the mean clock arrival at the port registers, which sit within 30 ps of it.

Floorplan
---------

The outline is a 3:1 rectangle with its northeast corner notched out (30% of the width by 45% of the
height) for the JESD204C transmit block. Utilization is 62% of the notched core at RTL freeze, and the
outline is fixed from then on.

RTL freeze
~~~~~~~~~~

The RTL was frozen at TAPS = 18 as of commit ``acc7951`` for release 1.0. Release 1.1 changes it
once, for the frame-buffer bank clock gates (see "Release 1.1: bank clock gating and early SRAM
clocks"), and is a new freeze. That change moves eight clock gates, the tree tap of every SRAM and
most hold buffers, so release 1.1 is synthesized and laid out again in the same outline rather than
patched into the 1.0 database. Release 1.0 stays the layout of commit ``4a29c76``, which rebuilds
it. After the 1.1 freeze, a change to the design is an ECO on its database. The outline, sized from
the 1.0 netlist for 62% utilization over the notched core, is fixed in ``flow/floorplan.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die width x height
     - 302.130 x 100.710 um (5,595 sites x 373 rows)
   * - notch (northeast corner)
     - 90.666 x 45.360 um (1,679 sites x 168 rows)
   * - bounding-box die area
     - 30,427.5 um2
   * - notched core (1.08 um margin)
     - 25,449.4 um2
   * - cells and SRAMs over the notched core
     - 61.75% (6,985.7 um2 of cells and 8,730.1 um2 of SRAMs from the netlist)

- West: the eight frame-buffer SRAMs (16.72 x 42 um) in four columns of two, one against the south edge
  and one against the north edge in each column. Columns are mirrored in pairs so that each pair's
  pins face one logic channel, which holds that pair's bank logic. The stream input registers sit at
  the west edge between the first column's two SRAMs.
- Middle: the assembler, scrambler and sample-engine control in one column at mid-height, with the
  register port against the south edge beside its pins.
- East: the two lanes, split by equal free area after their SRAMs and halos. Lane 1 takes the region
  west of the notch above a south strip and ends at the notch's west edge, with its coefficient SRAM
  (33.25 x 46.8 um) against the north edge at the region's west end, pins facing east. Lane 0 takes
  the region under the notch and the south strip west of it, so it bends around the notch corner and
  ends at the notch's south edge. Its coefficient SRAM stands in the southeast corner against the east
  edge, pins facing west.
- Within a lane, the registers of the tap window, products and sums stand in bit-ordered slices,
  one for each tap from west to east and one for the sum tree at the east end (see "Slice placement").

Routing uses M1 to M7. The power grid has M1 followpins, M5 and M6 straps, and M7, M8 and M9 straps,
with the block's supply pins on M9. M5 straps cross each SRAM to reach its M4 supply pins. For IR
analysis each 256x64 SRAM is taken as 2 mW and each 64x256 SRAM as 4 mW. The specification's limit is
3% per rail. Because the chip grid above adds its own drop, the design target is 1.5% at the block's
pins. The chip's 50 um bump grid can fall anywhere over the block, so M8 and M9, which carry no
signals, have a 1.6 um strap of each rail every 5.4 um. That carries a bump's current 50 um sideways
to the frame buffer at the west edge and to lane 0's SRAM at the east edge. With a strap every 10.8 um
the worst of nine bump offsets read 4.6% (run 012).

The outline's figures above come from the frozen netlist (floorplan log of run 010); ``runs/`` gives
each run's figures.

Slice placement
---------------

The slice stage (``flow/slices.tcl``) places every register of the shaper's tap window, product and
sum stages before global placement and fixes it there. Each lane has one slice for each tap and one
for its sum tree, so 19 at TAPS = 18. The slice check (``make check-slices``) counts slice registers
outside their slice, and that count must be zero.

Slice registers
~~~~~~~~~~~~~~~

The script asks the database for every sequential cell and sorts it into a slice by its name
(``flow/slice_plan.tcl``). Synthesis keeps the RTL's register names, and these three forms name the
slice registers (L is the lane, t the tap and b the bit):

.. list-table::
   :header-rows: 1

   * - Register name
     - Slice
     - Registers in a lane at TAPS = 18
   * - ``u_engine.u_laneL.u_window.g_tap[t].sym_i_q[b]``, ``sym_q_q[b]``
     - tap t
     - 360, 10 bits each of I and Q a tap
   * - ``u_engine.u_laneL.g_tap[t].u_mult.*[b]``
     - tap t
     - 2,376, a tap holding the coefficient copy (12), partial sums (2 x 21), carries (2 x 17) and
       products (2 x 22)
   * - ``u_engine.u_laneL.u_sum.*[b]``
     - sum
     - 340, in S1 (188), S2 (98) and S3 (54)

That makes 3,076 registers a lane and 6,152 in all. The registers are chosen by these names alone,
so the gates' names and the cell mix of a netlist do not matter. Run 013 placed a second netlist, with the
lanes flattened and mostly RVT cells, and every slice register landed on the same site as from the
frozen netlist.

Slices along the lanes
~~~~~~~~~~~~~~~~~~~~~~

The slices of a lane follow one path through its region, from its west end to its east end. Lane 1's
path is a single leg from its SRAM to the notch's west edge, over the whole height of the region.
Lane 0's path has two legs. It runs east along the south strip to below the notch's west edge, then
turns under the notch and ends short of its own SRAM. Both paths keep 6 um clear at the SRAM's pin
edge, outside the halo, for the pin registers and the hold buffers of the SRAM's inputs.

The path is shared out by register count, tap 0 first and the sum slice last, and each slice lies
wholly in the leg in which its middle falls. That is how lane 0 bends around the notch's corner. On
the frozen layout its taps 0 to 8 stand in the strip (9.8 x 23.2 um each), and taps 9 to 17 and the
sum slice under the notch (4.5 x 53.2 um each, the sum slice 10.0 um wide). Lane 1's slices are
2.4 x 75.3 um, and its sum slice ends at the notch's west edge beside lane 1's sample pins, as lane
0's ends below the notch's south edge beside its own. Each slice's box is saved in the database
(property ``slice lane0 3`` for lane 0, tap 3), where the check reads it.

Bit order
~~~~~~~~~

Within a slice each bus has a column, and the columns follow the data flow from west to east: window
symbol, coefficient copy, partial sums, carries and products in a tap slice, then the S1 rows, S2 rows
and S3 in the sum slice. The I and Q bits of a bus share its column, with I in the lower half and Q
in the upper half. The coefficient copy feeds both, so it spans the whole height. Bits rise with their
weight from south to north. Each register takes the free site nearest its target within its slice.
For example, ``u_engine.u_lane0.g_tap[3].u_mult.prod_q_q[5]`` goes into the last of the five columns of
lane 0's tap 3 slice, 5.5/22 of the way up its upper half.

The rest of the logic
~~~~~~~~~~~~~~~~~~~~~

The region stage holds every cell of a lane inside that lane's region, and global placement, which
is timing-driven, places the rest of the logic around the fixed slice registers, which draws each
multiplier's gates in between its own registers. Buffers that repair and the clock tree add
inside a lane join its group before legalization.

The lane cells are found by query as well. Registers and SRAMs carry their lane's path in their
names (``u_engine.u_lane0.``). Gates carry it only where synthesis kept the lane modules. In a netlist
that flattened them, a gate belongs to a lane when every register, SRAM and port that its output
reaches through other gates belongs to that lane. The SRAM stage sizes the lanes from the same set.
Cells outside the lanes that serve one lane alone, such as its sample port registers, join it too.
If a lane's path has no room, as when the lanes come out too narrow for their SRAMs, the slice stage
stops with an error.

Release 1.1: bank clock gating and early SRAM clocks
----------------------------------------------------

Release 1.0 is the layout of commit ``4a29c76``. Release 1.1 keeps its outline, limits and function,
and recovers power and hold buffers with two changes. The reason is sign-off's power report of the
1.0 layout, split by part in run 015.

.. list-table::
   :header-rows: 1

   * - Part (release 1.0, workload at TT)
     - mW
   * - SRAM clock pins, charged at every edge whether the SRAM is enabled or not
     - 37.9
   * - the specification's per-macro figures (2 mW a 256x64, 4 mW a 64x256)
     - 24.0
   * - registers
     - 23.9
   * - combinational cells
     - 22.0
   * - clock tree and gates
     - 7.3
   * - total
     - 115.2

Every frame-buffer bank is clocked in every cycle, so each draws as much clock-pin power as a
coefficient SRAM that is read in every cycle (3.64 mW, 29.1 mW for the eight). Every word is written
once and read once, and in the workload run (52 frames, about 187,000 words in about 324,000 cycles)
the banks see about 1.16 accesses per cycle between them.

Bank clock gating
~~~~~~~~~~~~~~~~~

Each bank gets its own ``clock_gate``, enabled by the register that drives the bank's chip enable
(``enable_q``), ORed with the frame buffer's reset copy, and with ``scan_en`` as its test enable, like
every other gate of the block. The register is loaded at edge n with the access decided in cycle n-1
and gates edge n+1, which is exactly the edge at which the SRAM takes the access. The read-wins rule
allows at most one access per bank per cycle, so a bank needs no more than that edge. With the chip
enable low the SRAM does nothing at an edge, and the read register takes a bank's data only at the
edge after that bank's read (``read_valid_2_q``), so the gate changes no output. In reset every bank
gets edges with its chip enable low, and in shift every bank is clocked. The gate stands beside its
bank's clock pin in a strong size, as the coefficient SRAMs' gates already do.

With the clock-pin energy spent only on accesses, the eight banks should fall from 29.1 mW to about
4.2 mW in the workload, and the block to about 90 mW (93.3 mW if every cycle had a read and a write).

Early SRAM clocks
~~~~~~~~~~~~~~~~~

The SRAM models ask for 50 ps of hold on every input at every corner, and in release 1.0 every SRAM
was clocked at its registers' depth in the tree or one gate later. Hold repair then put 1,282 buffers
on the ten SRAMs' 1,120 inputs, up to six on one pin. In release 1.1 each SRAM's clock pin is clocked
early against the registers that drive its inputs, by that SRAM's own hold need.

The clock-tree stage builds the register tree with the SRAM clock pins taken off, as before, and hangs
each pin on the cell beside it that drives it: the SRAM's own clock gate, or a new buffer where an
SRAM has none (no SRAM of release 1.1 needs one). That cell is the SRAM's tap on the tree
(``flow/sram_clocks.tcl``). For each SRAM found in the database the stage reads the worst hold slack
over its inputs, before any hold repair, with the model's hold, the 5% OCV, the 8 ps hold
uncertainty and the gate's delay in it. The SRAMs' 10% derate is on their cell delays, so it enters
the paths out of the SRAMs and not the input check. The tap then climbs the tree one buffer at a time
until that slack reaches 15 ps. The climb passes only buffers, so every SRAM keeps its gating, and a
level that would take the setup slack of the SRAM's inputs or of its gate's enables under 60 ps is
not taken. The routing stage reads the slacks again on global-route wires and climbs further where an
SRAM has fallen under 10 ps, since placement estimates of long data wires can be off by 20 ps or more.

Taps move by whole tree levels, so the shift overshoots the need. At SS a level is 40 to 50 ps and
the SRAMs moved by 85 to 135 ps, against 160 to 230 ps of setup slack on their inputs before the
shift. The shift comes back on the paths out of the SRAM for setup and is lost there for hold, which
is tightest at SS because the SRAM's clock-to-output does not scale with the corner and the shift
does. ``make sram-clock-report`` gives each SRAM's clock arrival, how far it is ahead of the
registers' mean arrival, and its worst input hold and setup, gate enable setup, and output setup and
hold at SS and FF, beside its hold buffers.

The scan-input hold buffers (845 chain ends in release 1.0) stay. They sit between neighbouring flops
that mostly share a clock-tree leaf already, where the shortfall is clock-to-output against the scan
input's hold, the 8 ps uncertainty and the repair margin, and no chain order removes it. The chains
therefore stay in location order.

Hold-repair margins
~~~~~~~~~~~~~~~~~~~

The flow repairs hold at the clock-tree stage (to 5 ps), at global route (to 7 ps) and in the ECO
stage on extracted wires, and only ends that miss the margin are buffered. Sign-off extracts the
wires with another extractor and times one corner at a time. On the first 1.1 layout its hold at FF
read up to 3.4 ps under the ECO stage's figure at the same end (0.35 ps at the median), and the
worst end read +4.5 ps where the flow read +6.7 ps. So the ECO stage repairs every end under 10 ps,
which keeps sign-off above the goal's 6 ps. That costs about 220 hold buffers over an aim of 6 ps
(run 016).

Targets
~~~~~~~

Beside every limit and goal of release 1.0, release 1.1 has these targets, set as goals in the
sign-off configuration or counted by ``make hold-report`` and the own checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - power in the workload at TT (sign-off)
     - at most 95 mW
   * - setup slack, func at SS
     - at least +15 ps
   * - hold slack at FF
     - at least +6 ps
   * - hold buffers on SRAM inputs
     - at most 300
   * - hold buffers in the design
     - at most 1,600

The release also updates the integration notes (clocks, SRAMs, power), the review table, the run
record with its before-and-after figures, and the README's table of targets and releases, and its
views carry each clock pin's minimum period and pulse widths.

Release 1.2: spectral inversion as an ECO
-----------------------------------------

Release 1.1 (layout of commit ``ea04192``) is signed off and handed over. Release 1.2 adds spectral
inversion, the register ``SPECTRUM`` of interface revision 2, as a functional ECO on its routed
database, in the way a change after hand-off is made. The frozen design stays as it is: release 1.1's
RTL, bench, cases, constraints, flow scripts and sign-off configuration are unchanged, and ``make``
still builds and signs off its database. The change itself is three patches in ``eco/spectrum/`` and
one layout stage.

The change
~~~~~~~~~~

``SPECTRUM`` is a configuration register like ``STEP``, so it reuses their machinery. The register
port gets a shadow flop on the shadow registers' gated clock, loaded from the merged write data at
offset ``0x028`` and from the active value in its own reset, and the configuration decode takes
offset ``0x028`` in (SLVERR while a commit is pending). ``sf_config`` gets the active copy on its
gated clock, loaded at enable and at the superframe start at which a commit takes effect. The
scrambler takes the active value with the seeds, at the first pair of a superframe, into a flop of
its rotation stage, which holds it for the rest of the superframe. Both rotations then select their
Q output by ``{R[1] ^ INVERT, R[0]}``: the Q of a rotation by a further 180 degrees is the negated Q,
which the rotation already builds. So the conjugate costs no adder, and since superframes start on
even indices, the two symbols of a pair always share a setting. ``ID`` reads version 2.

Patch
~~~~~

``make eco-source`` applies the patches to a copy of the sources in ``build/eco/src/``, and
``make eco-synth`` synthesizes the copy exactly as the frozen netlist was made. That netlist is the
ECO's reference (sign-off's ``files.synth``). No tool computes a functional patch, so
``scripts/eco_patch.py`` derives it from the two netlists:

1. Both netlists are simulated in functional mode on the same random and biased patterns, with each
   register, macro output and input port shared by name. Biased patterns (each register bus at small
   values or all ones half of the time) make rare decodes, such as one 10-bit address, show up.
2. An endpoint (a register's D pin, a clock gate's enable, a macro input or an output) whose
   function differs between the netlists is changed. The new registers are changed too.
3. Each changed endpoint's cone is taken from the new netlist and cut wherever the frozen routed
   netlist already has a net of the same function, or its complement behind one inverter. Where it
   pays, a frozen gate's input is moved to another frozen net instead of copying the gates behind it.
4. The frozen cells left without a load are removed.
5. The frozen netlist with the patch is written and proved equal to the new netlist by the
   equivalence tool before the layout is touched. Only a proof passes.

The budget, from the patch that ``make eco-patch`` derives at commit ``141064c`` (the same at every run):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added by the patch
     - 50 (3 flops, 12 inverters, 35 gates)
   * - new flops and their clocks
     - the ``SPECTRUM`` shadow (u_regs, shadow gate, clk_axi), its active copy (u_assembler.u_config,
       active gate, clk_core), the scrambler's copy (u_scrambler, rotation gate, clk_core)
   * - frozen cells removed
     - 3 (one AO332 and two inverters of the old response and read-data cones)
   * - changed endpoints
     - 26: both rotations' Q outputs (9 bits each, the LSB of a negation is the LSB of the value), the
       write response (2), the read response (2), read data bits 0, 8 and 9, and the shadow gate's
       enable
   * - frozen pins moved to another net
     - 72 (71 inside the logic, and the D pin of ``rdata_q[0]``)
   * - nets touched (a pin gained or lost) and new nets
     - 80 and 50
   * - nets to route again, with the new flops' clock and scan links
     - about 140

By group, the scrambler takes 20 cells: one XNOR of ``rotation_*_q[1]`` with ``INVERT`` for each
rotation and copies of the 16 select cells that the Q side shares with the I side, on which the
frozen Q multiplexers are rewired. The negations themselves are the frozen ones. The active copy takes
3 cells and the register port 27 (write and read response, read data bit 0, the shadow gate's enable
and the shadow flop's input), because they reuse the frozen index decodes and merged write data rather
than copying cones back to the registers (about 450 cells).

The new flops join scan chains. The 16 chains hold 620 or 621 flops, so each new flop goes into its
own chain of 620, next to a flop of its clock, and the chains stay within one flop of each other.

ECO stage
~~~~~~~~~

``flow/eco_spectrum.tcl`` runs on ``build/flow/final.odb`` of release 1.1, which ``make eco`` builds
first in the same checkout, and saves a database after each step in ``build/eco/flow/``:

1. load: the start's cells, nets and timing are recorded.
2. patch: new nets and cells, the moved pins, the removed cells. New flops become scan flops.
3. place: new cells go to free sites near their pins, and legalization runs with every start cell
   locked.
4. clock: each new flop joins its unit's gated clock on the nearest leaf net of that gate's tree.
5. scan: each new flop is stitched into a chain as above.
6. route: incremental global route with the wires of every net whose pins changed destroyed, then
   detailed route.
7. fill: fill cells back, and the placement checked.
8. timing: the whole design is extracted and timed, because the new sinks move the arrival of every
   sink on their clock nets. Hold is repaired at every end under 10 ps, the aim of release 1.1's ECO
   stage, with start cells kept as they are, and the new buffers are placed and routed as above.
9. write: DEF, netlist and database, with cells added, removed, resized and moved against the start.

Judged at global route, the patch's paths were met with room: +10.2 ps of setup on the estimate's
wires, on the read-data path into ``rdata_q[0]``, which reads +41.0 ps once extracted, and +13.9 ps
of hold.

Targets
~~~~~~~

Beside every limit and every goal of release 1.1 (power at most 95 mW, setup at least +15 ps at func
SS, hold at least +6 ps at FF), release 1.2 has these targets, set as goals in
``signoff/balsas_mod_spectrum.toml`` or counted by the own checks on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - start cells moved (sign-off ``cells_moved``)
     - 0
   * - cells added, hold buffers included (sign-off ``cells_added``)
     - at most 300
   * - hold buffers on SRAM inputs and in the design
     - at most 300 and 1,600
   * - slice registers outside their slice
     - 0
   * - scan chains
     - 16, within one flop of each other
   * - shaper window-to-output latency
     - 6 cycles, as before

The sign-off configuration keeps release 1.1's ports, pins, pin order, outline, placement and clock
tree under ``[frozen]``, against release 1.1's routed DEF, with the new flops and the removed start
cells under ``except``.

Release 1.3: spare cells in the base
------------------------------------

Release 1.2 (layout of commit ``141064c``) is signed off. Its change moved placement, which works only
while the chip's base layers are open. Once the base is taped out, a fix to this block must be made
in metal only, so release 1.3 puts spare cells into the fill space of release 1.2's routed database
now. The function, the functional cells and their places, the clock tree, the pins and every
functional wire stay as they are. Spares serve later changes and are not part of the design's size:
every cell figure of the design is given without them, and they are counted apart.

Mix
~~~

Every group holds the same 30 cells. The release 1.2 patch used 3 flops, 12 inverters and 35 gates
of 17 gate functions, so the mix takes one spare of each of those functions and the two scan flops, the
inverters and buffers that a timing fix needs, and the NAND2 that a fix is most often built from:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Count
     - Reason
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - the flop of most registers (6,164 of 9,928); the patch added 3 flops
   * - inverter
     - ``INVx1``, ``INVx2``
     - 1 each
     - 12 patch cells (10 of x1, 2 of x2); two drives for timing fixes
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
     - timing fixes (the repair's most used buffers)
   * - NAND2, NOR2, XNOR2
     - ``NAND2x1``, ``NOR2x1``, ``XNOR2x2``
     - 1 each
     - general logic; the patch used NOR2 (2) and XNOR2 (2)
   * - AND2, AND3, AND4
     - ``AND2x2``, ``AND3x1``, ``AND4x1``
     - 1 each
     - patch (8, 3 and 2 cells)
   * - OR2 to OR5, NOR3
     - ``OR2x2``, ``OR3x1``, ``OR4x1``, ``OR5x1``, ``NOR3x1``
     - 1 each
     - patch (1, 1, 2, 2 and 3 cells)
   * - AO21, AO22, OA211
     - ``AO21x2``, ``AO22x1``, ``OA211x2``
     - 1 each
     - patch (2, 1 and 1 cells)
   * - AOI221, OAI22
     - ``AOI221x1``, ``OAI22x1``
     - 1 each
     - the patch's AOI and OAI kinds (2 and 1 cells)
   * - tie-low cell
     - ``TIELOx1_ASAP7_75t_R``
     - 8
     - the 64 inputs above, at most 8 on each

The 22 spares are LVT, since a later fix most often needs speed and a metal-only change cannot swap a
flavour. Leakage of 880 LVT spares at TT is under 0.01 mW. Every input is tied low, at which each
spare's output is constant, and outputs stay open. The spare flops have D, SE, SI and CLK tied low
and stand in no scan chain. A change that uses one stitches it into a chain of 620 flops in metal, as
release 1.2 did with its new flops.

The patch's AO332 and OA332 (one cell each) are left out. With their 16 inputs, each group would need
34 cells, and 40 groups of 34 are 1,360 cells, over the cap of 1,200 cells added. The other 48 patch
cells find a spare of their function. So the sizing test below is met for 48 of the 50 patch cells, and
the two left over would be built from an AO22 or OA211 and a gate beside it.

Sites
~~~~~

``scripts/spare_sites.py`` places the groups' sites on a staggered grid: rows 22 um apart, sites 44 um
apart along a row, and every other row shifted by 22 um. Such a grid reaches every point within one
pitch, along x plus y. Sites that fall on an SRAM, its 1.08 um halo or the notch move to the nearest
free row. Around the register port, the assembler and the scrambler the grid takes half the pitch
(11 um). The script keeps only the sites that some cell needs: first the fewest half-pitch sites that
bring every cell of those three units within 12 um of a site, then the fewest full-pitch sites that
bring every other placed cell within 24 um, trying the grid's origin in quarter pitches.

At commit ``c756065`` that gives 40 sites, 18 of them at half pitch. A group's centre (the mean of its
cells' centres) ends up near its site but not on it, so the sites are chosen 1 um inside the target of
25 um (0.5 um inside 12.5 um in the zone), and the spare report measures the result.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - groups
     - 40 (18 at half pitch)
   * - spares
     - 880 (22 a group)
   * - tie cells
     - 320 (8 a group)
   * - cells added, the sign-off goal ``cells_added``
     - 1,200, the cap
   * - cells moved, removed or resized
     - 0

Sizing test
~~~~~~~~~~~

``make spare-report`` maps the release 1.2 patch, cell by cell, onto distinct spares of the same logic
function at the same or a larger drive, each within 40 um along x plus y of the site that the release
1.2 stage gave the patch cell. It uses a maximum matching and, among those, the one with the smallest
worst distance. The test passes only if every patch cell is matched. With the mix above it matches 48
of 50, so it is a listed miss of this release. ``make spare-report-bad`` runs the same test with the
spare flops taken out of the list, which must fail.

ECO stage
~~~~~~~~~

``flow/eco_spares.tcl`` runs on ``build/eco/flow/final.odb`` of release 1.2, which ``make spares``
builds first in the same checkout, and saves a database after each step in ``build/spares/flow/``:

1. load: the start's cells, the wiring of every net and its timing are recorded.
2. groups: fill out. Each group's two flops take the nearest free place to the site whose M2 tracks
   under the flop's own M2 are clear of release 1.2's wires and vias. The SDFH holds M2 inside it,
   and a wire over it would short. The other spares and ties stand round the site and are legalized
   with every start cell and both flops locked.
3. ties: each group's inputs go, in runs of 8 along x, to its nearest free tie cell.
4. route: the tie nets are routed in a session of their own (``flow/eco_spares_route.tcl``), read
   from the DEF of the ties step. The router moves existing wires to make way for new ones, and in a
   first trial it moved 57 functional nets for 40 groups. So every functional net is made a special
   net with its wires as special wires, which the router keeps as they are. A spare with a pin that
   the held wiring shuts in, or the spare beside a router DRC violation, moves a step and is placed
   again, and the route runs again. A group forced to a site (``make spares-force-bad``) never
   moves, so the stage fails there. The spares' places and the tie nets' wiring are then read into
   the stage's database, and every functional net's wiring is compared with the start.
5. fill: fill back round the groups, and the placement checked.
6. timing: the whole design extracted and timed. No hold buffer is added: a hold end under the goal
   stops the stage.
7. write: DEF, netlist and database, with cells added, removed, resized and moved against the start.

The stage takes about 1 min 40 s and gives the same DEF on every run.

Targets
~~~~~~~

Beside every limit and every goal of release 1.1 (power at most 95 mW, setup at least +15 ps at func
SS, hold at least +6 ps at FF), release 1.3 has these targets, set as goals in
``signoff/balsas_mod_spares.toml`` or counted by the own checks and the spare report:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - start cells moved, removed and resized
     - 0 each
   * - cells added (spares and ties)
     - at most 1,200, the budget above
   * - placed cells within reach of a group's centre
     - 25 um, and 12.5 um for the register port, assembler and scrambler
   * - tie fanout, spare flavours
     - at most 8, L and R only
   * - sizing test
     - every patch cell matched (48 of 50 by design, see above)
   * - hold buffers in the design and on SRAM inputs
     - 977 and 0, as release 1.2
   * - slice registers outside their slice, scan chains, latency
     - 0, 16 chains of 620 to 621 flops, 6 cycles
   * - SLVT share with and without spares
     - at most 28% each
   * - IR drop over the nine bump offsets
     - at most 3% a rail

The sign-off configuration keeps release 1.2's ports, pins, pin order, outline, placement, clock tree
and netlist, and every wire and via of M1 to M7, against release 1.2's routed DEF, with the spare
cells, tie cells and tie nets (all named ``spare_*``) under ``except``. Its reference netlist, sources
and bench are those of release 1.2's patched copy.

CI
~~

CI took 25 min 42 s at release 1.2, of which its ECO part was about 13 minutes. Release 1.3's stage
(under 2 minutes) and its checks on the final database (routing, slack, constraints, exceptions,
equivalence of the last netlist) replace release 1.2's checks of its intermediate database, whose
frozen comparison alone took 189 s. Release 1.2's patch proof and bench stay. Both frozen comparisons
and the GDS move to ``make signoff``. The budget is 30 minutes, and we expect about 26.

Release 1.4: superframe toggle in metal alone
---------------------------------------------

Release 1.3 (layout of commit ``98a97d7``) put 40 spare groups into the base. Release 1.4 is the
first change made in metal alone, as it would be once the base layers are taped out: ``STATUS`` gains
``SF_TOGGLE``, which inverts at every marked pair, and ``ID`` moves to version 3 (interface
specification, revision 3, section "Superframe toggle"). No cell is added, removed, moved or resized,
fill stays, and only connections change on M1 to M7. Releases 1.1 to 1.3 keep their RTL, patches,
stages and sign-off configurations, and ``make`` still builds and signs off each of them.

Function and patch
~~~~~~~~~~~~~~~~~~

The RTL change (``eco/toggle/rtl.patch``, on top of release 1.2's patches) adds one register to the
sample engine beside the ``sample_sf_start`` port register, cleared by the same core reset, and reads
it in ``STATUS`` bit 4. ``ID`` bit 8 goes from 0 to 1. The copy's RTL is synthesized as the reference
netlist (9,929 registers), and ``scripts/eco_patch.py`` derives the patch against release 1.2's routed
netlist, whose functional cells and nets release 1.3 kept. The patch is proved equal to the new
netlist:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Function
   * - ``u_engine.sf_toggle_q`` (``DFFHQNx1``)
     - the toggle
   * - ``AO33x2`` and ``INVx1``
     - next state, not reset and (toggle xor ``sample_sf_start``)
   * - ``OA222x2`` and ``AO31x2``
     - ``STATUS`` bit 4 into the read data cone, at pin B of ``_13497_``
   * - ``_13582_/E`` moved from ``_00259_`` to ``_04995_``
     - ``ID`` bit 8, a rewire of an existing cell

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``eco/toggle/spares.txt`` lists every pin that the change connects. None of AO33, OA222 or AO31 is in
the spare mix, so the functions are rebuilt from kinds that it holds:

- The next state is an XNOR2 of the toggle's QN and the port register's QN (``_03340_``), which gives
  the inverse of (toggle xor marker), and a NOR2 of that with the core reset. The patch's inverter
  is no longer needed. The port register's own net takes one more pin, 11 um away.
- ``STATUS`` bit 4 takes two OR2, an OA211, an AND2 and an AO21. In the first mapping the toggle went
  through the OA211 and the AND2, and the path from the toggle to ``rdata_q[4]`` had 8.0 ps of setup
  slack on the stage's extractor. The OR2 that carries the toggle now enters the AO21 last, so the
  toggle crosses two spare gates before the existing cone, and the path has 79.7 ps.
- The toggle's QN reaches the read cone through the BUFx4 spares of g23, g22 and g21, 44 um apart
  along y = 44 um. The QN net also carries the XNOR2 and the next flop of the chain.
- The core reset has no copy near the port. The reset's buffer tree ends by the register port
  (x = 100 to 120 um), and the port registers take the reset through their data logic. Its registered
  copies in the sample engine are a cycle late, and with one of them a read could show
  ``CORE_RESET`` = 1 and ``SF_TOGGLE`` = 1 in the same word. So the reset comes from the buffer
  ``_14857_`` (net ``_06705_``, x = 120 um) east through the BUFx2 spares of g21, g22 and g23. This
  departs from the first plan, a reset copy of the port's region.

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Group
     - Use
     - Farthest pin on its nets
   * - ``spare_g24_sdfh_0``
     - SDFHx1
     - g24
     - the toggle
     - 41.9 um (the chain's next flop)
   * - ``spare_g24_xnor2_0``, ``spare_g24_nor2_0``
     - XNOR2x2, NOR2x1
     - g24
     - next state
     - 42.4 and 45.7 um
   * - ``spare_g23_buf_1``, ``spare_g22_buf_1``, ``spare_g21_buf_1``
     - BUFx4
     - g23, g22, g21
     - the toggle, west
     - 44.9 to 46.6 um
   * - ``spare_g21_buf_0``, ``spare_g22_buf_0``, ``spare_g23_buf_0``
     - BUFx2
     - g21, g22, g23
     - the core reset, east
     - 44.9 to 45.7 um on the new nets
   * - ``spare_g20_or2_0``, ``spare_g15_or2_0``
     - OR2x2
     - g20, g15
     - read cone
     - 25.2 and 24.2 um
   * - ``spare_g15_oa211_0``
     - OA211x2
     - g15
     - read cone
     - 58.1 um (``_00546_``)
   * - ``spare_g09_and2_0``, ``spare_g09_ao21_0``
     - AND2x2, AO21x2
     - g09
     - read cone
     - 21.1 and 20.7 um

The OA211 first stood in g14. Its output then ran on M6 beside the clock trunk
``clknet_2_3__f_clk_core`` for 5 um and added 0.56 fF to it, which made a clk_core leaf 0.69 ps
later and cost one hold end 0.65 ps (``u_engine.u_nco.row0_q[1]``). In g09 the router could not reach
its pins beside the AND2 and AO21. In g15 it routes clean and no end loses more than 0.15 ps. Each
spare's group is named in the mapping file, and the stage refuses a spare that is not tied and open at
the start.

The mapped netlist (``build/toggle/flow/mapped.v``) is proved equal to the release 1.4 netlist by the
equivalence checker before any wire is drawn.

Clock, reset and chain
~~~~~~~~~~~~~~~~~~~~~~

The toggle takes an ungated clk_core leaf, whose gate is therefore open in every cycle in which a
marked pair can leave the port. The stage walks each candidate up to the ``clk_core`` port and refuses
one that passes anything but buffers. The candidates, nearest first, are ``clknet_leaf_81_clk_core``
(the port register's own, 2 sinks, driver 11.7 um away), ``clknet_leaf_80_clk_core`` (8 sinks,
23.2 um) and ``clknet_leaf_79_clk_core`` (8 sinks, 37.3 um). Leaf 81 is kept: its worst hold end
under 10 ps loses 0.15 ps, against 0.21 ps on the other two (``make toggle-hold-bad``).

The toggle joins chain 14 (620 flops), between ``u_engine.u_lane0.g_tap[15].u_mult.pp_sum_q_q[13]``
and ``u_engine.u_lane0.g_tap[16].u_mult.pp_carry_q_q[13]``, 19 um away. Its SI takes the first's
scan net, the second's SI takes the toggle's QN, and its SE takes the second's scan-enable net
(``net2875``). The chains end at 9 of 621 and 7 of 620 flops, with 9,929 functional flops in chains
and 79 spare flops tied and in no chain.

Used spares keep their names, since sign-off counts added and removed cells by name. The stage writes
``spares_used.csv``, and the scan, floorplan and clock checks, the SLVT check and the spare report take
the listed spares as functional cells.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - spares used
     - 14 in 7 groups: 1 SDFHx1, 1 XNOR2x2, 1 NOR2x1, 3 BUFx4, 3 BUFx2, 2 OR2x2, 1 OA211x2, 1 AND2x2,
       1 AO21x2
   * - pins connected
     - 44, of which 2 on existing cells (``_13497_/B``, ``_13582_/E``) and 1 chain input
   * - new nets
     - 14 (``eco_toggle_*``)
   * - existing functional nets that gain or lose a pin
     - 14: ``_00259_``, ``_00546_``, ``_00610_``, ``_03340_``, ``_04299_``, ``_04807_``, ``_04846_``,
       ``_04876_``, ``_04909_``, ``_04995_``, ``_06705_``, ``clknet_leaf_81_clk_core``, ``net2875``
       and the chain's scan net
   * - tie nets that lose a pin
     - 15
   * - nets rerouted, the sign-off goal ``nets_rerouted``
     - 43
   * - cells added, removed, moved, resized
     - 0 each

Estimated from the placement before routing, the toggle's QN has a slew of 102 ps at SS and every
other new net under 53 ps, against Liberty's 320 ps. The clk_core to clk_axi path from the toggle to
``rdata_q[4]`` has 85.2 ps of slack, and the reset path to the toggle 227.9 ps
(``build/toggle/flow/reports/toggle_estimate.rpt``).

ECO stage
~~~~~~~~~

``make toggle`` runs ``flow/eco_toggle.tcl`` on ``build/spares/flow/final.odb`` of release 1.3, which
make builds first in the same checkout, one step a session, with a database after each:

1. connect: the start is extracted and its hold ends under 20 ps recorded. The mapping file's pins are
   connected, with the candidate leaf on the toggle's clock. The changed nets, the list of used spares,
   the placement estimate and the mapped netlist are written, and the mapped netlist is proved.
2. changed nets routed in a session of their own (``flow/eco_toggle_route.tcl``), read from the
   connect step's DEF, with every other net a special net whose wires the router keeps. No cell may
   move, so a pin without access stops the stage.
3. route: the changed nets' wiring is encoded into the database, and the wiring checked for opens.
4. timing: the whole design extracted and timed. Every hold end under 10 ps is compared with the same
   end at the start. If one lost more than 0.5 ps, or was not under 20 ps at the start, the next
   candidate leaf is tried from step 1, and the stage fails when none is left. Hold is mended without
   cells.
5. write: DEF, netlist and database.

The stage takes about a minute. ``make toggle-hold-bad`` runs it with no loss allowed, which must fail
on every leaf.

Targets
~~~~~~~

Beside every locked limit and the goals of release 1.1 (power at most 95 mW, setup at least +15 ps at
func SS, hold at least +6 ps at FF), set as goals in ``signoff/balsas_mod_toggle.toml`` or counted by
the own checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - cells added, removed, moved and resized
     - 0 each
   * - nets rerouted
     - at most 43, the budget above
   * - ports, pins, pin order, outline, placement and base layers of release 1.3, fill included, and
       the power grid's wires and vias on M8, M9, V7 and V8
     - unchanged, with no ``except``
   * - hold buffers in the design and on SRAM inputs
     - 977 and 0, as release 1.3
   * - slice registers outside their slice, scan chains, latency
     - 0, 16 chains of 620 to 621 flops with 9,929 functional flops, 6 cycles
   * - SLVT share with and without spares
     - at most 28% each
   * - IR drop over the nine bump offsets
     - at most 3% a rail
   * - views and spare list
     - written from the 1.4 database, the 14 used spares taken off the list

The sign-off configuration's reference netlist and bench are those of the release 1.4 patched copy.

CI
~~

CI took 21 min 48 s at release 1.3. Release 1.4's stage (about a minute with its mapping proof), its
cases check, and its bench, routing, slack, constraint, exception and equivalence checks replace
release 1.3's checks of its final database, since release 1.4's database holds every cell of release
1.3. Release 1.3's stage still runs, since release 1.4 starts from it. The frozen comparisons and the
GDS stay in ``make signoff``. The budget is 30 minutes, and we expect about 23.

CI of commit ``5d02793`` took 26 min 17 s on the machine of run 019 and 30 min 10 s on the machine of
run 020, over the budget. Its steps ran one after another, although each sign-off run only reads files
that earlier steps have built. So ``make ci`` now starts each sign-off run in the background, beside
the make steps that come after it: the function checks beside the flow and the own checks, the early
and layout checks beside the stages of releases 1.2 to 1.4, and release 1.4's checks beside its
equivalence proof. Only one make runs at a time, so no stamp is written twice, and a failed
background run fails the step. The checks are the same ones. CI then took 21 min 12 s in a fresh clone
of ``a2f073b`` (run 020).

Release 2.0: a 1,500 MHz speed grade
------------------------------------

The gateway's next modulator ASIC feeds 3.0 GS/s DACs through the same JESD204C transmit block, so the
block must give two samples in every clk_core cycle at 1,500 MHz. Release 2.0 is that grade. It has
release 1.4's function (interface revision 3, ``ID`` version 3), release 1.4's outline, notch, macro
places and pin order, and spare groups in its base from the first placement, so that one layout drops
into either chip. It is a new layout from the RTL, not an ECO, and the one layout is signed off at
both clocks. Release 1.4 stays the 1,350 MHz block of the current chip.

Source
~~~~~~

The mainline carries release 1.4's function. The RTL, model, bench and case patches of releases 1.2
and 1.4 are applied in ``rtl/``, ``model/`` and ``tests/``, the superframe toggle is ordinary RTL, and
the bench and the 61 cases equal release 1.4's byte for byte. The stages, patches, case rules and
sign-off configurations of releases 1.2 to 1.4 have left the mainline. Their commits still rebuild
them: ``make release-rebuild RELEASE=1.4`` unpacks the release's commit into its own work tree under
``build/releases/``, runs that commit's ``make signoff`` there and compares the four final DEFs with
the SHA-256 sums of release 1.4's sign-off run (``signoff/release-1.4.sha256``). The work tree has no
locked copy beside it, so the rebuilt release is held to the limits and bench of its own commit,
which equalled the lock when it was released. The generic ECO tools stay: the patch derivation
(``scripts/eco_patch.py``), the spare report and the DRC marker placement.

Timing at 666.7 ps
~~~~~~~~~~~~~~~~~~

The period shrinks by 74 ps. The first estimate took run 014's worst slack of each class at
740.7 ps and subtracted 74 ps, which left five classes short by 15 to 40 ps, and planned an RTL change
for each. Before writing any of them we laid out release 1.4's function as it stands at the new
period (run 024):

.. list-table::
   :header-rows: 1

   * - Class
     - 740.7 ps (run 014)
     - first estimate at 666.7 ps
     - placed (run 024)
     - routed (run 024)
   * - multiplier final addition
     - +34.0
     - -40
     - +22.1
     - +28.8
   * - sum tree S3
     - +37.6
     - -36
     - +25.1
     - +31.7
   * - NCO to superframe-start distance
     - +44.0
     - -30
     - +29.4
     - +53.5
   * - superframe assembly
     - +59.0
     - -15
     - +48.8
     - +53.6
   * - register-port read cone
     - +41.0
     - -33
     - +223.7
     - +140.9
   * - NCO recurrence
     - +89.2
     - +15
     - +30.7
     - +39.8

The estimate was wrong because synthesis fits each path to the clock it is given. At 740.7 ps its
latest path was about 739 ps long, and at 666.7 ps about 673 ps, for 0.07% more area and the same
number of full adders. So run 014's slacks were what synthesis left at the old period, not the limits
of those paths, and the layout's repairs reach their margins at either period with the same effort.
None of the planned RTL changes (prefix adders, the distance a cycle earlier, look-ahead counters, a
new read multiplexer) has a report behind it, and none was made. No stage is added, so the
window-to-output latency stays exactly 6 cycles, as the 1,350 MHz chip's beam-hopping timer needs, and
no multicycle or false path is added.

The adder was still chosen from a trial synthesis of one lane (run 023), with the ``+`` operators of
M2 and S3 against Sklansky and Brent-Kung adders written out in gates and against carry-save products
into S1. The operators won: 16,677 cells a lane against 18,162 and 18,048, 0.7 to 1.3 mW less, and M2
and S3 within a few picoseconds of the written-out adders, which synthesis sizes down to the clock as
it does its own. Carry-save products add 570 slice registers a lane and the most power. The faster
grade therefore costs about 180 cells a lane, not the 7,500 cells that Sklansky adders would have
cost.

RTL freeze
~~~~~~~~~~

Placed timing at SS with scan flops, clock gates, OCV and uncertainty met 666.7 ps with +22.1 ps
(run 024), inside 5% of the period, so the 2.0 RTL is frozen as of commit ``e297094``. A later RTL
change needs a reason from a report, a review or a failing test.

Clocks, constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core runs at 666.65 ps and clk_axi at 1,333.3 ps, divided by two with aligned edges as before.
The grade's limits give 0.6667 and 1.3333 ns, and clk_core at 666.7 ps would make clk_axi 1,333.4 ps,
so clk_core takes half of clk_axi's limit. Scan shift stays at 100 MHz. Uncertainty (25 ps setup,
8 ps hold), 5% OCV, the SRAMs' 10% derate and the corners are unchanged, and the port budgets stay in
picoseconds (300 ps on the stream, 260 ps on the samples, 815 ps on the register port, resets bounded
to their synchronizers within one clk_core period). Each grade has a one-line file with its clk_core
period (``constraints/balsas_mod_1500.grade.sdc``, ``constraints/balsas_mod.grade.sdc``), and every
other constraint is written once under ``constraints/common/``. The flow reads the 1,500 MHz grade.

The one layout is signed off twice. ``signoff/balsas_mod_1500.toml`` includes the grade's limits with
its goals (power at most 102.7 mW, setup at least +15 ps, hold at least +6 ps), and
``signoff/balsas_mod.toml`` the 1,350 MHz limits with release 1.1's goals (power at most 95 mW, setup
at least +15 ps, hold at least +6 ps). Both read the same netlist, DEF and GDS. The bench runs at the
first clock of the configuration's design file, so the 1,500 MHz configuration names
``designs/balsas_mod_1500.json``, which equals ``design.json`` but for its clocks (``make
check-designs``). The power goals bind the layout about equally: the SRAMs' 24 mW and about 1.35 mW
of leakage do not scale with the clock, so 95 mW at 1,350 MHz is 102.7 mW at 1,500 MHz. Hold does not
depend on the period, since every path between the clocks is launched and captured on aligned edges.
The hand-off views are written at 1,500 MHz, whose minimum period covers both grades.

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

The outline (302.130 x 100.710 um, notch 90.666 x 45.360 um), macro places and orientations, pin
script and power grid are release 1.4's, and the floorplan check holds them to release 1.4's final
database to the nanometre.

The spares stage (``flow/spares.tcl``) places 40 spare groups after repair and before detailed
placement, which legalizes them with the rest. The sites follow release 1.3's rules
(``scripts/spare_sites.py``): a staggered grid with rows 22 um apart, at half the pitch around the
register port, the assembler and the scrambler, the fewest sites that bring every placed cell within
24 um (12 um in those units), and further sites on the full-pitch grid nearest the cell then farthest
from any site, up to 40. Each group holds release 1.3's 22 spares with one AO332 and one OA332, so
that release 1.2's patch finds a spare for each of its 50 cells, and 10 tie-low cells at a fanout of
8. That is 1,360 cells and 145 um2. Combinational spares, tie cells and tie nets are held from repair,
since repair otherwise gives every tied input a tie cell of its own. The spare flops are RVT and left
free, as the clock-tree builder stops on a held flop, and their inputs, clock included, are tied low.
They are in no chain, because the chains are stitched before this stage. The tie nets are routed with
the design.

Release 1.2's ECO database has left the mainline, so the sizing test has its own reference.
``scripts/spare_patch_cells.py`` lists release 1.2's 50 patch cells and release 1.4's 14 mapped
spares, each with its kind and the registers and ports it connects by RTL name, from the release 1.4
rebuild, into ``tests/cases/spare_patch_cells.txt``. The spare report anchors each cell at the median
place of those registers in the 2.0 layout and matches all 64 onto distinct spares within 40 um.
Reach is measured from the detail-placed cells, the places that the sites were chosen for, since the
clock-tree stage moves clock gates afterwards.

Utilization, power and IR
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 666.65 ps gives about 44,600 cells, as at 740.7 ps, so utilization stays near release
1.4's (61.7% of the notched core for the netlist) instead of the first estimate's 65 to 67%, and the
spare groups add about half a point. The floorplan check bounds the netlist's utilization to 61 to
67%, the placed cells to the placer's 70% target density, and each lane to 70% and within 5% of the
other.

Power follows the clock. At 1,350 MHz release 1.1 read 89.7 mW at sign-off, of which 24 mW are the
SRAMs' fixed figures and about 1.35 mW leakage, so the same layout at 1,500 MHz would read about
97.4 mW, under the grade's 102.7 mW. Static IR drop rises with the power by about 10%, from 1.79% at
the worst of the nine bump offsets in release 1.4 to an estimated 2.0%, under the 3% limit. Both are
estimates, since the SRAM views are typical only and their power is only what their Liberty and the
specification's per-macro figures give.

Targets
~~~~~~~

Beside every locked limit of both grades, set as goals in the two sign-off configurations or counted
by the own checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - power, workload at TT
     - at most 102.7 mW at 1,500 MHz and 95 mW at 1,350 MHz
   * - setup at func SS, hold at FF
     - at least +15 ps and +6 ps at each grade
   * - window-to-output latency
     - exactly 6 cycles
   * - slice registers outside their slice
     - 0, also from a second netlist
   * - scan chains
     - 16 chains within one flop of each other, every functional flop in a chain, spare flops in none
   * - SLVT share, with and without spares
     - at most 28% each
   * - outline, notch, macro places, pins
     - release 1.4's
   * - spare sizing test
     - every cell of release 1.2's and 1.4's patches matched
   * - IR drop over the nine bump offsets, at the 1,500 MHz power
     - at most 3% a rail
   * - hold buffers, SRAM inputs and design
     - at most 300 and 1,600, as release 1.1
   * - CI
     - at most 30 minutes

Verification
~~~~~~~~~~~~

The locked bench of release 1.4 runs unchanged on the 2.0 RTL and on its routed netlist, at each
grade's clock. It cannot see the latency, so the latency check measures it on the routed netlist and
fails on anything but 6 cycles, in both directions. The own checks run on the 2.0 database, each with
a bad input on which it must fail: slices, scan shift through every chain, the four-state simulation,
latency, SLVT, hold buffers, clocks, floorplan, hand-off views at 1,500 MHz, equivalence and the spare
report.

CI
~~

CI runs the 2.0 flow at 1,500 MHz through detailed routing, with the bench, coverage and mutants, the
early sign-off of both grades, the routed checks of both grades, the own checks with their bad inputs,
and equivalence. Releases 1.0 to 1.4 have left CI, since their commits rebuild them. The flow takes
about 3 minutes and the sign-off runs go in the background beside the make steps, so we expect about
20 minutes against the budget of 30.

Release 2.1: the port registers' clock arrival, balanced in the tree
----------------------------------------------------------------------

Release 2.0's port registers met the own clock check's 30 ps only after its ECO stage climbed their
leaves by whole buffers, and the stage's figures and the check's differed by up to 20 ps. Release 2.1
is a new layout of release 2.0's netlist from the clock tree on, in which every port register stands
within 15 ps of its clock's mean arrival at SS and at FF because the tree is balanced, judged by one
measurement. Function, RTL (frozen at ``e297094``), outline, pins, macros, power grid, spare groups,
latency, slices, scan and both grades' goals are release 2.0's, and the layout up to detailed placement
is release 2.0's byte for byte.

Measurement
~~~~~~~~~~~

``flow/clock_arrival.tcl`` holds the one definition: a register's arrival is the rising edge at its
clock pin midway between early and late, at one corner, and a clock's mean is the mean over its flops,
unused spares left out. The clock check and every stage that acts on arrivals (the clock-tree stage's
clk_axi root and trunk restore, the ECO stage's sizing passes and its final figures) use it, and the
ECO stage and the check extract the same way, so on the final database the two agree within 1 ps at
every port register, which the check holds. Release 2.0's 20 ps came from its ECO stage comparing
each leaf's late arrival with a midway mean (16 to 21 ps) and from judging each climb on the old wires
(-15 to +4 ps); run 027 splits them leaf by leaf.

Every session that times the ports reads the constraints after its parasitics, since the budgets
count from the register that sign-off's SDC helper picks nearest the mean when they are read:
``load_stage`` takes the kind of parasitics, and ``read_port_constraints`` refuses constraints read
behind the tree before any. The clock check prints each clock's reference register, read from an
input port's clock path, and fails when it stands more than 1 ps from the mean.

Tree
~~~~

The cause was found by measuring the clock-tree stage after each step (run 028). Right after the tree
the placement estimate put every port register within 6.4 ps of its clock's mean and clk_core's skew
at 8.5 ps at SS. The SRAM taps' climb, which clocks each SRAM early by hanging its gate on a higher
net of the tree, then hung three frame-buffer gates and their wires on one BUFx4 trunk net and a
fourth on the BUFx4 below it, which slowed the branch of the 64 stream-input registers by 27 ps and
made the skew 34.5 ps. Once the taps have climbed, at the clock-tree and at the routing stage, the
driver of each net that took a new tap is now sized, in either direction, so that the registers
below it arrive as before the climb (``flow/sram_clocks.tcl``).

clk_axi's root gets BUFx4s while clk_axi's mean is more than half a BUFx4 ahead of clk_core's, and the
last of them is sized in either direction to bring the two nearest at SS and FF. The ECO stage closes
what remains by size alone, in either direction: the driver of each leaf that reaches port registers,
and clk_axi's root buffers, chosen on the session's extracted wires, then routed, extracted and
measured again, up to three passes while a port register or clk_axi's mean stands more than 6 ps from
its clock's mean; it fails if one stands more than 14 ps (the check's 15 less the 1 ps agreement).
Run 029 ran passes only beyond the 14 ps and left clk_axi +7.9 ps from clk_core on extracted wires;
with passes beyond 6 ps (run 030) two passes brought it to -1.7 ps.

Tried and not kept: the layout tool's ``repair_clock_tree`` after the tree (it judges a derated skew over all
ways that counts the SRAMs' early clocks, and spread the registers further), and every clock net held
to M4-M5 so that the leaves, routed mostly on M2 and M3, would match their M5 estimate (worse skew,
port offsets and setup). Port registers on clusters of their own were not needed, since the restored
tree left them within 6.5 ps on extracted wires.

Spares
~~~~~~

The spare report measures reach on the final layout. There the register port's read clock gate,
moved by the tree builder among the registers that it clocks, stands 13.3 um from a group's centre
against the zone's 12.5 um. It is listed in ``flow/spares_beyond.csv`` with its reason: the mix holds
no clock gate, and a change to its enable uses spares beside the enable's logic, within reach. The
report fails on a listed cell that stands within reach or is no zone cell.

Release 2.0 kept
~~~~~~~~~~~~~~~~

``make release-rebuild RELEASE=2.0`` rebuilds release 2.0 from ``8322748`` (``64f69d7`` with run
026's recorded figures) at 6 threads, its sign-off run's count, and holds its final DEF to
``signoff/release-2.0.sha256``; releases 1.x run at 8. The target was run once before the mainline's
layout moved (run 027), and the clock check gave the baseline on that database: clk_core's skew of
71.2 ps at SS and 41.7 ps at FF bounds release 2.1's.

Release 2.2: power recovery at both grades
------------------------------------------

Release 2.1 signed off at 98.99 mW at 1,500 MHz and 91.83 mW at 1,350 MHz, 0.76 and 0.69 mW above
release 2.0 on the same netlist, with 17.8% of its cells (spares left out) SLVT and +43.8 ps of setup
slack at 1,500 MHz against the goal's +15 ps. Release 2.2 takes that margin back as power, by
physical means alone, for both of the chip's instances. Its netlist, function, RTL (frozen at 2.0),
synthesis settings, latency, outline, pins, macros, power grid, spare groups, scan chains, clocks,
workload and SRAM figures are release 2.1's, and the layout up to the spare groups (``11_spares``)
is release 2.1's byte for byte.

Cause of the SLVT rise
~~~~~~~~~~~~~~~~~~~~~~

Run 032 compared the two releases' databases stage by stage. The routing stage's setup repair sized
every cell of the design together, for slack and area, and not only the cells of failing paths: on
release 2.1 it found 4 endpoints under its 20 ps margin and changed 8,169 cells, 4,404 of them to
SLVT. Of the 5,738 cells that it made SLVT or larger, 99.5% lay on paths that already met the margin
on global routes. The other candidates account for little. The global-route estimate's worst
optimistic error against extraction is +11.7 ps (endpoints under 100 ps of slack), inside the margin,
the balanced tree took no useful skew from these paths (within 1.2 ps at the 5th and 95th
percentiles), and a smaller margin changed the SLVT share by under 0.2 points. Held to the failing
paths' cells, the same call changed 18 cells and still met its margin.

Power at TT
~~~~~~~~~~~

Sign-off's power check simulates the workload on the final netlist and computes power at TT. The flow
loads SS and FF only, where leakage reads about seven times its TT value, so ideas are judged by
``make power-report``: the stage's own netlist simulated with the workload test, the TT Liberty alone,
and the stage's wires (the placement estimate at the clock-tree stage, the global-route estimate at
the routing stage, the ECO stage's extraction on the final database). On release 2.1's final
database it reads 99.95 mW at 1,500 MHz against sign-off's 98.99 mW. The whole difference is switching
power on the flow extractor's 9.6% more wire capacitance, so differences between ideas hold while the
absolute figure reads about 1% high.

A finding of the report changed the plan. The kit's SLVT and LVT cells draw more internal energy per
transition at TT than their RVT twins, not only more leakage. Every cell of release 2.1's final
database that recovery could change, taken to a slower flavour on paths with room, read 2.07 mW less
at 1,500 MHz (98.22 against 100.29 mW on global-route wires), of which only 0.06 mW was leakage. So
the flavour itself, and not only downsizing, recovers switching-time power.

Repair
~~~~~~

Every setup repair runs twice at most: first with SLVT cells barred, and only if paths still miss the
margin again with SLVT allowed (``repair_setup`` in ``flow/setup.tcl``). The routing and ECO stages
change the cells of failing paths alone. The detailed-placement and clock-tree stages keep sizing
every cell, because the clock gates' enables come out of the tree up to 49 ps short, and the
failing-path repair closed neither them nor, in the end, the multipliers' final adders (run 033).

The margins stay, now written down against the measured error of each stage's estimate on release
2.1 (run 032). The repair aims a little past its margin on estimated wires, 1 to 1.5% of the period on
a placement and under 1% on global routes (7 to 10 ps at 666.65 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Margin
     - What it covers
   * - detailed placement
     - placement estimate, ideal clocks
     - 10 ps
     - the placement estimate's worst optimistic error, +12.5 ps; the goal is left to the stages
       behind the tree
   * - clock tree
     - placement estimate
     - 20 ps
     - the goal's 15 ps and the placement estimate's +12.5 ps
   * - routing
     - global-route estimate
     - 20 ps
     - the goal's 15 ps and the global-route estimate's +11.7 ps
   * - ECO
     - extracted
     - 20 ps (target 15 ps)
     - the goal and the extractors' difference: sign-off read the worst path 3.8 ps above the
       stage on release 2.1

Recovery
~~~~~~~~

The ECO stage recovers power by flavour on extracted wires, after the clock passes and before its
timing repair (``flow/recover.tcl``). Each cell that is not a clock-tree cell, spare or fill takes the
slowest flavour of its own footprint that keeps every path through it at +30 ps or more at 1,500 MHz
SS (the goal's 15 ps and 15 ps for a later metal-only change, which can add a pin but resize
nothing), its output slew within 200 ps at SS (so that one more pin stays under Liberty's 320 ps), and,
for a register, its own inputs' hold at the stage's 10 ps target. Cells go in order of slack, most
first. A later change can take slack from a path that an earlier one was judged on, through the load
that it puts on a shared driver, so every changed cell is judged again until none falls under the
floor. The timing repair then mends what the lighter loads took from hold on other paths, and the
changed cells are judged once more after it.

A flavour swap keeps the footprint, the pins and every wire, so a register changes with its clock leaf
in place and no net is routed again. Fill is placed again for the new implants, and the design is
extracted and timed again. The tree's cells are changed only by the clock stages, and the ECO stage's
last clock check bounds clk_core's skew at 24 ps at SS and 19 ps at FF (the check's 25 and 20 less the
1 ps agreement) beside the port-register and clk_axi targets.

Recovery leaves alone the cones where metal-only changes land, found by query on the database: every
cell of the register port, the assembler, the scrambler and the reset synchronizers, the logic ahead
of their registers and ahead of every output port (which holds the port registers that releases 1.2
and 1.4 loaded, ``sample_sf_start``'s among them), and the buffers and inverters of the reset and
scan-enable trees. On the 2.2 layout that is 7,275 cells.

Hold repair keeps its margins and counts, and pads only the ends that miss them. It chose RVT buffers
(BUFx2 and BUFx4), the cheapest cells that reach the margin, for all 680 hold buffers of release 2.2,
against 786 on release 2.1.

Tried and not kept (run 033): the failing-path repair at every stage (setup +4.1 ps after the ECO
stage, the clock gates' enables and the multipliers' final adders left short); the layout tool's own
power recovery on extracted wires (0.06 mW at TT); recovery with no timing repair behind it (hold
fell to 9.6 ps, under the stage's 10 ps target).

Targets
~~~~~~~

- Power at most 97.0 mW at 1,500 MHz and 90.05 mW at 1,350 MHz by sign-off's power check, as goals in
  ``signoff/balsas_mod_1500.toml`` and ``signoff/balsas_mod.toml`` beside the locked 102.7 and 95 mW.
  From 2.0 to 2.1 power moved 0.905 times as much at 1,350 MHz as at 1,500 MHz, so the 1.99 mW that
  97.0 mW asks for is 1.80 mW at 1,350 MHz, or 90.03 mW, and the goal is 90.05 mW.
- SLVT at most 12% of the cells without spares, in the own SLVT check (release 2.0: 12.5%).
- Setup at least +15 ps and hold at least +6 ps at both grades.
- Every port register within 15 ps of its clock's mean at SS and FF, clk_axi's mean within 15 ps of
  clk_core's, clk_core skew at most 25 ps at SS and 20 ps at FF, in the clock check and in the ECO
  stage's last clock check.
- IR drop at most 3% per rail at the nine bump offsets, hold buffers within 300 on SRAM inputs and
  1,600 in all, utilization, spare reach and sizing as in 2.1, slices 0, 16 chains with every
  functional flop, pins unchanged against releases 1.4, 2.0 and 2.1.

Release 2.1 kept
~~~~~~~~~~~~~~~~

``make release-rebuild RELEASE=2.1`` rebuilds release 2.1 from ``755fb24`` (``c532825`` with run
030's recorded figures) at 6 threads and holds its final DEF to ``signoff/release-2.1.sha256``. It ran
once before the mainline's layout moved (run 031).

Release 2.3: register-port handshakes, coefficient responses and the write side's rate
--------------------------------------------------------------------------------------

Release 2.3 mends three faults of the RTL that releases 1.0 to 2.2 carry, and is laid out anew from
synthesis with release 2.2's flow, outline, pins, macros, power grid, spare groups and goals. It adds
no feature, and ``ID`` still gives version 3.

Register-port handshakes
~~~~~~~~~~~~~~~~~~~~~~~~

The register port samples every input at the pin, so it sees a request a cycle late and raises its
ready for one cycle while the master holds the request. Up to release 2.2 it carried the access out at
the end of that ready cycle whatever the valids were then, so a write or read that the master dropped
at a register-port reset (an AXI master is reset with the port) still acted and got a response. A
withdrawn ``CONTROL`` write started or stopped the modulator, and a withdrawn ``COEF_CMD`` loaded the
staged row. Now a register marks the cycle after a ready cycle outside reset (``write_accept_q``,
``read_accept_q``), and the access is carried out there only if the pin registers still hold the
valids of the handshake edge. A read's data is still sampled in its ready cycle, which is its sampling
cycle. Every access, and every write response and read response, thus comes one clk_axi cycle later
than before. A write is judged against the refused accesses on the state of that later cycle, a read
taken in the write's ready cycle or the next returns the value from before the write, and the figure
by which a commit meets a superframe (the interface specification, section "Enable, commit and stop")
is 12 clk_core cycles, against 10 before. Every input stays behind a pin register, so the port
registers, their clock targets and the port budgets are unchanged.

Coefficient responses at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COEF_CMD`` is refused on the core-reset copy, which rises three clk_core cycles after the pin. A
``LOAD`` taken in those cycles starts the clk_core sequencer, whose single write pulse can reach both
SRAMs before the copy stops it, and the command then ended with SLVERR. The sequencer now records that
its write pulse was high (``row_written_q``, cleared by the next command and not by the core reset),
and a ``LOAD`` alone that the core reset ends answers OKAY exactly when its row was written.

Write side at one word a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads and writes walk the eight banks in the same order. Up to release 2.2 a word whose bank the read
side used was not taken, went to the stream input's skid register, and ``s_axis_tready`` fell for two
or three cycles. During the stall the read moved on, and the write met its bank again at the next
multiple of 8 words, so once it had caught up with the read it never passed it, and the port fell to
the read side's rate (114 to 190 of 256 words). Now the word is taken anyway. It waits a cycle in its
data register and goes to its bank in the next cycle beside the next word, which goes to the next bank.
The one data register is split into one for even and one for odd word addresses, each wired to the
four banks of its parity, so both words are held at once. The read pointer moves by one bank at most
per cycle, so the waiting word always finds its bank free, and an RTL assertion states it. The port
takes one word a cycle while the buffer has room.

The three changes add 79 registers (64 of them the second data register) and about 400 cells at
synthesis. Each is tested by a run that fails on the RTL before it: ``coef_resets`` of the top-level
testbench for the coefficient response and the withdrawn ``COEF_CMD``, and the port-level testbench
(``tests/ports/``) for the withdrawn accesses and the port's rate.
