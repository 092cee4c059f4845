Repair round: APB read at release, restore rate at N = 4, crossings across resets, placed equivalence
=====================================================================================================

Four faults were mended together so that the design is laid out once for A0, B0
and the compact derivative. Each of the first three has a test that failed on
commit 87d23d8, the last commit before the repair, and passes after it. The RTL
of this round is that of commit bbd5b08.

APB read in the first cycle after the APB reset
-----------------------------------------------

``rsu_apb_regs`` loaded ``apb_prdata`` and ``apb_pslverr`` only in the setup
phase, with its reset term first. A setup phase that ended at the edge that
releases the APB synchronizer loaded 0, while ``apb_pready``, reset to 1, let the
access phase complete at the next edge. A setup phase one edge earlier was
extended by ``apb_pready`` low and then cleared by the reset term at the release
edge. The response register now loads in the setup phase and in every wait
state, ahead of the reset term. The ``reset_apb`` run reads ID and writes CTRL in
both positions and checks the edges of the setup phase and the completion:

.. list-table::
   :header-rows: 1

   * - Case
     - 87d23d8
     - bbd5b08
   * - ID read, setup phase ending at the release edge
     - completed with 0x00000000 (fail)
     - 0x52535501 at the next edge
   * - ID read, setup phase one edge earlier
     - completed with 0x00000000 (fail)
     - 0x52535501 at the second edge
   * - CTRL write in either position
     - took effect
     - took effect

Restore rate at RESTORE_OUTSTANDING = 4 under push/pop traffic
--------------------------------------------------------------

The contexts were sized for a 21-cycle stay. The bank grants the second cycle of
a push or pop ahead of a restore write-back, so a write-back can wait a cycle,
and at N = 4 the seven contexts had no slack for it. They are now sized for 22
cycles, ``(22N + 11) / 12``: 4, 6 and 8 at N = 2, 3 and 4. The bench's new
``restore_rate`` run sends 160 three-read restores of depth 8 to rows 0 to 39 of
every bank, returns each read 12 cycles after the port takes it, and keeps each
bank's push/pop port (55% pushes) and word port busy on rows 40 to 63. ``make
bench-restore-rate`` runs it at N = 4 and N = 2 (simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - Figure (cycles a ray, rays 21 to 160)
     - 87d23d8
     - bbd5b08
   * - N = 4
     - 3.122 (3.115 to 3.129 over nine seeds): fail
     - 3.000 in every seed
   * - N = 2
     - 5.381
     - 5.381 (5.396 in the sign-off bench's Verilator build)

The figure times each ray at its last return plus the three edges of an
unobstructed write-back. Timed at the completion edges alone, the repaired RTL
gave 3.007 at N = 4 in four of nine seeds, because a write-back that waits one
cycle moves its own completion without changing the rate and the window's ends
pick that up. The run also fails when the completion edges lag the figure by more
than one edge at each end of the window.

Configuration crossings across a reset of one side
--------------------------------------------------

The sender of each crossing armed after its own reset on an acknowledge that read
low only because its synchronizer had been reset, while the receiver could still
hold the request from before the reset. The own check ``tests/handshake_tb.sv``
(``make check-handshake``) sweeps resets of each side across a whole round of
each crossing and fails on any capture less than 943 ps after a change of the
held data. Its first version (24 cases, 300 ps, 2 ns and 4 ns resets of each side
alone, 37 ps apart, at 943/5000 and 1200/700 ps) gave 313 such captures in 313
placements on 87d23d8, the closest 0 ps after a change. The example of the fault,
a 300 ps ``rst_n`` 7,252 ps after a status request, captured 388 ps after the
reload.

Three designs of the repair were tried before the one that is built:

.. list-table::
   :header-rows: 1

   * - Design
     - Outcome
   * - Receiving half also reset by a copy of the sender's reset, its take gated
       by that copy's asynchronous output
     - the first check failed with 29 captures (apb_pclk faster than clk, the
       receiver armed on its own synchronizer's reset value); a review of the
       plan also showed that the asynchronous gate reaches the D inputs of the
       CTRL copy and the counter snapshot, which this reset does not clear, so
       an assertion close to a take edge could leave them metastable
   * - The same, arming only on a low sampled after the reset
     - the first check passed; not kept because of the asynchronous gate
   * - Gate removed, the receiver passing one round after any reset, the sender
       running its first round with the held data unchanged
     - the first check passed; the widened check below failed 11 of 116 cases
       (971 captures under 943 ps, the closest 0 ps), because the sender's
       acknowledge synchronizer still reset to idle and the two sides ran a
       phase apart after the sender's reset
   * - As above, with the senders' acknowledge synchronizers reset to busy
       (commit bbd5b08)
     - 116 of 116 cases pass

The widened check adds short and long resets at 943/700, 943/1400, 943/500 and
2000/700 ps, overlapping resets of both sides, and resets while ``apb_pclk`` is
stopped, with ``apb_presetn`` pulsed or held for 1 us. On bbd5b08 it ends:

.. code-block:: text

   HANDSHAKE PASS: 116 cases, 45280 placements, 286459 captures, none within 943 ps of a change
   handshake: longest from the rise of apb_presetn to the core taking CTRL at the rated clocks: 57808 ps, 11.56 apb_pclk cycles
   handshake: longest from the rise of rst_n to the core taking CTRL at the rated clocks: 63806 ps, 12.76 apb_pclk cycles

The last two lines bear out the interface's bound of 16 ``apb_pclk`` cycles from
the release of either reset to the core's CTRL copy (the check prints the second line from the commit after
d9a3219 on; the RTL is bbd5b08's).

The closest capture came 1,001 ps after a change, at 943/500 ps, where a normal
round's two receiving edges give 1,000 ps. ``make check-handshake-selftest``
forces the two reset copies high, which takes the receiving halves out of the
sender's reset, and the check then fails (194 captures under 943 ps at
1200/700 ps), as it must. The check runs the RTL in the simulator with forced
counter inputs; it was not run on a netlist, and no save or restore traffic runs
through the unit in it.

Equivalence of the placed netlist
---------------------------------

The placement stage writes ``3_place.v``, and ``make equivalence`` proves it
against the RTL with ``scan_en`` at 0 and ``scan_out`` taken off both sides. On
commit ab83ff8's RTL both placed netlists proved equivalent (A0 in 30 s, the
derivative in 21 s; the equivalence checker dropped the 7,856 and 7,027 tap cells, which have no
function). CI at commit 9533467 (clean clone, empty ``HOME``, ``THREADS=4``)
passed 15 of 15 steps in about 15 minutes, the mutants 2 of 2 items.

Layouts of the repaired RTL
---------------------------

A0 was first laid out on commit ab83ff8's RTL (an intermediate design of the
crossing repair) in a clean clone, with ``make signoff THREADS=8
SIGNOFF_REVISIONS=a0``. Its final timing missed hold at one endpoint, and the
sign-off command was stopped before it ended:

