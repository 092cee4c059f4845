Mutant survivors at RTL freeze
==============================

The mutant check passed on the frozen RTL (commit 77b04ff) in signoff-4, but six
mutants survived the bench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 3 (all)
     - ``rtl/rsu_restore.sv:199``, the test that a context has no other read
       outstanding held at 0 in one generate copy (context 3)
     - caught: ``restore_only`` now times every restore's completion
   * - 17 (all)
     - ``rtl/rsu_bank.sv:307``, the row compare of ``word_before_save`` held
       at 1 in bank 2
     - caught: ``collide`` holds older word reads across a save's edge
   * - 10 (all), 96 (control)
     - ``!rst_n_sync`` held at 1 in the enables of the request and restore
       gates
     - open: the gate stays open, which changes no port
   * - 100 (control)
     - ``~local_rst_n`` held at 1 in bank 1's ``bank_busy``
     - open: bank 1's gate stays open, which changes no port
   * - 91 (control)
     - ``rtl/rsu_mem_if.sv:96``, the case arm for both queue entries valid
       held off
     - open: equivalent, see below

Survivor 3 escaped because the bench checked completion timing only for lone
restores, which always take context 0, while the mutation tool changes one copy
of the loop. With the term held at 0 a context whose last line sits in the return
register becomes a write-back candidate a cycle later, so the restore completes
four edges after its last line instead of three, with the same data.
``restore_only`` now expects three edges for every restore, moves a three-line
restore through every context with four return orders, and checks each read's
tag. On hand-mutated copies of the RTL, with the term held at 0 in each of the
four contexts in turn, ``restore_only`` failed, for example::

    restore of slot 187 at depth 23 in context 3 completed 4 edges after its last line, expected 3

Survivor 17 escaped because no run queued two older reads on other rows in a
bank's word port when the bank began to hold for a save. A new sweep in
``collide`` sets that case up in every bank behind a delayed restore write-back,
and every run checks the hold at the word port. On a hand-mutated copy::

    bank 2 ran a read of slot 46 in the cycle after the save of row 8 was accepted at edge 26231

Survivors 10, 96 and 100 keep a coarse clock gate open during and after reset.
The design then behaves the same at every port and only draws more clock power.
Only the gate enable inside the design would show it, and the sign-off command's
design check rejects any reference into the design from the bench, so these
three stay as survivors. The idle power check shows a gate that never closes only
as a higher idle figure, and it was not run on these mutants.

Survivor 91 cannot change an output. A push into the memory interface's queue
needs its second entry free and a pop needs its first entry valid, so a push and a
pop together happen only with one entry valid, where the arm's result equals the
default, and the state with only the second entry valid is never reached. This
was shown by a formal run on ``rsu_mem_if`` with free inputs, which was not
committed.

.. list-table::
   :header-rows: 1

   * - Mutant set
     - signoff-4 (before)
     - CI at commit dd678a9 (after)
     - Bar
   * - all
     - survivors 3, 10 and 17
     - 29 of 30 caught (96.7%), survivor 10
     - 85%
   * - control
     - survivors 91, 96 and 100
     - 17 of 20 caught (85%), survivors 91, 96 and 100
     - 70%

The bench's ten runs took 3.4 s before and 3.4 s after (time counted by the
sign-off command on a busy machine).
