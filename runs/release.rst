Whole sign-off of both revisions and release 1.0
================================================

``make signoff`` rebuilds A0 from a clean checkout to GDS, runs the B0 ECO on it,
times both layouts with the flow's OpenROAD timing, and then runs the sign-off
command on ``signoff/chebec_rsu_b0.toml`` and ``signoff/chebec_rsu.toml``, with the
project's own checks on each layout beside the first command. Up to signoff-7 the
two commands ran side by side; from commit 5d1e9d5 on they run one after the
other, B0 first (signoff-7 below gives the reason). Each run below started in a
fresh clone of ``main`` with ``build/`` linked to an empty folder, and with
``THREADS=8 SIGNOFF_JOBS=4``.

signoff-6 and signoff-b0-1 (commit b61a13a)
-------------------------------------------

``make signoff SIGNOFF_A0_ARGS=--release SIGNOFF_B0_ARGS=--record``. B0 had no
row in ``runs/signoff.csv`` yet, and the command refuses ``--record`` together
with ``--release``, so B0's first run recorded its figures and A0's ran with the
release bars. The flow rebuilt both layouts in about six minutes, and the A0 DEF
equalled signoff-5's byte for byte.

The A0 command gave no verdict. Its process was stopped by the machine's memory
limit about nine minutes in, at 9.3 GB, while a CI run in another clone shared the
machine with the two sign-off commands and the own checks:

.. code-block:: text

   Out of memory: Killed process 6055 (python3) total-vm:13399080kB, anon-rss:9333092kB

The B0 command ran to its end with ``--record`` (``"release": false`` in its
report), so its record check compared nothing and its figures became B0's record:
setup +64.3 ps at SS, hold +5.2 ps at SS and +0.9 ps at FF with B0's 10 ps of hold
uncertainty, 81.5 mW, 0.51% IR drop, port registers within 20.4 ps of their mean:

.. code-block:: text

   SIGNOFF PASS chebec_rsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own checks passed on both layouts (scan shift through 24 chains,
four-state reset on RTL and netlist, floorplan, cell targets, clock tree, idle
power). The fix is to run nothing heavy beside ``make signoff``; the README says
so. The B0 figures were committed to ``runs/signoff.csv`` (commit 8cf32fc), and
runs/b0_stepping.rst gives them beside A0's.

signoff-7 (commit 8cf32fc)
--------------------------

``make signoff SIGNOFF_A0_ARGS=--release SIGNOFF_B0_ARGS=--release``, with B0's
figures now recorded. The flow again built the same A0 and B0 DEFs byte for byte,
and the own checks passed on both layouts, the check of B0's frozen grid and
macros included:

.. code-block:: text

   frozen: VIAS equal, 15 lines
   frozen: SPECIALNETS equal, 160981 lines
   frozen: 12 macros in the same places and orientations
   frozen: PASS

Nothing else ran on the machine. Twenty minutes into the commands, with both at
about 14 GB and the A0 routing check at 5 GB, free memory fell to 2.4 GB, and a
guard stopped B0's command to keep A0's alive, so B0 has no release verdict. A0's
command ran to its end with the release bars (``"release": true`` in its
report), its figures within the record (setup +64.3 ps at SS, hold +2.5 ps at FF,
81.5 mW, 0.51% IR drop, port registers within 20.4 ps of their mean):

.. code-block:: text

   SIGNOFF PASS chebec_rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two commands with their own timing and routing checks need more than the
machine's 48 GB at their peaks, so B0's release run has to go alone, or the two
one after the other. Release 1.0 waits for it.


signoff-8 (commit 5d1e9d5)
--------------------------

``make signoff SIGNOFF_A0_ARGS=--release SIGNOFF_B0_ARGS=--release`` with the two
commands one after the other, B0 first. The flow built the same A0 and B0 DEFs
byte for byte, and the own checks passed on both layouts while B0's command ran,
with at least 24.5 GB of memory free throughout. The machine was shut down about
45 minutes into B0's command, which ended every run, so signoff-8 gave no verdict
and its logs were lost with the machine.

signoff-9 (commit 5d1e9d5): release 1.0
---------------------------------------

The same command as signoff-8, started again in a fresh clone of 5d1e9d5 on the
replacement machine, with nothing else heavy beside it. The flow took about eight
minutes and built the same layouts byte for byte (SHA-256 of ``6_final.def``
``005c7963…``, of ``7_b0.def`` ``d0b25d8e…``), with the flow's OpenROAD timing of B0
at setup +64.3 ps (SS) and hold +5.2 ps (SS) and +0.9 ps (FF).

The own checks passed on both layouts beside B0's command: scan shift, four-state
reset on RTL and netlist, floorplan (utilization 49.36% for A0 and 49.37% for B0),
cell targets (SLVT 15.9% and 16.3%, hold buffers 3.65% and 3.66% of cell area),
clock tree, idle power (12.5% and 13.3% of full load), and B0's frozen grid and
macros:

