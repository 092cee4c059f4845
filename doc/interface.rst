Chebec-RSU interface
====================

This page gives every port and software-visible register of ``chebec_rsu``, the
protocol of each transfer, and the outcome wherever two requests meet on one slot,
row, line, tag or resource. It is written so that you can verify the unit from it
alone. Widths come from ``rtl/rsu_pkg.sv``.

Conventions
-----------

All ports except the APB ports are synchronous to ``clk``. The APB ports are
synchronous to ``apb_pclk``. A cycle is one period of the port's clock, and an
edge is the rising edge that ends it.

A valid/ready transfer happens at an edge where both valid and ready are high. A
sender that raises valid keeps valid high and the payload unchanged until the
transfer. The unit never makes a valid output depend on the matching ready input.
Responses marked *valid only* have no ready: the receiver must take them in the
cycle in which they are shown. Every request is answered and every command
completes while ``CTRL`` enables both kinds, ``mem_req_ready`` is high and every read
is returned.

Every output is driven by a flip-flop. The exception is each ready output, which is
the AND of a flip-flop and the output of its domain's reset synchronizer, so that it
falls as soon as the domain's reset is asserted.

Between responses, each response output keeps the value of its last response. After
a reset of its own domain, each push/pop response, fetch, completion and APB read
data output is 0 until its first response. The word read data is undefined until the
first read response of its bank. An APB write drives ``apb_prdata`` to 0.

Cycle numbers count edges. Cycle k is the cycle that ends with edge Ek. A request
accepted at edge E0 is therefore in its port register in cycle 1, and a response "in
cycle k" is shown after edge Ek-1 and is taken at edge Ek.

Slots
-----

Slot ``s`` (0 to 255) lives in bank ``s[1:0]`` at row ``s[7:2]``. Every bank has
three 64 x 256 macros, one row each per slot:

.. list-table::
   :header-rows: 1

   * - Macro
     - Row contents
   * - stack
     - eight 32-bit ring entries; entry position ``p`` in bits ``32p+31:32p``
   * - ray
     - FP32 origin x, y, z, direction x, y, z, tmin, tmax, from bit 0 upward
   * - state
     - the state word below

The state word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - current node
   * - 63:32
     - instance index
   * - 95:64
     - BLAS root
   * - 104:96
     - entry depth (the stack depth at which the instance level was entered)
   * - 112:105
     - spill count
   * - 115:113
     - ring head
   * - 119:116
     - ring count
   * - 127:120
     - flags
   * - 159:128
     - closest-hit t (FP32)
   * - 191:160
     - closest-hit primitive
   * - 223:192
     - closest-hit instance
   * - 239:224
     - barycentric u (16 bits)
   * - 255:240
     - barycentric v (16 bits)

The unit interprets only the spill count, ring head and ring count. All other fields
are stored and moved as written.

Ring and spill counters
~~~~~~~~~~~~~~~~~~~~~~~

Each slot has a ring head ``h`` (3 bits), a ring count ``c`` (0 to 8) and a spill
count ``s`` (0 to 255) in flip-flops of its bank. The flops, not the state macro,
hold these values for a live slot. The ring holds the top ``c`` entries of the ray's
stack: the oldest at position ``h``, the newest at position ``(h + c - 1) mod 8``.
The ``s`` entries below them are in memory, entry ``i`` at byte address
``stack_base + 4i``, least significant byte first. The depth of the ray is
``s + c``, at most 263.

Reading the state word through the word port returns ``s``, ``h`` and ``c`` from the
flops in bits 112:105, 115:113 and 119:116. They include every push or pop of the
slot whose response came before the read was accepted, and none accepted after the
read's response. The order against the pushes and pops in between is free.
Writing the state word stores those bits in the macro but leaves the flops unchanged.

A core reset clears ``h``, ``c`` and ``s`` of every slot. The macros keep their
contents through a reset, but they are not defined after power-up.

Traversal word ports
--------------------

Each bank ``K`` (0 to 3) has one word port, prefix ``trv_bK_word_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``valid``
     - in
     - 1
     - request valid
   * - ``ready``
     - out
     - 1
     - request ready
   * - ``write``
     - in
     - 1
     - 1 writes the row, 0 reads it
   * - ``state``
     - in
     - 1
     - 1 selects the state macro, 0 the ray macro
   * - ``row``
     - in
     - 6
     - row, which is slot bits 7:2
   * - ``wdata``
     - in
     - 256
     - write data
   * - ``rvalid``
     - out
     - 1
     - read response valid (valid only)
   * - ``rdata``
     - out
     - 256
     - read data

A read returns one response. Responses come in request order, at the earliest in
cycle 3 for a request accepted at E0. A write returns nothing, and a read accepted
after it on the same row returns the written data. The port takes one request a
cycle while no save or restore uses the bank.

