Integration notes
=================

These notes are for the chip team that places the two copies of ``balsas_mod``, one for each RF
output, and joins them to the mapper, the JESD204C transmit block and the register fabric.

The block handed over is release 2.3. It has release 1.4's function (interface revision 3, ``ID``
version 3) with three faults of the RTL mended, and release 1.4's outline, notch, SRAM places and pin
order. A register-port access that the master withdraws at a register-port reset has no effect, a
coefficient ``LOAD`` that a core reset ends answers OKAY exactly when its row was written, and the
stream port takes one word a cycle while the buffer has room. Register-port accesses and their
responses come one clk_axi cycle later than in release 2.2: a write is carried out, and judged by the
refusal rules, in the clk_axi cycle after it is taken (interface specification, section "AXI4-Lite").
The block is built at a clk_core of 1,500 MHz with 40 groups of spare cells in its base, its port
registers balanced in the clock tree (release 2.1) and slower cell flavours wherever paths have room
(release 2.2), and it is laid out anew from synthesis with release 2.2's flow. The one layout is taken
through sign-off at 1,500 MHz and at 1,350 MHz, so that it drops into the next chip and into the
current one alike. The implementation plan describes it in its sections "Release 2.0: a 1,500 MHz
speed grade", "Release 2.1: the port registers' clock arrival, balanced in the tree", "Release 2.2:
power recovery at both grades" and "Release 2.3: register-port handshakes, coefficient responses and
the write side's rate".

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - routed database and DEF
     - ``build/flow/final.odb``, ``build/flow/final.def``
     - ``make final``
   * - GDS
     - ``build/flow/final.gds``, copied to ``build/views/balsas_mod.gds``
     - ``make gds``
   * - LEF abstract
     - ``build/views/balsas_mod.lef``
     - ``make views``
   * - SS and FF timing models
     - ``build/views/balsas_mod_ss.lib``, ``build/views/balsas_mod_ff.lib``
     - ``make views``
   * - netlist
     - ``build/views/balsas_mod.v``
     - ``make views``
   * - SPEF for each corner
     - ``build/views/balsas_mod_ss.spef``, ``build/views/balsas_mod_ff.spef``
     - ``make views``
   * - functional SDC at 1,500 MHz as the timer reads it
     - ``build/views/balsas_mod.sdc``
     - ``make views``
   * - free spares and tie cells
     - ``build/flow/reports/spares/spare_list.csv``
     - ``make spare-report``

The views are written at 1,500 MHz from ``constraints/balsas_mod_1500.func.sdc``. Their arcs do not
depend on the period and their minimum period is 666.65 ps, so the same views serve the 1,350 MHz
chip. Each corner's model is written in a session that loads that corner alone, from the functional
constraints without their driving cells. ``make check-views`` holds the views to the routed block
as described under `Port timing`_ and `Clock pin limits`_. None of the views is committed.

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two, with its rising edges aligned with every second
rising edge of ``clk_core`` at the block's pins. The block times every transfer between the two
domains as a single-cycle path and has no synchronizer between them, so a clock with any other
relation breaks it. The block's clk_axi tree is balanced to its clk_core insertion delay, so the
chip's two clock roots must arrive at the pins within the skew that the chip's timing run allows
between them. In scan shift both clocks run at 100 MHz in phase and ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core (ps)
     - clk_axi (ps)
     - Functional mode
     - Scan shift
     - Sign-off configuration
   * - 1,500 MHz (next chip)
     - 666.65
     - 1,333.3
     - ``constraints/balsas_mod_1500.func.sdc``
     - ``constraints/balsas_mod_1500.shift.sdc``
     - ``signoff/balsas_mod_1500.toml``
   * - 1,350 MHz (current chip)
     - 740.7
     - 1,481.4
     - ``constraints/balsas_mod.func.sdc``
     - ``constraints/balsas_mod.shift.sdc``
     - ``signoff/balsas_mod.toml``