.. code-block:: text

   final: 88442 cells, 12570 SLVT (14.2%)
   timing: func ss setup slack 68.8 ps, hold slack -3.3 ps
   timing: func ff setup slack 232.6 ps, hold slack -3.6 ps

The endpoint was ``u_mem_if.return_data[174]`` through its scan input, fed from
``scan_in[12]`` by the input buffer and two inverters of setup repair, with the
capturing flop's clock 30 ps later than the port's reference register. The
router's timer had put every FF hold endpoint at 10.0 ps or more after the
global-route repair, so it read this port path at least 13.6 ps better than the
final timing, the kind of miscorrelation at port paths that
``hold_correlation.rst`` records. On commit bbd5b08's RTL the same flow gave
setup +50.8 ps, hold +15.9 ps at SS and +5.5 ps at FF (87,393 cells), so no
setting was changed. A0's hold closure at the ports still rests on that margin
of the router's timer, which is not tied to the final timing.

B0's ECO on that A0 layout first gave:

.. code-block:: text

   eco_b0: 220 changed cells, 0.25% of 87393, budget 2621
   timing: func ss setup slack 50.8 ps, hold slack -12.8 ps
   timing: func ff setup slack 218.8 ps, hold slack -11.7 ps

Its slew repair had resized 198 cells, 172 of them hold delay cells
(``HB1xp67`` and ``HB2xp67``) turned into buffers. One, ``HB2xp67`` on the
scan-in path of ``g_bank[0].u_bank.word_head_data[109]``, whose input was at
111.2 ps against the 110 ps limit, became ``BUFx2_ASAP7_75t_SL``, and the
endpoint fell to -11.7 ps at FF; ``trv_b2_word_wdata[79]`` lost its delay cell
the same way (-0.6 ps). The ECO repairs hold only from the routed layout's own
lists, which were timed before those changes. Commit cc04c1a keeps every delay
cell through slew repair and gives each one that drives a pin over the limit a
``BUFx2_ASAP7_75t_L`` after it (nine in B0). Two intermediate trials are not
kept: delay cells held without the buffers left two pins at 113.2 ps, and the
largest delay cell (``HB4xp67``) in their place made them 117.7 ps, since every
delay cell has the same weak drive. With cc04c1a:

.. code-block:: text

   eco_b0: 10219 hold delay cells kept through slew repair
   eco_b0: 9 delay cell outputs over the slew limit given a BUFx2_ASAP7_75t_L
   eco_b0: 64 changed cells, 0.07% of 87393, budget 2621
   timing: func ss setup slack 50.8 ps, hold slack 12.2 ps
   timing: func ff setup slack 219.0 ps, hold slack 2.6 ps

and no pin over 110 ps at either corner in the flow's timing.

The compact derivative on the repaired RTL
------------------------------------------

``make compact`` in the same clean clone (commit 664fb5a, then 5f0618f, whose
changes to ``flow/eco.tcl`` leave the derivative's ECO commands as in release
1.1) rebuilt the derivative from synthesis twice, at six and at twelve threads.
Both builds gave the same layout up to the final timing, which is much further
from closure than release 1.1's (-65.0 ps before its closing ECO):

.. code-block:: text

   final: 111352 cells, 27635 SLVT (24.8%)
   timing: func ss setup slack -147.8 ps, hold slack 11.9 ps
   timing: func ff setup slack 170.1 ps, hold slack 3.7 ps

The worst endpoints are the fetch-order tracker's one-hot issue register and
pending bits (``issue_hot_q[199]`` -147.8 ps, ``issue_hot_q[215]`` -143.2 ps,
``pending[77]`` -124.9 ps), inside its fence in the row gap, with one bank word
read register among them (``g_bank[1].u_bank.word_rdata[231]``, -123.1 ps). The
closing ECO then changed 14,023 cells (11,821 resized, 2,178 added), twice
release 1.1's, and the router left about 70,000 violations, so the stage stopped
and no ``7_eco`` layout exists:

.. code-block:: text

   eco: routed layout at the ECO's figures, ss setup slack -125.2 ps, hold slack 11.9 ps
   eco: after setup repair, ss setup slack -102.1 ps, hold slack 11.4 ps
   eco: 70435 router violations after call 6
   eco: 14023 changed cells, 12.59% of 111352, budget 111352

With the delay cells held through slew repair (commit cc04c1a, six threads) it
left 69,777 violations with the same number of changed cells. The twelve-thread
build was stopped at its ECO, which had failed the same way twice. The derivative
therefore has no layout of the repaired RTL, and its sign-off command was not
run on one. Its released layout (release 1.1, RTL of commit 77b04ff) stands, with
the misses listed for it at the time. The worst path, from
``trv_fetch_issue_slot[3]`` through the slot decode to ``issue_hot_q[199]``,
carried twelve cells of hold repair (nine delay cells, ``HB2xp67`` to
``HB4xp67``, and three that slew repair made into buffers), 627 ps of its 778 ps,
and its capturing flop's clock arrived 68 ps after the port's reference register
(523.5 against 455.8 ps at SS). The next section follows that lead to its causes.

Closing the derivative on the repaired RTL
------------------------------------------

The runs below started from the placed design of the bbd5b08 build above (same
synthesis, floorplan and placement; each later stage rebuilt) in a work clone,
at six threads. Each cause was read from the layout, mended in the flow, and the
mend judged at the stage that it changes.