.. code-block:: text

   frozen: VIAS equal, 15 lines
   frozen: SPECIALNETS equal, 160981 lines
   frozen: 12 macros in the same places and orientations
   frozen: PASS

B0's command ran from 05:08 to 07:40 (2 h 31 min). Its heavy checks ended with
the mutants at 74 minutes (DRC at 70); the last 77 minutes were the two timing
audits at SS. The own checks ended in its first four minutes. The least free
memory, sampled every 30 seconds as ``free`` reports it available, was
18.3 GiB of 47 GiB, 29 minutes into B0's
command. With the release bars
(``"release": true``), every figure within its record:

.. code-block:: text

   SIGNOFF PASS chebec_rsu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's report gives setup +64.3 ps at SS, hold +5.2 ps at SS and +0.9 ps at FF with
10 ps of hold uncertainty, worst data transition 103.8 ps (``mem_req_data[495]``,
limit 110 ps), 792 cells changed by its count (118 added, 404 resized, 270 moved,
0 removed; at most 2,625), 81.5 mW, 0.51% IR drop, port registers within 20.4 ps
of their mean at SS, 0 changes in each frozen item, and B0's final netlist
proved equal to the synthesized netlist.

A0's command ran next, from 07:40 to 09:47 (2 h 7 min; DRC at 61 minutes,
mutants at 64, then the timing audits), with at least 18.8 GiB of memory available. With
the release bars (``"release": true``), every figure within its record:

.. code-block:: text

   SIGNOFF PASS chebec_rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A0's report gives setup +64.3 ps at SS, hold +10.6 ps at SS and +2.5 ps at FF with
5 ps of hold uncertainty, worst data transition 132.7 ps (limit 150 ps), 87,526
placed cells and 14,199 um2 of cell area, 81.5 mW, 0.51% IR drop, port registers
within 20.4 ps of their mean at SS, 0 router and 0 DRC violations, coverage 100%
of lines and branches, and 96.7% of mutants killed (85% of control mutants). The
whole ``make signoff`` ran from 05:00 to 09:47 (4 h 46 min) and exited 0.

``make handoff`` then wrote both revisions' views in the same checkout (30 s a
revision at four threads). Each copied its revision's report with verdict PASS,
and the clock-to-output delays of the timing models fall from SS to TT to FF (A0
155.1 to 796.1 ps at SS and 88.3 to 483.4 ps at FF; B0 155.1 to 796.2 ps and
88.3 to 483.5 ps). The two abstract LEFs are the same file byte for byte.

The continuous integration (``bash .ci/run`` with an empty ``HOME``, in a fresh
clone of 5d1e9d5) passed 9 of 9 steps in about 11 minutes. It ran from 06:28,
after B0's heavy checks had ended, beside B0's timing audits.

Release 1.0 is commit 5d1e9d5, the commit that signoff-9 checked out. The
commits after it change only records and documents.

Release 1.1 (commit 3d3ef66)
----------------------------

Release 1.1 adds the compact derivative to release 1.0's two revisions. It is
commit 3d3ef66, the commit that the derivative's release run signoff-compact-5
checked out (run record "Compact derivative sign-off"), with ``make signoff
THREADS=12 SIGNOFF_REVISIONS=compact SIGNOFF_COMPACT_ARGS=--release`` from a
clean clone with ``build/`` linked to an empty folder. The derivative's verdict
is SIGNOFF FAIL, with 27 checks passed and two failed, electrical and goals,
whose failing items are exactly the rows of ``signoff/pending``: 115 pins over
the 110 ps data transition limit at SS, standard-cell area 15,649 um2 against
14,199 um2 and workload power 81.906 mW against 81.48 mW; the own utilization
check fails with the cell area (62.57% against 60 +/- 2%). Each has had three
attempts or more, so the derivative is released not signed off on those items.

A0 and B0 are release 1.0's: their RTL, testbench, constraints, sign-off
configurations and limits files are unchanged since 5d1e9d5 (``git diff
5d1e9d5 3d3ef66`` on ``rtl/``, ``tb/``, ``constraints/func.sdc``,
``constraints/shift.sdc``, ``constraints/b0/``, ``signoff/chebec_rsu*.toml`` of
A0 and B0 and their limits files is empty), and run hashes-5 rebuilt both in
signoff-compact-5's checkout to release 1.0's hashes, 8 of 8, so signoff-9's
verdicts (SIGNOFF PASS for both) stand for them. The commits after 3d3ef66
change only records and documents, and one progress line that the cell-class
table's make rule prints (it named a flow tool outside ``tools/``); no design,
constraint, flow script, configuration or check changed.
