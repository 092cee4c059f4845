First bench run
===============

The first complete run of the ten bench runs on the RTL (Verilator and the
simulator, clock at 0.943 ns) passed eight. The ``apb`` and ``reset_apb`` runs failed
with the same cause::

    apb: save of slot 160 and an issue on slot 160 taken at edge 2110 with SAVE_EN off;
         the issue got epoch 0, expected 1; the return with epoch 1 was dropped
    DROPS read 0x00020003, expected 0x00010003

A save or restore held in the command port register, here by a cleared enable in
CTRL, advanced its slot's epoch only when it was dispatched. The interface
specification orders the command's update in the cycle after acceptance, whether
the command then waits or not. The command front end now raises the tracker
update from a flag set at acceptance.

After the fix the sign-off bench check passed all ten runs in 29 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - full_save_cycles
     - 772
     - 800
   * - save_first_line_cycles
     - 4
     - 6
   * - restore_cycles_per_ray (N = 4)
     - 3.00
     - 3.00
   * - restore_outstanding
     - 5
     - \-