**Tracker subtree late (clock tree stage).** The tree builder's own tree put the
fetch-order tracker's gated registers 16.8 ps (SS) and 18.5 ps (FF) after the
register mean, the other seven coarse gates within 8.4 ps. The port register
mending then moved late tracker registers one at a time past their leaf buffers,
which loaded the buffers above them: 148, 173 and then 417 port registers outside
the 25 ps window, and 417 outside 30 ps at the end, clock latencies of 387.7 to
543.8 ps at SS. Release 1.1's build (rebuilt from commit 3d3ef66 to global route,
run r11-grt) had 0 outside 30 ps. ``flow/cts.tcl`` now balances each coarse
gate's registers to a window of the mean (``CTS_GATE_WINDOW``, 10 ps for the
derivative) before the mending, by taking the gate up one level of the tree or
delaying it, and keeps a move only where it brings the gate's registers nearer.
One move of the tracker's gate brought it to +2.2 ps (SS) and +8.7 ps (FF), and
the mending then found 0 port registers outside 25 ps (latency 387.7 to 433.4 ps
at SS). The first closing ECO on a layout with the move (run repair-c3) stopped:
the buffer that had fed the tracker's gate alone drove nothing, and the
ECO's removal of dead cells may not touch a clock net (ODB-0372). The step now
takes such a buffer out at once.

**Slew repair after hold repair (global route stage).** With the balanced tree,
the stage's slacks after each repair (run repair-c1) were:

.. code-block:: text

   route: ss on global routes, setup slack -47.5 ps, hold slack -49.3 ps
   after setup repair      ss setup  +21.0 ps   ff hold -33.5 ps
   after hold repair       ss setup  +21.0 ps   ff hold  +5.5 ps
   after slew repair       ss setup -118.9 ps   ff hold -53.7 ps
   after hold repair again ss setup -119.2 ps   ff hold  +5.1 ps
   route: ss after repair, setup slack -126.0 ps, hold slack 15.0 ps

The slew repair that the derivative runs after hold repair (``SLEW_AFTER_HOLD``)
put chains of buffers on the tracker's clock gate enable, the worst path after
it (-126.0 ps from ``issue_valid_q`` to the gate's ``ENA``). A setup repair with
the port buffers held now runs between that slew repair and the second hold
repair: setup +12.5 ps before the global routes were redrawn and -15.1 ps after
(run repair-c2; -154.9 ps on bbd5b08's build). The stage now prints these slacks
and writes its worst paths.

**Hold cells on failing paths (closing ECO).** Repair-c2's routed layout ended
at -77.6 ps at SS. Its worst path, ``trv_b1_stk_data[25]`` to
``g_bank[1].u_bank.stk_skid_data[25]``, is a port input with ten hold cells and
no logic; at FF, in a session of that corner alone, its hold slack was +161.6 ps.
The closing ECO's setup repair could not touch them and left -34.1 ps in its own
timer. The ECO now first takes hold cells off the worst path of each endpoint
under its setup aim, largest first, where every pin they drove keeps 12 ps of
hold slack (``flow/hold_trim.tcl``, ``ECO_TRIM_HOLD``). On repair-c2's layout it
took 720 of 1,423 out, and the ECO's timer went from -34.1 to +0.4 ps before
setup repair. On the layout of commit 5e23e00 (run repair-c4, which a clean
clone rebuilt from synthesis to the same final timing, -63.5 ps at SS) it took
379 of 520 out; the ECO's timer then read +40.5 ps after setup repair, but the
ECO's layout timed -22.9 ps (23 endpoints), 1,324 changed cells, 0 router
violations.

**The ECO's port reference.** The ECO read its constraints before its SPEF, so
the register that sets the port delays was chosen from clock arrivals without
wires. Its timer then read the worst port path at -34.1 ps where the final timing
read -77.6 ps, and port hold at FF 33 ps worse (205.3 against 238.5 ps of
reference latency on the same path). The derivative's ECO now reads its
constraints after the SPEF (``ECO_SDC_AFTER_WIRES``): on commit 1c4da6e's ECO the
timer read -65.5 ps against the final timing's -63.5 ps. Its worst hold at FF
still reads -17.4 ps against the final timing's +4.2 ps; the likely cause, not
checked path by path, is that a session with both corners takes a register near
the mean at both, which the final timing, one corner a session, does not. The
trim took
432 of 520 out and the layout timed -17.3 ps (24 endpoints). One of them,
``g_bank[2].u_bank.word_skid_data[64]``, had 78 ps of setup slack before the
ECO and ended behind 16 slew buffers; the worst tracker paths still carried hold
cells with 61 to 82 ps of hold slack at FF in the final timing. A second trim
after the ECO's slew repair, from its own timer's endpoints under the aim
(commit 879ba9a; 8a1eb90 lets an endpoint be an output port, which stopped the
first try with STA-0511), took 447 more cells out, but setup repair still
stopped at +4.9 ps in the ECO's timer (+5.0 ps without it), and the router's
violations went from 122 after its first call to 1,432, 1,356, 1,777 and 4,910
over the next four, where commit 1c4da6e's ECO had reached 0 in three. That run
was stopped in its last call, and the second trim is left out of the derivative
(commit 20e90a8, ``ECO_TRIM_AFTER_SLEW`` unset), so its ECO is again that of
commit 1c4da6e. The ECO's setup repair stops near +5 ps in its own timer
because its worst endpoint ends on a coarse clock gate's enable
(``g_bank[2].u_bank.u_bank_gate.u_cell/ENA``, +5.0 ps, with 445 endpoints still
under the 45 ps aim), and the repair then reports further steps as gaining less
than they cost. A trial in the work clone with ``set_opt_config -area_per_period
20`` before that repair (run repair-c5, not committed) stopped at the same gate
enable at +3.5 ps, and was stopped before routing. Repairing or constraining that
gate's enable path on its own is the lead; it was not tried.

The runs, each at six threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Figures
   * - r11-grt
     - release 1.1 (3d3ef66) rebuilt to global route, for comparison
     - 0 port registers outside 30 ps; global routes -53.2 ps, after repair -72.1 ps
   * - repair-c1
     - tree balanced (10 ps window)
     - 0 port registers outside 30 ps; global routes after repair -126.0 ps
   * - repair-c2
     - and setup repair after the late slew repair
     - global routes -15.1 ps; 1,359 router violations before the ECO; final -77.6 ps;
       ECO stopped (its setup repair left -34.1 ps in its timer)
   * - repair-c3
     - and the first hold trim
     - ECO timer +36.2 ps after setup repair; stopped at ODB-0372 (dead clock buffer)
   * - repair-c4 (5e23e00)
     - and the dead buffer taken out
     - global routes -18.3 ps; final -63.5 ps; ECO 379 trimmed, layout -22.9 ps
   * - signoff-compact-6 (1c4da6e)
     - and constraints after the wires in the ECO
     - ECO 432 trimmed, layout -17.3 ps, 1,284 changed cells
   * - signoff-compact-6 (8a1eb90)
     - and the second trim
     - ECO 432 and 447 trimmed; ECO timer +4.9 ps after setup repair; router
       violations rising to 4,910 after five calls, stopped
   * - signoff-compact-6 (20e90a8)
     - second trim left out
     - ECO as at 1c4da6e (the same ``7_eco.def``: its extraction and timing were
       not redone); the port register skew stage's router left 8,389
       violations after six calls, and the make stopped before the command

Sign-off runs
-------------

The new layouts move the figures of ``runs/signoff.csv`` by more than the record
check's 2% (B0's changed-cell count among them), so each revision ran once with
``--record``. A clean clone of commit bbd5b08, ``build/`` linked to an empty
folder, ran ``make signoff THREADS=8 SIGNOFF_REVISIONS=a0
SIGNOFF_A0_ARGS=--record`` from 05:10 UTC. The flow gave the figures above, and
the command ran from 05:17 to 08:08 UTC (2 h 51 min; mutants at 69 minutes, DRC
at 65, then the timing audits):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 4148 s
   SIGNOFF PASS chebec_rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +50.8 ps at SS, hold +15.9 ps at SS and +5.5 ps at FF, data
transition 128.6 ps at SS (at most 150), port registers within 20.5, 18.4 and
17.7 ps of their mean at SS, TT and FF, 81.58 mW at the workload, static IR drop
0.51%, 87,409 placed cells and 14,275.5 um2, 0 router violations, DRC and LVS
pass, coverage 100% of lines and branches, mutants 93.3% and 85% of control. The
own checks passed on the same layout: scan shift, four-state reset on RTL and
netlist, floorplan (utilization 49.46%), cells (SLVT 15.4% of 87,409, hold
buffers 3.60% of cell area), clock tree (``clk`` 393.9 to 439.0 ps at SS, skew
45.1 ps, transition 65.6 ps; macro clock pins 67.1 to 85.4 ps ahead at FF) and
idle power (13.3% of full load).

Five mutants survived: 10, 96 and 100 of the coarse gate enables and 91, as
before, and a new one, 8, which holds ``status_receive_rst_n`` at 1 so that the
APB side's receiving half is never reset. Its fault is a capture of changing
data, which the testbench's zero-delay runs cannot show at the ports. The own
check ``make check-handshake`` shows that kind of fault, as its selftest does,
but it is not a bench of the sign-off command. No better bench test was written,
and the mutant stays a listed survivor.

B0's command (signoff-b0-2, ``make signoff THREADS=8 SIGNOFF_REVISIONS=b0
SIGNOFF_B0_ARGS=--record``) started at 06:27 UTC beside A0's, the derivative's
ECO and two runs of other clones, and the machine's memory limit stopped it at
06:39:

