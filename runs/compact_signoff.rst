Compact derivative sign-off
===========================

signoff-compact-1 was the derivative's first run of the sign-off command. It ran
``make signoff SIGNOFF_REVISIONS=compact SIGNOFF_COMPACT_ARGS=--record THREADS=8
SIGNOFF_JOBS=4`` in the working checkout at commit fa12841, with ``build/``
linked to a folder that held run compact-final's layout, from 18:17 UTC on 23
December 2026. It judged ``build/compact/7_eco.def`` and ``7_eco.gds``, the
closing ECO's layout of compact-final (run record "Compact derivative closure").
The project's own checks ran beside it.

Verdict
-------

The run had not ended when this session landed, 2 h 31 min after it started,
with the timing audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``),
``goals`` and ``record`` still running. The results below are the lines that the
command printed as each check ended. Its verdict is not known, and it cannot be a
pass, since checks below failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       crossings, placement, macros, grid, power, ir, corners, parasitics
     - pass
   * - structure
     - fail: 24 nets with drivers that can fight, the scan outputs
   * - lvs
     - fail: 918 shorts
   * - routing
     - fail: 3 of 42 items pass, rule violations around the tracker fence's
       west end (x = 30 to 41 um, y = 140 to 156 um) and the word channel of
       banks 1 and 2 (x = 107 to 118 um)
   * - drc
     - fail: 3 of 12 items pass, 1,530 M4 spacing faults and others in the same
       places
   * - electrical
     - fail: 85 pins over 110 ps at SS, worst 170.4 ps
       (``load_slew155561/A``)
   * - slack
     - fail: setup at SS -1.6 ps on one endpoint,
       ``u_restore.writeback_context[1]`` to
       ``g_bank[0].u_bank.u_stack.u_macro/wd_in[238]``; hold passes
   * - clocks, sdc, constrained, exceptions, goals, record
     - not ended; the cell-area goal fails by the flow's own figure (15,647 um2
       against 14,199 um2)

Causes
------

The routing, DRC and LVS faults are the closing ECO's. Its setup repair changed
7,219 cells and sent 11,870 nets back to the router, whose detailed routing
stopped after eight rounds with 14,316 violations, where the routing stage had
ended with none. The faults sit where the ECO rerouted most, at the fence's west
end and in the word channel. The 85 slew faults are cells that the ECO's setup
repair added after its slew repair.

The structure fault is the scan outputs' old buffers. Synthesis drives each
``scan_out`` low through a buffer; scan stitching connects the port to its
chain's last flop and leaves the buffer on a net that keeps the port's name, and
the netlist that sign-off writes from the DEF joins that net to the port. In A0,
repair removed the 24 buffers; the derivative keeps no buffering from
timing-driven placement, so they stay.

Own checks
----------

