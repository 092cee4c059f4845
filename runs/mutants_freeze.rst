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
     - ``rtl/rsu_mem_if.sv:96``, the match of the case arm for a push and a
       pop in the same cycle held at 0
     - equivalent: proved in formal-91 by ``make prove-mutant-91``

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

Survivor 91 cannot change an output. The mutation holds the match of the arm
``2'b11: queue_valid <= 2'b01`` at 0, so a push and a pop in the same cycle fall
to the default, which keeps ``queue_valid``. A push into the memory interface's
queue needs its second entry free and a pop needs its first entry valid, so the
two meet only when the first entry alone is valid. The default then keeps
``2'b01``, which is the arm's own result, in every state and not only in those
reached after reset.

Run formal-91 (2026-12-22) proved this with SymbiYosys 0.68, Yosys 0.69 and
Yices 2.7.0. ``make prove-mutant-91`` (from ``tests/formal/formal.mk``) applies
``tests/cases/mutant_91.patch`` to a copy of ``rtl/rsu_mem_if.sv`` in the build
folder. The patch removes the arm, which has the same effect as the mutation.
The miter ``tests/formal/rsu_mem_if_miter.sv`` drives the RTL as written and the
mutated copy with the same free inputs, both clocks and ``rst_n`` included, so
the two are reset alike and any gating of ``request_clk`` is covered. Both start
from one power-up state, and the miter asserts that every output, the queue's
valid bits and entries and the other registers agree. The proof is a k-induction
to depth 4, with the base case and the induction step each proved:

.. code-block:: text

   formal mutant_91: summary: engine_0 (smtbmc yices) returned pass for basecase
   formal mutant_91: summary: engine_0 (smtbmc yices) returned pass for induction
   formal mutant_91: DONE (PASS, rc=0)
   formal mutant_91: PASS, every output and register of the two copies agree in every reachable state

The target fails on a counterexample and also when the proof is undecided. A
miter without the register assertions, tried by hand, left the induction step
undecided at depth 2, and the script reported ``FAIL, no proof (status
'UNKNOWN')``. ``make prove-mutant-91-selftest`` runs the same script on
``tests/cases/mutant_91_observable.patch``, in which the arm leaves the queue
full, and passes only when the proof gives a counterexample at ``read_ready``. In
formal-91 the counterexample starts from a power-up state with one read queued.
A new read is offered while the port takes the queued read, and at the next edge
of both clocks the mutated copy holds two entries and drops ``read_ready``:

.. code-block:: text

   formal mutant_91_observable: DONE (FAIL, rc=2)
   formal mutant_91_observable: differs: queue_valid_equal
   formal mutant_91_observable: differs: read_ready_equal
   selftest: prove-mutant-91 failed as expected

The sign-off command still counts 91 as a survivor, because no bench can catch an
equivalent mutant. The proof took 31 s. It was not run in CI.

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
