First global route
==================

The run took the RTL with the bank fix, the larger core (225.6 x 339.1 um) and 24
scan chains through placement, the clock tree, repair at both corners and global
routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - WNS -100.6 ps, TNS -7.77 ns
   * - clock tree
     - clk latency 379 to 411 ps at SS, macros 64 to 79 ps early at SS and 58 to 76 ps at FF, 0 port registers outside 30 ps of the mean
   * - repair
     - SS setup +4.4 ps, SS hold +13.8 ps, FF hold +10.0 ps, 133,409 cells, 4,469 hold cells (1.7% of cell area)
   * - SLVT share
     - 26.4% of cells, over the 25% limit
   * - global route
     - failed (GRT-0116), 52,896 overflowing gcell edges

The router's report::

    49% of the die asks for more than detailed routing can fill, up to 205% near (43.3, 201.8) um
    9524 nets must cross the edge of the area from (0.0, 0.0) to (229.9, 190.4) um,
    but at these settings the router counts 9103 tracks across it

The hot spots lie along the stack macros' west faces (x = 43 um) and the state
macros' west faces (x = 140 um), as horizontal congestion. Between 6,000 and 7,300
nets cross each vertical line through the macro field, where only M6 runs
horizontally over a macro. The row arrangement sends the stack macro's save and
restore buses (512 bits a bank) across all three macro columns and the word port
(512 bits a bank) across two. The floorplan and the SLVT share are the next work.
