First whole sign-off run
========================

The flow took commit 9fd1824 (62,128 synthesized cells, RESTORE_OUTSTANDING = 2)
from synthesis to GDS in about eight minutes on eight threads (build/flow): 0
router violations, 0 antenna violations, extracted setup slack +61.2 ps at SS and
hold slack +8.8 ps at FF, 90,100 cells of which 5.9% SLVT. The sign-off command
then ran on that layout. It was stopped after the rtl check, once the RTL had
moved on (commit 4c17329), so the drc, gatesim, clocks, sdc, constrained,
exceptions, goals and record checks did not report.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, design, grid, equiv, lvs, coverage, bench, macros, parasitics, corners, power, ir, routing
     - pass
   * - structure
     - fail: 30 unread inputs, ``apb_pwdata[31:2]``
   * - crossings
     - fail: 106 crossings with no entry (handshake bits, held data, resets)
   * - electrical
     - fail: 551 ports meet logic with no buffer
   * - slack
     - fail in shift mode only: ``rst_n`` to ``trv_b2_stk_ready`` -0.52 ns at SS, ``apb_presetn`` removal -0.05 ns
   * - rtl
     - fail: the layout was older than the RTL (7,962 registers differ, 8 registers of the RTL have no partner)

Report lines::

    FAIL  slack        39 of 45 items passed, 683 s
            fail output_setup/shift/SS: -0.51965 ns (at least 0), rst_n to trv_b2_stk_ready; 13 of 1919 endpoints miss
            fail removal/shift/SS: -0.049692 ns (at least 0), apb_presetn to u_apb_reset_sync.meta_reset$_DFF_PN1_/SETN
    FAIL  electrical   12 of 13 items passed, 680 s
            fail port_buffers: 551 ports meet logic with no buffer or pad between
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  routing      5 of 5 items passed, 1638 s

The fixes that followed: the crossings are listed by scheme, the unread CTRL bits
are allowed with the register map as reason, both resets are held released by case
analysis in shift mode (a reset while shifting would clear the flops being
shifted), and placement buffers every port.
