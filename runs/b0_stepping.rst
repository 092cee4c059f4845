B0 stepping
===========

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data transition
limit from 150 to 110 ps. It is made by ``flow/eco_b0.tcl`` on the routed A0
database that ``make`` rebuilds from the frozen RTL and scripts, with the RTL,
A0's constraints and A0's scripts unchanged, so no patch in ``eco/`` is needed.
``make b0`` builds it, and ``signoff/chebec_rsu_b0.toml`` judges it.

What A0 missed at B0's figures
------------------------------

At B0's figures the A0 layout (flow's final timing, which equals sign-off's)
missed hold at FF by 2.5 ps at worst, and 6 endpoints had negative slack, 33 were
under the ECO's 2 ps margin. The router's timer found 412 pins over 110 ps at SS,
the worst 132.2 ps at ``rebuffer911/A``. Most of them are the outputs
``mem_req_data[*]`` and the hold cells that drive them: the delay cells that A0's
hold repair put on those ports are slow to switch their load.

Repair
------

The ECO repairs by class. First ``repair_design`` at a slew margin of 8% resizes
or buffers the drivers, with both corners loaded. Then one ``HB1xp67`` delay cell
goes on the receiving pin of each endpoint whose B0 hold slack at FF, read from
the flow's final timing lists, is under 2 ps, unless its SS setup slack is under
30 ps (none was refused). No setup repair was needed. Every A0 cell that was not
resized goes back to its place and stays locked while the new and resized cells
are legalized, and only the 970 nets whose pins changed are routed again.

.. code-block:: text

   eco_b0: 33 hold ends delayed by one HB1xp67_ASAP7_75t_L, 0 refused
   eco_b0: 118 cells added
   eco_b0: 404 cells resized
   eco_b0: 522 changed cells, 0.60% of 87512, budget 2625

.. list-table:: Cells touched by class
   :header-rows: 1

   * - Class
     - Added
     - Resized
   * - output port buffers
     - 0
     - 190
   * - A0 hold cells
     - 0
     - 173
   * - setup and slew repair cells, input port buffers, logic
     - 0
     - 41
   * - slew buffers (``load_slew``)
     - 85
     - 0
   * - B0 delay cells (``b0_hold``)
     - 33
     - 0

The budget is 3% of A0's 87,512 routed standard cells, which are the instances of
LEF class CORE (taps, end caps, tie cells, fill and decap are not counted), so
2,625 cells. The sign-off command counts 792 (118 added, 404 resized, 270 moved,
0 removed): it counts each of the 270 resized cells that legalization moved a
second time, as moved.

A0 and B0 side by side
----------------------

A0 figures are from signoff-5 and its own checks (A0 constraints), B0 figures
from signoff-b0-1, the first whole B0 sign-off in ``make signoff`` from a clean
checkout of b61a13a, and its own checks (B0 constraints). The two layouts share
A0's macros, pins, clock tree and power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-5)
     - B0 (signoff-b0-1)
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Hold slack at SS, func
     - +10.6 ps
     - +5.2 ps
   * - Hold slack at FF, func
     - +2.5 ps
     - +0.9 ps
   * - Setup slack at SS
     - +64.3 ps
     - +64.3 ps
   * - Worst data transition (SS)
     - 132.7 ps (limit 150)
     - 103.8 ps (limit 110)
   * - Clock transition at TT
     - 44.9 ps
     - 44.9 ps
   * - Port registers against their mean, SS
     - 20.4 ps
     - 20.4 ps
   * - Standard cells (CORE)
     - 87,512
     - 87,630
   * - Hold buffers
     - 7,448, 518.7 um2, 3.65%
     - 7,481, 520.3 um2, 3.66%
   * - SLVT share
     - 15.9%
     - 16.3%
   * - Idle power of the standard cells
     - 12.5% of full load
     - 13.3% of full load
   * - Power, workload
     - 81.5 mW
     - 81.5 mW
   * - Static IR drop
     - 0.51% (VDD and VSS)
     - 0.51% (VDD and VSS)
   * - Cells changed (sign-off's count)
     - \-
     - 792 of at most 2,625

signoff-b0-1 gave ``SIGNOFF PASS chebec_rsu_b0: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, with every frozen item unchanged
(ports, logic, clock tree, pins, pin order, outline) and equivalence of B0's final
netlist with the synthesized netlist and the RTL proved. It ran with
``--record``, so its record check compared nothing, and its figures are the
``chebec_rsu_b0`` rows of ``runs/signoff.csv``. The own check of the power grid's
wires and vias and the macros' places (``check-frozen-grid``) was added after
that run's checkout. It passed on the same B0 layout in signoff-7 (``make
signoff`` at 8cf32fc): VIAS and SPECIALNETS equal, the twelve macros in the same
places and orientations. The hold-buffer count above includes the
33 B0 delay cells, which the cell targets check counts from commit e868e1e on;
the run itself printed 7,448 cells and 3.65%.

Release 1.0 repeated B0's sign-off with the release bars in run signoff-9 (``make
signoff`` at commit 5d1e9d5, on the same B0 DEF byte for byte): ``SIGNOFF PASS
chebec_rsu_b0: 30 passed``, every figure within the record above, and the own
checks passed on the B0 layout, its frozen grid and macros included (run record
"Whole sign-off of both revisions and release 1.0").

The FF hold margin of B0 is thin (0.9 ps), because endpoints just above the 2 ps
threshold in A0's lists lost up to 1.1 ps to the transition repair, which resized
some of the hold cells on their paths. A second round from B0's own timing lists
would raise it; it was not run.
