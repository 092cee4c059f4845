Size record of the routed A0 layout
===================================

Synthesis gives 58,703 standard cells (10,028 um2), and the layout of run
signoff-5 (flow6) holds 87,512, so the layout adds 49% to the cell count and 42%
to the area. The synthesized netlist holds 58,715 instances, and synthesis reports
58,715 cells, because both count the twelve macros with the standard cells. The
87,512 of the final report (``final: 87512 cells``) are the instances whose LEF
class is plain CORE. They leave out the macros (BLOCK), the taps and end caps
(CORE WELLTAP), the tie cells (CORE TIELOW and TIEHIGH) and the fill and decap
cells (CORE SPACER). This record calls them placed logic.

``make cell-classes`` runs ``scripts/cell_classes.tcl`` in the layout tool's
timing shell on ``6_final.odb`` and writes ``cell_classes.rpt`` into the flow
folder. The script sorts each instance by its master's LEF class and the name
prefix that each step gives: ``_N_`` and hierarchical names from synthesis,
``clockgate$_N`` and the coarse gates' ``u_cell`` for the clock gates,
``input``/``output``/``port_buffer`` for the port buffers, ``scan_enable_*`` for
the scan enable tree, ``clkbuf_*`` and ``macro_clock_*`` for the clock tree,
``rebuffer``/``load_slew``/``split``/``remap`` for setup and slew repair, and
``hold`` for hold repair. An instance that fits no rule, or whose master does not
fit its name (a ``hold`` cell that is no buffer or delay cell), stops the script
with an error. The same script was run on the database of every stage of the run:

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan
     - Placement
     - Clock tree
     - Repair
     - Global route
     - Final
     - Final area (um2)
   * - logic from synthesis
     - 55,829
     - 54,662
     - 54,662
     - 54,059
     - 53,953
     - 53,953
     - 10,603.6
   * - clock gates
     - 2,872
     - 2,872
     - 2,872
     - 2,872
     - 2,872
     - 2,872
     - 921.7
   * - port buffers
     - 0
     - 3,125
     - 3,125
     - 3,126
     - 3,126
     - 3,126
     - 256.5
   * - scan enable tree
     - 0
     - 694
     - 694
     - 326
     - 326
     - 326
     - 64.4
   * - clock tree buffers
     - 0
     - 0
     - 538
     - 538
     - 538
     - 538
     - 131.8
   * - setup and slew repair
     - 0
     - 16,972
     - 16,972
     - 18,526
     - 19,249
     - 19,249
     - 1,702.1
   * - hold cells
     - 0
     - 0
     - 0
     - 4,849
     - 7,448
     - 7,448
     - 518.7
   * - **placed logic**
     - **58,701**
     - **78,325**
     - **78,863**
     - **84,296**
     - **87,512**
     - **87,512**
     - **14,198.8**
   * - taps and end caps
     - 7,856
     - 7,856
     - 7,856
     - 7,856
     - 7,856
     - 7,856
     - 229.1
   * - tie cells
     - 2
     - 14
     - 14
     - 14
     - 14
     - 14
     - 0.6
   * - decap
     - 0
     - 0
     - 0
     - 0
     - 0
     - 117,622
     - 28,380.8
   * - fill
     - 0
     - 0
     - 0
     - 0
     - 0
     - 53,488
     - 1,112.2

Synthesis's 58,703 cells are 55,829 logic cells, 2,872 clock gates and two tie
cells. The scan swap at the floorplan adds about 1,350 um2 to the logic class
without adding a cell. The layout's repairs remove 1,876 of synthesis's cells,
1,529 of them inverters and buffers and the rest gates that setup repair remapped.
Placement's tie repair adds 12 tie cells.

Setup and slew repair
---------------------

This class is larger than its job needs. It holds 19,249 cells, 22% of placed
logic and two thirds of what the layout adds, and 16,972 of them are already in
at placement, before the port buffers, the clock tree or any setup repair. The
timing-driven global placement keeps the buffers and inverters of its own slew,
load and fanout repair, which it runs on wire estimates while cells still
overlap:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1316.443 um^2 (+11.50%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 94.770 um^2 (+0.74%)
   [INFO GPL-1013] Total timing-driven delta area: 1411.21 (+12.33%)

Those are the 15,461 ``rebuffer`` cells of the placed design. The repair on the
legalized placement then still found 608 slew violations and added the 1,511
``load_slew`` buffers. Later stages rebuilt much of this buffering rather than
using it: 4,883 of the 16,972 placement repair cells are gone from the final
database, and 6,645 repair cells there are new. Setup repair removed 6,256 buffers
and inserted 5,683, and the repair on global routes removed 2,041 and inserted
2,659:

.. code-block:: text

   [INFO RSZ-0059] Removed 6256 buffers.
   [INFO RSZ-0040] Inserted 5683 buffers.
   [INFO RSZ-0059] Removed 2041 buffers.
   [INFO RSZ-0040] Inserted 2659 buffers.

At placement, 12,934 of the 16,972 repair cells lie on 4,673 nets that span more
than 50 um from driver to last load, and 10,010 on nets of one to four loads.
These are the buses that cross the macro field. The largest groups run from the
east region into the word channels (2,179 cells), from the east region to the west
strip and the macro columns beside it (1,031), from the banks' registers in the row
gaps to the west strip and its output pins, and from the west-edge input pins into
the word channels.
Of the rest, 812 cells sit on 679 nets shorter than 20 um, which wire length does
not explain. Repair and global-route repair hold every slew to 108 ps (a margin of
28%) so that B0's 110 ps limit touches few nets, and 2,390 of the class's cells
were turned into delay cells by hold repair.

The class would shrink if the timing-driven placement kept none of its buffers,
or paid more area for them (the placer's ``-area_per_period`` setting), so that
slew is repaired once on the legalized placement with the port buffers in. A
later revision could also shorten the crossings themselves. Neither was tried.
The flow was not changed for this record, and how much of the class the 28% slew
margin accounts for was not measured.

The other classes do what they are there for. The 7,448 hold cells take 3.65% of
the cell area against a limit of 10%, and the FF hold slack that they leave at
sign-off is 2.5 ps, so their 10 ps margin was used up by routing, not wasted. The
port buffers are the ones that sign-off's port check asks for. The decap cells fill
28,381 um2 of free rows but are not placed logic.

Checks of the script
--------------------

``make cell-classes-selftest`` runs the script on two bad inputs, and each must
fail with the expected words. A database that does not exist gives
``cell_classes: missing tests/cases/no_such.odb``.
``tests/cases/cell_classes_unknown.def`` holds ten cells that fit their classes, a
``hold4`` that is a NAND gate and a ``gain5`` buffer of a prefix that no step
gives, and the script stops with ``cell_classes: 2 instances fit no class, such
as hold4 (NAND2xp5_ASAP7_75t_L), gain5 (BUFx2_ASAP7_75t_L)``. With those two lines
removed, the same file gives every other class its cell.

The classes rest on names. A cell that repair resized stays in the class of the
step that placed it, and a class that a later step empties (as setup repair did
with half of the scan enable tree) shows only in the stage table.
