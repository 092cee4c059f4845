Chebec-RSU integration notes
============================

``chebec_rsu`` is one hard block for each ray core, with twelve
``fakeram7_64x256`` macros inside and signal routing up to M7. Its outline is 1.5
times taller than wide and is fixed at RTL freeze: the die is 215.514 x 321.84 um
and the core 211.194 x 317.52 um, with 2.16 um between them on every side. The
specification section "Floorplan" gives how the outline is derived. The ports and
their protocol are given in the Chebec-RSU interface, and the structure behind
them in the Chebec-RSU specification.

The block is delivered in two revisions. A0 is the routed design. B0 is a timing
ECO on the routed A0 database with the same RTL, outline, pins, macros, clock tree
and power grid, so you can swap one for the other without changes to the ray core.
The section "A0 and B0" lists what differs, and the section "Compact derivative"
gives the outline, pins, supply straps and clock arrivals of a smaller layout of
the same design.

Figures on this page were read from the layout of run signoff-5 (the flow at
commit f881cdd). Release 1.0 (commit 5d1e9d5, run signoff-9) rebuilt that A0
layout byte for byte, so the figures hold for the release.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into ``build/handoff/a0`` and
``build/handoff/b0`` (``HANDOFF_DIR`` moves them). It takes each revision's
layout and parasitics from ``FLOW_DIR`` and its sign-off report from
``build/signoff``, so run it after ``make signoff``, or after ``make gds
final-timing b0`` and the sign-off command on each revision. ``make handoff-a0``
or ``make handoff-b0`` builds one revision alone. A missing input stops the target
with its name and the command that makes it. A view is made again only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``chebec_rsu.gds``
     - merged layout, with each macro as an empty ``fakeram7_64x256`` cell for
       the macro's own layout at the chip level
   * - ``chebec_rsu.odb``
     - routed database of the layout tool
   * - ``chebec_rsu.def``
     - the same routed design as DEF, for tools that cannot read the database
   * - ``chebec_rsu.v``
     - routed netlist, macros as black boxes
   * - ``chebec_rsu.lef``
     - block abstract: outline, pins, supply straps, obstructions
   * - ``chebec_rsu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``chebec_rsu_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics, named for the three corners
   * - ``chebec_rsu_func.sdc``, ``chebec_rsu_shift.sdc``
     - the block's constraints of each mode, as signed off, each in one file
   * - ``signoff/report.json``
     - the sign-off report of the revision

The three SPEF files are one and the same extraction, the one that the flow's
final timing reads. The kit has a single set of extraction rules, so no corner
has wire values of its own. The cut resistances, which the kit's technology LEF
lacks, are set before extraction (17.2 ohms a cut on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7). On the layout of run signoff-5 this extraction gives
274.86 pF of wire capacitance, the figure that sign-off reports for its own.

Each timing model is written in a session that loads that corner's libraries and
no other, because with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the ray core. The models use the
same LVT and SLVT libraries as the layout, and the macros' single typical view at
every corner, so the figures that pass through a macro are estimates. They are
written from the ``func`` constraints without the input driving cell, so that
your own driver is not counted twice, and they carry no on-chip variation derate,
so apply the ray core's own. ``make handoff`` checks that every registered output's
clock-to-output falls from SS to TT to FF. On the layout of run signoff-5 it
ranges from 155.1 to 796.1 ps at SS, 112.4 to 596.4 ps at TT and 88.3 to 483.4
ps at FF over 1,919 outputs (late arcs, sharpest clock edge, lightest load).

The abstract blocks each layer that the layout or its macros use (M1 to M7) over
the whole die, and ``make handoff`` fails if one of them is missing. Route the ray
core over the block on M8 and M9 only.

The SDC files are the block's own constraints, for timing the block alone. Each
is written as one file, so the B0 files hold the A0 constraints followed by B0's
changes. They source the sign-off command's helper ``sdc.tcl``, which sets the
port delays against the block's mean clock arrival, and they need the routed
block to find it. Time the ray core with the timing models instead.

``make handoff`` copies a sign-off report only if that report judged the DEF and
the GDS that it hands off, and it prints the report's verdict.