The own checks ran on the same layout (``make own-checks-compact`` beside the
command): floorplan of the placed design, scan shift and four-state reset
passed, and the target checks stopped at the first failure, utilization at
62.57% against 60 +/- 2%. The cell, clock tree and idle power checks were then
run on their own on the same layout and passed (run record "Compact derivative
closure").

Record
------

The command writes ``runs/signoff.csv`` at its end, so the derivative has no
recorded figures yet. The next run must be a whole one with ``--record``; it
takes longer than A0's 2 h 7 min, since the timing audits alone had run for more
than 1 h 10 min past the point at which A0's ended.

Not run: the release bars (``--release``).

signoff-compact-2
-----------------

The second run judged compact-final-2, whose closing ECO routes every signal
wire anew and removes the scan outputs' old buffers (run record "Compact
derivative closure"). It ran ``make signoff SIGNOFF_REVISIONS=compact
SIGNOFF_COMPACT_ARGS=--record THREADS=8 SIGNOFF_JOBS=4`` in the working checkout
at commit a7fbb61, with ``build/`` linked to a folder under ``/var/cache`` that
held the layout, from 23:36 UTC on 23 December 2026. A first start at commit
aaae0c3 was stopped after two minutes: its structure check failed only because
the pending row for the scan outputs' drivers no longer had anything under it,
so a7fbb61 took the rows for the faults that the new ECO had cleared off the
list. ``make check-release-hashes`` (B0's ECO again, 8 of 8 matched) and, later,
the continuous integration in a clean clone ran beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, equiv, crossings, lvs,
       coverage, bench, macros, rtl, parasitics, slack, corners, power, ir,
       routing, gatesim, drc, mutants
     - pass (structure 7 of 7, lvs 7 of 7, routing 5 of 5, drc 3 of 3, slack
       39 of 39)
   * - electrical
     - open, 7 of 13 items pass: ``slew/func`` and ``slew/shift`` at SS (132
       pins over 110 ps, worst ``hold136290/A`` 287.2 ps), TT (63 pins) and FF
       (48 pins), under the pending row
   * - antenna, rebuilt, frozen
     - not applicable (no antenna rules in the kit, no rebuilt view, nothing
       frozen)
   * - clocks, sdc, constrained, exceptions
     - pass (16, 23, 19 and 3 items), after 2 h 34 min in the timing audits
       at SS
   * - goals
     - fail, 4 of 6 items pass: ``power_mw`` 82.262 mW against at most
       81.48 mW, and ``cell_area_um2`` 15,646 um2 against at most 14,199 um2
       (open under its pending row)
   * - record
     - 21 figures written to ``runs/signoff.csv`` under ``chebec_rsu_compact``
   * - levels, faults
     - not applicable

The run ended at 02:10 UTC (2 h 34 min) with

.. code-block:: text

   SIGNOFF FAIL chebec_rsu_compact (not signed off): 26 passed; failed: goals; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures: setup slack 4.801 ps, hold slack 4.719 ps, 89,763 timed
endpoints, cell area 15,646.5 um2, die 57,269.7 um2, wire 1.558 m (A0:
1.421 m), workload power 82.262 mW (A0: 81.489 mW), static IR drop 0.76% (5.35
mV, not recorded in the csv), the bench's figures equal to A0's.

The workload power goal is a new miss: signoff-compact-1 never reached the
goals. The derivative switches the same logic as A0 with 10% more cell area and
9.7% more wire, and the goal allows no more than A0's power. It is listed as
pending with that figure; no attempt at it has been made.

The slew misses at FF are nearly as large as at SS (279.1 against 287.2 ps at
the worst pin), so they come from the wires, not from the drivers.

Own checks on the same layout, beside the command: floorplan of the placed
design, scan shift and four-state reset passed; the target checks stopped at
utilization, 62.57% against 60 +/- 2%. The cell, clock tree and idle power
checks, run on their own on the same layout afterwards, passed: SLVT 24.3% of
104,740 cells, hold buffers 5.93% of cell area, clock transition 71.6 ps at SS,
macro clock pins 67.4 to 83.6 ps early at FF, idle power 13.0% of full load.

signoff-compact-3 (commit f374460): the release run
----------------------------------------------------

``make signoff THREADS=12 SIGNOFF_REVISIONS=compact SIGNOFF_COMPACT_ARGS=--release``
in a fresh clone of f374460 with ``build/`` linked to an empty folder, with
nothing else heavy beside the command: the power trials r1-power and s1 ran
beside the flow on one to four threads, and the own target checks, one clock
report and the lock check below, on two threads or fewer, beside the command. The
whole target took 3 h 28 min. The flow rebuilt the derivative from synthesis in
58 minutes at 12 threads (about 50 to the closing ECO's timing and 8 for the
power recovery with its extraction, timing and GDS), and its ``7_eco.def`` and
``8_power.def`` equalled compact-final-2's and power-1's byte for byte. The
command ran from 04:37 to 07:06 UTC (2 h 29 min), the last 84 minutes in the
timing audits at SS, and ended with

.. code-block:: text

   SIGNOFF FAIL chebec_rsu_compact (not signed off): 26 passed; failed: electrical, goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

With the release bars (``"release": true``), the electrical and goals items that
signoff-compact-2 left open under their pending rows fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, placement, structure, design, grid, equiv, macros, crossings, lvs,
       coverage, bench, rtl, parasitics, slack, corners, power, ir, routing,
       gatesim, drc, mutants, exceptions, clocks, constrained, sdc
     - pass (structure 7 of 7, lvs 7 of 7, routing 5 of 5, drc 3 of 3, slack
       39 of 39, clocks 16 of 16)
   * - electrical
     - fail, 7 of 13 items pass: ``slew/func`` and ``slew/shift`` at SS (132
       pins over 110 ps, worst ``hold136290/A`` 286.7 ps), TT (63 pins) and FF
       (48 pins)
   * - goals
     - fail, 4 of 6 items pass: ``power_mw`` 81.907 mW against at most
       81.48 mW, ``cell_area_um2`` 15,646 um2 against at most 14,199 um2
   * - record
     - pass, 23 of 23 figures within their record (power 81.907 against
       82.262 mW)
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable

Its figures against signoff-compact-2's, the layout before the power recovery:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-compact-2
     - signoff-compact-3
   * - Workload power
     - 82.262 mW
     - 81.907 mW
   * - Leakage power
     - 2.028 mW
     - 1.778 mW
   * - Internal power
     - 39.146 mW
     - 39.048 mW
   * - Switching power
     - 5.088 mW
     - 5.081 mW
   * - Setup slack at SS, hold slack at FF
     - +4.8 ps, +4.7 ps
     - +4.8 ps, +4.7 ps
   * - Worst data transition at SS
     - 287.2 ps (132 pins over)
     - 286.7 ps (132 pins over)
   * - Static IR drop
     - 0.76% (5.35 mV)
     - 0.76% (5.34 mV)
   * - Cell area, cells, wire
     - 15,646.5 um2, 104,740, 1.558 m
     - 15,646.5 um2, 104,740, 1.558 m

The own checks ran beside the command. The floorplan of the placed design, scan
shift through 24 chains and the four-state reset on RTL and netlist passed, and
the target checks stopped at utilization (62.57% against 60 +/- 2%). The cell,
clock tree and idle power checks, run on their own on the same layout while the
command ran, passed: SLVT 5.3% of 104,740 cells, hold buffers 5.93% of cell
area, clock transition 71.6 ps at SS, macro clock pins 67.4 to 83.6 ps early at
FF, idle power 11.3% of full load (1.5 of 13.3 mW of standard cells).

The lock check was not applicable here, because the clone stood where the
command finds no locked copy. ``signoff run signoff/chebec_rsu_compact.toml
--only lock`` on the same limits files, with its own output folder, passed 3 of 3
items (0 of 20 locked files missing or changed).

The port-register target is a miss that neither this run nor the records before
it had named. The specification keeps port registers within 30 ps of their mean
clock arrival at every corner, and the table of targets reads A0's from the
command's ``port_skew`` figure (20.4 ps at SS in signoff-9). The command's own
bar for ASAP7 is 5% of the period, 47.15 ps, so its clocks check passed here
with 41.6 ps at SS (``u_fetch_tracker.ret_hot_q[165]``, 41.6 ps after the mean of
the port registers), 34.8 ps at TT and 32.1 ps at FF; signoff-compact-2 had the
same figures. The project's clock report on the same layout puts 304 of 5,821
port registers outside 30 ps at SS (193 of ``u_mem_if.return_data`` up to 41.8
ps early, 48 of the tracker's hot registers up to 41.9 ps late) and 48 at FF.
The clock tree stage pulls port registers within 25 ps of the mean on estimated
wires, and routing the tree moved them out. Nothing has been tried against it.

signoff-compact-4
-----------------

``make signoff SIGNOFF_REVISIONS=compact SIGNOFF_COMPACT_ARGS=--record
THREADS=12`` in the working checkout at commit 6138c7c, on the layout of run
skew-2 (port register skew stages and the power recovery with its slew drivers
traded up), with ``make check-release-hashes`` (run hashes-4) before it and the
own target checks beside it. It wrote the derivative's figures to
``runs/signoff.csv``. It is a record run, not a release run: the checkout was
not clean and its ``build/`` was not empty.

.. code-block:: text

   SIGNOFF OPEN chebec_rsu_compact (not signed off): 26 passed; open: electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

* lock: 3 of 3 passed (the checkout has the locked copy beside it).
* slack: 39 of 39; setup +4.4 ps at SS, hold +1.8 ps at FF (+4.7 ps in
  signoff-compact-3).
* clocks: 16 of 16; port registers within 27.0 ps of the mean at SS
  (``u_fetch_tracker.issue_hot_q[210]``), 22.1 ps at TT and 21.2 ps at FF,
  against 41.6, 34.8 and 32.1 ps in signoff-compact-3; clock transition 44.7 ps
  at TT.
* goals: port_skew_ns 0.027 passes its new goal of 0.030; cell area 15,649.1
  um2 (goal 14,199) and power 81.906 mW (goal 81.48) fail, as listed in
  ``signoff/pending``.
* electrical: 115 pins over 110 ps at SS (132 before), 62 at TT, 47 at FF,
  worst ``hold136290/A`` 283.1 ps; listed.
* IR drop 0.76%, routing, DRC and LVS pass.

Own checks on the same layout: floorplan, scan shift and four-state pass;
cells (SLVT 5.4%, hold buffers 5.92% of 15,649.1 um2), clock tree (``clk`` 387.0
to 457.8 ps at SS, skew 70.8 ps, transition 66.0 ps; macros 67.5 to 83.7 ps
ahead at FF) and idle power (11.3%) pass by ``make -k check-cells
check-clock-tree check-idle-power`` on ``8_power``; utilization fails, as
before.

signoff-compact-5 (commit 3d3ef66): the release run of release 1.1
-------------------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_REVISIONS=compact
SIGNOFF_COMPACT_ARGS=--release`` in a fresh clone of commit 3d3ef66 under the
project's parent folder, with ``build/`` linked to an empty folder and nothing
else heavy beside it, on a machine that held no earlier build, from 15:59 to
19:58 UTC on 24 December 2026 (3 h 58 min): the flow from synthesis to the power
recovery took 1 h 20 min (to 17:19), the command 2 h 38 min, and the own checks
ran beside the command. Its report has ``"release": true``.

.. code-block:: text

   SIGNOFF FAIL chebec_rsu_compact (not signed off): 27 passed; failed: electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, so the two checks whose misses are listed
in ``signoff/pending`` fail here; each of their failing items printed its
pending row. No other check failed, and every figure equals signoff-compact-4's:

* lock: 3 of 3 passed (0 of 20 locked files missing or changed).
* slack: 39 of 39; setup +4.4 ps at SS, hold +1.8 ps at FF and +9.7 ps at SS.
* clocks: 16 of 16; port registers within 27.0 ps of their mean at SS
  (``u_fetch_tracker.issue_hot_q[210]``), 22.1 ps at TT and 21.2 ps at FF;
  clock transition 44.7 ps at TT.
* goals: 5 of 7; the bench goals, die area 57,270 um2 and port_skew_ns 0.027
  pass; cell area 15,649 um2 (at most 14,199) and power 81.906 mW (at most
  81.48) fail, as listed.
* electrical: 7 of 13; 115 pins over 110 ps at SS, 62 at TT, 47 at FF, worst
  ``hold136290/A`` 283.1 ps, as listed; capacitance and port buffers pass.
* IR drop 0.76% (5.34 mV); routing (0 violations, nothing above M7), DRC (258
  rules) and LVS (0 shorts, 0 opens) pass.
* coverage 100% of 834 lines and 404 branches; mutants 96.7% of all and 85% of
  control.
* record: 23 of 23 figures within their record in ``runs/signoff.csv``
  (signoff-compact-4's, which this run did not rewrite).

The flow's final timing gave the figures of run skew-2 (``8_power``: setup +4.4
ps at SS, hold +1.8 ps at FF). ``8_power.def`` of this build has SHA-256
``fc062079addee6fb...``; the earlier builds' DEFs were on a machine that is gone,
so no byte comparison with signoff-compact-4's layout was made.

Own checks on the same layout: floorplan, scan shift and the four-state reset
on RTL and netlist passed; the target checks stopped at utilization (62.57%
against 60 +/- 2%), as listed. The cell, clock tree and idle power checks, which
the target checks did not reach, ran after the command in the same checkout by
``make -k check-cells check-clock-tree check-idle-power`` on ``8_power`` and
passed: SLVT 5.4% of 104,779 cells, hold buffers 5.92% of 15,649.1 um2,
``clk`` 387.0 to 457.8 ps at SS (mean 420.1, skew 70.8, transition 66.0 ps),
macro clock pins 67.5 to 83.7 ps ahead at FF, idle power 11.3% of full load
(1.5 of 13.3 mW of standard cells).

After it, in the same checkout: ``make check-release-hashes`` rebuilt A0 and B0
from the empty folder and matched 8 of 8 of release 1.0's hashes (run hashes-5,
``runs/release_hashes.rst``), and ``make handoff-compact THREADS=4`` wrote the
derivative's views from this layout and report (``doc/integration.rst``).