The chip team at either grade uses the two mode files of its grade. Each one reads its grade file
(``constraints/balsas_mod_1500.grade.sdc`` or ``constraints/balsas_mod.grade.sdc``), which holds only
the clk_core period, and then the parts under ``constraints/common/``, arranged by clock and interface.
clk_core at 1,500 MHz is 666.65 ps rather than 666.7 ps, because clk_axi would otherwise be 1,333.4 ps,
over the grade's 1,333.3 ps. The flow's own SDC, ``constraints/balsas_mod.sdc``, is at 1,500 MHz and
leaves ``scan_en`` free so that placement and repair see the scan paths too. It is not meant for the
chip's timing run.

The mode files count each budget from the clock's mean arrival at the port registers, which they find
with the SDC procedures of the sign-off command: each budget counts from the register nearest its
clock's mean when the constraints are read. Read them after the block's parasitics (its SPEF), as the
block's sign-off, its flow and its views' SDC do, so that the reference is picked on the routed wires;
read before, it may be another register. A timer without those procedures can read
``build/views/balsas_mod.sdc`` instead, in which each reference is written out as a register's clock
pin, and which is written at 1,500 MHz.

In run 035 the mean insertion delay was 225.3 ps on clk_core and 225.0 ps on clk_axi at SS (clk_axi
0.3 ps ahead of clk_core), and 130.1 and 131.5 ps at FF (1.4 ps behind). clk_core's registers span
23.1 ps at SS and 13.2 ps at FF, and every port register stands within 10.7 ps of its clock's mean at
both corners. The own clock check holds the port registers to 15 ps and clk_core's skew to 25 ps at SS
and 20 ps at FF.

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
3. Write ``STEP``, ``SF_BLOCKS``, ``SF_FORMAT``, ``SOSF_INDEX``, the scrambler states and
   ``SPECTRUM``.
4. Optionally send the first frames, which the buffer accepts while the modulator is stopped.
5. Write ``ENABLE``. The first sample pair leaves within 64 clk_core cycles.

``ID`` reads ``0xBA1503xx`` on both grades, because software sees no difference between them.

Beam hopping
------------

``sample_sf_start`` marks one pair in each superframe, as the interface specification defines it
(section "Shaper"). The shaper's window-to-output latency is exactly 6 clk_core cycles at both
grades, as in release 1.4, so the current chip's beam-hopping timer needs no change. Software can
follow superframe starts through ``STATUS.SF_TOGGLE`` (interface specification, section "Superframe
toggle").

Pin map
-------

The pins are release 1.4's, place for place (the floorplan check holds them to release 1.4's final
database to the nanometre). Signal pins are on M4 along the west edge and the notch's west edge, and on
M5 along the south edge and the notch's south edge, each centred on a routing track. Positions run
along the edge, in um from the south-west corner.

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

The budgets are the same in picoseconds at both grades, because they are the neighbours' delays. Only
the resets' bound follows the period.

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
   * - ``rst_core_n``, ``rst_axi_n``
     - delay to the synchronizer within one clk_core period (666.65 ps at 1,500 MHz, 740.7 ps at
       1,350 MHz)
     - none
   * - ``scan_*``
     - 3 ns input and output delay at 10 ns
     - shift

