Chebec-RSU specification
========================

Chebec-RSU is the ray-state preemption unit of the ray core. It holds the state
of 256 traversal slots in four banks, serves the traversal pipeline's word and
stack accesses, and saves rays to memory or restores them on command from the
warp scheduler. A fetch-order tracker tells the traversal pipeline which node
fetch returns still belong to the ray in their slot. The unit is one flat level,
``chebec_rsu``, in ASAP7 at 1.06 GHz (943 ps), with about 48,000 standard cells
and twelve ``fakeram7_64x256`` macros.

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
     - three macro wrappers, port registers, arbitration, stack
       read-modify-write, ring and spill flops, forwarding register, read
       registers
   * - Fetch-order tracker
     - ``rsu_fetch_tracker``
     - pending bit and 2-bit epoch for each slot, verdicts
   * - Command front end
     - ``rsu_cmd``
     - command port register, dispatch, request port schedule, completions
   * - Serializer
     - ``rsu_serializer``
     - four-way bank select, 512-bit record line
   * - Stack merger
     - ``rsu_stack_merger``
     - ring rotation, alignment to the spill offset, byte strobes
   * - Restore unit
     - ``rsu_restore``
     - read requests, line credits, tags, restore contexts, slot write-back
   * - Memory interface
     - ``rsu_mem_if``
     - request queue and port register, return port register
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

Each macro serves one access a cycle, in this priority: the write of a started
push, save reads, restore write-backs, then new traversal requests. A push reads
and writes its stack row in two consecutive cycles as a locked pair, and the ring
flops change with the write. The bank keeps the last stack row that it wrote in a
forwarding register, so a push or pop on the same slot in the next cycle reads the
register instead of the macro. A restore write-back to a row that the forwarding
register holds clears the register.

A save samples the stack row, the ray and state rows and the slot's counters in
one cycle. From the cycle after the save command's accepting edge until that
sample, the bank's push/pop ready is low, so no push is half inside a record.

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
     - command port register, dispatch, request port reservation, tracker update
       at E1, bank request
   * - 2
     - macro read of the three rows and counter sample, or a cycle later when a
       started push holds the stack macro
   * - 3
     - bank read register, four-way bank select
   * - 4
     - record line register and stack merge
   * - 5
     - record line register holds, unless the macro read was a cycle late
   * - 6
     - request port register; the record line is taken at E6

Every record line leaves at E6, so the port schedule never depends on the bank.
The spare cycle covers a save read that waits one cycle behind a push's write.

The request port carries one beat a cycle. The command front end schedules it at
dispatch: a save reserves the port for its record line at its E6 and for its one
or two stack beats after it, and ``cmd_ready`` stays low while the next
save's record line could not get its cycle. Record lines go ahead of stack beats,
and both ahead of restore reads, which take the free cycles. A slot needs at most
three beats, so a full save of 256 slots is 768 beats, the first taken at E6 and
the last at E773, against the limit of 800 cycles. The serializer reads the next
slot while the current slot's beats are sent.

Restore path
------------

RESTORE_OUTSTANDING (``N``) sets the restore rate at ``N`` three-read rays per
12-cycle read latency. It is restricted to 2 to 4. Both memory ports carry one
line a cycle, so a unit that needs three lines for a ray can restore at most one
ray every three cycles, which is four rays per 12 cycles. A value of 5 or 6 would
ask for 1.25 or 1.5 lines a cycle, which no port can carry, so the rate would miss
its figure by design. This build uses ``N`` = 4, the value that brings the cell
count nearest the planned 48,000; synthesis records the figure.

The restore unit counts its reads in lines, not in rays. A line is held from the
cycle that its request enters the request port register until its return leaves
the return port register, which is the 12-cycle latency plus one cycle for each
register. To keep ``3N / 12`` lines a cycle in that 14-cycle loop it needs
``3N + 2`` line credits, each with its own tag:

.. list-table::
   :header-rows: 1

   * - ``N``
     - Rate (cycles a ray)
     - Line credits and tags
     - Restore contexts
   * - 2
     - 6
     - 8
     - 3
   * - 3
     - 4
     - 11
     - 5
   * - 4
     - 3
     - 14
     - 6

A restore context holds a ray from dispatch until its slot is written, because it
buffers the record line and assembles the stack row. For a three-read ray, the
reads enter the request port in cycles 2 to 4, the last line returns in cycle 16,
it is in the return register in cycle 17, and the rows are written in cycle 18.
At one ray every ``12 / N`` cycles, 18 cycles of stay need ``ceil(1.5N)``
contexts. A write-back that loses its bank to a save read waits a cycle in its
context, which lowers the rate only while saves run. The 5-bit tag is an index of
the line credit, so tags 0 to ``3N + 1`` are used.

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
only in reset.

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
priority, through a request queue into the port register. The queue holds only
what the schedule has already admitted, so it never fills. Reads are issued only
against free line credits, which is why ``mem_rsp_ready`` can stay high. The
return port register takes every return, and the restore unit routes the line
to its context by tag.

Configuration and crossings
---------------------------

The APB registers are listed in the interface section "Configuration registers".
``CTRL`` (2 bits) crosses to ``clk`` and the three counters (96 bits) cross to
``apb_pclk``, each by a four-phase request and acknowledge handshake with a held
data register and two-flop synchronizers. Both handshakes run continuously. Each
of the four phases of a round takes up to three cycles of the receiving clock, so
a round takes about 8 ``apb_pclk`` cycles and a counter snapshot is at most two
rounds old.