Traversal push/pop ports
------------------------

Each bank ``K`` has one push/pop port, prefix ``trv_bK_stk_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``valid``
     - in
     - 1
     - request valid
   * - ``ready``
     - out
     - 1
     - request ready
   * - ``op``
     - in
     - 2
     - 0 push, 1 pop, 2 clear, 3 reserved
   * - ``row``
     - in
     - 6
     - row, which is slot bits 7:2
   * - ``data``
     - in
     - 32
     - entry to push
   * - ``rvalid``
     - out
     - 1
     - response valid (valid only)
   * - ``rstatus``
     - out
     - 2
     - 0 OK, 1 EVICT, 2 EMPTY, 3 ERROR
   * - ``rdata``
     - out
     - 32
     - popped or evicted entry, else 0
   * - ``rspill``
     - out
     - 8
     - spill count or memory entry index, as below

Every request returns one response, in request order, at the earliest in cycle 2
for a request accepted at E0.

.. list-table::
   :header-rows: 1

   * - Request and slot state
     - Status
     - ``rdata``
     - ``rspill``
     - Change
   * - push, ``c < 8``
     - OK
     - 0
     - ``s``
     - entry written at ``(h + c) mod 8``, ``c + 1``
   * - push, ``c = 8``, ``s < 255``
     - EVICT
     - oldest entry
     - ``s`` (index of the evicted entry in memory)
     - entry written at ``h``, ``h + 1``, ``s + 1``
   * - push, ``c = 8``, ``s = 255``
     - ERROR
     - 0
     - 255
     - none
   * - pop, ``c > 0``
     - OK
     - newest entry
     - ``s``
     - ``c - 1``
   * - pop, ``c = 0``, ``s > 0``
     - EMPTY
     - 0
     - ``s - 1`` (index of the entry to read from memory)
     - ``s - 1``
   * - pop, ``c = 0``, ``s = 0``
     - ERROR
     - 0
     - 0
     - none
   * - clear
     - OK
     - 0
     - 0
     - ``h``, ``c`` and ``s`` set to 0
   * - op 3
     - ERROR
     - 0
     - 0
     - none

After an EVICT the traversal pipeline writes the evicted entry to
``stack_base + 4 * rspill``. After an EMPTY it reads entry ``rspill`` from memory
itself. The traversal pipeline must clear a slot before it starts a new ray there,
because neither a save nor a word-port write of the state word changes the
counters.

The macros have no write mask, so a push reads and writes the stack row in two
consecutive cycles. A push or pop with status OK or EVICT uses the stack row, and
the bank keeps the row of the last one in a forwarding register, so pushes and pops
on one slot back to back run at one a cycle, and on different slots at one every
two cycles. One whose row is not in the forwarding register takes two cycles, and a
request accepted behind it holds ready low for one cycle.

Fetch-order tracker
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``trv_fetch_issue_valid``
     - in
     - 1
     - a node fetch was issued for the slot
   * - ``trv_fetch_issue_ready``
     - out
     - 1
     - issue ready
   * - ``trv_fetch_issue_slot``
     - in
     - 8
     - slot
   * - ``trv_fetch_epoch_valid``
     - out
     - 1
     - epoch of an issue (valid only)
   * - ``trv_fetch_epoch``
     - out
     - 2
     - epoch that the fetch must carry
   * - ``trv_fetch_ret_valid``
     - in
     - 1
     - a node fetch returned
   * - ``trv_fetch_ret_ready``
     - out
     - 1
     - return ready
   * - ``trv_fetch_ret_slot``
     - in
     - 8
     - slot
   * - ``trv_fetch_ret_epoch``
     - in
     - 2
     - epoch that the fetch carried
   * - ``trv_fetch_verdict_valid``
     - out
     - 1
     - verdict of a return (valid only)
   * - ``trv_fetch_verdict_accept``
     - out
     - 1
     - 1 accept, 0 drop

Each slot has a pending bit and a 2-bit epoch, both 0 after a core reset. Issue and
return are each taken one a cycle. For an issue or return accepted at E0, the
tracker updates at E1, and the epoch or verdict is shown in cycle 2, in request
order. The verdict is therefore in the cycle after the return's port register.

A save or restore command accepted at E0 updates the tracker at E1, whether it
then waits in the command port register or not (see Command rules). It clears the
slot's pending bit and advances its epoch by one (mod 4).
Where an issue, a return and a command name one slot at one update, they act in
this order:

1. The return is judged against the state before the update: accept when the
   pending bit is set and the epochs are equal, which clears the pending bit; drop
   otherwise.
2. The save or restore clears the pending bit and advances the epoch.
3. The issue sets the pending bit and is given the epoch after step 2.