.. code-block:: text

   Out of memory: Killed process 22021 (python3) total-vm:18423860kB, anon-rss:14464800kB

Its own checks had run beside it and passed on B0's layout: scan shift,
four-state reset, floorplan (49.47%), cells (SLVT 15.4% of 87,447, hold buffers
3.60%), clock tree (the same tree as A0's), idle power (13.3%) and the frozen grid
and macros. The clone had by then been pulled to commit 5f0618f, so the second
command (signoff-b0-3, the same with ``SIGNOFF_JOBS=6``, from 08:22 UTC with
nothing else heavy on the machine) rebuilt B0's layout first, which gave the same
``7_b0.def`` as before (SHA-256 ``aca81d84…``). The command ran from 08:23 to
11:13 UTC (DRC at 38 minutes, mutants at 40, then the timing audits):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 2390 s
   SIGNOFF PASS chebec_rsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +50.8 ps at SS, hold +12.2 ps at SS and +2.6 ps at FF with
10 ps of uncertainty, data transition 109.7 ps at SS (at most 110), port
registers within 20.5, 18.4 and 17.7 ps, 81.58 mW, IR drop 0.51%, 87,447 placed
cells and 14,277.0 um2, 64 changed cells by sign-off's count, ports, logic, clock
tree, pins and outline unchanged, 0 router violations, DRC and LVS pass, coverage
100% and 100%, mutants 93.3% and 85%. The own checks passed again on the same
layout, the frozen grid and macros among them.

A0's release bars (signoff-11) ran in a clean clone of commit 278a1e8 with
``build/`` linked to an empty folder, as ``make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_REVISIONS=a0 SIGNOFF_A0_ARGS=--release``. The flow rebuilt A0's layout to
the same ``6_final.def`` as signoff-10's (SHA-256 ``f9da23c2…``), and the command
ran from 11:43 to 14:49 UTC (3 h 6 min; the timing audits ended at 11,170 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4721 s
   PASS  sdc          23 of 23 items passed, 11170 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS chebec_rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``"release": true`` in its report and the same figures as signoff-10. The
own checks passed beside it (idle power 13.3% of full load). B0's release run
(signoff-b0-4, the same in another clean clone, ``THREADS=6``) built B0's layout,
whose ``7_b0.def`` equals signoff-b0-3's (``aca81d84…``), and was stopped before
its command started: with A0's command holding about 15 GB in its own process,
B0's beside it would have risked the memory limit again, and the derivative's
layout and sign-off came first. A clone of commit 1c4da6e, pulled later to
20e90a8, rebuilt A0 and B0 after the derivative's flow changes (run hashes-7):
the same ``6_final.def`` and ``7_b0.def``.

The derivative's sign-off run (signoff-compact-6) was a ``make signoff THREADS=6
SIGNOFF_REVISIONS=compact SIGNOFF_COMPACT_ARGS="--release --record"`` in a clean
clone with ``build/`` linked to an empty folder, started at commit 5e23e00 and
pulled to 1c4da6e, 879ba9a, 8a1eb90 and 20e90a8 as the closing ECO was mended;
each restart rebuilt only the stages whose inputs had changed. The clone rebuilt
synthesis to the final timing of repair-c4 exactly (-63.5 ps at SS). At 20e90a8
its closing ECO gave the same ``7_eco.def`` as at 1c4da6e (1,284 changed cells, 0
router violations after three calls, setup -17.3 ps and hold +11.4 ps at SS,
+6.1 ps at FF). The first port register skew stage then started from -34.3 to
+76.8 ps about the register mean at SS (723 registers outside 25 ps), changed 68
clock cells and 78 hold delay cells, and its router went from 43 violations to
1,018, 1,360, 1,439, 4,628 and 8,389 over six calls, so the stage failed:

.. code-block:: text

   skew1: start, ss -34.3 to 76.8 ps, 723 outside 25 ps; ff -31.2 to 68.6 ps, 466 outside 25 ps
   skew1: 8389 router violations after call 6
   Error: port_skew.tcl, 506 skew1: the router left 8389 violations

The sign-off command was therefore not run. On repair-c4's layout the same two
skew stages had routed cleanly (0 violations each), but left setup at -62.3 ps
and hold at -5.6 ps (SS) and -6.4 ps (FF), against -22.9, +9.0 and +5.1 ps after
its ECO, and the power recovery kept those figures (-62.3 ps at SS, 311 pins over
107.8 ps). Neither layout is closed. Three leads stay open: the routed port
register skew starts far wider than the tree stage estimated (the gate
balancing and the port register mending judge placement estimates), the ECO's
setup repair stops near +5 ps in its own timer with its aim at 45 ps, and the
router's loop that takes up the wires of nets in violations diverges on some
layouts (the second trim's ECO and this skew stage).

Where the routed skew comes from was read on signoff-compact-6's ``7_eco``
layout, in a session of SS alone with its SPEF: the clock arrival of each coarse
gate's registers against the mean of all (404.3 ps), in ps.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Gate clock
     - Registers, lowest to highest
     - Mean against all
   * - bank 0
     - 2,257
     - 240.4
     - 396.1 to 431.1
     - -0.5
   * - bank 1
     - 2,257
     - 222.4
     - 404.9 to 505.6
     - +16.6
   * - bank 2
     - 2,257
     - 211.8
     - 409.5 to 436.8
     - +15.3
   * - bank 3
     - 2,257
     - 221.7
     - 402.5 to 432.7
     - +13.5
   * - fetch-order tracker
     - 1,292
     - 268.2
     - 418.5 to 484.7
     - +29.0
   * - request
     - 715
     - 227.2
     - 369.9 to 391.0
     - -21.9
   * - restore
     - 3,582
     - 187.4
     - 360.0 to 415.2
     - -30.0
   * - save
     - 2,817
     - 190.3
     - 383.2 to 422.5
     - -0.3

In the tree stage, on placement estimates, every gate's registers lay within 8.4
ps of the mean after the balancing. Routed, they spread from -30.0 to +29.0 ps.
The same gates were read on the clone's repair-stage database (``4_repair``,
before any routing) twice, in sessions of SS alone: on placement estimates they
lay from -6.3 ps (restore) to +5.5 ps (bank 3); globally routed there, with the
route stage's layer reserves, request read -17.6 ps, restore -24.5 ps, the banks
+5.5 to +9.1 ps, the tracker +7.8 ps and save +11.3 ps. The global routes thus
foretell the routed offsets of request, restore and the banks in sign and about
in size, but not the tracker's (+29.0 routed) or save's (-0.3 routed). Balancing
the gates on globally routed clock wires is the next lead; it was not tried.

Mending the port register skew ahead of the closing ECO
--------------------------------------------------------

The runs of 25 December (second session) tried the two leads on the ECO's setup
repair and the skew stages' routing, in work clones at six threads from
signoff-compact-6's build (commit 20e90a8: same layout to ``6_final`` and
``7_eco``). None closed the derivative. The flow took one change from them, the
skew stages' router loop (below), and two options that no revision sets:
``ECO_IN_DB`` in ``flow/eco.tcl`` (start from another routed database) and
``SKEW_MEND_HOLD=0`` in ``flow/port_skew.tcl`` (leave hold to a later ECO).

**Setup repair past the gate enable.** The router's setup repair has a setting
that lets it go on past ends that cannot meet,
but only where the clock is missed, so the aim was given as 45 ps of setup uncertainty on
top of the constraints' 30 ps for the repair. On the layout of commit 1c4da6e
(run repair-c7) the repair went from -83.9 to -40.1 ps against that, +4.9 ps
against 30 ps, stopping again at bank 2's coarse gate enable with 423 ends under
the aim; given as a margin (repair-c6) it repeated 1c4da6e's repair step for step.
Routing only the changed nets after it (repair-c8) left 48,818 router violations
after six calls.

**Skew stages first.** With the two skew rounds moved ahead of the ECO (``7_skew1``
from ``6_final``, ``7_skew`` from it, hold left to the ECO), both routed their
changed nets with 0 violations (79 and 11 nets):

.. code-block:: text

   skew1: start, ss -35.7 to 86.2 ps, 964 outside 25 ps; ff -31.9 to 74.5 ps, 777 outside 25 ps
   skew1: 74 clock cells sized or hung elsewhere; before routing: ss -24.8 to 37.2 ps, ...
   skew: start, ss -26.6 to 43.0 ps, 531 outside 25 ps; ff -22.2 to 45.0 ps, 533 outside 25 ps
   skew: 7 clock cells sized or hung elsewhere; before routing: ss -26.3 to 39.5 ps, ...

Read on ``7_skew``'s own extraction, in a session of SS and FF with the stage's
measure, the port registers lay from -25.6 to +35.3 ps (SS) and -21.4 to +33.5 ps
(FF) about the mean; 66 lay beyond 30 ps, all behind synthesis clock gates of
seven registers each in bank 1's and the tracker's gated subtrees. A third round
with a 45 um reach for hanging a subtree elsewhere (repair-c10, on ``7_skew``)
brought the estimate to -25.5 to +28.8 ps (SS) with 23 changes and 31 hold delay
cells, but its router went from 1,248 violations after the first call to 28,181
after the sixth, taking up the wires of the nets in violations before each call.

The closing ECO from ``7_skew`` (repair-c11) read -118.3 ps at SS, took 449 of 500
hold cells off paths under the aim (-60.1 ps), and its setup repair reached
+18.1 ps in its timer (681 cells resized, stopping at bank 3's coarse gate enable
with 391 ends under the aim), against +4.9 ps from ``6_final``. Without
that setting (repair-c13) it reached +17.9 ps, so the gain is the order's.
Its router did not close: with every wire routed anew, the first call levelled
off between 500 and 900 violations and ended at 1,262; called again from its
wires it ended at 1,262 and then 1,093 four times (repair-c12), and taking up the
wires of the nets in violations instead (repair-c9, where the clock nets also kept
their wires) went from 2,770 to 35,409 over five calls. The router placed its
worst spots at x 30 to 34 um, y 151 to 157 um (the west strip) and x 108 um,
y 150 um, and its global route warned that 16% of the die asked for more than
detailed routing can fill, up to 134%. The box from x 26 to 38 um and y 147 to
160 um holds 140.5 um2 of cells in 156 um2, over 500 of them slew repair
buffers, and holds the same on commit 1c4da6e's ECO layout, whose router closed
(267, 29, 0 violations over three calls). Setting the routing layers and global
route reserves again in the ECO gave the same router counts iteration by
iteration, so the database keeps them; that change was left out.

**The skew stages' router loop.** On 20e90a8's ``7_eco`` the first skew stage,
run again with each later router call going on from the wires that the last one
left, as the router's own message advises (repair-c14), left 43 violations after
the first call, as before, and 0 after the second, where taking up the wires of
the nets in violations had led to 8,389 after six calls. ``flow/port_skew.tcl``
now calls the router that way (commit c1f845b). The closing ECO keeps its loop,
which closed from 267 violations on commit 1c4da6e's layout, while calling
again from the wires stalled at 1,093 in repair-c12.

The committed flow at that commit, run with ``make THREADS=6 compact`` in a clone
holding signoff-compact-6's build (repair-c15), rebuilt the closing ECO to the
same ``7_eco.def`` (SHA-256 ``fcd60cfb…``; 267, 29 and 0 router violations) and
passed the first skew stage (68 clock cells changed, 78 hold delay cells, 43 and
then 0 violations). The second stage started from -30.6 to +46.9 ps at SS and
-23.9 to +51.3 ps at FF, changed 50 clock cells and added 44 delay cells (-24.2
to +28.5 ps and -23.1 to +29.8 ps on its estimate), and its router left 864, 919,
1,072 and then 1,071 violations three times, with its worst spots at x 108 to
122 um, y 129 to 158 um and x 33 um, y 160 um, so ``make compact`` now stops in
the second skew stage.

So the skew-first order gives the ECO a better start and clean skew stages, but
its layout does not route, and the leads are now: relieve the west strip's
crowding at y 150 um (placement density or padding there, or fewer slew repair
buffers) before the layout is routed, and bring the fine clock gates of bank 1
and the tracker within 30 ps before routing. B0 does not read the new option;
a clone with hashes-7's build and the changed ``flow/eco.tcl`` rebuilt its
``7_b0.def`` to the same file (run hashes-8).

Buffer chains and a second closing ECO
--------------------------------------

The runs of 25 and 26 December (fourth session), in a work clone at six threads
from the build of run repair-c15 (same synthesis, floorplan, placement, tree and
repair stage), read the cells in the two spots where the routers had stalled.
In the global-route stage's layout (``5_1_grt``, the same as ``6_final`` in
cells), the box from x 26 to 38 um and y 147 to 160 um held 1,452 cells, 650 of
them buffers; 172 buffered bank 1's word write data ports, whose nets run from
the west pins through the row gap between banks 1 and 2 to skid registers in the
word channel, and 150 the scan enable tree. Along one such net
(``trv_b1_word_wdata[67]``) seven repair buffers stood within 7 um of each other
at the macro field's west edge, each driving only the next. Over the whole
layout, 4,169 of the 19,595 slew and setup repair buffers fed only another buffer
or inverter within 10 um, 1,592 of them in that box and in the box from x 107 to
122 um and y 129 to 158 um, at the crossing's other end. The repair stage's
layout held 1,886 such buffers and the placement's 228, so the global-route
stage's repairs strung most of them.