The timing models give each port group's worst arc below, at SS and FF, next to the same arc in flat
timing of the routed block and the bound that the budget sets at 1,500 MHz. The figures are from the
views of run 035 (commit ``8a9676b``), checked by ``make check-views``, which fails when an arc differs from flat
timing by more than 2 ps or 1%, or misses its bound. Setup, hold and late clock-to-output must stay at
or below the bound, and early clock-to-output at or above it. A bound is the budget taken from the
period with the clock's uncertainty (25 ps setup, 8 ps hold) and its arrival at the port registers.
The check takes the period from the grade's sign-off limits (666.7 ps, 0.05 ps over the grade's
clock), so its clk_core bounds for setup and late clock-to-output are 0.05 ps above the grade's.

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
     - -4.4
     - -4.4
     - 128.9
     - -27.6
     - -27.6
     - 213.2
   * - stream in
     - hold
     - 115.9
     - 115.9
     - 170.8
     - 86.9
     - 86.9
     - 102.6
   * - AXI4-Lite in
     - setup
     - -35.4
     - -35.4
     - 258.3
     - -37.5
     - -37.5
     - 354.7
   * - AXI4-Lite in
     - hold
     - 176.5
     - 176.5
     - 196.8
     - 103.7
     - 103.7
     - 111.7
   * - s_axis_tready
     - clock to output, late
     - 357.8
     - 358.0
     - 520.5
     - 199.9
     - 199.9
     - 452.3
   * - s_axis_tready
     - clock to output, early
     - 296.3
     - 296.6
     - 220.8
     - 169.8
     - 170.0
     - 136.5
   * - samples
     - clock to output, late
     - 390.4
     - 390.6
     - 560.5
     - 207.7
     - 207.8
     - 492.3
   * - samples
     - clock to output, early
     - 307.2
     - 307.6
     - 220.8
     - 168.1
     - 168.3
     - 136.5
   * - AXI4-Lite out
     - clock to output, late
     - 426.7
     - 426.8
     - 698.1
     - 225.2
     - 225.1
     - 613.0
   * - AXI4-Lite out
     - clock to output, early
     - 329.8
     - 330.2
     - 243.0
     - 181.5
     - 181.7
     - 146.6
   * - rst_core_n
     - delay to synchronizer
     - 72.7
     - 72.7
     - 666.7
     - 33.9
     - 33.8
     - 666.7
   * - rst_axi_n
     - delay to synchronizer
     - 61.8
     - 61.8
     - 666.7
     - 30.4
     - 30.4
     - 666.7

At 1,350 MHz the arcs are the same, and every setup and late clock-to-output bound is larger by
74.05 ps on clk_core and by 148.1 ps on clk_axi. Hold and early clock-to-output bounds do not
depend on the period. The tightest arc is the register port's input hold at FF, 8.0 ps inside its
bound (7.4 ps in release 2.2). The stream's input hold has 15.7 ps at FF, against 9.3 ps in release
2.2, because its registers now stand up to 10.7 ps before clk_core's mean at SS and 4.9 ps at FF,
where in release 2.2 they stood up to 10.2 ps after it.

The models' setup and hold arcs already carry the block's 5% derate, but their clock-to-output arcs
carry none, so the chip's timing run must apply its 5% cell derate to them. The model column above
has that derate applied. Each reset arc is the delay from the pin to the reset's synchronizer with
its setup time. The chip should bound it with ``set_max_delay -ignore_clock_latency`` to the pin at
one clk_core period of its grade, since the block's SDC bounds it that way. ``s_axil_awaddr[1:0]``
and ``s_axil_araddr[1:0]`` drive nothing (every register is a 32-bit word), so they have no arc.

Clock pin limits
----------------

Each timing model gives ``clk_core`` and ``clk_axi`` a minimum period and minimum high and low pulse
widths, as the pin attributes ``min_period``, ``min_pulse_width_high`` and ``min_pulse_width_low``.
The minimum period is the 1,500 MHz period at which the block's timing was closed, at both corners. It
is not a measured limit, and the block was not timed at any shorter period. A pulse width is what the
most demanding clock sink needs at the block's pin: the sink's own minimum pulse width from its
library plus the narrowing of the pulse by the routed tree between the pin and that sink, with the
block's 5% OCV and the reconvergence credit. It holds for a sharp edge at the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum period (ps)
     - High pulse (ps)
     - Low pulse (ps)
   * - clk_core
     - SS
     - 666.65
     - 109.91
     - 120.82
   * - clk_axi
     - SS
     - 1,333.3
     - 68.03
     - 105.28
   * - clk_core
     - FF
     - 666.65
     - 48.13
     - 63.98
   * - clk_axi
     - FF
     - 1,333.3
     - 39.54
     - 43.16