The environment must keep these rules:

* A slot has at most one fetch that was issued since the slot's last save or
  restore and has not had its verdict. Late fetches from before that save or
  restore do not count.
* A return is accepted no later than the edge at which the fourth save or restore
  of its slot after the issue is accepted. A command at the issue's own update is
  ordered before the issue and does not count. A later return could meet a reused
  epoch and be accepted.
* A ray does not end, and its slot is not cleared, while its node fetch is in
  flight. Otherwise the old return would be accepted for the next ray of that slot,
  which gets the same epoch.
* Returns from before a core reset never arrive after it.

The unit counts dropped returns.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - command ready
   * - ``cmd_restore``
     - in
     - 1
     - 1 restore, 0 save
   * - ``cmd_slot``
     - in
     - 8
     - slot
   * - ``cmd_record_addr``
     - in
     - 34
     - record line address (byte address bits 39:6)
   * - ``cmd_stack_base``
     - in
     - 38
     - stack base (byte address bits 39:2)
   * - ``cmd_depth``
     - in
     - 9
     - depth of the saved ray, restore only
   * - ``cmd_save_done_valid``
     - out
     - 1
     - a save completed (valid only)
   * - ``cmd_save_done_slot``
     - out
     - 8
     - its slot
   * - ``cmd_save_done_depth``
     - out
     - 9
     - its depth, ``s + c``
   * - ``cmd_restore_done_valid``
     - out
     - 1
     - a restore completed (valid only)
   * - ``cmd_restore_done_slot``
     - out
     - 8
     - its slot

Save
~~~~

A save writes the slot's record line and then its ring entries. The record line
holds the ray word in bits 255:0 and the state word in bits 511:256, with ``h`` shown
as 0, ``c`` and ``s`` from the flops, and all 64 strobes set. The ring's ``c``
entries, oldest first, go to stack entries ``s`` to ``s + c - 1``, which take one or
two write beats with byte strobes, in rising address order, after the record line.
A save of an empty ring writes the record line alone.

With ``mem_req_ready`` held high, the record line of a save accepted at E0 is taken
at the port by edge E6 (the first-line latency, at most 6 cycles), whatever other
saves and restores are in flight. A full save of 256 slots takes at most 800
cycles. ``cmd_save_done_valid`` is shown in the cycle after the save's last beat is
taken.

A save takes a snapshot of its slot. Word and push/pop transfers on the slot's bank
accepted before the save command's edge are in the record. Those accepted at or
after that edge are not. From the cycle after that edge until the snapshot, the
bank's push/pop ready is low. The traversal pipeline must send a save only once it
has stopped the slot at a step boundary, with its pops, pushes, spill transfers and
current-node write complete, because one traversal step makes several accesses
that no single cut can keep together. Every push/pop response and word read
response of the slot must have come back before the save command is sent.

Restore
~~~~~~~

A restore reads the record line and the one or two lines that hold stack entries
``max(0, d - 8)`` to ``d - 1``, where ``d`` is ``cmd_depth`` (at most 263). It then
writes the slot's three rows and its counters in one cycle: the ray and state words
from the record, the ring with ``h = 0`` and ``c = min(d, 8)`` (entry ``d - c + j`` at
position ``j``), and ``s = d - c``. The pending bit and epoch change as above.
``cmd_restore_done_valid`` is shown in the cycle after that write. If the slot's
row is in the bank's forwarding register, the register is cleared.

All reads of a restore are sent back to back as port cycles allow, and none waits
for another's data. Reads are counted in lines. With RESTORE_OUTSTANDING = N (2 to
4), up to 3N + 3 lines (the line credits) are outstanding at the memory port. With
a 12-cycle read latency, three-read rays are then restored at one every ``12 / N``
cycles. The specification derives the line credits and the number of restore
contexts.

The scheduler must not send a restore with ``cmd_depth`` above 263, and a ray's
stack must not cross the top of the 40-bit address space.

Command rules
~~~~~~~~~~~~~

* ``cmd_ready`` is high only when the unit can dispatch any command in the next
  cycle. A command accepted at E0 is dispatched in cycle 1.
* A command for a slot that has a save or restore in progress waits until that
  completes. Its latency is then not bounded by the first-line limit. The scheduler
  should not send it.
* A save or restore whose kind is disabled in ``CTRL`` waits in the port register,
  and ``cmd_ready`` stays low, until the kind is enabled again. Commands behind it
  wait too.
* A save accepted for a bank while SAVE_EN is clear stalls that bank. Its push/pop
  ready stays low, and its word requests accepted after the save wait, until
  SAVE_EN is set again and the save's snapshot is taken. Restores to the bank's
  other rows go on. Set SAVE_EN again without waiting for traversal on that bank
  to drain, because it cannot drain first.