**Chains taken out (repair-c16).** ``flow/chains.tcl`` takes out the repair
buffers that feed only a buffer or inverter within a reach and no port, ahead
of each hold repair of the global-route stage, where a layout's settings give the
reach; the derivative gives 10 um (``GRT_SETTINGS``, commits abfe379 and cfad7e7).
A first try took them out ahead of the first two hold repairs only, and the last
round of slew, setup and hold repair strung 3,726 again; the flow takes them out
ahead of the last hold repair too:

.. code-block:: text

   route: after setup repair, ss setup slack 14.2 ps, ff hold slack -61.9 ps
   route: 3146 repair buffers that fed only a buffer within 10 um taken out
   route: after hold repair, ss setup slack 1.7 ps, ff hold slack 5.0 ps
   route: 21 repair buffers that fed only a buffer within 10 um taken out
   route: after slew repair, ss setup slack -8.6 ps, ff hold slack -16.3 ps
   route: 3725 repair buffers that fed only a buffer within 10 um taken out
   route: after setup and hold repair again, ss setup slack 3.6 ps, ff hold slack 6.3 ps
   route: 4 chained repair buffers left
   route: ss after repair, setup slack -19.4 ps, hold slack 13.9 ps

Detailed routing ended with 0 violations, the final timing read -59.5 ps of
setup at SS (-63.5 ps in repair-c4) with 99,302 cells, and the closing ECO then
went further than on any earlier layout:

