Sign-off closure
================

Four whole runs of the sign-off command followed the first one
(runs/first_signoff.rst). Each judged a routed layout of the full-size design at
RESTORE_OUTSTANDING = 2, and each is followed here by the project's own checks on
the same layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - What failed
   * - signoff-2
     - RTL 4c17329, every port buffered at placement (commit 175d354)
     - SIGNOFF PASS, 28 checks
     - +37.1
     - +7.8
     - 88.5
     - own checks: idle power 51.7% of full load (at most 15%), macro clock
       pins 41.7 to 47.1 ps early at FF (at least 50)
   * - signoff-3
     - commit 77b04ff (coarse gates, macro clocks taken early)
     - SIGNOFF FAIL, 23 checks passed
     - +74.3
     - +2.8
     - 81.4
     - electrical (two ports without a buffer); clocks, sdc, constrained and
       exceptions (time-out); record (figures moved)
   * - signoff-4
     - commit 298a94a (port buffers held)
     - no verdict: the command was stopped by the machine's memory limit
     - \-
     - \-
     - \-
     - 27 checks had passed, electrical among them; clocks, sdc, constrained
       and exceptions had not reported
   * - signoff-5
     - the layout of signoff-4, at commit 2b4adcd (more patience), with
       ``--record``
     - SIGNOFF PASS, 28 checks
     - +64.3
     - +2.5
     - 81.5
     - nothing

signoff-2 and the two own-check misses
--------------------------------------

signoff-2 passed every check of the command, and its figures were the first
runs/signoff.csv. The project's own checks on that layout then failed twice.
Idle power was 51.7% of full load, because the clock tree of the banks and the
fetch-order tracker kept toggling with no work. Each bank and the tracker now
have a coarse gate at the root of their subtree (commit 77b04ff). The macro clock
pins reached the macros 41.7 to 47.1 ps ahead of the mean register at FF, short of
the 50 ps hold that the macros need. The tree stage now delays the register tree
until every macro clock pin is early enough, with 65 ps aimed (commit 6f8f803).

signoff-3
---------

The layout of commit 77b04ff met both own checks (idle power 12.5%, macro clock
pins at least 50 ps early at FF) but failed the command::

    FAIL  electrical   12 of 13 items passed, 484 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_slot[6], rst_n
    ERROR sdc          0 of 1 items passed, 7684 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)

Setup repair had taken out the buffers of ``rst_n`` (after the tree) and
``cmd_slot[6]`` (on the global routes), since a port buffer is an ordinary buffer
to it. The repair and global-route stages now hold every port buffer during setup
repair and put back any that a repair removed (``flow/ports.tcl``). A run that let
setup repair remove no buffer at all kept the port buffers too, but ended with
91,868 cells and 29.1 ps of setup slack, against 87,512 cells and 51.2 ps when
only the port buffers are held.

The clocks, sdc, constrained and exceptions checks share one timing audit, which
walks each of the 3,852 ports before and after the constraints. A rerun of those
checks alone on the same layout (rebuilt from the same commit, with identical
figures) showed the audit at about 3,000 of the 3,814 ports of its second pass
when the 120-minute time-out stopped it, so the four checks failed without a
verdict. The configuration's patience was raised from 2 to 4 (commit 2b4adcd).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - signoff-3
     - signoff-4 and signoff-5
   * - SS setup slack, final
     - +62.4 ps
     - +51.2 ps
   * - FF hold slack, final
     - +7.6 ps
     - +5.4 ps
   * - Cells after routing
     - 87,892
     - 87,512
   * - SLVT share
     - 15.0%
     - 15.9%
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0

signoff-4
---------

On the layout with the port buffers held, 27 checks passed, among them
electrical, slack, drc, lvs, gatesim and mutants. Both audits finished in about
two hours and ten minutes, but the command's own process was then stopped by the
kernel at 14.6 GB of memory, while other runs shared the 47 GB machine, so the run
has no verdict and no report. Runs of the command are now started one at a time.

signoff-5
---------

The same layout was judged again from a clean worktree of commit 2b4adcd, with
``--record``, and nothing else ran beside it at its end. The audits took about
130 minutes a mode, and the command passed every check. Its figures are the current
runs/signoff.csv. Lines of its report::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed, 7831 s
    PASS  clocks       16 of 16 items passed, 7831 s
    PASS  constrained  19 of 19 items passed, 7832 s
    PASS  sdc          23 of 23 items passed, 7834 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS chebec_rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack setup/func/SS | 0.064322 ns (at least 0), u_cmd.port_depth[7]$_DFFE_PP_/QN to u_restore.context_stack_next[1][33]$_DFFE_PP_/D
    slack hold/func/FF  | 0.002497 ns (at least 0), trv_b1_word_wdata[184] to g_bank[1].u_bank.word_skid_data[184]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk | 0.020375 ns (at most 0.04715); 0 of 5849 port registers over
    ir drop/VDD | 0.505 % (at most 3), 3.53 mV at g_bank[0].u_bank.u_state.u_macro

The project's own checks ran on the same build folder (``make check-scan-shift
check-xprop check-targets b0-exposure FLOW_DIR=...``) and passed: every chain
shifts, no control output is unknown after reset on the RTL and the final
netlist, utilization 49.4% with a 1.49:1 outline, SLVT 15.9% of cells, hold
buffers 3.65% of cell area, idle power 12.4% of full load, macro clock pins 72.2
to 85.5 ps early at FF, and 57 cells (0.07%) within B0's reach.

``make gds`` into a fresh build folder from commit f881cdd gave a DEF identical to
the one judged here. A single ``make signoff`` from a clean checkout was not run,
because with the audits it takes over three hours.

The hold slack at FF is 2.5 ps, 2.9 ps less than the flow's own final report
(5.4 ps). The cause of the difference was not looked into. B0 reads hold with
10 ps of uncertainty, so the B0 ECO has to mend these ends.