* The traversal pipeline must not access a slot between its restore command and
  ``cmd_restore_done_valid``. Such an access is ordered freely against the restore's
  write. An access accepted at the edge that takes ``cmd_restore_done_valid`` sees
  the restored slot.
* A restore's record line and stack lines may be rewritten only after its
  ``cmd_restore_done_valid``, since its reads can be sent after a later save's
  writes.

Memory ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_req_valid``
     - out
     - 1
     - request valid
   * - ``mem_req_ready``
     - in
     - 1
     - request ready
   * - ``mem_req_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``mem_req_addr``
     - out
     - 34
     - line address (byte address bits 39:6)
   * - ``mem_req_tag``
     - out
     - 5
     - read tag; 0 on writes
   * - ``mem_req_data``
     - out
     - 512
     - write data; byte ``k`` of the line in bits ``8k+7:8k``
   * - ``mem_req_strb``
     - out
     - 64
     - byte strobes; 0 on reads
   * - ``mem_rsp_valid``
     - in
     - 1
     - read return valid
   * - ``mem_rsp_ready``
     - out
     - 1
     - read return ready
   * - ``mem_rsp_tag``
     - in
     - 5
     - tag of the read
   * - ``mem_rsp_data``
     - in
     - 512
     - the line

Writes get no response. Each read gets one return with its tag, in any order and
after any latency. The crossbar must perform requests to one line in port order.
``mem_rsp_ready`` is high whenever the core is out of reset, because the unit only
sends reads that it has room for. A return whose tag has no read outstanding is
dropped and counted.

Configuration registers
-----------------------

APB3 on ``apb_pclk``, zero wait states. ``apb_pslverr`` is set for an address that
is not in the table, which reads as 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52535501
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x3
     - bit 0 SAVE_EN, bit 1 RESTORE_EN, bits 31:2 read 0 and ignore writes
   * - 0x008
     - DROPS
     - RO
     - 0
     - bits 15:0 dropped memory returns, bits 31:16 dropped fetch returns, each
       saturating
   * - 0x00C
     - SAVES
     - RO
     - 0
     - completed saves, wrapping
   * - 0x010
     - RESTORES
     - RO
     - 0
     - completed restores, wrapping

CTRL crosses to ``clk``, and the counters cross to ``apb_pclk``, by four-phase
request and acknowledge handshakes that run continuously, each carrying held data.
A CTRL write takes effect in the core within 16 ``apb_pclk`` cycles. A counter read
shows a snapshot at most 16 ``apb_pclk`` cycles old. After ``apb_presetn`` alone the
counters read 0 until the first snapshot taken after the release. After ``rst_n`` alone,
reads show the snapshot from before the reset until the first one taken after the
release, within 16 ``apb_pclk`` cycles of the release. The figure of 16 cycles, here and
under "Resets and modes", holds at the rated clocks (943 ps and 5 ns). At other clocks
it is two handshake rounds, and three after the release of either reset, each round of
four phases of up to three cycles of the phase's receiving clock.

Resets and modes
----------------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk`` domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its own
domain. While a domain is in reset, every ready output of that domain is low. Every
valid output is low from the first edge of the domain's clock after the reset is
asserted.

* ``rst_n`` alone clears the slots' counters, the tracker, all commands and reads in
  progress, and the counters. The APB registers keep their values. The core's copy
  of CTRL returns to 0x3 and takes the APB value with the next completed handshake,
  within 16 ``apb_pclk`` cycles after the release.
  The traversal pipeline and the crossbar port are reset with the unit, so no
  transfer from before the reset arrives after it.
* ``apb_presetn`` alone returns the APB registers to their reset values. The core
  keeps running, and takes CTRL = 0x3 with the next completed handshake, within 16
  ``apb_pclk`` cycles after the release.
* ``apb_pclk`` may stop, and ``apb_presetn`` may stay asserted, while the core runs.
  The core keeps its CTRL copy, and the counters catch up when the APB side runs
  again.
* The held data registers of both crossings are not reset. A reset of one side
  also resets the other side's receiving half, which passes one round after the
  release without taking it, and the reset side's first round carries its held
  data unchanged, so the other side never captures data that is changing.

The ``clk`` ports can first transfer at the fifth rising edge of ``clk`` after
``rst_n`` rises, which is the third after the synchronizer releases: the core
reset is carried to each unit through a local register, and each ready flop
rises one edge after its unit leaves reset. The APB port can transfer in the first
cycle after its synchronizer has released.

Modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift`` (both high).
``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` shifts the chains
from ``scan_in`` to ``scan_out``. Chain 23 holds the ``apb_pclk`` flops, and chains 0
to 22 the ``clk`` flops.