The release views of both revisions were built with ``make handoff`` in the
checkout of run signoff-9, from its layouts and sign-off reports, with their
parasitics extracted by the flow's extraction step.
Their sizes are about 155 MB of GDS, 244 MB of database, 139 MB of DEF, 19 MB of
netlist, 0.65 MB of LEF, 10 MB for each timing model and 202 MB for each SPEF
file.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the west
and east edges and on M5 on the north edge, at least 0.048 um apart. Positions are
pin centres along the edge, measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Inputs
     - Outputs
     - Position (um)
   * - West
     - M4
     - ``trv_b0_*``
     - 306
     - 302
     - 241.3 to 282.2
   * - West
     - M4
     - ``trv_b1_*``
     - 306
     - 302
     - 167.1 to 230.3
   * - West
     - M4
     - ``trv_fetch_*``
     - 20
     - 7
     - 164.5 to 165.9
   * - West
     - M4
     - ``trv_b2_*``
     - 306
     - 302
     - 86.4 to 154.9
   * - West
     - M4
     - ``trv_b3_*``
     - 306
     - 302
     - 16.4 to 80.5
   * - East
     - M4
     - ``mem_req_*``
     - 1
     - 617
     - 95.8 to 237.3
   * - East
     - M4
     - ``mem_rsp_*``
     - 518
     - 1
     - 121.0 to 226.6
   * - North
     - M5
     - ``cmd_*``
     - 91
     - 28
     - 40.1 to 169.4
   * - North
     - M5
     - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - 49
     - 34
     - 151.0 to 214.8
   * - North
     - M5
     - ``scan_*``
     - 26
     - 24
     - 0.7 to 210.7
   * - North
     - M5
     - ``rst_n``
     - 1
     -
     - 152.2
   * - North
     - M5
     - ``clk``
     - 1
     -
     - 160.7

The south edge has no pins. Every port is registered at the block edge, within 30
ps of the mean clock arrival (20.4 ps at SS in run signoff-5).

The block has 24 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 22 hold
the ``clk`` flops, up to 797 each, and chain 23 the 144 ``apb_pclk`` flops. In
``shift`` both clocks run at 100 MHz, so a load takes about 8.0 us.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, ten of each, 0.544
um wide and running north to south from y = 2.151 to 319.689 um. They repeat
every 21.6 um. ``VSS`` starts at x = 7.288 um and ``VDD`` at x = 8.376 um, so each
pair is 0.544 um apart. Below them the block has an M5 and M6 mesh, M1 and M2
rails and M5 straps over every macro.

Connect the ray core's M8 straps to the M7 straps with V7 cuts. The block's own M6
to M7 cuts are spaced 0.078 um apart because the default via arrays break the cut
spacing rule, so check your V7 arrays against the same rule.

The block's static drop was 0.51% on each rail in run signoff-5, with its supply
taken at every M7 strap and 3 mW for each macro. The specification's limit of 3%
a rail is the block's share. The ray core's own drop adds to it, so the ray core's
share must leave this 3% free.

Placement around the block
--------------------------

The abstract obstructs M1 to M7 over the whole die, so nothing of the ray core may
be placed or routed below M8 inside the outline. The block's rows end 2.16 um
inside the die edge.

The pin edges are crowded. The west edge carries the 608 pins of bank 0 in about
41 um, denser than a macro's pin face (about 520 pins in 46.8 um), for which the
block keeps a band of 3.24 um free of cells. Keep at least the same band free of
cells outside the west, east and north edges, so that the M4 and M5 pins can be
reached. The south edge needs no band.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - root of every core flop and macro
   * - ``apb_pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - APB registers only
   * - ``rst_n``
     - asynchronous assert
     - bypassed by ``scan_mode``
     - released in the block through two flops on ``clk``, then a register
       stage in each unit
   * - ``apb_presetn``
     - asynchronous assert
     - bypassed by ``scan_mode``
     - released in the block through two flops on ``apb_pclk``

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so you can assert it at any time and release it
without regard to the clock. Every ready output falls as soon as its reset is
asserted. The ``clk`` ports first transfer at the fifth rising edge of ``clk``
after ``rst_n`` rises, and the APB port in the first ``apb_pclk`` cycle after its
synchronizer releases.

Drive ``rst_n`` together with the reset of the traversal pipeline and of the
crossbar port that serves the block, because the block expects no transfer from
before a core reset after it. Either reset can be asserted alone. The specification
section "Clocks, resets and modes" says what each does to the other domain.

``clk`` and ``apb_pclk`` are asynchronous. Configuration and status cross between
them inside the block by request and acknowledge handshakes with held data, so
the ray core needs no phase or frequency relation between the two clocks and must
time no path between them. Drive the ``trv_*``, ``cmd_*``, ``mem_*`` and core
``scan_*`` ports from ``clk`` and the ``apb_*`` ports and the last scan chain
from ``apb_pclk``.

Clock insertion
~~~~~~~~~~~~~~~

