Compact derivative, first global route
======================================

The first run of the derivative (compact-1) took the frozen netlist into the
new outline with A0's repair settings, so that the outline alone could be judged
at global route before any repair setting changed. It ran ``make VARIANT=compact
grt THREADS=8`` with the derivative's constraints (10 ps hold uncertainty, 110 ps
data transition) and these floorplan settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - compact-1
   * - Core
     - 192.078 x 287.28 um, die 196.40 x 291.60 um
   * - West strip, word channel, east region
     - 38.0, 25.5 and 28.8 um
   * - Space above the macro rows of banks 0 to 3, below bank 3
     - 11.5, 26.6, 28.8, 24.5 and 8.6 um
   * - Tracker fence
     - 40.2 to 78.7 um by 131.0 to 155.5 um, sized for 471 um2
   * - M6 straps
     - A0's pitch, 5.4 um
   * - Repair
     - A0's: slew 28% under the limit, hold 10 ps over the uncertainty, the placer keeps its buffers

Results beside A0's release layout at the same stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-1
     - A0 (signoff-9's build)
   * - Placement WNS, TNS
     - -233.6 ps, -4.01 ns
     - -23.0 ps, -0.04 ns
   * - Cells and area after the repair stage
     - 99,813, 15,625 um2
     - 84,296, 13,932 um2
   * - Hold cells after the repair stage
     - 8,250, 595.8 um2
     - 4,726, 348.9 um2
   * - Overflow of the first routes
     - 181,369 tracks on 62,326 gcell edges
     - 154,087 tracks on 47,635 gcell edges
   * - Overflow at the end of the first route
     - 985 tracks, 18% of the die above 100%, worst 137% at (39.9, 163.0) um
     - 8 tracks, 6% of the die above 100%, worst 121%
   * - Global route wire length
     - 2.11 M um
     - 1.65 M um
   * - Route after repair on the global routes
     - failed (GRT-1285): 5,757 nets across the strip's edge from y = 128 to 292 um, 5,584 tracks
     - passed, 8 tracks of overflow

The router's report of the failure::

    5757 nets must cross the edge of the area from (0.0, 128.2) to (40.5, 291.6) um,
    but at these settings the router counts 5584 tracks across it, so the route can't finish.

.. image:: ../doc/images/compact_first_route_demand.png
   :width: 172
   :alt: routing demand over capacity of compact-1 at global route

The map (``scripts/congestion_map.py`` on the global route guides of the repaired
design) shows demand over capacity for each tile of 2.3 um, the worse of the two
directions: blue under half full, green to yellow up to full, red above. The
crowded band is the west strip and the stack and ray columns from bank 0 to bank
2. The east region's north-east and south-east corners are nearly empty. Across
the cut just inside the stack macros' west faces, which D4 of the design review
names, the horizontal layers carry:

.. list-table::
   :header-rows: 1

   * - Cut
     - compact-1 guides on tracks
     - A0 guides on tracks
   * - Stack macros' west face, M2 + M4 + M6
     - 8,886 on 9,302 (96%)
     - 7,753 on 11,178 (69%)
   * - of which M4
     - 2,149 on 2,126
     - 2,054 on 2,755
   * - of which M6
     - 4,340 on 4,560
     - 3,268 on 5,032
   * - State macros' west face, M2 + M4 + M6
     - 5,788 on 9,302 (62%)
     - 4,281 on 11,178 (38%)

Tracks across the stack face fell by 17%, close to D4's estimate of 15%, but
demand rose by 15% instead of staying fixed. Two causes were found in the layout:

* The tracker fence held only the tracker's registers. The netlist is flat, so
  its 256-way select logic, which carries no module name, was placed outside
  the fence, and the select's nets ran between the fence and the logic. The
  placement's worst paths were all tracker paths (``u_fetch_tracker.pending``,
  -233.6 ps), and timing-driven placement kept 2,190 um2 of its own buffering
  for them (1,411 um2 in A0), which lengthened wires by 30% over the first
  placement.
* M6, the only horizontal layer over the macros, loses about an eighth of its
  tracks to the grid's M6 strap pairs at a 5.4 um pitch.

Fixes for the next runs, from what the map and the paths show:

* The fence takes the tracker's whole logic, found as the cells whose every load
  is already the tracker's (5,240 cells, 866 um2 after the scan swap against
  471 um2 of registers), and the row gap between banks 1 and 2 is sized for it.
* M6 straps at twice the pitch (10.8 um), since A0's static drop was 0.51% of
  the 3% limit.
* The repair settings change only after this run: the derivative's own slew and
  hold margins, and no buffering kept from timing-driven placement
  (runs/compact_closure.rst).

Not checked in this run: detailed routing, extraction and sign-off.