The held data registers of both crossings are not reset. A domain that leaves
reset holds its request low and loads no held data until it has seen the other
side's acknowledge low through its synchronizer. The receiving side needs no such
wait, because the sender keeps its held data still while its request is high.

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
``rsu_reset_sync`` in their own domains. Every other flop resets synchronously
from the synchronizer output, because no ASAP7 scan flop has an asynchronous
reset. Each ready output is the AND of its flop and the synchronizer output, so it
falls with the reset.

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
       the status handshake delivers the cleared counters; the next ``CTRL``
       round gives the core the APB value
   * - ``apb_presetn`` alone
     - APB registers return to their reset values; ``apb_pready`` is low
     - keeps running with its ``CTRL`` copy until the next round brings 0x3;
       the status request waits for the APB side to leave reset

The traversal pipeline and the crossbar port are reset with ``rst_n``, so the unit
sees no transfer from before a core reset after it. Every port can transfer in
the first cycle after its synchronizer releases.

In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers and ``scan_en``
drives every clock gate's test enable. Scan is full. About 16,000 flops are
stitched into 20 chains by location after the first global placement: chains 0
to 18 hold the ``clk`` flops, about 830 each, and chain 19 the roughly 150
``apb_pclk`` flops. A load then takes about 830 shift cycles, 8.3 us at 100 MHz.

Clock gating
~~~~~~~~~~~~

Coarse gates sit at the roots of three subtrees: the save subtree (serializer and
merger), the restore subtree (contexts and credits) and the request subtree
(request queue and port register), which is enabled by either activity. Their
enables come from activity flops that are set at the accepting edge of a command,
one cycle before the first gated load, and clear when the subtree holds no work.
Each coarse gate is also open while its domain's reset is asserted, so that the
flops behind it see the reset. Synthesis infers fine gates on every register bank
with an enable, and port registers load only on valid. Idle power (clocks
running, no traffic) must stay at 15% of full load or below.

Macro clock
~~~~~~~~~~~

The 3,168 macro inputs (264 on each of the twelve macros) need 50 ps of hold at
every corner, which would cost about five delay buffers each. The macro clock
pins instead take their clock from the tree ahead of the registers that drive
them, 50 ps early at FF. Buffer delay at SS is about 1.7 times that at FF, so the
offset is about 85 ps at SS. Every macro input path loses those 85 ps, and every
macro read path gains them. The tree builder must keep the offset and never
balance the macro pins with the registers.

Floorplan
---------

The core is about 195 um wide and 290 um tall, with the traversal pins on the
west edge, the memory pins on the east edge, and command, APB, scan, clock and
reset pins on the north edge. The outline is fixed at RTL freeze from the
synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Macros
     - 12 x 33.25 x 46.8 um = 18,673 um2
   * - Standard cells
     - about 8,500 um2
   * - Core at 48% utilization
     - 27,173 / 0.48 = 56,600 um2, 195 x 290 um, 1.49:1
   * - Bank row pitch
     - 290 / 4, about 72 um: 46.8 um of macro and about 25 um of row gap
   * - Macro pins
     - about 520 on one 46.8 um face, at a 48 nm pitch on M4

Banks 0 to 3 lie in rows from north to south. From west to east a row holds:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West strip
     - about 30 um
     - port registers, push/pop logic, ring and spill flops, forwarding
       register
   * - Stack macro
     - 33.25 um
     - R0, pins facing the strip
   * - Ray macro
     - 33.25 um
     - MY, back to back with the stack macro, pins facing east
   * - Word channel
     - about 22 um
     - word-port logic and the bank's part of the record line select
   * - State macro
     - 33.25 um
     - R0, pins facing the word channel
   * - East region
     - about 40 um
     - serializer queue, stack merger, restore contexts, memory interface;
       command front end and configuration in its north end

The widths add up to about 192 um, and the remaining 3 um give the three pin
faces their bands free of cells. The tracker sits in the row gap between banks 1
and 2, just east of the strip and beside its pins, which lie on the west edge
between those banks. The traversal pins follow the banks in row order. Region
widths are set from the synthesized area so that no region runs much denser than
the rest.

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
frozen and at most 3% of cells (about 1,440) added, resized or moved. Every full
A0 pass counts its B0 exposure: the hold endpoints at SS or FF with less than 5
ps of slack at A0 uncertainty, plus the data nets whose worst transition lies between
110 and 150 ps. Each needs at least one cell in B0. The exposure must stay at or
below 1,000, which leaves about 440 cells for the side effects of the ECO's own
repairs. Where it is higher, the A0 flow raises its hold and transition repair
margins and the pass is repeated. A0 still signs off at its own figures, and the
run record gives the count and the margins.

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
       traversal side
   * - ``stack``
     - pushes past eight and pops past the spilled entries, ERROR at depth
       263, clear after a save and after an early end
   * - ``fetch``
     - issues, returns and commands on one slot at one update, late returns
       up to the epoch bound, no ray end with a fetch in flight
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and in each phase of both handshakes,
       and an access in the first cycle after release
   * - ``reset_apb``
     - ``apb_presetn`` alone, likewise
   * - ``apb``
     - every register, ``pslverr``, ``CTRL`` disabling each kind
   * - ``restore_only``
     - restores with no save active, so only the request subtree's gate opens
   * - ``address``
     - a save to the record line of a restore still reading it, held back by
       the environment until the restore completes

Short scripts cover the scan shift through every chain, a four-state simulation
in which no control output is unknown after reset, and the B0 exposure count.
