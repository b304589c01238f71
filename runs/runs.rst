Runs
====

Each row is the last database that a run reached. WNS, TNS and hold are at the slow corner for setup
and both corners for hold, from the flow's estimates, except where sign-off timed the routed design.
Area is cells and SRAMs; cells leave out taps, row ends and fill. Until the first commit the RTL was
the working tree's, so the netlist is named by its cell count and the first digits of its sha256.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Netlist
   * - `001 <001-first-placement.rst>`_
     - detailed placement
     - +22.2
     - 0
     - -8.5
     - not routed
     - not routed
     - 16,109
     - about 43,000
     - 41,147 cells
   * - `002 <002-placement.rst>`_
     - detailed placement
     - +27.4
     - 0
     - -6.3
     - not routed
     - not routed
     - 16,141
     - 43,594
     - 40,702 cells, eca4ba208978
   * - `003 <003-clock-tree.rst>`_
     - clock tree
     - +22.2
     - 0
     - +6.5
     - not routed
     - not routed
     - 16,414
     - 45,950
     - 40,702 cells, eca4ba208978
   * - `004 <004-route.rst>`_
     - detailed route and fill
     - +31.9 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 13 gcell edges, 14 tracks
     - 0
     - 16,518
     - 47,224
     - 40,702 cells, eca4ba208978
   * - `005 <005-size.rst>`_
     - detailed route and fill
     - +23.2
     - 0
     - +7.5
     - not read
     - not read
     - 17,113 (tree)
     - 51,693
     - 44,816 cells, TAPS = 18
   * - `006 <006-signoff.rst>`_
     - GDS, whole sign-off (PASS)
     - +27.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 64 gcell edges, resolved by rerouting
     - 0
     - 17,222
     - 51,776
     - 44,791 cells, commit acc7951
