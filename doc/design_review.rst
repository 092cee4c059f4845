Chebec-RSU design review
========================

The plan was reviewed before design work for faults in normal operation, at its
limits, in errors and mode changes, and against its budgets. A second review
worked further cases through it, and the protocol models added one more. Rows F1
to F3 were not found by a review of the plan. They come from runs of the flow
during design work, and each changed the architecture. The changed plan was then
reviewed again, and rows C1 to C6 give the faults in its wording that this second
plan review of the changed architecture found. Each row gives the failing case,
its severity, the change made (or why none was) and the test or run that covers
it. Bench runs are named as in the specification section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spill count lived only in the state word, which a push never
       writes. A save between an evicting push and the state-word rewrite
       reported the old depth and overwrote a spilled entry, and a push onto a
       full ring had no way to hand out its evicted entry.
     - blocks sign-off
     - Head, count and spill count of each slot live in bank flops and change
       in one cycle. An evicting push returns the entry and raises the spill
       count, an empty pop lowers it, and a save reports the depth from the
       flops.
     - ``stack``, ``collide``, reference model
   * - R2
     - A save read the stack row between a push's read and its write, so
       the record's ring count and stack row differed by one entry.
     - blocks sign-off
     - A push's read and write are a locked pair, and the write of a started
       push outranks save reads. Push/pop ready is low from the save's
       accepting edge until its snapshot.
     - ``collide``, with the cut asserted
   * - R3
     - With four ray places, a three-read ray holds its place for about 15
       cycles, so rays came one per 3.75 to 4.25 cycles instead of three.
     - blocks a target
     - Reads are counted in line credits (``3N + 3``), and contexts are sized
       from a ray's stay (``(21N + 11) / 12``), as the specification derives
       them.
     - ``workload`` figure ``restore_cycles_per_ray``
   * - R4
     - Two saves in consecutive cycles, or restore reads at the port, pushed
       a record line past its sixth cycle.
     - blocks a target
     - Saves are dispatched at least three cycles apart and only when no bank
       owes a snapshot, so every record line finds the port. Lines go ahead of
       stack beats and restore reads.
     - ``workload`` figure ``save_first_line_cycles``
   * - R5
     - A restore with no save active queued its reads behind the save
       subtree's closed gate and hung.
     - blocks sign-off
     - The request queue and port register have their own gate, enabled by
       either activity.
     - ``restore_only``, assertion that a gated subtree holds no work
   * - R6
     - Gates closed during reset left the flops behind them unreset, and the
       request valid was unknown after release.
     - blocks sign-off
     - Every coarse gate is open while its domain's reset is asserted.
     - four-state simulation script
   * - R7
     - A synchronously reset ready accepted a command in the edge after
       ``rst_n`` fell, and stale returns could match reissued tags or epoch 0
       after release.
     - blocks sign-off
     - Ready outputs fall with the reset synchronizer's output. The traversal
       pipeline and crossbar port are reset with the block, and unknown tags
       are dropped and counted.
     - ``reset_core``, ``reset_apb``
   * - R8
     - A0 repaired to its own figures left thousands of hold paths and
       512-bit nets that B0's figures fail, far over B0's 1,440 cells.
     - blocks B0 sign-off
     - Every A0 full pass counts the B0 exposure, which must stay at or below
       1,000, and A0's repair margins are set from it.
     - B0 exposure script on each A0 full pass, recorded with the runs
   * - R9
     - The west strip would have run at about 55% flops and 74% cells with
       the tracker, against under 30% in the word channel.
     - costs margin
     - The strip widens to 30 um and the channel narrows to 22 um. The
       tracker moves into the row gap between banks 1 and 2.
     - density map of the trial netlist's global placement
   * - R10
     - The plan counted about 6,200 macro inputs (there are 3,168), and took
       the 50 ps early clock without its cost at SS.
     - minor
     - Figures corrected, and about 85 ps is booked in every macro input
       path.
     - clock tree report of the macro offset at FF and SS, hold buffer area
   * - S1
     - Second review: a slot saved with entries left, or whose ray ended
       early, kept its counters, and the next ray in it popped the old
       entries.
     - blocks sign-off
     - The push/pop port has a clear operation, which the traversal pipeline
       sends before every new ray.
     - ``stack`` (clear after a save and after an early end), reference model
   * - S2
     - Second review: a save that fell between an empty pop and the pipeline's
       read of the spilled entry recorded a depth without that entry, so a
       subtree was lost.
     - blocks sign-off
     - A save is sent only at a step boundary, with only a node fetch in
       flight.
     - ``collide``, with the rule asserted on the traversal side
   * - S3
     - Second review: a save to a record line that a waiting restore had not
       yet read overwrote the restored ray.
     - blocks sign-off
     - A restore's lines may be rewritten only after its completion.
     - ``address``
   * - S4
     - Second review: a core reset alone cleared the status data that the APB
       side was capturing, which then took mixed or metastable bits.
     - blocks sign-off
     - Held data registers are not reset. The receiving half of each
       handshake is also reset by a copy of the sending side's reset in its own
       clock, resets to busy and passes one round before it takes again, and a
       sender leaving reset runs one round with its held data as it stood, so
       no request from before a reset is taken while held data is reloaded.
     - ``reset_core``, ``reset_apb``, the own check ``make check-handshake``
       (resets of each side swept across a round at six clock pairs,
       overlapping resets, resets with ``apb_pclk`` stopped), sign-off's
       crossing check
   * - S5
     - Second review: at 5 or 6 restores outstanding the rate of ``N`` rays
       per 12 cycles needs more than one line a cycle, which no port carries.
     - blocks a target
     - RESTORE_OUTSTANDING is restricted to 2 to 4.
     - ``workload`` figures ``restore_outstanding`` and
       ``restore_cycles_per_ray``
   * - M1
     - Message model: a ray ends with its node fetch in flight, and the
       return is accepted for the empty slot or the next ray in it, because
       ending a ray leaves the pending bit and epoch as they were.
     - blocks sign-off
     - A ray ends, and its slot is cleared, only after its fetch has returned.
     - ``fetch``, ``make model``
   * - F1
     - First full-size placement: the path from command dispatch into a
       bank's ring flops missed setup by 48.7 ps, with the slot compare,
       dispatch and the 64-row fan-out in one cycle and 130 ps of wire.
     - blocks sign-off
     - Each bank registers the dispatched save and reads the rows in the next
       cycle, so no path runs from the command front end into the ring flops
       or the macro pins. The first record line moves from E4 to E5, within
       the limit of 6.
     - run record "First full-size placement"; ``workload`` figures
       ``save_first_line_cycles`` (5) and ``full_save_cycles`` (773)
   * - F2
     - First full-size placement: one reset synchronizer output drove the
       synchronous resets of about 5,000 flops across the die, among the worst
       paths.
     - blocks sign-off
     - The core reset reaches each unit through a register stage of its own.
       Ready flops reset to 0 and rise one edge after their unit leaves reset,
       so the ``clk`` ports first transfer at the fifth edge after ``rst_n``
       rises. Ready gates, valid flops and coarse gate enables still take the
       synchronizer output, so no port accepts a transfer in reset.
     - ``reset_core`` with an access at the fifth edge, four-state
       simulation script, placement run
   * - F3
     - First full-size placement: the core sized from the synthesized area
       placed at 58% utilization against 48%, because the scan swap and the
       slew buffers of the wide buses came after synthesis, and the ``clk``
       scan chains held 939 flops against about 800.
     - blocks sign-off
     - The core is sized for 1.7 times the synthesized cell area, and the
       block has 24 chains, up to 797 flops on each ``clk`` chain at the
       current flop count.
     - floorplan and scan check in CI, run record "First global route"
   * - C1
     - Second plan review of the changed architecture: the plan let an
       activity flop clear once its subtree held no work, while a save waiting
       in the command port register for ``CTRL`` still had to reach the gated
       serializer after dispatch.
     - blocks sign-off
     - An activity flop stays set while the command port register holds a
       command of its kind, as the RTL already does. The specification says so.
     - ``apb`` (``CTRL`` disabling each kind under traffic), assertion that a
       gated subtree holds no work
   * - C2
     - Second plan review of the changed architecture: the plan did not say
       how many restores can complete in one cycle, and there is one
       completion port.
     - minor
     - One write-back register serves all banks and takes one complete context
       at a time, so at most one restore completes a cycle. The specification
       says so.
     - ``workload`` restore completions against the reference model
   * - C3
     - Second plan review of the changed architecture: with SAVE_EN clear, a
       save accepted for a bank holds that bank's push/pop ready low, so
       software that waits for traversal to drain before it sets SAVE_EN waits
       for ever.
     - blocks sign-off
     - The interface's command rules state the bank stall, that commands
       behind a disabled one wait too, and that SAVE_EN is set again without
       waiting for traversal.
     - ``apb`` (``SAVE_EN`` and ``RESTORE_EN`` under traffic)
   * - C4
     - Second plan review of the changed architecture: the budget table
       missed the paths from ``cmd_valid``, ``cmd_restore`` and
       ``cmd_slot[1:0]`` to every bank's push/pop ready flop and wait counts,
       and from the reset synchronizer output to the ready gates on three
       edges, ``mem_rsp_ready`` among them.
     - costs margin
     - Both are in the specification's budget table, at 583 ps less setup and
       at 443 ps to ``mem_rsp_ready``.
     - synthesis and placement timing reports
   * - C5
     - Second plan review of the changed architecture: the plan did not say
       whether a credit given back in a cycle can be taken by a read in the
       same cycle, on which the ``3N + 3`` credit count relies.
     - minor
     - The restore unit lets a read take a credit given back in its own
       cycle. The specification says so.
     - ``workload`` figure ``restore_cycles_per_ray``
   * - C6
     - Second plan review of the changed architecture: text errors. The
       ``clk`` chains were given as about 775 flops, the synchronous resets as
       about 18,000, the rule on response outputs after a reset did not say
       which domain's reset, and the bypass cell's pin use was not stated.
     - minor
     - Chains hold up to 797 flops (18,471 scan flops less 144 ``apb_pclk``
       flops, over 23), about 5,000 flops reset synchronously,
       the rule names a reset of the output's own domain, and the bypass pins
       are given.
     - scan shift simulation script, four-state simulation script,
       ``reset_core``, ``reset_apb``

