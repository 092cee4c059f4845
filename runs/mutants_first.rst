First mutant run
================

The first mutant run failed before any mutant was drawn: with no mutant on, the
``workload`` run failed on the RTL as the mutant flow's front end reads it::

    BENCH FAIL slot 1 push/pop response status 1 data 00000000 spill 1, expected 1 a3fd9fcb 1

The same bank, read by that front end and simulated with the bank's own test,
returned 0 for every popped and evicted entry and lost every pushed entry. The
bank selected ring positions with a part-select indexed by the 3-bit position
times ENTRY_W, which that front end read as zero. A loop of constant part-selects
gives the same logic, and the bank then passed on both readings. Synthesis had
read the original form correctly, so the synthesized netlist was not affected.

The second run caught 24 of 30 mutants in the general draw (85% needed) and passed
the control-logic draw. Coverage passed. The survivors and what they showed:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Behaviour the bench did not check
   * - 0
     - a core reset clears the ring head of every slot
   * - 7
     - a save or restore clears the pending bit of every slot
   * - 14, 93
     - response outputs hold their value between responses and are 0 after reset
   * - 27
     - a duplicate read return during a restore is dropped and counted
   * - 8, 11, 97
     - a coarse clock gate held open; no port behaviour changes

The bench gets checks for the first four rows. The last row changes only power.
