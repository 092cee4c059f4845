Chebec-RSU specification
========================

Chebec-RSU is the ray-state preemption unit of the ray core. It holds the state
of 256 traversal slots in four banks, serves the traversal pipeline's word and
stack accesses, and saves rays to memory or restores them on command from the
warp scheduler. A fetch-order tracker tells the traversal pipeline which node
fetch returns still belong to the ray in their slot. The unit is one flat level,
``chebec_rsu``, in ASAP7 at 1.06 GHz (943 ps), with twelve ``fakeram7_64x256``
macros. It was planned at about 48,000 standard cells, and the section "Sizes"
gives what synthesis makes of it.

Everything that you see at the ports and registers is specified in the Chebec-RSU
interface: ports, the state word's bit layout, the push/pop table, the collision
outcomes and the environment's rules. This page gives the structure behind it,
the sizes and margins, the floorplan and the clocking, and the rules that the
interface leaves to the implementation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Bank (four)
     - ``rsu_bank``
     - three macro wrappers, port registers, save request register,
       arbitration, stack read-modify-write, ring and spill flops, forwarding
       register, read registers
   * - Fetch-order tracker
     - ``rsu_fetch_tracker``
     - pending bit and 2-bit epoch for each slot, verdicts
   * - Command front end
     - ``rsu_cmd``
     - command port register, dispatch, save spacing, completions
   * - Serializer
     - ``rsu_serializer``
     - four-way bank select, record line queue
   * - Stack merger
     - ``rsu_stack_merger``
     - ring rotation, alignment to the spill offset, byte strobes
   * - Restore unit
     - ``rsu_restore``
     - read requests, line credits, tags, restore contexts, slot write-back
   * - Memory interface
     - ``rsu_mem_if``
     - read queue, request port register, return port register
   * - Configuration
     - ``rsu_apb_regs``
     - APB registers and the two handshake crossings
   * - Wrappers
     - ``rsu_sram_64x256``, ``rsu_clock_gate``, ``rsu_sync``,
       ``rsu_reset_sync``
     - the only modules that name kit cells or macros

Slots and stacks
----------------

Slot ``s`` lives in bank ``s[1:0]`` at row ``s[7:2]``, so a save or restore in
slot order visits the banks in turn. Each bank holds a stack, a ray and a state
macro, one row for each of its 64 slots. The state word's layout is fixed in the
interface section "Slots". The ring head, ring count and spill count of a live
slot are held only in bank flops (64 x 15 flops a bank), so that a push or pop
changes the depth in one place and never touches the state macro.

A ray's stack is at most 263 entries deep: 255 spilled entries in memory and 8 in
the ring. A push onto a full ring at spill count 255 is refused with ERROR and
changes nothing, as the push/pop table in the interface section "Traversal
push/pop ports" gives. The traversal pipeline must then end or abandon the ray.
No state of the unit wraps.

The counters survive a save, because the save only reads them, and a word-port
write of the state word stores the counter bits in the macro without changing the
flops. The traversal pipeline therefore clears a slot with the push/pop port's
clear operation before it starts a new ray there, whether the previous ray was
saved, finished or ended early. Without the clear, the new ray pops the old ray's
entries.

The traversal pipeline sends a save only when it has stopped the slot at a step
boundary. At that point every pop, push, spill transfer and current-node write of
the step has completed, and at most the next node fetch is in flight. The save's
snapshot cut (interface section "Save") then holds a consistent ray, and the
tracker rewinds the fetch in flight.

Banks and macros
----------------

The project's macro model assumes the following behaviour of ``fakeram7_64x256``,
which its typical-only Liberty view and empty Verilog model do not state. Figures
that rest on it are estimates.

.. list-table::
   :header-rows: 1

   * - Property
     - Assumed behaviour
   * - Read
     - synchronous: ``ce_in`` high and ``we_in`` low at an edge read
       ``addr_in``, and ``rd_out`` shows the row 218 ps after that edge
   * - Output between reads
     - ``rd_out`` holds the last row read, through writes and idle cycles
   * - Write
     - ``ce_in`` and ``we_in`` high write all 256 bits of ``wd_in``; there is
       no bit or byte mask, and ``rd_out`` does not change
   * - Input timing
     - 50 ps setup and 50 ps hold on every input, at every corner
   * - Accesses
     - one a cycle; the same row read and written in one cycle is never
       needed
   * - Power
     - 3 mW at full rate

Each macro serves one access a cycle. The bank grants its macros and ring flops
in this priority:

1. the second cycle of a started push or pop, which writes a push's row,
2. traversal requests on the saved row that were accepted before the save
   command's edge,
3. the save read,
4. restore write-backs,
5. all other traversal requests.

The bank stores the claimed row at the save's accepting edge. It holds everything
but the first two classes in the next cycle, and from the cycle after the save's
dispatch until the save read, so a restore to another row of the bank completes
while the save waits in the command port register (section "Restore path"). An older request on another row runs in those cycles
only when it stands at the head of a port whose skid register holds an older
request on the saved row, because each port is served in order. A push reads and
writes its stack row in two consecutive cycles as a locked pair, and the ring flops
change with the write. The push/pop port register holds the row both as a number
and one-hot (64 flops a bank), decoded as the request is registered, so that the
ring flops' 64-row select is an AND-OR. The bank keeps the stack row of its last
OK or EVICT push or pop in a forwarding register, so a push or pop on the same
slot in the next cycle reads the register instead of the macro. A restore
write-back to a row that the forwarding register holds clears the register.

