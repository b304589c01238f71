033: power recovery trials on release 2.1's netlist
===================================================

Run 032 found that the routing stage's setup repair sized every cell of the design together, paths
that met included, and that this made release 2.1's SLVT rise. We tried the repair held to failing
paths, LVT before SLVT, and power recovery by flavour on extracted wires, each judged first by the
TT power report (``make power-report``) and the stage's timing, then by sign-off. Every flow build ran
at 6 threads in a working clone from the spare groups on (the layout up to ``11_spares`` is release
2.1's byte for byte); the TT figures came from 4 threads.

Trials on release 2.1's final database
--------------------------------------

Two kinds of recovery were first tried on release 2.1's own final database, before any flow change,
each in a session on the ECO stage's extraction: the tool's recovery with the registers, the
clock-tree cells and the spares held, and recovery by flavour with the clock-tree cells, the spares and
the cones of later metal-only changes left alone. The TT report read each result on global-route wires with release 2.1's own
simulated activity (100% of the pins annotated), beside the untouched database:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells changed
     - Setup after, SS
     - TT, 1,500 MHz
     - Registers / clock / combinational / leakage
   * - release 2.1 final
     -
     - +40.0 ps
     - 100.29 mW
     - 27.07 / 8.67 / 26.41 / 1.40 mW
   * - the layout tool's own power recovery at a 35 ps margin
     - 375 resized, 96 SLVT to LVT or RVT, 3 buffers
     - +37.1 ps
     - 100.23 mW
     - 27.05 / 8.67 / 26.35 / 1.39 mW
   * - recovery by flavour at a 30 ps floor (``flow/recover.tcl``)
     - 16,860 (LVT to RVT 10,815, SLVT to RVT 4,858, SLVT to LVT 1,187)
     - +27.6 ps, hold 9.8 ps
     - 98.22 mW
     - 26.37 / 8.62 / 25.08 / 1.34 mW

The tool's recovery gives away little here. Recovery by flavour took 2.07 mW, and only 0.06 mW of it
was leakage: at TT the kit's LVT and SLVT cells draw more internal energy per transition than their
RVT twins. That made flavour the lever, with no routing change, since a flavour keeps the footprint,
the pins and the wires. Its worst setup fell under the floor on paths that no changed cell lies on,
through the lighter loads on shared drivers, and hold fell under the ECO stage's 10 ps target. Both
shaped the stage below: every changed cell is judged again after the others, and the timing repair
runs after recovery.

Flow builds
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Repair
     - Recovery
     - Setup after the clock tree / global route / ECO stage
     - SLVT, all cells (stage report)
     - TT, 1,500 MHz
   * - A
     - failing paths only at every stage, LVT first
     - none
     - -20.7 ps / -22.3 ps / +4.1 ps
     - 6.8%
     - not measured (missed timing)
   * - B
     - every cell at detailed placement and the clock tree, failing paths only at routing and ECO,
       LVT first at every stage
     - none (the try after the repair was undone, hold 9.6 ps)
     - +22.1 ps / -28.8 ps / +28.8 ps
     - 3.8%
     - 98.45 mW
   * - C
     - as B
     - before the timing repair
     - as B / as B / +27.6 ps
     - 3.1%
     - 97.47 mW
   * - D (release 2.2 candidate)
     - as B
     - as C, and the changed cells judged again after the timing repair
     - as B / as B / +27.6 ps
     - 3.1%
     - 97.47 mW

The TT column reads each build's final database on global-route wires with build D's simulated
activity (build B's 99.92% of pins annotated, the rest propagated), to compare with the 100.29 mW above.

Build A shows why the failing-path repair cannot run everywhere. After the tree the clock gates'
enables (``u_engine.u_gate_lane0.u_icg/SE``, ``u_assembler.u_sequencer.u_dummies_gate.u_icg/ENA``)
stood 43 to 49 ps short, and the failing-path repair left them at -20.7 ps; the ECO stage ended with
the multipliers' final adders at +4.1 ps (``g_tap[2].u_mult.pp_carry_q_q[3]`` to ``prod_q_q[20]``).
Build B keeps the all-cell repair at detailed placement and the clock tree, where with SLVT barred it
reached +4.0 ps and with SLVT then allowed +22.1 ps at 3.7% SLVT; at the routing stage the
failing-path repair took global-route slack from -28.8 ps to +25.0 ps and left SLVT at 3.8%.

Build D in detail
-----------------

The ECO stage's lines::

    recover: 7275 cells kept for metal-only changes, 18110 candidates
    recover: 11125 cells changed flavour (L to R 10745, SL to R 132, SL to L 248)
    recover: round 1, 42 changes undone
    recover: round 2, 3 changes undone
    eco: setup 27.6 ps, hold 6.6 ps, 0 limit violations
    eco: timing: 84 new or resized cells placed, 168 nets routed again
    eco: setup 27.6 ps, hold 10.1 ps, 0 limit violations
    eco: 22 recovered cells under the floor after the timing repair, undone
    eco: 11058 recovered cells, worst setup through them 30.0 ps, worst slew 196.6 ps at SS

The lighter loads took hold from 10.1 to 6.6 ps on other paths, and the timing repair's hold pass
brought it back with 84 cells. The TT report at each stage, on the stage's own netlist and wires,
beside release 2.1's (the report's figures on release 2.1 come from the same target):

.. list-table::
   :header-rows: 1

   * - Stage (wires)
     - Release 2.1, 1,500 / 1,350 MHz
     - Build D, 1,500 / 1,350 MHz
   * - clock tree (placement estimate)
     - 98.15 / 91.07 mW
     - 97.50 / 90.48 mW
   * - routing (global-route estimate)
     - 100.22 / 92.94 mW
     - 98.36 / 91.25 mW
   * - final (the ECO stage's extraction)
     - 99.95 / 92.70 mW
     - 96.91 / 89.95 mW
   * - sign-off's power check
     - 98.99 / 91.83 mW
     - 95.98 / 89.10 mW

LVT first at detailed placement and the clock tree took 0.65 mW by the clock-tree stage, the routing
stage's change brought the difference to 1.86 mW, and the ECO stage's recovery took it to 3.04 mW.
The report reads 0.93 mW over sign-off at 1,500 MHz on both releases, from the flow extractor's larger
wire capacitance, so the differences carry over. ``make signoff`` on build D's layout (final DEF
``60429b796e79...``) gave every check but the record check, which compared with release 2.1's
recorded figures, and every own check passed, the SLVT target and the skew bounds among them::

    figures: power_mw=95.978 period_ns=0.66665 setup_slack_ns=0.032538 hold_slack_ns=0.008269
    SIGNOFF FAIL balsas_mod_1500 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: power_mw=89.104 period_ns=0.7407 setup_slack_ns=0.10659 hold_slack_ns=0.008269
    SIGNOFF FAIL balsas_mod (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: pass

The flow scripts were then committed (``5f098f8``, ``22cebcb``) and signed off from a clean checkout in
run 034, which gave the same final DEF.

Not checked
-----------

Build A's and the two trial databases' TT figures at other stages were not measured. The 1,350 MHz
figures of builds B and C were not measured. The trials on release 2.1's database were not routed
again or signed off. Build B's and C's databases were kept only as far as their final databases.
