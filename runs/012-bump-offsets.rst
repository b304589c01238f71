012: IR drop at the bump grid's worst offsets, and M8 and M9 straps every 5.4 um
==============================================================================

Run 011 fed the block from one position of the 50 um bump grid. The chip can place the block
anywhere under its grid, so we worked out which offsets hurt each rail most and ran those. Each rail's
bumps stand on a 50 um square grid, VSS's columns 25 um east of VDD's, on the same rows. Shifting the
grid by (DX, DY) against the block puts VDD's first column at x = (25 + DX) mod 50, VSS's at DX mod
50 and the rows at y = (25 + DY) mod 50, plus 50 um steps. A pad whose centre falls off the die or over
the notch belongs to the neighbours and feeds nothing here (``scripts/bump_sources.py --offset``).

The heavy loads sit at the block's two ends. The frame buffer's eight 2 mW SRAMs fill x = 1 to 92 um
along the west edge in two rows (y = 1 to 43 and 58 to 100), and lane 0's 4 mW coefficient SRAM stands
against the east edge (x = 268 to 301 um, y = 1 to 48). That gives these cases:

- West worst: a rail's column just west of the die, so that its first column is 50 um in and the
  frame buffer's west column is 40 um from it (VSS at DX = 0, VDD at DX = 25).
- Rows worst: a row at the die's edge, so that one SRAM row is fed from a single row at its far edge
  and the other gets half a pad (DY = 26, rows at y = 1 and 51; DY = 24, rows at 49 and 99, where
  east of the notch only the row at 49 is left).
- East worst, which is also west best: a column over the frame buffer's west column (x = 9.4 um) puts
  that rail's last column at x = 259.4 um, 42 um from the east edge (VSS at DX = 9.4, VDD at
  DX = 34.4).
- Rows best: rows over the middle of the SRAM rows (DY = 0, run 011's position).

``make bumps-offsets`` runs the nine pairs of these. Each is sign-off's power and ir checks with the
offset's feed points as ``power.sources``.

Frozen grid
-----------

On the layout of run 010 (commit ``e5229bd``, the same layout as ``bed5d09``), six offsets went over
the specification's 3% on one rail or both. The worst two were::

    FAIL  ir  drop/VDD: 4.5819 % (at most 3), 32.1 mV at u_frame_buffer.g_bank[1].u_bank.u_macro (9.44, 78.456)   [25, 26]
    FAIL  ir  drop/VSS: 3.8573 % (at most 3), 27 mV at u_frame_buffer.g_bank[0].u_bank.u_macro (9.44, 21.888)     [0, 24]

The grid then had one M8 and one M9 strap of each rail every 10.8 um, 1.6 um wide. Two things set the
drop. The bump's current had to spread up to 50 um sideways through straps that cover 15% of M8 and M9
for each rail. And with 10.8 um between a rail's straps, a 16 um pad could land on a single strap: at
DX = 25 VDD's pad at x = 50 um covers only the strap at 51.68 um, and the drop beside that bump was
already 10 to 15 mV, twice VSS's at the mirrored offset. That is why VDD's worst was 0.7 points above
VSS's.

Fix
---

M8 and M9 carry no signals, since routing stays on M1 to M7. Each rail now has a strap every 5.4 um on
both, 1.6 um wide and 1.1 um from the other rail's (``flow/pdn.tcl``). The kit's M8 and M9 take at
most 2 um of width, and at 1 um or more of width the spacing must be 1 um, so this is nearly the
densest grid of 1.6 um straps. A pad now lands on two or three straps of its rail. The M9 pins double
to 56 a rail. The after figures come from a build of commit ``e5229bd`` with this grid. Its placement
and repairs came out differently from run 010's (51,601 cells against 51,776, ECO estimates of setup
+28.2 ps and hold +8.5 ps against +20.9 and +9.4), although the grid above M7 is the only change, and
the layout of this record's commit is the same build (run 014).

Sign-off's drc, lvs, grid, macros and routing checks passed on the new layout. Its markers in rules
that stock blocks break too, and that sign-off does not judge, rose from 45,991 to 61,637, almost all
of them V7.M8.AUX.2 (15,687 to 31,123), since there are twice as many M7 and M8 crossings.

.. list-table:: Worst static drop, % of 0.7 V (sign-off ir check, 115 mW)
   :header-rows: 1

   * - Offset (DX, DY) um
     - Case
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - 0, 0
     - run 011's position, rows best
     - 1.64
     - 2.78
     - 1.21
     - 1.71
   * - 0, 26
     - VSS west worst, rows at 1 and 51
     - 2.83
     - 3.49
     - 1.66
     - 2.21
   * - 25, 26
     - VDD west worst, rows at 1 and 51
     - 4.58
     - 2.67
     - 2.12
     - 1.53
   * - 0, 24
     - VSS west worst, rows at 49 and 99
     - 2.49
     - 3.86
     - 1.72
     - 2.13
   * - 25, 24
     - VDD west worst, rows at 49 and 99
     - 4.09
     - 3.06
     - 2.26
     - 1.54
   * - 9.4, 0
     - VSS east worst, VSS west best
     - 1.59
     - 1.90
     - 1.01
     - 1.16
   * - 34.4, 0
     - VDD east worst, VDD west best
     - 2.14
     - 2.16
     - 1.08
     - 1.09
   * - 9.4, 24
     - VSS east worst, rows at 49 and 99
     - 2.40
     - 3.22
     - 1.68
     - 1.61
   * - 34.4, 24
     - VDD east worst, rows at 49 and 99
     - 2.90
     - 3.27
     - 1.76
     - 1.54

After the fix the range over these offsets is 1.01% to 2.26% on VDD and 1.09% to 2.21% on VSS. The
worst point is still a frame-buffer SRAM at the west edge for the west cases, and a clock buffer or
the coefficient SRAM near the east end for the others. The worst lines after the fix::

    drop/VDD   2.2633 % (at most 3), 15.8 mV at u_frame_buffer.g_bank[0].u_bank.u_macro (9.44, 22.272)   [25, 24]
    drop/VSS   2.209 % (at most 3), 15.5 mV at u_frame_buffer.g_bank[1].u_bank.u_macro (9.44, 78.84)    [0, 26]

Not run: offsets between these, so the worst is the worst of nine reasoned positions, not a proof over
every position. The SRAM powers are the specification's and the rest comes from the workload, so every
figure here is an estimate. The block's own drop at its M9 pins under the new grid is in the sign-off
record of the rebuilt layout.
