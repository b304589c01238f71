Integration notes
=================

These notes are for the chip team that places the two copies of ``balsas_mod``, one for each RF
output, and joins them to the mapper, the JESD204C transmit block and the register fabric.

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two, with its rising edges aligned with every second
rising edge of ``clk_core`` at the block's pins. The block times every transfer between the two
domains as a single-cycle path and has no synchronizer between them, so a clock with any other
relation breaks it. The block's clk_axi tree is balanced to its clk_core insertion delay, so the
chip's two clock roots must arrive at the pins within the skew that the chip's timing run allows
between them. In run 016 the mean insertion delay was 230.5 ps on clk_core and 232.5 ps on clk_axi
at SS, and 133.4 and 135.9 ps at FF.

In scan shift both clocks run at 100 MHz in phase and ``scan_en`` is 1.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins and synchronized inside. Hold
``rst_core_n`` low for at least 32 clk_core cycles and ``rst_axi_n`` for at least 16 clk_axi cycles
with the clocks running. Either can be asserted alone. A core reset stops the modulator and
empties the frame buffer, but leaves the register port working. A register-port reset leaves the
sample stream running.

Bring-up
--------

1. Release both resets.
2. Load the coefficient table: for each row r of 64, write the row to ``COEF_STAGE[0..7]``, ``r`` to
   ``COEF_ROW`` and ``LOAD`` to ``COEF_CMD``. The SRAMs have no reset.
3. Write ``STEP``, ``SF_BLOCKS``, ``SF_FORMAT``, ``SOSF_INDEX``, the scrambler states and, on
   release 1.2, ``SPECTRUM``.
4. Optionally send the first frames, which the buffer accepts while the modulator is stopped.
5. Write ``ENABLE``. The first sample pair leaves within 64 clk_core cycles.

Beam hopping
------------

``sample_sf_start`` marks one pair in each superframe, as the interface specification defines it
(section "Shaper"). The shaper's window-to-output latency is 6 clk_core cycles and fixed.

Pin map
-------

Signal pins are on M4 along the west edge and the notch's west edge, and on M5 along the south edge
and the notch's south edge, each centred on a routing track. Positions run along the edge, in um from
the south-west corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - M4
     - y = 45.2 to 55.6
   * - ``sample_i1[11:0]``, ``sample_q1[11:0]``
     - notch west (x = 211.464)
     - M4
     - y = 58.2 to 97.8
   * - ``sample_i0[11:0]``, ``sample_q0[11:0]``, ``sample_valid``, ``sample_sf_start``
     - notch south (y = 55.350)
     - M5
     - x = 214.5 to 264.8
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - south
     - M5
     - x = 94.2 to 107.2
   * - ``rst_axi_n``, ``clk_axi``, ``clk_core``, ``rst_core_n``
     - south
     - M5
     - x = 107.4 to 108.1
   * - ``s_axil_ar*``, ``s_axil_r*``
     - south
     - M5
     - x = 108.4 to 119.9
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x = 125.3 to 208.2

The supply pins are the M9 straps, 1.6 um wide, one of each rail every 5.4 um (55 on VDD and 56 on
VSS). The abstract shows the M8 straps as obstructions and leaves the rest of M8 and M9 free for the
chip's grid and bumps.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the block's pins
     - Clock
   * - ``s_axis_*``
     - 300 ps input and output delay
     - clk_core
   * - ``sample_*``
     - 260 ps output delay
     - clk_core
   * - ``s_axil_*``
     - 815 ps input and output delay
     - clk_axi
   * - ``scan_*``
     - 3 ns input and output delay at 10 ns
     - shift