Compact derivative
------------------

The plan of the compact derivative (specification section "Compact derivative")
and its limits were reviewed against the budgets before design work. Rows D1 to
D5 give what that review found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A core of 192 x 288 um with the 2.16 um pin margin gives a 57,388 um2
       die, and rounding the height up to eight-row groups as A0's script
       does gives 57,615 um2, both over the 57,300 um2 limit.
     - blocks a target
     - The core is 192.078 x 287.28 um, 1,064 rows with the height rounded
       down, and the die 196.40 x 291.60 um, 57,270 um2, 1.485:1.
     - ``check_floorplan.py --plan compact`` (die, rows and outline setting,
       with a bad-input case of 192 x 288 um) and sign-off's
       ``die_area_um2`` goal
   * - D2
     - A0 repaired slew once after the clock tree and on the global routes,
       before hold repair, and its hold delay cells on the ``mem_req_data``
       outputs left 412 pins over 110 ps (worst 132.7 ps). One repair on the
       legalized placement leaves every later hold cell and routed net
       unrepaired.
     - blocks a target
     - Slew is repaired after placement, after the clock tree, after each
       hold repair and on the global routes to 110 ps less 5%, with buffers
       alone, and by the closing ECO on the extracted wires.
     - the worst data transition at SS in the derivative's sign-off, and the
       limits reports of each repair stage (run record "Compact derivative
       closure")
   * - D3
     - The cell-area goal had no budget. On A0's own layout the tighter
       figures give 14,207 um2 (B0), over a goal of 14,199 um2, and at 10 ps
       of hold uncertainty every repaired endpoint needs more delay.
     - blocks a target
     - The area is budgeted by class in the specification, with the tighter
       figures costed and the savings to measure named.
     - the size record by class of the derivative beside A0's (run record
       "Compact derivative closure") and sign-off's ``cell_area_um2`` goal
   * - D4
     - With A0's macro placement the row gaps fall from 32.6 to 25 um. Across
       the stack and state macros' west faces M4 and M6 tracks fall by about
       15% while the crossing nets stay, so demand per track rises by about
       18%.
     - risk to routing
     - The first run is a global route of the frozen netlist in the new
       outline with A0's repair settings, judged on overflow and on the
       congestion at that cut before any repair setting changes.
     - run record "Compact derivative, first global route", with its demand
       map and the guides across both cuts
   * - D5
     - Goals of 14,200 um2 and 81.5 mW let a layout larger or hungrier than
       A0 (14,199.4 um2, 81.4888 mW) pass.
     - weak limit
     - The goals are 14,199 um2 and 81.48 mW.
     - sign-off's ``goals`` check on the derivative