The figures are from the views of run 035 (release 2.2's, run 034: clk_core 108.91 and 102.83 ps at
SS, 47.26 and 51.44 ps at FF). The model that the layout tool writes has a
minimum period group on ``clk_core`` alone, which holds the shortest register-to-register period at
its corner, and pulse width groups without the reconvergence credit. The views script replaces them
with the attributes, because OpenSTA reads such a period group ahead of the attribute. ``make
check-views`` fails when a clock pin lacks one of the three attributes or still has such a group, when
its period is not the grade's, or when a pulse width is not between zero and half the period or differs
by more than 0.02 ps from the check's own pulse width run on the routed block.

Scan
----

Scan shift runs at 100 MHz on both clocks, in phase, with ``scan_en`` at 1. There are 16 chains
from ``scan_in[k]`` to ``scan_out[k]``, 625 or 626 flops each, 10,008 flops in all, stitched by
location after global placement. The 639 clk_axi flops come first: chain 0 holds 625 of them and chain
1 the other 14, after which chain 1 passes to clk_core flops through the block's one lockup latch
(``scan_lockup_1``). The scan flops have only an inverting output, so the chains of 625 flops (the
even-numbered ones) deliver the shifted pattern inverted. The 80 spare flops are in no chain. Every chain delivered its
pattern in the scan shift simulation of run 035 of release 2.3. Hold ``rst_core_n`` and ``rst_axi_n`` released during shift, so that the synchronizers
shift like every other flop.

SRAM models
-----------

The frame buffer uses the kit's ``fakeram_256x64`` and the shaper the kit's ``fakeram7_64x256``. Both
come with a typical timing view only, which the block uses at the slow and the fast corner with a
10% derate on the SRAM cells instead of 5%. The kit ships no simulation model of the 64x256 SRAM, so
the block's own behavioural model (``models/fakeram7_64x256.v``, read-first) stands in for it in
simulation and equivalence. Power and IR analysis add the specification's fixed 2 mW for each 256x64
SRAM and 4 mW for each 64x256 SRAM (24 mW in all) to what the Liberty views give, which is
mostly internal power (14.03 mW for the ten SRAMs at 1,500 MHz in run 035). Every
timing figure on an SRAM path, and every power and IR figure, is therefore an estimate.

Each SRAM is clocked through a clock gate of its own beside its clock pin. A frame-buffer bank's
gate is enabled by the bank's chip-enable register, so a bank takes a clock edge only in a cycle in
which it is read or written, and in every cycle of reset and scan shift. A coefficient SRAM's gate is
open while the modulator runs, while a coefficient command is pending and in reset. In the layout of
run 035 (``make sram-clock-report``), the SRAM clock pins' late arrival stands from 36.8 ps after to
26.1 ps before the mean arrival at clk_core's registers at SS. The SRAM inputs keep at least 69.5 ps
of hold slack at SS and 10.3 ps at FF, with 109 hold buffers on their 1,120 pins (30 on bank 0 and 79
on bank 3, whose clocks arrive latest), and the paths out of the SRAMs keep at least 149.8 ps of hold
slack at SS and 162.3 ps at FF. For the chip's timing run these
are latencies inside the block's models.

Sign-off figures
----------------