The hand-off timing models give each port group's worst arc below, at SS and FF, next to the same
arc in flat timing of the routed block and the bound that the budget sets. ``make check-views``
wrote these figures in the sign-off run of commit ``4a29c76`` (run 014), and it fails when an arc
differs from flat timing by more than 2 ps or 1%, or misses its bound. Setup, hold and late
clock-to-output must stay at or below the bound, and early clock-to-output at or above it. A bound
is the budget taken from the period with the clock's uncertainty (25 ps setup, 8 ps hold) and its
arrival at the port registers, for example stream setup at SS, 740.7 - 25 - 300 - 203.4 = 212.3 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS model (ps)
     - SS flat (ps)
     - SS bound (ps)
     - FF model (ps)
     - FF flat (ps)
     - FF bound (ps)
   * - stream in
     - setup
     - 5.5
     - 5.6
     - 212.3
     - -23.5
     - -23.5
     - 290.6
   * - stream in
     - hold
     - 91.9
     - 91.9
     - 165.0
     - 74.1
     - 74.1
     - 98.7
   * - AXI4-Lite in
     - setup
     - -47.6
     - -47.6
     - 398.7
     - -44.1
     - -44.1
     - 499.6
   * - AXI4-Lite in
     - hold
     - 170.9
     - 170.9
     - 201.9
     - 107.0
     - 107.0
     - 115.2
   * - s_axis_tready
     - clock to output, late
     - 381.3
     - 381.4
     - 588.7
     - 212.4
     - 212.4
     - 522.4
   * - s_axis_tready
     - clock to output, early
     - 320.0
     - 320.7
     - 211.4
     - 180.6
     - 180.8
     - 133.1
   * - samples
     - clock to output, late
     - 374.3
     - 374.9
     - 628.7
     - 200.7
     - 200.8
     - 562.4
   * - samples
     - clock to output, early
     - 294.0
     - 294.3
     - 211.4
     - 162.3
     - 162.6
     - 133.1
   * - AXI4-Lite out
     - clock to output, late
     - 485.0
     - 485.2
     - 851.3
     - 248.4
     - 248.3
     - 764.6
   * - AXI4-Lite out
     - clock to output, early
     - 350.2
     - 351.2
     - 250.7
     - 192.0
     - 192.5
     - 149.8
   * - rst_core_n
     - delay to synchronizer
     - 88.5
     - 88.5
     - 740.7
     - 41.5
     - 41.6
     - 740.7
   * - rst_axi_n
     - delay to synchronizer
     - 61.8
     - 61.8
     - 740.7
     - 30.4
     - 30.5
     - 740.7

The models' setup and hold arcs already carry the block's 5% derate, but their clock-to-output arcs
carry none, so the chip's timing run must apply its 5% cell derate to them. The model column above
has that derate applied. Each reset arc is the delay from the pin to the reset's synchronizer with
its setup time. The chip should bound it with ``set_max_delay 740.7 -ignore_clock_latency`` to the
pin, since the block's SDC bounds it that way. ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
drive nothing (every register is a 32-bit word), so they have no arc.

Scan
----

Scan shift runs at 100 MHz on both clocks, in phase, with ``scan_en`` at 1. There are 16 chains
from ``scan_in[k]`` to ``scan_out[k]``, 620 or 621 flops each, 9,925 flops in all, stitched by
location after global placement. The 636 clk_axi flops come first: chain 0 holds 620 of them and
chain 1 the other 16, after which chain 1 passes to clk_core flops through the block's one lockup
latch (``scan_lockup_1``). The scan flops have only an inverting output, so chains 3, 6, 9, 12 and 15
deliver the shifted pattern inverted. Every chain delivered its pattern
in the scan shift simulation of run 014. Hold ``rst_core_n`` and ``rst_axi_n`` released during
shift, so that the synchronizers shift like every other flop.

SRAM models
-----------

The frame buffer uses the kit's ``fakeram_256x64`` and the shaper the kit's ``fakeram7_64x256``. Both
come with a typical timing view only, which the block uses at the slow and the fast corner with a
10% derate on the SRAM cells instead of 5%. The kit ships no simulation model of the 64x256 SRAM, so
the block's own behavioural model (``models/fakeram7_64x256.v``, read-first) stands in for it in
simulation and equivalence. Neither view carries power, so IR analysis takes 2 mW for each 256x64
SRAM and 4 mW for each 64x256 SRAM. Every timing figure on an SRAM path, and every power and IR
figure, is therefore an estimate.