.. code-block:: text

   eco: after hold cells taken out, ss setup slack -11.6 ps, hold slack 2.5 ps
   eco: after setup repair, ss setup slack 20.4 ps, hold slack 2.5 ps
   eco: 0 router violations
   eco: 1121 changed cells, 1.13% of 99302, budget 99302
   timing: func ss setup slack -0.6 ps, hold slack 7.6 ps
   timing: func ff setup slack 203.1 ps, hold slack 4.4 ps

Its router closed in its first call (267, 29 and 0 over three calls before).
Both skew stages then routed in their first call (250 and 95 nets, 0
violations), from -32.3 to +61.7 ps at SS and -29.1 to +52.6 ps at FF about the
mean (first stage; -34.3 to +76.8 ps before) and -29.4 to +57.8 ps at SS (second
stage), with 54 and 14 clock cells changed and 104 and 32 hold delay cells. They
left setup at -22.0 ps and hold at -8.9 ps (SS) and -8.4 ps (FF), and the port
registers, read on the second stage's extraction in a session of SS and FF with
the stages' measure, from -26.3 to +36.1 ps (SS) and -25.0 to +31.6 ps (FF); the
67 beyond 30 ps were all ``word_rdata`` registers of bank 1 behind synthesis clock
gates of seven registers each, under two leaf buffers of bank 1's gated subtree.