The figures below are from the sign-off of release 2.3 (run 035, a clean ``make signoff`` of commit
``8a9676b``). Power is taken at TT over the testbench's workload run at each grade's clocks, and
IR drop is static, with the block fed over its own M9 supply pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,500 MHz
     - 1,350 MHz
     - Limit or goal
   * - setup slack, functional mode, SS
     - +32.1 ps
     - +106.2 ps
     - at least +15 ps
   * - hold slack, worst mode and corner (FF)
     - +8.1 ps
     - +8.1 ps
     - at least +6 ps
   * - power, workload (estimate)
     - 95.16 mW
     - 88.36 mW
     - at most 102.7 mW and 95 mW, goals 97.0 mW and 90.05 mW
   * - static IR drop on VDD (estimate)
     - 0.84%
     - 0.75%
     - at most 3%
   * - static IR drop on VSS (estimate)
     - 0.71%
     - 0.64%
     - at most 3%
   * - hold buffers, all and on SRAM inputs
     - 1,003 and 109
     - 1,003 and 109
     - at most 1,600 and 300

The power limits are release 1.1's 95 mW at 1,350 MHz and the same layout's equivalent at 1,500 MHz,
since the SRAMs' 24 mW and the leakage do not scale with the clock. The sign-off configurations
also hold the block to release 2.2's goals of 97.0 and 90.05 mW, 1.99 mW and 1.78 mW under release
2.1's figures. The specification's static IR-drop limit is 3% per rail. The block is
designed for 1.5% at its own M9 supply pins, which leaves the rest of the 3% for the chip grid above
it.

Power by part is ``scripts/power_parts.py`` on each grade's ``power/instances.tsv`` of run 035, with
the grade's limits file, beside release 2.2's at 1,500 MHz from run 034, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1,500 MHz
     - 1,350 MHz
     - Release 2.2, 1,500 MHz
   * - SRAM cells, from their Liberty views
     - 14.03
     - 12.79
     - 14.10
   * - SRAMs, the specification's figures
     - 24.00
     - 24.00
     - 24.00
   * - registers
     - 25.89
     - 23.37
     - 26.04
   * - clock tree and clock gates
     - 7.65
     - 6.90
     - 8.19
   * - combinational cells, hold buffers among them
     - 23.59
     - 21.30
     - 23.65
   * - total
     - 95.16
     - 88.36
     - 95.98
   * - leakage, inside the above
     - 1.32
     - 1.32
     - 1.32

The 79 registers that release 2.3 adds did not raise the power. The new layout's clock tree draws
0.54 mW less at 1,500 MHz, which we did not take apart further. The own SLVT check counts 2.9% of the
cells SLVT without the spares, against the specification's 28% and the release's 12%.

In that run every check of the sign-off command and every own check passed at both grades. The own
clock check holds every port register to within 30 ps of its clock's mean arrival, and the release's
target to within 15 ps, with clk_core's skew within 25 ps at SS and 20 ps at FF. The worst port
register stands 10.7 ps early (``u_stream_in.pin_valid_q``, SS). The port timing above counts from
the mean arrival.

The chip can place the block anywhere under its 50 um bump grid, so the drop must also be taken with
the grid's bumps as the only feeds. ``make bumps-offsets`` does that at nine offsets with the 1,500 MHz
power. The 2.3 layout read 1.08% to 1.96% on VDD and 1.01% to 1.77% on VSS over those offsets (run
035), against 0.98% to 1.95% and 0.99% to 1.75% for release 2.2 (run 034), 1.11% to 2.07% and 1.07%
to 1.94% for release 2.1 (run 030), 1.10% to 2.02% and 1.04% to
1.90% for release 2.0 (run 026) and 1.01% to 1.79% and 0.92% to 1.61% for release 1.4 (run 021). The
worst, 1.96% of VDD with the bumps shifted by (34.4, 24) um, lies at a clock buffer near the south
edge, as in releases 2.0 to 2.2. Each bump's 16 um pad feeds the M9 straps of its rail beneath it,
and a bump over the notch or off the die feeds nothing.

Spare cells
-----------

