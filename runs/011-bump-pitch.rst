011: IR drop at a 50 um bump pitch with pad feeds
=================================================

Run 008 fed each rail's grid at one point of each 50 um bump, on the nearest M9 strap of the rail.
That put each bump's whole current through one 1.6 um square of a thin M9 strap and read 4.34% on
VDD and 4.89% on VSS, over the specification's 3%. A bump's pad is about 16 um wide and lands on
every strap of its rail beneath it, so the single point overstates the drop. The configuration is now
written by ``scripts/bump_sources.py`` from the final DEF (``make bumps-config``). Each pad feeds each
M9 strap of its rail under it at points 1.6 um apart, which gives 165 points on VDD and 154 on VSS
over 10 bumps each. The bump grid is the same as before: 50 um on each rail, the two rails 25 um apart
along x, rows at y = 25 and 75 um, and none over the notch.

``make bumps`` ran power and ir on the layout of commit ``bed5d09`` (the frozen layout of run 010)::

    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed, 485 s
            drop/VDD 1.6379 % (at most 3), 11.5 mV at hold7481 (209.493, 74.79)
            drop/VSS 2.7836 % (at most 3), 19.5 mV at u_frame_buffer.g_bank[1].u_bank.u_macro (9.44, 78.84)
            fail pending/drop/*: nothing fails under the pending row balsas_mod-bumps:ir:drop/*: remove the row

Both rails are inside the limit, so the row in ``signoff/pending`` was removed. The only failure was
that row.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - the block's 28 M9 pin shapes per rail (sign-off, run 010)
     - 0.80% (5.6 mV)
     - 0.83% (5.8 mV)
   * - one point a bump, 50 um pitch (run 008)
     - 4.34% (30.4 mV)
     - 4.89% (34.2 mV)
   * - 16 um pads, 50 um pitch (this run)
     - 1.64% (11.5 mV)
     - 2.78% (19.5 mV)

VSS is worse than VDD because the VSS grid's first bump column sits at x = 50 um, so frame-buffer
bank 1 at the west edge is 40 um from it, while VDD's first column is at x = 25 um. The figure depends on
where the chip's bump grid falls over the block. A grid shifted by half a pitch would swap the two
rails' figures. The SRAM powers are the specification's, and the rest comes from the workload run, so
every drop here is an estimate. Not run: a bump plan from the chip, which does not exist yet.