**A second closing ECO (repair-c17).** The closing ECO's script, run again from the
second skew stage's database, extraction and timing lists with the same settings,
holds the clock tree as the skew stages left it. It is now a stage of the
derivative's flow (``7_eco2``, commit d29939b), and the power recovery starts from
its layout:

.. code-block:: text

   eco2: routed layout at the ECO's figures, ss setup slack -19.2 ps, hold slack -8.8 ps
   eco2: 396 hold cells on paths under the setup aim, 268 taken out, 128 kept
   eco2: after setup repair, ss setup slack 23.2 ps, hold slack -8.8 ps
   eco2: 501 router violations
   eco2: 1075 router violations after call 2
   eco2: 1098 router violations after call 3
   eco2: 0 router violations after call 4
   eco2: 5042 changed cells, 5.05% of 99749, budget 99749
   timing: func ss setup slack -18.2 ps, hold slack 0.2 ps
   timing: func ff setup slack 218.4 ps, hold slack 0.8 ps

Its router closed after four calls, taking up the wires of the nets in violations
before each. The port registers then lay from -27.1 to +30.1 ps (SS) and -23.3 to
+28.8 ps (FF) by the same reading, one register beyond 30 ps. Setup lost 41 ps
between the ECO's timer and its routed layout (21 ps in the first ECO), on seven
endpoints under 0: the port path from ``trv_b2_word_wdata[39]`` to bank 2's
``word_head_data[39]`` at -18.2 ps, and stack macro data inputs of banks 0 and 3
at -5.9 to -0.04 ps. That port path carries a hold cell and four HB1xp67 delay
cells whose names are a slew repair's: the hold repairs turn repair buffers into
delay cells (the global-route stage's layout held 1,531 ``rebuffer``, 578
``load_slew`` and 688 ``input`` cells of the HB kinds), and the ECO's hold trim
takes out only cells that a hold repair added, so it does not see them. That is
the lead for the derivative's setup now. The ECO was first run by hand without
``SLEW_BUFFERS_ONLY``; the flow's stage, with it, gave the same counts and
figures.

The power recovery on that layout traded 23,091 cells (300 back up to SLVT for
transitions), SLVT 3.5% of 100,876 cells, and kept setup at -18.2 ps; its final
timing read hold +0.9 ps (SS) and +0.8 ps (FF), and 342 pins over 110 ps at SS
(worst 261.8 ps), against 115 in release 1.1's layout. The port registers on its
extraction read as after the second ECO.

Trials not taken into the flow:

* repair-c18: the second ECO routing only its 8,477 changed nets: 2,232 router
  violations after the first call, then 7,765, 22,135, 27,024, 28,883 and 30,130.
* repair-c19: a third skew round with a 45 um reach on the second stage's layout:
  20 clock cells changed, 0 router violations, port registers from -26.3 to
  +33.6 ps (SS) and -25.0 to +33.1 ps (FF).
* repair-c20: a third closing ECO on the second's layout: its setup repair
  stopped at +5.5 ps in its timer from -15.6 ps, and it was stopped in its
  router, to keep the machine for the sign-off command.
* the second ECO with the router called again from its wires instead of taking
  up nets was stopped before its router had ended, once the flow's loop closed.

A clone of commit cfad7e7 (``make THREADS=4 b0``, build linked to an empty
folder) rebuilt A0 and B0 to the same ``6_final.def`` (SHA-256 ``f9da23c2…``)
and ``7_b0.def`` (``aca81d84…``) as signoff-10 and signoff-b0-3 (run hashes-9):
A0 and B0 do not set the reach.

