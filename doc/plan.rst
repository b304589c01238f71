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

The RTL is frozen at TAPS = 18 as of commit ``acc7951`` (``rtl/``, ``models/`` and ``design.json``
unchanged since). From here on a change to the design is an ECO on the frozen database, as the
requirements' sign-off paragraph describes. The outline, sized from the frozen netlist for 62%
utilization over the notched core, is fixed in ``flow/floorplan.tcl``:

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