A save samples the stack row, the ray and state rows and the slot's counters in
one cycle. The bank counts the saves claimed at each accepting edge, and every
traversal request carries the number of saves open when it was accepted, so a
request accepted at or after the save command's edge waits for the save's read.
The claim is decoded from ``cmd_valid``, ``cmd_restore`` and ``cmd_slot[1:0]`` in
the accepting cycle itself, because the count must be right at that edge.
From the cycle after that edge until the sample, the bank's push/pop ready is
low, so no push is half inside a record.

Save path
---------

Cycle numbers on this page follow the interface: a request accepted at edge E0 is
in its port register in cycle 1, and cycle ``k`` ends with edge E\ *k*. A save
accepted at E0 runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - command port register, dispatch, tracker update at E1; the bank
       registers the save request at E1
   * - 2
     - macro read of the three rows and sample of the slot's counters at E2
   * - 3
     - macro outputs and sampled counters (the bank's read registers),
       four-way bank select; record line register loaded at E3
   * - 4
     - record line at the head of the serializer's queue; request port
       register loaded at E4
   * - 5
     - record line at the port, taken at E5

The bank registers the save so that no path runs from the command front end into
the ring flops or the macro pins. The read is in cycle 2, or in cycle 3 behind the
second cycle of a push or pop started in cycle 1, or behind an older word write to
the saved row, which has no response and so can still be queued at the save's
edge. Restore write-backs and other rows wait from cycle 1, so the record line is
taken at E5 or E6, within the limit of 6 cycles with ``mem_req_ready`` high. The
collide run saves a stopped slot against pushes on two other rows, word requests
and restore write-backs from four cycles before to two after the save's edge, and
measured 5 cycles at most.

The request port carries one beat a cycle. The command front end dispatches saves
at least three cycles apart, only when no bank still owes a snapshot and while
fewer than three saves are in progress, and ``cmd_ready`` stays low until the next
save can go. Record lines go ahead of stack beats, and both ahead of restore reads,
which take the free cycles. A save's record line therefore always finds the port,
and its one or two stack beats follow before the next save's line. A slot needs at
most three beats, so a full save of 256 slots is at most 768 beats, one every
cycle from the first line at E5. The bench measures 773 cycles from the first
save's acceptance to the last completion, against the limit of 800. The
serializer reads the next slot while the current slot's beats are sent.

Restore path
------------

RESTORE_OUTSTANDING (``N``) sets the restore rate at ``N`` three-read rays per
12-cycle read latency. It is restricted to 2 to 4. Both memory ports carry one
line a cycle, so a unit that needs three lines for a ray can restore at most one
ray every three cycles, which is four rays per 12 cycles. A value of 5 or 6 would
ask for 1.25 or 1.5 lines a cycle, which no port can carry, so the rate would miss
its figure by design. This build uses ``N`` = 2, the value that brings the cell
count nearest the planned 48,000 (run record "Synthesis sizing of the restore
window"). The required rate is then one ray every 6 cycles, and the bench
measures 5.25 cycles a ray (3.00 at ``N`` = 4).

The restore unit counts its reads in lines, not in rays. A line credit is taken
when a read enters the unit's read queue and given back when its return is in
the return port register. Between those points a line passes three stages of the
unit's own (read queue, request port register, return port register), each
holding at most one line, and the 12-cycle latency at the pins, where ``3N``
lines give the rate. The unit therefore has ``3N + 3`` line credits. A credit
given back in a cycle can be taken by a read in the same cycle.

A restore context holds a ray from dispatch until a new command can take it,
because it buffers the record line and assembles the stack row. For a three-read
ray dispatched in cycle 1, the reads enter the read queue in cycles 2 to 4 and
reach the pins two cycles later. The last line returns at E18, is in the return
register in cycle 19, and the rows are written in cycle 20, which frees the
context. A waiting command then sees ``cmd_ready`` in cycle 21 and is dispatched
into the freed context in cycle 22. That is 21 cycles a ray. The bank grants the
second cycle of a push or pop ahead of a write-back, so a write-back can wait a
cycle, and the stay is sized at 22 cycles. One ray every ``12 / N`` cycles then
needs ``ceil(22N / 12)`` contexts, written ``(22N + 11) / 12`` in the RTL:

.. list-table::
   :header-rows: 1

   * - ``N``
     - Rate (cycles a ray)
     - Line credits
     - Restore contexts
   * - 2
     - 6
     - 9
     - 4
   * - 3
     - 4
     - 12
     - 6
   * - 4
     - 3
     - 15
     - 8

The restore unit has one write-back register, which drives the write-back inputs
of all four banks with a one-hot request. When it is free or its write is granted,
it takes the lowest-numbered context whose lines are all in. At most one restore
is therefore written back, and completes, in a cycle, so one completion port
serves. A write-back waits in the register while its bank finishes a push or pop
or holds a save (section "Banks and macros"). Both kinds of wait lower the rate.
With the push/pop and word traffic of the bench's ``restore_rate`` run on the
other rows of every bank, the rate is 3.000 cycles a ray at ``N`` = 4, where the
context count absorbs the waits, and 5.381 at ``N`` = 2, within the figure of 6.
Saves lower it further while they run. The bank does not hold a save that waits in the command port register
after its first cycle, so a restore to another row of the bank completes while
SAVE_EN, or a save or restore still running on the saved slot, keeps the save
there. The 5-bit read tag is the context index in bits 4:2 and the line in bits
1:0 (0 the record line, 1 and 2 the stack lines), so up to eight contexts fit. A
read counts as outstanding only once the port has taken it.

A restore's record and stack lines may not be rewritten until its completion,
because its reads can leave after a later save's writes (interface section
"Command rules"). The unit does not check this. It drops and counts a return
whose tag has no read outstanding.

Fetch-order tracker
-------------------

The tracker holds 256 pending bits and 256 2-bit epochs (768 flops) and applies
issues, returns and save or restore commands in the order that the interface
section "Fetch-order tracker" gives. The issue and return slots are decoded to
one-hot ahead of their port registers, inside the 583 ps input budget. Each kind
then acts from its port register, so requests accepted at one edge meet at one
update:

.. list-table::
   :header-rows: 1

   * - Kind
     - Port register (cycle 1)
     - Update at E1
   * - Issue
     - one-hot slot
     - pending set, epoch register loaded with the epoch after any command
   * - Return
     - one-hot slot and epoch
     - 256-way select and compare, pending clear on accept, verdict register
   * - Command
     - command port register
     - pending clear, epoch advance

The verdict is shown in cycle 2, the cycle after the port register, as the
requirements fix. The select and compare read the table in the update cycle
itself, so the table that they see already holds every earlier update and no
bypass is needed. If timing ever moved the select ahead of the port register, a
bypass from the update at the same slot would be needed. A command updates the
tracker at E1 once, even when it then waits in the command port register for its
slot or for ``CTRL``. The tracker path has no stall: its ready outputs are low
only from a core reset until the tracker's ready flop rises after it.

Besides the interface's rule on returns from before a core reset, the tracker
relies on these rules of the traversal pipeline and the scheduler. The first two
state the interface's rules exactly, and the third was found with the message
model.

* A slot has at most one live fetch, which is a fetch issued since the slot's last
  save or restore that has not had its verdict. Late fetches do not count.
* The epoch bound: a fetch's return is accepted at ``trv_fetch_ret_*`` no later
  than the edge that accepts the fourth save or restore of its slot ordered after
  the issue. A command accepted at the issue's own edge is ordered before the
  issue and does not count. A return accepted at the fourth command's edge is
  still judged first and dropped.
* A ray ends, and its slot is cleared for a new ray, only when the ray has no
  fetch in flight. The tracker cannot see a ray end, so a return that was in
  flight would otherwise be accepted for the next ray in the slot.

The scheduler can keep the epoch bound by sending no fourth save or restore to a
slot while the traversal pipeline reports a late fetch of that slot outstanding.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check this protocol, and ``make model`` runs them (outside CI).
The message model moves whole messages between the traversal pipeline, the
tracker and the scheduler: new ray, issue, return and verdict, save, restore,
their completions, ray end and core reset. A message that the receiving state does
not expect is an error. The pipeline model runs the tracker cycle by cycle with
the stages above, its table, and the environment's choice of issue, return and
command at every edge. Both check ownership (only a fetch of the slot's current
ray is accepted), data (an accepted node is the one that the ray waits for, and
an issued fetch gets the epoch of acceptance order), order (verdicts and epochs
in request order, in the cycle after the port register) and deadlock.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Size
     - States
     - Result
   * - message model
     - 2 slots, 2 rays, 3 nodes, 2 fetches
     - 1,141,728
     - no error
   * - message model, epoch bound broken
     - same
     - stops at the error
     - fails as expected: late return accepted after four commands
   * - message model, ray ends with a fetch in flight
     - same
     - stops at the error
     - fails as expected: accept for a slot with no running ray
   * - pipeline model
     - 2 slots, 2 fetches
     - 34,416
     - no error
   * - pipeline model, epoch bound broken
     - same
     - stops at the error
     - fails as expected: wrong accept

Each passing model runs in under 10 seconds with two threads. The pipeline model
with three fetches gives 538,512 states and no error in about a minute. Moving the
command's step in the update order makes the pipeline model fail: ahead of the
return it gives a wrong drop, and after the issue an epoch that differs from
acceptance order. The models leave out the following:

* The message model applies every message atomically, has no pipeline timing and
  no counters, stack contents or memory traffic. A traversal step is one action,
  which is what the step-boundary rule for saves provides.
* The pipeline model has no rays, only fetches and their reference verdicts, and
  no ``DROPS`` counter. Reset is one action that clears every register and the
  environment. Epoch and verdict outputs are valid only and are always taken.
* Neither has more than two slots or two fetches in flight, nor the push/pop and
  word ports, nor the APB domain.

Memory interface
----------------

One request port carries record lines, stack beats and read requests, in that
priority, into the request port register. Record lines wait in the serializer's
three-entry queue and stack beats in the merger's, and reads in a two-entry read
queue whose ready is registered, so that the restore unit never waits on the
port's ready within a cycle. Reads are issued only against free line credits,
which is why ``mem_rsp_ready`` can stay high. The return port register takes every
return, and the restore unit routes the line to its context by tag.

Configuration and crossings
---------------------------

The APB registers are listed in the interface section "Configuration registers".
``CTRL`` (2 bits) crosses to ``clk`` and the three counters (96 bits) cross to
``apb_pclk``, each by a four-phase request and acknowledge handshake with a held
data register and two-flop synchronizers. Both handshakes run continuously. Each
of the four phases of a round takes up to three cycles of the receiving clock, so
a round takes about 8 ``apb_pclk`` cycles and a counter snapshot is at most two
rounds old.

The held data registers of both crossings are not reset, and a receiver must
never take held data from a request raised before the sender's reset while the
sender reloads it. Three rules ensure this:

* The receiving half of each crossing (its request synchronizer, acknowledge and
  take flags) is reset by the sender's reset as well as its own, through a copy
  of the sender's reset synchronized into the receiving clock
  (``u_reset_apb_sync``, ``u_apb_reset_core_sync``). Its request synchronizer and
  acknowledge reset to busy.
* After a reset of its half, the receiver acknowledges without taking until its
  synchronizer has shown the request low, then high and low again. It takes data
  from the next request on. Because the synchronizer resets to busy, each of
  these phases is a sample of the request taken after the reset.
* After its own reset, the sender runs one round with its held data as it stood,
  and loads held data only in the idle phases from the second round on. Its
  acknowledge synchronizer resets to busy too, so the first round starts only on
  an idle acknowledge sampled after the reset, which keeps the two sides in step.

A sender's reset therefore stops the receiver from the receiver's first edge
after the assertion, which can still take a request from before the reset, whose
held data stays still through that round. The receiver's first take after it
comes from the sender's second round, whose held data was loaded with the
request, so it is taken at least two edges of the receiving clock after it
changed. The round that the receiver passes costs up to one round of latency
after a reset of either side. The core keeps its CTRL copy through an APB reset,
and the APB side keeps its counter snapshot through a core reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the APB registers
   * - ``apb_pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - APB registers and their half of each crossing

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released through
``rsu_reset_sync`` in their own domains. A second ``rsu_reset_sync`` of each reset,
clocked by the other domain's clock, holds the receiving half of that crossing
(section "Configuration and crossings"). The four synchronizers' flops are the
only ones with an asynchronous reset. They hold the reset state active high and are
set while the reset pin is low. The scan bypass is one kit AND-OR cell
(``AO21x1_ASAP7_75t_L``), instantiated so that synthesis cannot merge the bypass
into other gates. Its inputs A1 and A2 take ``scan_mode`` and the reset pin, and
B takes the second flop's inverted output, so the synchronizer output is
(``scan_mode`` AND pin) OR the second flop inverted. While the pin is low the
second flop is set and B is 0, so in ``shift`` the output follows the pin.

In the ``clk`` domain the synchronizer output reaches each unit through a register
stage of the unit's own, so that no single net drives the synchronous resets of
about 5,000 flops in the ``clk`` domain. Only
these stages, the ready gates, the port valid flops and the clock gate enables
take the synchronizer output itself. Every other flop with a reset takes its
unit's local reset and resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Data registers that are loaded before use have no reset.

Each ready output is the AND of its ready flop and the synchronizer output, so it
falls as soon as the reset is asserted. The ready flops reset to 0 and rise one
edge after their unit leaves reset. Each valid output flop takes the synchronizer
output directly, so it is low from the first edge after the reset is asserted. The
release of ``rst_n`` then runs as follows:

.. list-table::
   :header-rows: 1

   * - Rising edge of ``clk`` after ``rst_n`` rises
     - Event
   * - 1
     - first synchronizer flop released
   * - 2
     - synchronizer output rises
   * - 3
     - every unit's local reset releases
   * - 4
     - ready flops rise
   * - 5
     - first transfer on a ``clk`` port

The APB domain has no local stage. The ``apb_pready`` flop resets to 1, and the
APB port can transfer in the first cycle after its synchronizer releases.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain in reset
     - Other domain
   * - ``rst_n`` alone
     - counters, tracker, commands, contexts, credits and statistics clear;
       macros keep their rows; the core's ``CTRL`` copy is 0x3
     - keeps its registers; APB reads return the last counter snapshot until
       the status handshake delivers the cleared counters; the second ``CTRL``
       round after the release gives the core the APB value
   * - ``apb_presetn`` alone
     - APB registers return to their reset values; ``apb_pready`` is low; the
       counters read 0 until the first snapshot taken after the release
     - keeps running with its ``CTRL`` copy until the second round after the
       release brings 0x3;
       the status request waits for the APB side to leave reset

The traversal pipeline and the crossbar port are reset with ``rst_n``, so the unit
sees no transfer from before a core reset after it.

In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers and ``scan_en``
drives every clock gate's test enable. Scan is full. The flops are stitched into
24 chains by location after the first global placement. Chains 0 to 22 hold the
18,327 ``clk`` flops, up to 797 each (the 18,471 scan flops less the 144
``apb_pclk`` flops, over 23 chains). Chain 23 holds the 144 ``apb_pclk`` flops,
and the eight reset synchronizer flops are on no chain. A load then takes 797 shift cycles, about 8.0 us at 100
MHz.

Clock gating
~~~~~~~~~~~~

Coarse gates sit at the roots of three subtrees: the save subtree (serializer and
merger), the restore subtree (contexts and credits) and the request subtree (read
queue and request port register), which is enabled by either activity. Their
enables come from activity flops that are set at the accepting edge of a command,
one cycle before the first gated load. A flop stays set while the command port
register holds a command of its kind, including one that waits for ``CTRL`` or its
slot, and clears only when that register holds none and the subtree holds no work.
Each coarse gate is also open while the synchronizer output is low. The flops
behind it take their unit's local reset one edge later, and they still see at
least one reset edge through the open gate, however short the reset. Each bank
and the fetch-order tracker also sit behind a coarse gate of their own, so that
the tree below them stops when no traversal traffic comes. Their enables take
the port valids as they arrive, because the port registers capture at the
accepting edge, and add every request, save, restore write-back and response
held in the unit, a low ready flop and both resets. The macros stay on the
ungated clock, since their clock is taken early from the tree and their chip
enables already stop them. Synthesis infers fine gates on every register bank
with an enable, and port registers load only on valid. Idle power (clocks running, no traffic) must stay at 15% of full
load or below.

Macro clock
~~~~~~~~~~~

The 3,168 macro inputs (264 on each of the twelve macros) need 50 ps of hold at
every corner, which would cost about five delay buffers each. The macro clock
pins instead take their clock from the tree ahead of the registers that drive
them, 50 ps early at FF. Buffer delay at SS is about 1.7 times that at FF, so the
offset is about 85 ps at SS. Every macro input path loses those 85 ps, and every
macro read path gains them. The tree builder must keep the offset and never
balance the macro pins with the registers.

Sizes
-----

Synthesis of the RTL at ``N`` = 2 gives 58,853 cells, the twelve macros included,
with 18,479 flops (commit bbd5b08), against the planned 48,000 cells and about
16,000 flops. Most of the flops lie in units that ``N`` does not size (run record
"Synthesis sizing of the restore window"):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Mostly
   * - Banks (four)
     - about 9,000
     - word port head and skid registers, forwarding register, word read
       register, ring and spill flops (64 x 15 a bank), one-hot push/pop
       head row (64 a bank)
   * - Restore unit
     - about 3,500
     - four contexts, each a 512-bit record line, a 256-bit stack row and its
       line addresses
   * - Serializer
     - about 1,900
     - three 512-bit record lines in its queue
   * - Fetch-order tracker
     - about 1,300
     - the 768-flop table and the two 256-bit one-hot port registers

The outline is therefore derived from the synthesized area, not from the planned
cell count.

Growth in layout
~~~~~~~~~~~~~~~~

Synthesis at the RTL freeze of release 1.0 gives 58,703 standard cells and
10,028 um2 (58,715 cells with the twelve macros, as synthesis counts them). The
routed A0 layout of release 1.0 holds 87,512 cells and 14,199 um2 of placed logic, which is every instance of LEF
class CORE, so taps, end caps, tie cells, fill and decap are left out. ``make
cell-classes`` sorts the cells of a final database by the step that placed them:

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Cells
     - Area (um2)
   * - logic from synthesis, with the scan flops
     - synthesis, scan swap
     - 53,953
     - 10,604
   * - clock gates
     - synthesis
     - 2,872
     - 922
   * - port buffers
     - placement
     - 3,126
     - 257
   * - scan enable tree
     - placement
     - 326
     - 64
   * - clock tree buffers
     - clock tree
     - 538
     - 132
   * - setup and slew repair
     - placement to global route
     - 19,249
     - 1,702
   * - hold cells
     - repair, global route
     - 7,448
     - 519

The scan swap adds about 1,350 um2 and no cell, and repair removes 1,876 of
synthesis's cells. Setup and slew repair is most of the growth, and 16,972 of its
cells are already in after placement, mostly on the buses that cross the macro
field (run record "Size record of the routed A0 layout"). When you size a core
from a synthesized netlist, expect 1.32 times its cell area at placement and 1.42
times once routed, and about 1.5 times its cell count.

Floorplan
---------

The traversal pins are on the west edge, the memory pins on the east edge, and
command, APB, scan, clock and reset pins on the north edge. The outline is 1.5
times taller than wide and is fixed at RTL freeze.

The core is sized at 48% of the finished layout's area. The scan swap, the taps
and the slew buffers of the wide buses take the synthesized cell area to about
1.32 times at placement, and the clock tree and hold repair to about 1.42 times
once routed, so the synthesized cell area is scaled by 1.34, which keeps both the
placed and the routed design near 48%:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Macros
     - 12 x 33.25 x 46.8 um = 18,673 um2
   * - Core area
     - (1.34 x synthesized cell area + 18,673 um2) / 0.48
   * - Core at the RTL freeze
     - 10,028 um2 of synthesized cells (58,715 cells), core 211.19 x
       317.52 um, die 215.51 x 321.84 um
   * - Outline limit
     - (14,199 um2 of routed cells + 18,673 um2 of macros) / 0.48 = 68,480 um2
       of core, 213.7 x 320.5 um at 1.5:1, and 2.16 um of pin margin on each
       side give a die of 218.0 x 324.8 um, about 70,800 um2. The
       specification's limit (``die_area_um2``) is 71,400 um2, and the die at
       the RTL freeze is 69,361 um2.
   * - Bank row pitch
     - core height / 4, 79.4 um, with 46.8 um of macro
   * - Widths beside the macro columns
     - west strip 36.3 um, word channel 26.8 um, east region 48.3 um
       (shares 30 : 22 : 40 of the free width)
   * - Macro pins
     - about 520 on one 46.8 um face, at a 48 nm pitch on M4

The first global route failed on congestion that came from the order in which
the scan chains were stitched, not from this arrangement (run record "Routing
closure"). With the stitching corrected, the arrangement below routes with no
overflow and no router violation.

Banks 0 to 3 lie in rows from north to south. From west to east a row holds:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - port registers, push/pop logic, ring and spill flops, forwarding
       register
   * - Stack macro
     - R0, pins facing the strip
   * - Ray macro
     - MY, back to back with the stack macro, pins facing east
   * - Word channel
     - word-port logic and the bank's part of the record line select
   * - State macro
     - R0, pins facing the word channel
   * - East region
     - serializer queue, stack merger, restore contexts, memory interface;
       command front end and configuration in its north end

Region widths are set from the synthesized area of their units, so that no region
runs much denser than the rest, and each pin face gets a band free of cells. The
tracker's pins lie on the west edge between banks 1 and 2, and the plan puts the
tracker in the row gap beside them, just east of the strip. The placer has not
followed this (see the density map below), and nothing in the flow holds it there. The traversal
pins follow the banks in row order.

In the placement density map that ``make images`` draws, the east region's cells
fill its middle, from about y = 95 um to 245 um at 45 to 57% of each 11 um square,
and its north-east and south-east corners stay empty. The pin placement may use
the whole east edge, and it puts the memory pins next to their cells, between y =
96 um and 237 um (``mem_req_data`` 96 to 175 um, ``mem_rsp_data`` 121 to 210 um,
strobes, address and tags 180 to 237 um). The east region's units are
the memory interface (80% of its 1,241 instances between y = 125 um and 232 um)
and the restore contexts (3,583, between 110 um and 243 um), which take the return
data and drive the request port, so both gather at those pins. The serializer and
the stack merger were placed mostly in the row gaps and word channels, and the
command front end in the row gap between banks 0 and 1, below its address pins on
the north edge (x = 133 um to 169 um). Only the configuration registers reach the
north end of the region, in its top rows beside the APB pins. The south-east
corner has neither pins nor a unit, and bank 3's word channel beside it is nearly
empty too, because that bank's registers were placed in the west strip and the row
gap between banks 2 and 3. In the west strip, the dense bins hold the banks' port
registers and push/pop logic, and bank 0's logic lies mostly in the row gap south
of its macros. The dense top rows of the strip are the fetch-order tracker, whose
1,293 instances were placed along the north edge above bank 0, under the
``cmd_slot`` pins (x = 40 um to 111 um), and not in the row gap between banks 1 and
2 beside its pins at y = 165 um. The first global placement runs without the pins
and the second goes on from it, so nothing drew the tracker to its pins.

Signal routing uses M2 to M7. Over a macro only M5 to M7 are free, and M6 is the
only horizontal layer there. Each bank's 512-bit word port (write and read data)
crosses the stack and ray macros on M6, which offers about 730 tracks at a 64 nm
pitch over the 46.8 um macro height. After the M6 mesh straps take about a tenth,
about 150 tracks are spare. Other east-west buses use M4 in the row gaps. The
four-way select is spread north to south through the word channels and the
strip, so each wide save or restore bus crosses the macro field once.

The power grid has M1 and M2 rails, an M5 and M6 mesh, and M7 straps that carry
the supply pins. M5 straps over every macro reach its M4 supply pins. Static drop
stays at 3% or less on each rail with 3 mW a macro.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget inside the block (SS 0.63 V 100 C)
   * - Traversal and command inputs and outputs
     - 943 - 330 - 30 = 583 ps, less the capture flop's setup
   * - Memory inputs and outputs
     - 943 - 470 - 30 = 443 ps, less setup
   * - APB inputs and outputs
     - 5,000 - 2,000 - 30 = 2,970 ps, less setup
   * - Macro inputs
     - 943 - 30 - 50 setup - 85 early clock = 778 ps from the launching
       clock edge
   * - Macro read data
     - 943 - 30 - 240 (218 ps derated 10%) + 85 = 758 ps, less setup
   * - ``cmd_valid``, ``cmd_restore``, ``cmd_slot[1:0]`` to each bank's
       push/pop ready flop and wait counts
     - 583 ps less setup, from the north pins to the west strip of every bank
   * - Reset synchronizer output to the ready gates on the west, north and east
       edges
     - 943 - 470 - 30 = 443 ps to ``mem_rsp_ready``, 583 ps to the others
   * - Fetch verdict
     - one cycle from the one-hot port register: 256-way select, compare,
       verdict register
   * - Port registers
     - within 30 ps of the mean clock arrival

Every path is checked with 5% OCV and 10% on the macros, setup uncertainty 30
ps and hold uncertainty 5 ps (10 ps in B0). Data transition is 150 ps at most (110
ps in B0) and clock transition 80 ps. LVT is the main flavour, and SLVT is held
to 25% of cells. Hold buffers stay under 10% of cell area. Ports are driven by
``BUFx4_ASAP7_75t_L`` and load 5 fF.

B0 stepping
-----------

B0 is a timing ECO on the routed A0 database with the RTL unchanged: 10 ps hold
uncertainty and 110 ps data transition, with macros, pins, clock tree and grid
frozen and at most 3% of cells (1,440 at the planned cell count) added, resized
or moved. Every full A0 pass counts its B0 exposure: the hold endpoints at SS or
FF with less than 5 ps of slack at A0 uncertainty, plus the data nets whose
worst transition lies between 110 and 150 ps. Each needs at least one cell in
B0. The exposure must stay at or below 1,000, which leaves about 440 cells for
the side effects of the ECO's own repairs. Where it is higher, the A0 flow
raises its hold and transition repair margins and the pass is repeated. A0 still
signs off at its own figures, and the run record gives the count and the
margins.

Compact derivative
------------------

The compact derivative is a new layout of the same design for a cost-reduced ray
core: the RTL frozen at 77b04ff with ``N`` = 2, the twelve macros, the ports and
their edges, the clocks, modes, port budgets, scan and clock gating of A0, and
A0's testbench. It is built from synthesis in ``build/compact`` by ``make
compact`` with the settings of ``flow/compact.mk`` and is judged by
``signoff/chebec_rsu_compact.toml``. Its layout is laid out after the
reliability review of first silicon, so it takes B0's 10 ps of hold uncertainty
and 110 ps data transition from its first run and needs no ECO budget. Every
other target is A0's. Synthesis reads A0's functional constraints, which differ
from the derivative's only in the hold uncertainty and the transition limit
that layout repairs, so the derivative starts from A0's netlist.

Outline
~~~~~~~

The outline is 60% of A0's routed cells and macros at 1.5:1, taller than wide:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - A0's routed cells and macros
     - 14,199 + 18,673 = 32,872 um2
   * - Core area at 60%
     - 32,872 / 0.60 = 54,787 um2, so 191.1 x 286.7 um at 1.5:1
   * - Core width
     - 192.078 um, 3,557 sites of 0.054 um
   * - Core height
     - 1.5 x 192.078 = 288.1 um rounded down to whole rows of 0.27 um,
       1,064 rows or 287.28 um
   * - Die
     - 2.16 um of pin margin on each side, 196.398 x 291.600 um = 57,270 um2
       against the specification's limit of 57,300 um2, 1.485:1

Rounding the height up to eight-row groups, as A0's floorplan script does, or
taking 288 um, gives a die of 57,615 or 57,388 um2, over the limit, so the
derivative's height is rounded down (finding D1 of the design review).

Regions and row spaces
~~~~~~~~~~~~~~~~~~~~~~

A0's order is kept from west to east (west strip, stack and ray macros, word
channel, state macro, east region) and from north to south (banks 0 to 3). The
three macro columns take 99.75 um of the 192.078 um core, which leaves 92.33 um
for the strip, the word channel and the east region. A0's routed layout was cut
along its macro edges and its standard-cell area summed in each piece, with the
fetch-order tracker apart (its 5,755 cells and 908 um2 found as the cells whose
every load is the tracker's, since the netlist is flat):

.. list-table::
   :header-rows: 1

   * - Region
     - A0 width
     - A0 cells (um2)
     - Pin bands
     - Derivative width
   * - West strip
     - 36.29 um
     - 3,900
     - one, 3.24 um
     - 37.59 um
   * - Word channel
     - 26.81 um
     - 2,142
     - two, 6.48 um
     - 25.35 um
   * - East region
     - 48.34 um
     - 3,336
     - none
     - 29.39 um

Each derivative width holds its region's A0 cell area at one density (0.881 um
of width per 100 um2 of cells beside its pin bands), so that no region runs
denser than the rest. In A0 the east region was the emptiest (22%) and the strip
the fullest (37%).

Four macro rows take 187.2 um of the 287.28 um core height, which leaves 100.08
um for the space above each row and below the last. In A0 the cells took a third
of the spaces in the macro columns (4,310 um2 in 132.5 um by 99.75 um), so a
third of the derivative's 100.08 um is shared by cell area and two thirds by
routing. The routing share goes half to the north and south margins and whole
to each gap between rows, as in A0, where each bank had about as much room
above its macros as below. The cell share follows A0's cells in the macro
columns of each space, with the tracker moved into the gap between banks 1 and
2:

.. list-table::
   :header-rows: 1

   * - Space
     - A0 cells in the macro columns (um2)
     - Routing share
     - Cell share
     - Derivative
   * - North of bank 0
     - 219
     - 8.34 um
     - 1.51 um
     - 9.85 um
   * - Banks 0 and 1
     - 1,451
     - 16.68 um
     - 10.04 um
     - 26.72 um
   * - Banks 1 and 2
     - 1,293 and the tracker's 908
     - 16.68 um
     - 15.22 um
     - 31.90 um
   * - Banks 2 and 3
     - 939
     - 16.68 um
     - 6.50 um
     - 23.18 um
   * - South of bank 3
     - 13
     - 8.34 um
     - 0.09 um
     - 8.43 um

Macro rows snap to 2.16 um, so the spaces come out within 1.1 um of these. The
traversal pins of each bank span its macro row and half of each space beside
it, and the tracker's pins the middle of the gap between banks 1 and 2.

The tracker is held in its gap by a fence just east of the strip, from the
stack macros' west edge, between the macro halos. The fence takes the tracker's
registers, its whole private logic and the synthesis clock gates that clock only
the tracker (5,433 cells and 918 um2 after the scan swap) at 65% with a fifth
more for repair, which gives 39.74 to 103.36 um by 131.04 to 157.68 um. It also
takes the command's slot registers (``u_cmd.port_slot``), since a save's tracker
look-up reaches every slot in the cycle after the command port, and placed in the
north end of the east region they missed by 116 ps (run record "Compact
derivative closure").

The power grid keeps A0's straps but for M6, whose strap pairs stand at twice
A0's pitch (10.8 um). M6 is the only horizontal layer over the macros, and the
pairs at 5.4 um took about an eighth of its tracks from the buses that cross the
macro field. A0's static drop was 0.51% against the 3% limit.

Area budget
~~~~~~~~~~~

The derivative's standard-cell area must not exceed A0's routed 14,199 um2,
although its hold and transition figures are tighter. The budget was set by
class before the first routed run, from A0's routed classes, with the tighter
figures costed as B0's ECO found them on A0's layout (8 um2 net for 10 ps of
hold uncertainty and 110 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - A0 routed (um2)
     - Budget (um2)
     - Basis
   * - logic from synthesis, with the scan flops
     - 10,604
     - 10,604
     - the same netlist
   * - clock gates
     - 922
     - 922
     - the same gates
   * - port buffers and scan enable tree
     - 321
     - 321
     - the same ports and chains
   * - clock tree
     - 132
     - 132
     - the same tree settings
   * - hold cells
     - 519
     - 523
     - 15 ps of hold target at repair in both, 10 ps plus 5 ps of margin
       against A0's 5 ps plus 10 ps
   * - setup and slew repair
     - 1,702
     - 1,698
     - A0's, with 4 um2 for 110 ps, less 8 um2 that the savings below must
       pay
   * - total
     - 14,199
     - 14,199
     -

The savings to be measured are the buffers that timing-driven placement keeps
(1,411 um2 in A0), cells on short nets that wire length does not explain, and
downsizing where setup slack is positive (A0 ended at +64 ps). The run record
"Compact derivative closure" gives the measured classes at placement and at the
end beside A0's.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Placement spreads the cells to a density of 46%, just over the 43% that they
need, and keeps none of its own buffering. Slew is repaired after placement,
after the clock tree, after each hold repair and on the global routes, and every
slew repair uses buffers alone, since the hold repair's delay cells strung along
a data path cost 400 ps of setup. Setup repair keeps every cell that it sizes or
adds within the transition limit, and under 110 ps it cost 650 um2 more than under
150 ps for the same slack, so placement and setup repair run under 150 ps with
A0's 28% margin, and then the 110 ps limit is repaired to 5% under it and setup
repaired again. Hold is repaired to 5 ps over the 10 ps uncertainty, which is the
15 ps that A0 kept, and again after each slew repair that follows it. Global
routing keeps A0's reserve on M2 and half of it on M3 to M7.

The closing ECO (``flow/eco.tcl``, shared with B0) works on the routed database
with the extracted wires. It repairs slew to 5% under 110 ps, setup to 45 ps in
its own timer, since rerouting the changed nets gave back about 27 ps, and hold
from the flow's final timing, which is OpenROAD's extraction and timer and equals
sign-off's.

Two rounds of a port register skew ECO follow, which size clock tree cells or
hang late subtrees on a nearer net of their clock gate until the port registers
lie within 25 ps of the mean clock arrival, and a second closing ECO then repairs
setup and hold again with the tree held. The clock tree leaves some registers far
from their clock driver (two banks' snapshot spill registers lie across the macro
row from it, up to 99 um away), so a clock reach stage gives every register clock
pin more than 75 um from its driver a buffer beside it. The power recovery last
trades SLVT cells with 20 ps of setup slack to spare for their LVT twins, and
trades the cells on paths under 3 ps up to SLVT. A twin shares footprint and pins,
so neither trade places or routes anything.

Verification
------------

The Python reference model (``rsu_model``) gives the expected result of every
transaction: push/pop table, word port, save beats, restore, and tracker updates.
The self-checking testbench has these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - sustained mixed traffic against the reference model; the figures
       ``full_save_cycles``, ``save_first_line_cycles``,
       ``restore_cycles_per_ray`` (at most ``12 / N``) and
       ``restore_outstanding``; activity for power
   * - ``backpressure``
     - random ``mem_req_ready`` and valid gaps on every port
   * - ``collide``
     - save, restore and traversal accesses on one slot at every cycle offset,
       including a push and a save; the step-boundary rule asserted on the
       traversal side; two older word reads on other rows held in each bank's
       word port across a save's edge
   * - ``stack``
     - pushes past eight and pops past the spilled entries, ERROR at depth
       263, clear after a save and after an early end
   * - ``fetch``
     - issues, returns and commands on one slot at one update, late returns
       up to the epoch bound, no ray end with a fetch in flight
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and in each phase of both handshakes,
       and an access at the first edge at which each port can transfer
       after release
   * - ``reset_apb``
     - ``apb_presetn`` alone, likewise, and an ID read and a CTRL write whose
       setup phase ends at the edge that releases the APB synchronizer or one
       edge before it
   * - ``apb``
     - every register, ``pslverr``, ``CTRL`` disabling each kind
   * - ``restore_only``
     - restores with no save active, so the request subtree's gate opens
       without the save subtree's; every restore completes three edges after
       its last line is taken, in every context, with its lines returned in
       order, reversed, after a gap and before its last read; each read's tag
       names its line and a context that no other restore holds
   * - ``address``
     - a save to the record line of a restore still reading it, held back by
       the environment until the restore completes
   * - ``restore_rate``
     - 160 three-read restores to rows 0 to 39 of every bank, with every read
       returned after 12 cycles, beside pushes and pops (55% pushes) and word
       reads and writes on rows 40 to 63 at the ports' full rate; each ray is
       timed at its last return plus the three edges of its write-back, over
       rays 21 to 160, at most ``12 / N``, and the completion edges may lag
       that by one edge at each end of the window

Every run also checks at the word port that a bank runs no older read on
another row in the cycle after a save's edge, unless an older request on the
saved row waits behind it.

The bench builds the design with ``N`` = 2. ``make bench-restore-rate`` runs
``restore_rate`` at ``N`` = 4 and ``N`` = 2, since the sign-off command runs the
bench without a parameter override.

Short scripts cover the scan shift through every chain, a four-state simulation
in which no control output is unknown after reset, the configuration crossings
across resets (``make check-handshake``: resets of 300 ps, 2 ns and 4 ns of each
side alone, placed 37 ps apart across a whole round of each crossing, at the
rated clocks and at ``clk`` 1,200 ps with ``apb_pclk`` 700 ps; short and long
resets at four more clock pairs; overlapping resets of both sides; resets while
``apb_pclk`` is stopped; failing on any capture less than 943 ps after a change of
the held data), and the B0 exposure count.
