006: first whole sign-off
=========================

The whole sign-off ran on the routed and streamed block at TAPS = 18, from the RTL of commit
``acc7951`` and the layout scripts of ``a696acc`` (``make gds``, then
``signoff run signoff/balsas_mod.toml --out build/signoff/full --record``). It took 12 minutes.

An earlier whole run, on the RTL before ``acc7951``, had failed four checks::

    FAIL  structure    unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  crossings    unlisted/shift: 1283 crossings with no [[crossing]] entry: rst_regs_core_q (clk_core) ...
    FAIL  coverage     branches: 88.761 % (at least 90), 387 of 436 covered
    ERROR record       runs/signoff.csv has no row for balsas_mod

The byte-address bits are not decoded because every register is a word, so they are listed under
[[allow]]. In scan shift the SDC declares the two clocks as separate 10 ns clocks in phase, and the
command took every path between them for a crossing; both keep a fixed phase in every mode, so the
configuration now relates them. Coverage had been measured on the workload run alone, because
design.json listed only that one; with all ten runs the branches reach 99.1%. The ``coef_resets`` run
also found an RTL fault (an OKAY response for a coefficient load that a core reset had cut short),
fixed in ``acc7951``. The second run passed::

    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS balsas_mod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - FAIL (4 checks)
     - PASS
   * - setup slack, func SS / FF
     - +32.9 ps
     - +27.4 / +312.2 ps
   * - hold slack, func SS / FF
     - +7.1 ps
     - +25.6 / +8.2 ps
   * - setup slack, shift SS
     - not read
     - +639.3 ps
   * - lines / branches covered
     - not read / 88.8%
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - not read
     - 93.3% / 100%
   * - static IR drop (block pins)
     - not read
     - 0.83% (5.8 mV)
   * - clock skew / port skew / clock slew
     - not read
     - 15.3 ps / 5.4 ps / 24.0 ps
   * - placed cells / synthesized cells
     - not read
     - 51,776 / 44,791
   * - power (workload, TT)
     - 115.6 mW
     - 115.3 mW

Two mutants survived among the 30 drawn over all modules (survivors 9 and 24: a bit of a queue's
in-flight count after a clear, and a field compare in the sequencer's payload state); they stand as
known weaknesses in ``tests/tb/README.rst``. SRAM-path figures are estimates, since the SRAM views are
typical only. Not run here: the project's own scripts (see ``signoff/pending``), and the IR analysis at
a 50 um bump pitch.