**Trials on the second closing ECO.** In another work clone, from the same
skew layout (run repair-c16's ``7_skew``) and with the flow's ECO settings, each
with options that no revision sets:

* repair-c21: the hold trim also takes HB delay cells whose names are a slew or
  setup repair's (``load_slew``, ``rebuffer``), which the hold repairs made from
  repair buffers. It took 287 of 417 cells off paths under the aim (268 of 396
  before), which took the timer from -19.2 to +6.3 ps before setup repair
  (-18.5 before) and +17.6 ps after it; the router closed in two calls (44, 0)
  with 1,275 changed cells. The layout timed -27.3 ps at SS on four stack macro
  data inputs of banks 3 and 0, hold +0.5 ps (SS) and +1.9 ps (FF), and the port
  registers lay within -26.3 to +28.6 ps (SS) and -23.4 to +27.7 ps (FF). Its
  worst path runs from ``u_restore.writeback_context[1]`` to bank 3's stack
  macro through four slew buffers in a row that the ECO's own slew repair put
  in.
* repair-c22: as repair-c21, and the chained repair buffers taken out after the
  ECO's slew repair as well (1,142): setup repair reached +23.7 ps in the timer,
  the router closed in its first call with 4,752 changed cells, and the layout
  timed -1.7 ps at SS (one endpoint, bank 3's stack macro ``wd_in[11]``), hold
  -0.7 ps (SS) and +2.2 ps (FF), 316 pins over 110 ps, and the port registers
  -28.3 to +33.9 ps (SS) and -23.8 to +25.9 ps (FF). Its setup repair resized
  48 registers (repair-c21's none), whose clock pins load the tree that the ECO
  holds; that they moved the port registers is likely but was not traced.
* repair-c23: as repair-c22, with the registers held at their size through the
  ECO's slew and setup repair (the first try stopped at RSZ-3017, since hold
  repair may not buffer ahead of a held register's pin; the hold is now let go
  after setup repair). Router 0 in one call, 4,910 changed cells; the layout
  timed -12.6 ps at SS (one endpoint, bank 0's stack macro ``wd_in[185]``), hold
  +0.4 ps (SS) and +1.6 ps (FF), 331 pins over 110 ps, and the port registers
  -28.4 to +34.5 ps (SS) and -23.3 to +26.8 ps (FF). So the registers' sizes do
  not explain repair-c22's skew; each rerouting of every signal wire moves the
  port registers by some ps (likely through the coupling of the clock nets to
  their new neighbours, not traced), and the same ECO moves setup on the long
  macro data paths by tens of ps.

* repair-c24: as repair-c21, routing only the 1,478 nets that the ECO changed
  and calling the router again from its wires (an uncommitted option): 1,319
  violations after the first call and 1,158 after each of the next five, most
  at x 100 to 120 um and x 30 um about y 150 um, the same crossing between banks
  1 and 2.

Read on repair-c16's ``7_skew`` with the same probe as above, the two spots
still hold mostly buffers after the chains went: x 26 to 38 um, y 140 to 160 um
held 1,502 cells, 1,278 of them buffers, inverters and delay cells, 136 on the scan
enable's nets and 124 on the word write data ports of banks 1 and 2; x 100 to
115 um, y 140 to 160 um held 1,701 cells, 1,509 of them buffers, inverters and delay cells,
189 on the scan enable's nets and 76 on those ports. The scan enable, which
sign-off holds constant, is the largest single net tree in both.

The options of repair-c21 to repair-c23 are in the scripts (commit 68b3971:
``ECO_TRIM_MADE_DELAY``, ``ECO_COLLAPSE_CHAINS``, ``ECO_KEEP_REGISTERS``), set
by no revision.

**B0's release run (signoff-b0-5).** A clean clone of commit 95dbc40, ``build/``
linked to an empty folder, ran ``make signoff THREADS=6 SIGNOFF_JOBS=4
SIGNOFF_REVISIONS=b0 SIGNOFF_B0_ARGS=--release`` from 22:05 UTC. It rebuilt A0's
``6_final.def`` (``f9da23c2…``) and B0's ``7_b0.def`` (``aca81d84…``), the own
checks passed, and the command ran from 22:15 UTC. Beside it ran the
derivative's layout trials and, from 00:42, the derivative's sign-off command;
at 01:06 the machine's memory limit stopped B0's command (its python3 process at
15.2 GB), after 25 checks had passed (drc and mutants among them) and before
the timing audits and the record ended. So B0 has no release run of the repair
round; two sign-off commands at once do not fit this machine's 47 GB beside a
layout run.

A clone of commit 0af5979, whose ECO script differs from cfad7e7's in a comment,
rebuilt B0's ECO to the same ``7_b0.def`` (run hashes-10), and so did the same
clone at commit 9a9da4e, with the three unset options in the scripts (run
hashes-11).

**The derivative's sign-off command on repair-c17's layout (signoff-compact-7).**
``make signoff THREADS=6 SIGNOFF_JOBS=4 SIGNOFF_REVISIONS=compact
SIGNOFF_COMPACT_ARGS=--record`` ran in the work clone at commit e1ec823, whose
build held the stages of runs repair-c16 and repair-c17 with their content
checksums (not a clean clone), from 00:42 to 03:17 UTC:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 792 s
         fail setup/func/SS: -0.018163 ns (at least 0), trv_b2_word_wdata[39] to
         g_bank[2].u_bank.word_head_data[39]$_DFFE_PP_/D; 5 of 42979 endpoints miss
   OPEN  electrical   7 of 13 items passed, 791 s
         fail slew/func/SS: 342 pins over; worst load_slew179256/A 0.2618 ns (at most 0.11)
   FAIL  clocks       14 of 16 items passed, 8774 s
         fail slew/func/TT: 77.026 ps (at most 60), g_bank[1].u_bank.snap_spill[5]$_DFFE_PP_/CLK; 4 of 18479 pins over
   OPEN  goals        5 of 7 items passed, 0 s
         fail cell_area_um2: 15335 (at most 14199)
         fail power_mw: 81.949 (at most 81.48)
   SIGNOFF FAIL chebec_rsu_compact (not signed off): 24 passed; failed: slack, clocks;
   open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: LVS, DRC, routing, equivalence, IR drop, crossings,
macros, the bench, coverage, gate simulation, mutants, and the port registers
against their mean clock arrival (the clocks check's other items). Its setup
miss is the flow's (-18.2 ps, the same worst path), and its transition and goal
misses are the listed ones, with the cell area down from 15,649.1 to 15,335 um2
and the workload power up from 81.906 to 81.949 mW. The clock transition miss
is new: four register clock pins in bank 1's gated subtree at 77.0 ps at TT
against 60 ps, where the skew stages hung fine clock gates on clock nets up to
25 um away and sized leaf buffers, and no stage checks clock transitions after
that. ``--record`` wrote the figures into the clone's ``runs/signoff.csv``; they
are not committed, since the layout is not closed and the file keeps release
1.1's figures for the derivative. The own checks stopped at utilization
(check-targets), as in signoff-compact-5, and the cell, clock tree and idle
power checks did not run.
