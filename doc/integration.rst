Chebec-RSU integration notes
============================

``chebec_rsu`` is one hard block for each ray core, with twelve
``fakeram7_64x256`` macros inside and signal routing up to M7. Its outline is 1.5
times taller than wide and is fixed at RTL freeze: the die is 215.51 x 321.84 um
(core 211.19 x 317.52 um), and the specification section "Floorplan" gives how the
outline is derived. This page lists
what you need to place it in the ray core. The ports and the protocol are given
in the Chebec-RSU interface, and the structure in the Chebec-RSU specification.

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

The ``clk`` ports first transfer at the fifth rising edge of ``clk`` after
``rst_n`` rises, and the APB port in the first ``apb_pclk`` cycle after its
synchronizer releases. Every ready output falls as soon as its reset is asserted.

Drive ``rst_n`` together with the reset of the traversal pipeline and of the
crossbar port that serves the block, because the block expects no transfer from
before a core reset after it. Either reset can be asserted alone. The specification
section "Clocks, resets and modes" says what each does to the other domain.

The block's clock tree is built inside it, with the macro clock pins 50 ps early
at FF (about 85 ps at SS). Treat the block's clock pin as a single sink with the
insertion delay given in its timing views.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``trv_b0_*`` to ``trv_b3_*`` in bank order from north to south, with
       ``trv_fetch_*`` between banks 1 and 2
   * - East
     - ``mem_*``
   * - North
     - ``cmd_*``, ``apb_*``, ``scan_*``, ``clk``, ``rst_n``

Every port is registered at the block edge, within 30 ps of the mean clock
arrival. Supply pins are on M7 straps.

The block has 24 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 22 hold
the ``clk`` flops, up to 797 each, and chain 23 the 142 ``apb_pclk`` flops. In
``shift`` both clocks run at 100 MHz, so a load takes about 8.0 us.

Budgets
-------

Constrain the paths outside the block to these figures at SS 0.63 V 100 C. The
block meets the rest of the period inside.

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
     - half the shift period
     - half the shift period

Every input is assumed driven by ``BUFx4_ASAP7_75t_L`` and every output loaded
with 5 fF. The block's static drop is held to 3% a rail, with 3 mW for each
macro. The ray core's own drop adds to it, so the core's share of its limit must
leave this 3% free.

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

Hand-off views
--------------

``make`` builds these views of the signed-off database for each revision (A0 and
B0):

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - merged layout with the macros' layouts
   * - LEF
     - block abstract: outline, pins, obstructions on M1 to M7
   * - Liberty
     - timing views at SS and FF for ``func``
   * - Verilog
     - routed netlist, macros as black boxes
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - the block's constraints by mode, for ``func`` and ``shift``

Timing that rests on the macros' typical-only view is an estimate, and the
timing views say so.