The block's clock tree is built inside it. Its macro clock pins take their edge
from the tree ahead of the registers, 50 ps early or more at FF, because the macros
need 50 ps of hold on every input. The table gives the latest arrival at each
clock pin (with the 5% late derate, from an ideal edge at the block's clock pin)
and the mean arrival to which the port budgets are referenced (midway between the
early and the late arrival, averaged over the registers).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers
     - ``clk`` macros
     - ``clk`` mean arrival
     - ``apb_pclk`` registers
     - ``apb_pclk`` mean arrival
   * - SS
     - 395.1 to 438.0 ps
     - 293.6 to 322.8 ps
     - 388.7 ps
     - 61.1 to 62.8 ps
     - 57.7 ps
   * - TT
     - 296.5 to 332.6 ps
     - 216.2 to 236.0 ps
     - 293.5 ps
     - 46.8 to 48.5 ps
     - 44.5 ps
   * - FF
     - 240.0 to 272.5 ps
     - 171.8 to 185.3 ps
     - 239.6 ps
     - 38.7 to 40.6 ps
     - 37.1 ps

The arrivals come from the project's clock report (``scripts/clock_report.tcl``)
on the ``func`` constraints without the driving cell and on the hand-off
parasitics, and the mean arrival from the constraints' own helper with one
corner loaded at a time. The timing models give the same tree as clock tree paths
of the clock pin, without the derate (417.2 ps to the latest register at SS and
259.5 ps at FF).

Treat the block's clock pin as a single sink with the insertion delay of its
timing model. Your tree must reach the ray-core registers that face the block at
the block's mean arrival, which means that the block's clock pin gets its edge
388.7 ps (SS) to 239.6 ps (FF) before them. A ray-core register that is clocked a
time *d* after the mean arrival loses *d* of setup on the paths it launches into
the block and *d* of hold on the paths it captures from the block. A register
clocked early loses hold and setup the other way round.

Budgets
-------

The port delays in the block's constraints are referenced to the mean arrival
above, not to the clock pin. An input may arrive up to the figure below after the
edge at the mean arrival. For an output, the ray core has that figure before the
next edge at the mean arrival for its wire, logic and setup. Both minimum delays
are 0. An input must therefore hold its value until the edge at the mean arrival,
and a ray-core register that captures an output must need no hold time past that
edge. The block meets the rest of the period inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``trv_*``, ``cmd_*``
     - 330 ps
     - 583 ps less setup
   * - ``mem_*``
     - 470 ps
     - 443 ps less setup
   * - ``apb_*``
     - 2.0 ns
     - 2.97 ns less setup
   * - ``scan_*``
     - half the period of their clock
     - half the period of their clock

Every input was signed off driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 5 fF. The timing models leave the driver out, so that your own is
timed instead.

Rules for the environment
-------------------------

The block is correct only when the traversal pipeline, the warp scheduler and the
crossbar keep these rules:

* Clear a slot with the push/pop port's clear operation before a new ray starts in
  it.
* Send a save only when the traversal pipeline has stopped its slot at a step
  boundary, with at most a node fetch in flight and every push/pop and word read
  response of the slot back.
* Set SAVE_EN again without waiting for traversal to drain: a save held by it
  stalls its bank's push/pop port.
* Access no slot between its restore command and ``cmd_restore_done_valid``.
* Rewrite no record or stack line of a restore before its completion.
* Keep at most one live node fetch for each slot, and end a ray only when its
  fetch has returned.
* Return each node fetch no later than the fourth save or restore of its slot
  after the issue (the specification's epoch bound).
* Perform the block's memory requests to one line in port order.
* Send no restore depth above 263.

A0 and B0
---------

B0 raises the hold uncertainty and tightens the data transition limit. It keeps
the pins, macros, clock tree and power grid of A0, and adds or resizes at most 3%
of the standard cells, so its abstract and pin table are those of A0. Its timing
models, parasitics, constraints and report are its own, and its constraints
differ from A0's in the two figures below. The cell, slack, transition and
verdict figures come from run signoff-9, the release run (run record "Whole sign-off of both revisions and
release 1.0"), the clock arrival from the section "Clock insertion"; the run
record "B0 stepping" explains B0's changes.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Data transition limit
     - 150 ps
     - 110 ps
   * - Clock transition limit
     - 80 ps
     - 80 ps
   * - Pins, macros, clock tree, power grid
     - as above
     - as A0
   * - Standard cells added or resized against A0
     - none
     - 118 added (85 slew buffers, 33 delay cells), 404 resized
   * - Placed cells
     - 87,526 (signoff-9)
     - 87,644 (signoff-9)
   * - Setup slack at SS
     - +64.3 ps (signoff-9)
     - +64.3 ps (signoff-9)
   * - Hold slack at FF
     - +2.5 ps (signoff-9), with 5 ps of uncertainty
     - +0.9 ps (signoff-9), with 10 ps of uncertainty
   * - ``clk`` mean arrival at SS and FF
     - 388.7 ps and 239.6 ps
     - the same, since the clock tree is unchanged
   * - Worst data transition at SS
     - 132.7 ps (signoff-9)
     - 103.8 ps (signoff-9)
   * - Sign-off verdict
     - SIGNOFF PASS with the release bars (signoff-9)
     - SIGNOFF PASS with the release bars (signoff-9)

Compact derivative
------------------

The compact derivative is the same design in a smaller outline for a
cost-reduced ray core, with B0's 10 ps of hold uncertainty and 110 ps data
transition. Its ports, their edges and their order from north to south and west
to east, its clocks, modes, port budgets and scan chains are A0's, so the ray
core's logic around it is the same. It is part of release 1.1, not signed off on
data transition, standard-cell area and workload power (the README's section
"Release 1.1"), and its views are built by ``make handoff-compact``. The
figures below are from the layout of release 1.1's run signoff-compact-5 (run
record "Compact derivative sign-off"), read from its DEF and by the own clock
check in that run's checkout, and, for A0, from signoff-9's build.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
     - A0
   * - Die
     - 196.398 x 291.600 um, 57,270 um2
     - 215.514 x 321.84 um, 69,361 um2
   * - Core
     - 192.078 x 287.28 um, 2.16 um inside the die
     - 211.194 x 317.52 um, 2.16 um inside the die
   * - ``trv_b0_*`` on the west edge (M4)
     - 221.0 to 283.4 um
     - 241.3 to 282.2 um
   * - ``trv_b1_*``
     - 150.4 to 218.9 um
     - 167.1 to 230.3 um
   * - ``trv_fetch_*``
     - 140.9 to 149.3 um
     - 164.5 to 165.9 um
   * - ``trv_b2_*``
     - 72.7 to 138.3 um
     - 86.4 to 154.9 um
   * - ``trv_b3_*``
     - 6.0 to 69.9 um
     - 16.4 to 80.5 um
   * - ``mem_*`` on the east edge (M4), 1,137 pins
     - 14.2 to 239.4 um
     - 95.8 to 237.3 um
   * - north edge (M5), 254 pins
     - x = 0.7 to 195.7 um
     - x = 0.7 to 214.8 um
   * - M7 supply straps
     - nine pairs, ``VSS`` at x = 7.560 um and ``VDD`` at x = 8.648 um, then
       every 21.6 um, from y = 2.151 to 289.449 um
     - ten pairs, ``VSS`` at x = 7.288 um and ``VDD`` at x = 8.376 um, then
       every 21.6 um, from y = 2.151 to 319.689 um
   * - M6 straps
     - pairs every 10.8 um
     - pairs every 5.4 um
   * - ``clk`` registers at SS, latest to earliest
     - 387.0 to 457.8 ps, mean 420.1 ps
     - 401.5 to 444.4 ps, mean 425.5 ps
   * - ``clk`` registers at FF
     - 238.3 to 292.0 ps, mean 262.4 ps
     - 243.0 to 275.5 ps, mean 260.8 ps
   * - ``clk`` macro pins at SS and FF
     - 304.8 to 326.7 ps and 178.7 to 194.9 ps
     - 300.0 to 329.2 ps and 174.7 to 188.2 ps
   * - ``apb_pclk`` registers at SS and FF
     - 69.1 to 71.5 ps and 42.7 to 44.3 ps
     - 73.3 to 75.0 ps and 44.5 to 46.3 ps
   * - Static drop
     - 0.76% (5.34 mV), signoff-compact-5
     - 0.51% a rail

The pins keep their edges and order, and each bank's pins move with its macro
row, so the derivative's pins sit lower and closer together than A0's: bank 0's
608 pins lie in 62 um. The clock arrivals in this table come from the project's
clock check (``make check-clock-tree``) on the ``func`` constraints with their
driving cell, for both layouts, so they differ from the hand-off figures of the
section "Clock insertion" by the driving cell. The derivative's tree spreads 70.8
ps at SS, against 42.9 ps in A0, and its port registers stay within 27.0 ps of
their own mean arrival at SS, 22.1 ps at TT and 21.2 ps at FF by the sign-off
command's figure, inside the 30 ps that A0 also keeps. Treat its clock pin as
for A0, with the derivative's own timing model.

The derivative's views, with the report of release 1.1's run
signoff-compact-5, were built with ``make handoff-compact`` on the layout of
that run, after its power recovery (``8_power``), in the same checkout. Its
timing models give a clock-to-output of 154.8 to 932.2 ps at SS, 111.7 to
702.3 ps at TT and 87.3 to 572.3 ps at FF over its 1,919 outputs, each written
with one corner loaded, and the check that the three corners are kept apart
passed. The layout is not signed off on three targets: 115 pins miss the 110 ps
data transition limit at SS (worst 283.1 ps), and its standard-cell area
(15,649 um2) and workload power (81.906 mW) are over A0's (run record "Compact
derivative sign-off"). A chip that takes its GDS takes those misses with it.