The base holds 40 spare groups for metal-only changes after the base is taped out. Each group holds 24
spares and 10 tie-low cells close together (1,360 cells in all), all named
``spare_g<NN>_<kind>_<k>``, for example ``spare_g07_nand2_0`` in group ``g07``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in a group
   * - ``sdfh`` (``SDFHx1``, RVT)
     - 2
   * - ``inv`` (``INVx1``, ``INVx2``), ``buf`` (``BUFx2``, ``BUFx4``)
     - 2 and 2
   * - ``nand2``, ``nor2``, ``nor3``, ``xnor2``
     - 1 each
   * - ``and2``, ``and3``, ``and4``, ``or2``, ``or3``, ``or4``, ``or5``
     - 1 each
   * - ``ao21``, ``ao22``, ``ao332``, ``oa211``, ``oa332``, ``aoi221``, ``oai22``
     - 1 each
   * - ``tie`` (``TIELOx1``), each on a net ``spare_g<NN>_tienet_<k>`` with 8 spare inputs
     - 10

The combinational spares are LVT. Every spare input sits on a tie net, and every output is open. A
spare flop is tied low on D, SE, SI and CLK and stands in no scan chain. The combinational spares, the
tie cells and the tie nets are held (``dont_touch``) in the database.

The spare list, ``build/flow/reports/spares/spare_list.csv``, gives each free spare and tie cell with
its kind, master, group and place in um. To use a spare, disconnect the inputs it needs from their tie
net and wire them and its output to the functional nets. A tie net that loses all its loads may stay.
A change that uses a spare flop connects its CLK to a leaf of its unit's gated clock and stitches it
into a chain of 625 flops, between two flops of the same clock, with SE on the nearest scan-enable
net, so that the 16 chains stay within one flop of each other and full scan holds. Used spares keep
their names, so a later change must take the spare list written after the change, not the name
pattern, as the list of free spares. The spare report leaves out the spares that a change lists as
used.

In the layout of run 035 (``make spare-report``, on the final layout), every placed cell has a group
centre within 23.7 um, and every cell of the register port, the assembler and the scrambler one within
11.4 um but one: the register port's read clock gate, which the clock-tree stage places among the
read-data registers that it clocks, 14.4 um from the nearest centre. It is listed with its reason in
``flow/spares_beyond.csv``: the mix has no clock gate, and a change to its enable uses spares beside
the enable's logic, which stands within reach. Release 1.2's 50 patch cells and release 1.4's 14 mapped spares each find a distinct spare of
their kind within 40 um of the registers they connect.

Earlier releases
----------------

Release 1.4 (commit ``03043e1``) stays the 1,350 MHz block of the current chip. It has the same
outline, SRAM places and pins as releases 2.0 to 2.3 and the function of 2.0 to 2.2, but other cells
and wires, so its views must not be mixed with theirs. It carries the three faults that release 2.3
mends. ``make release-rebuild RELEASE=1.4`` rebuilds it in
``build/releases/1.4/`` from commit ``5d02793``, which adds run 019's recorded figures to
``03043e1``, and fails unless the four final DEFs equal those of release 1.4's sign-off run. The
integration notes of that commit describe its hand-off.

Release 2.1 (commit ``c532825``, run 030) replaced release 2.0 (commit ``64f69d7``) with the same
netlist and another clock tree, and release 2.2 replaces release 2.1 as the block handed over, with
the same netlist and pins and another layout from detailed placement on. Their views must not be
mixed either. ``make release-rebuild RELEASE=2.0`` and ``make release-rebuild RELEASE=2.1`` rebuild
them likewise, from ``8322748`` and ``755fb24``, which add runs 026's and 030's recorded figures to the
release commits, and each fails unless its final DEF equals the one listed for the release. Release
2.2 itself is rebuilt the same way by ``make release-rebuild RELEASE=2.2``, from ``0a455fb``, which adds
run 034's recorded figures to ``22cebcb``. Release 2.3 replaces release 2.2 with a new netlist and
layout in the same outline and pins, and ``make release-rebuild RELEASE=2.3`` rebuilds it from
``2557830``, which adds run 035's recorded figures to ``8a9676b``.