Each SRAM is clocked through a clock gate of its own that stands beside its clock pin. A frame-buffer
bank's gate is enabled by the bank's chip-enable register, so a bank takes a clock edge only in a
cycle in which it is read or written, and in every cycle of reset and scan shift. A coefficient SRAM's
gate is open while the modulator runs, while a coefficient command is pending and in reset. Each
SRAM's clock is taken from a point of the tree early enough that the models' 50 ps of input hold is
met without hold buffers (``make sram-clock-report`` gives each SRAM's figures). In run 016 the banks
were clocked up to 45 ps ahead of the mean arrival at clk_core's registers at SS, and the paths out of
the SRAMs kept at least 150 ps of hold at SS and 164 ps at FF. For the chip's timing run these are
latencies inside the block's models.

Power and IR drop
-----------------

The block draws 89.7 mW in the workload run (run 016, SRAMs at the specification's 2 and 4 mW). It
drew 115 mW in release 1.0, before the banks' clocks were gated. The specification's static IR-drop
limit is 3% per rail. The block is designed for 1.5% at its own M9
supply pins, which leaves the rest of the 3% for the chip grid above it. The chip can place the block
anywhere under its 50 um bump grid, so the drop was also taken with the grid's bumps as the only
feeds, at nine offsets chosen as the worst and best for each rail (run 012, ``make bumps-offsets``),
and taken again on the layout of release 1.1.
Each bump's 16 um pad feeds the M9 straps of its rail beneath it, and a bump over the notch or off
the die feeds nothing.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Run
   * - over the block's M9 pins (sign-off's measure)
     - 0.79%
     - 0.71%
     - 016
   * - 50 um bump grid, VDD's first column at x = 25 um and rows at y = 25 and 75 um
     - 1.30%
     - 0.92%
     - 016
   * - 50 um bump grid, range over the nine offsets
     - 1.01% to 1.79%
     - 0.92% to 1.61%
     - 016

The worst offsets move the bump rows to y = 49 and 99 um, which leaves the south edge 49 um from the
nearest row. The worst point is then in lane 0 near the south edge. In release 1.0, whose frame buffer drew 25 mW more,
it was a frame-buffer SRAM at the west edge, and the range was 1.01% to 2.26% on VDD and 1.09% to
2.21% on VSS (run 012). Runs 008 and 011 took the earlier grid, with a strap of each rail every
10.8 um on M8 and M9, on which the worst offset read 4.58% on VDD.

Hand-off views
--------------

``make views`` builds every view from the committed files into ``build/views/``: GDS, LEF abstract,
SS and FF Liberty, netlist, SPEF for each corner and the functional SDC as the timer reads it. Each
corner's model is written in a session that loads that corner alone, from the functional constraints
without their driving cells. ``make check-views`` then checks the views against the routed block as
above. The views are not committed.

Each timing model gives ``clk_core`` and ``clk_axi`` a minimum period and minimum high and low pulse
widths, as the pin attributes ``min_period``, ``min_pulse_width_high`` and ``min_pulse_width_low``.
The minimum period is the period at which the block's timing was closed, at both corners. It is not a
measured limit, and the block was not timed at any shorter period. A pulse width is what the most
demanding clock sink needs at the block's pin: the sink's own minimum pulse width from its library
plus the narrowing of the pulse by the routed tree between the pin and that sink, with the block's 5%
OCV and the reconvergence credit. It is half the period less the worst pulse width slack of the clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum period (ps)
     - High pulse (ps)
     - Low pulse (ps)
   * - clk_core
     - SS
     - 740.7
     - 116.41
     - 116.75
   * - clk_axi
     - SS
     - 1,481.4
     - 63.33
     - 112.98
   * - clk_core
     - FF
     - 740.7
     - 51.33
     - 62.24
   * - clk_axi
     - FF
     - 1,481.4
     - 37.19
     - 47.34

The figures are from run 016 and hold for a sharp edge at the pin. A slower edge widens the low pulse
that the sinks need by up to 6 ps at an 80 ps slew. The SRAM views carry no pulse width limit, so the
SRAM clock pins add nothing to the figures. The model that the layout tool writes has a minimum period
group on ``clk_core`` alone, which holds the shortest register-to-register period at its corner (at FF far
below the period that sign-off timed), and pulse width groups without the reconvergence
credit. The views script replaces them with
the attributes, because OpenSTA reads such a period group ahead of the attribute. ``make
check-views`` fails when a clock pin lacks one of the three attributes or still has such a group, when
its period is not the specification's, or when a pulse width is not between zero and half the period
or differs by more than 0.02 ps from the check's own pulse width run on the routed block.

Release 1.2
-----------

Release 1.2 is release 1.1 with spectral inversion added by a functional ECO on its routed database
(the plan, section "Release 1.2: spectral inversion as an ECO"). Its hand-off is
``build/eco/flow/final.odb`` with the views of ``make eco-views`` in ``build/eco/views/``.

For software, the register map is revision 2 of the interface specification. ``SPECTRUM`` at
``0x028`` holds ``INVERT``, which conjugates every symbol of a superframe. It is a configuration
register: write it while stopped or before a commit, and it takes effect at enable or at the
superframe start that takes the commit. A write while a commit is pending answers SLVERR. ``ID``
reads ``0xBA1502xx``, so driver code tells the revisions apart by bits 15:8. On revision 1
``0x028`` answers DECERR. Software that never writes ``SPECTRUM`` sees release 1.1's samples, bit for
bit.

For the chip's timing run, nothing at the ports moved: the same pins, pin order, outline, clocks and
port budgets, and the same clock tree with three more sinks. The SS and FF models, LEF, netlist and
SPEF must still be taken from the ECO's database, because the ECO changed cells and wires inside the
register port and the scrambler and added hold buffers. ``make check-views`` on the ECO's views
passes against its flat timing.

Release 1.3
-----------

Release 1.3 is release 1.2 with 40 groups of spare cells in its base layers, for metal-only changes
after the base is taped out (the plan, section "Release 1.3: spare cells in the base"). Its function,
ports, pins, outline, functional cells, clock tree and every functional wire of M1 to M7 are release
1.2's. Its hand-off is ``build/spares/flow/final.odb`` with the views of ``make spares-views`` in
``build/spares/views/``. The chip's timing run takes the SS and FF models, LEF, netlist and SPEF from
there, because the tie wires couple to their neighbours, although sign-off read the same setup, hold
and power as release 1.2.

Each group holds 22 spares and 8 tie-low cells close together, all named ``spare_<group>_*``. The
views hold the spare list, ``balsas_mod_spares.csv``, with each spare and tie cell's name, kind,
master, group and centre in um. A metal-only change finds its cells there or by name pattern in the
database, for example ``spare_g07_nand2_0`` in group ``g07``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in a group
   * - ``sdfh`` (``SDFHx1``)
     - 2
   * - ``inv`` (``INVx1``, ``INVx2``), ``buf`` (``BUFx2``, ``BUFx4``)
     - 2 and 2
   * - ``nand2``, ``nor2``, ``nor3``, ``xnor2``
     - 1 each
   * - ``and2``, ``and3``, ``and4``, ``or2``, ``or3``, ``or4``, ``or5``
     - 1 each
   * - ``ao21``, ``ao22``, ``oa211``, ``aoi221``, ``oai22``
     - 1 each
   * - ``tie`` (``TIELOx1``), each on a net ``spare_<group>_tienet_<index>``
     - 8

Every spare input sits on a tie net, and every output is open. To use a spare, disconnect the inputs
it needs from their tie net and wire them and its output to the functional nets. A tie net that loses
all its loads may stay. A spare flop is tied low on D, SE, SI and CLK and stands in no scan chain, so
a change that uses one connects its CLK to a leaf of its unit's gated clock and stitches it into a
chain of 620 flops, between two flops of the same clock, with SE on the nearest scan-enable net. The
16 chains then stay within one flop of each other and full scan holds. Every placed cell has a group
centre within 25 um along x plus y, and every cell of the register port, the assembler and the
scrambler one within 12.5 um (``make spare-report``).

Release 1.4
-----------

Release 1.4 is release 1.3 with ``STATUS.SF_TOGGLE`` and ``ID`` version 3 (interface revision 3),
made in metal alone on 14 of its spares (the plan, section "Release 1.4: superframe toggle in metal
alone"). Its cells, their places, fill, ports, pins, outline and power grid are release 1.3's. Its
hand-off is ``build/toggle/flow/final.odb`` with the views of ``make toggle-views`` in
``build/toggle/views/``, whose spare list ``balsas_mod_spares.csv`` leaves out the 14 used spares.
The stage also writes ``build/toggle/flow/reports/spares_used.csv``, the used spares with their
masters and groups. Used spares keep their ``spare_<group>_<kind>_<index>`` names, so a later change
takes the hand-off list, not the name pattern, as the list of free spares.

The toggle is the spare flop ``spare_g24_sdfh_0``, on the port register's own clk_core leaf
(``clknet_leaf_81_clk_core``) and in scan chain 14, which now holds 621 flops. Software reads the
toggle in ``STATUS`` bit 4, with the delay from a marked pair that the interface specification gives
in its section "Superframe toggle".
