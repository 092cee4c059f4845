Compact derivative closure
==========================

After the first global route (run record "Compact derivative, first global
route"), the derivative was judged at the repair stage and at global route, one
cause at a time. Every run below took the frozen netlist through ``make
VARIANT=compact`` in a flow folder of its own. Area is the placed logic after the
repair stage (A0: 13,932 um2 at that stage and 14,199 um2 routed), slack the
flow's own figure at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before
     - Area (um2)
     - Setup after repair
     - Global route
   * - compact-2
     - derivative's margins (slew 10%, hold 5 ps), no buffering kept from
       timing-driven placement, sizing gives spare slack back
     - 15,115
     - +9.8 ps
     - failed, 6,271 nets across the strip's edge on 6,051 tracks
   * - compact-3
     - fence with the tracker's whole logic, regions and row spaces from
       A0's measured areas, M6 straps at 10.8 um
     - 14,948
     - -131.0 ps
     - 120 tracks of overflow, 10.6% of the die above 100%; -106 ps after
       repair
   * - e4, e5, e6
     - compact-3 with slew 5%, and the placer's buffering kept (e4, e6) or
       spare slack kept (e5)
     - 14,905 to 15,147
     - -82 to -116 ps, worst ``u_cmd.port_slot`` to the tracker
     - \-
   * - compact-4
     - the command's slot registers join the fence
     - 14,846
     - -35.8 ps
     - -392 ps after repair: slew repair used the hold delay cells
   * - e7
     - compact-4 with the placement's slew buffers taken out before repair
     - 14,810
     - -26.6 ps
     - \-
   * - compact-5
     - slew repair with buffers alone
     - 14,563
     - +1.0 ps
     - -182 ps after repair
   * - e8
     - compact-5 with A0's constraints and margins (150 ps, 5 ps)
     - 13,788
     - +8.2 ps
     - \-
   * - c8
     - placement and setup repair under 150 ps with a 28% margin, 110 ps
       repaired after setup repair
     - 13,912
     - +29.3 ps
     - failed: 3,956 nets across the word channel of bank 2 on 3,766 tracks

e8 measures what the outline alone costs: with A0's own figures the derivative's
flow ends the repair stage 144 um2 under A0. The tighter figures then cost 775
um2 (compact-5), nearly all of it in setup repair, which keeps every cell that
it sizes or adds within the transition limit: at 110 ps it inserted 18,711
buffers and resized 80,007 cells, at 150 ps 12,209 and 47,695. c8 repairs setup
under 150 ps and the 110 ps limit after it, and ends the repair stage at A0's
area.

The three savings that the specification's area budget names were measured on
these runs:

.. list-table::
   :header-rows: 1

   * - Saving
     - Measured
   * - No buffering kept from timing-driven placement
     - 837.6 um2 of setup and slew repair at placement against A0's 1,487.3
       um2, 650 um2 less; but slew repair after placement then inserted 11,236
       buffers where A0 inserted 1,476, and at the repair stage e6 (buffering
       kept) and compact-4 (none kept) differed by 59 um2
   * - Cells on short nets
     - in compact-4, 2,558 of 11,637 placement slew buffers drove under 15 um of
       wire to at most four loads (A0: 139 of 1,618); in c11, 3,526 buffers (282
       um2) drove another buffer within 10 um (A0: 1,710, 143 um2). Taking the
       placement's slew buffers out before the repair stage (e7) saved 36 um2
   * - Downsizing on positive setup slack
     - sizing gives slack beyond the target back for area in every derivative
       run from compact-2 on; e5, without it, ended the repair stage at 15,135
       um2, 187 um2 over compact-3 with it, but at a 5% slew margin against
       compact-3's 10%, so the pair is not clean

Routing
-------

c8 routed globally only with less reserve on M3 to M7 (``ROUTE_LAYER_ADJUSTMENTS``
0.3, 0.1, 0.05 against A0's 0.3, 0.2, 0.1). With that, c11 passed global routing
with 16.1% of the die above 100%, but its detailed routing started at 280,979
violations (A0: 15,775) and was stopped after eleven rounds at 34,602 to
37,959, with no trend down. Its demand map showed the hot areas in the east half
of the west strip and in the word channel of banks 1 and 2, where the placer had
packed cells into the channels at its 55% target, while the east region's
corners and the strip south of bank 3 stayed nearly empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair stage
     - Global route
     - Detailed route
   * - c11
     - c8 with the lower reserve
     - 13,895 um2, -2.1 ps
     - 16.1% above 100%, -106 ps after repair
     - stopped at 34,602 violations
   * - c12
     - routability-driven placement
     - 14,190 um2, -121 ps, 119 port registers outside 30 ps
     - \-
     - stopped
   * - c13
     - placement density 0.46 (the cells need 0.43)
     - 14,069 um2, -24.8 ps
     - -97 ps before repair, -333 ps after
     - \-
   * - c14, c16
     - c13 with a wider strip and channel (40.0 and 28.5 um)
     - 14,181 and 14,863 um2
     - -284 and -235 ps after repair
     - stopped
   * - c15
     - c13 with the tracker's own clock gates in the fence
     - 14,296 um2, -9.7 ps
     - 13.0% above 100%, -53 ps before repair, -72 ps after
     - 0 violations after 27 rounds

The worst path after c13's repair on the global routes ran from the tracker's
local reset to one of its synthesis clock gates, launched at 545 ps and captured
at 402 ps at SS. The netlist is flat, and the fence did not take the gates that
clock only the tracker, so they were placed far from it and drew its clock
branches after them. With those gates in the fence (c15), detailed routing
converged to 0 violations.

Repair on the global routes ends worse than it starts in every run from c8 on,
where A0's gains 44 ps. Its slew repair to 110 ps after setup repair, on the
stretched routes of the crowded channels, lies on paths that setup repair had
closed. Setup is repaired again after it, which c15 keeps.

Closing ECO
-----------

c15's final timing (OpenROAD's extraction and timer) gave -65.0 ps of setup at
SS. The closing ECO (``flow/eco.tcl``) then repairs setup on the extracted wires
before its hold step:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup in the ECO's timer
     - Changed cells
     - Setup at SS after extraction
     - Hold at FF
   * - none (c15's final timing)
     - \-
     - \-
     - -65.0 ps
     - +3.8 ps
   * - slew and hold only
     - -52.5 ps
     - 386
     - -69.5 ps
     - +2.6 ps
   * - setup to a 5 ps margin
     - +4.9 ps
     - 561
     - -39.8 ps
     - +2.9 ps
   * - setup to a 45 ps margin
     - +25.2 ps
     - 7,219
     - -1.6 ps
     - +1.4 ps
   * - the same with high effort
     - +25.2 ps
     - \-
     - -1.6 ps
     - \-
   * - a second round on the first's layout, 45 ps
     - +7.6 ps
     - \-
     - -25.7 ps
     - +2.7 ps
   * - a second round, 10 ps
     - -26.5 ps
     - \-
     - not extracted
     - \-

Rerouting the changed nets gives back about 27 ps in the first round and more in
a second, so the flow keeps one round at 45 ps. Its one failing endpoint is
``g_bank[0].u_bank.u_stack.u_macro/wd_in[238]`` at -1.6 ps, and the next worst is
+0.6 ps.

The derivative's layout
-----------------------

``make compact`` from an empty ``build/compact`` (THREADS=8), with the flow scripts as
committed in 20a241e, rebuilt c15's settings and ECO (run compact-final), and its closing ECO's DEF
equals the one of the trial run byte for byte. The flow's figures:

.. code-block:: text

   timing: func ss setup slack -1.6 ps, hold slack 15.1 ps
   timing: func ff setup slack 214.4 ps, hold slack 1.4 ps
   timing: shift ss setup slack 4415.3 ps, hold slack 33.2 ps
   timing: shift ff setup slack 4653.7 ps, hold slack 7.5 ps

Size record by class
~~~~~~~~~~~~~~~~~~~~

``make cell-classes`` on the placed and the final databases, with A0's release
layout (signoff-9's build) beside:

.. list-table::
   :header-rows: 1

   * - Class
     - A0 placed
     - derivative placed
     - A0 routed
     - derivative final
     - budget
   * - logic from synthesis
     - 10,637.6
     - 10,627.1
     - 10,603.6
     - 10,651.4
     - 10,604
   * - clock gates
     - 753.7
     - 753.7
     - 921.7
     - 946.5
     - 922
   * - port buffers
     - 273.2
     - 324.0
     - 256.5
     - 320.6
     - 321 (with the scan tree)
   * - scan enable tree
     - 77.1
     - 73.2
     - 64.4
     - 72.1
     -
   * - clock tree buffers
     - 0
     - 0
     - 131.8
     - 143.7
     - 132
   * - setup and slew repair
     - 1,487.3 (16,972 cells)
     - 837.6 (9,580 cells)
     - 1,702.1 (19,249 cells)
     - 2,585.9 (29,268 cells)
     - 1,698
   * - hold cells
     - 0
     - 0
     - 518.7 (7,448 cells)
     - 927.1 (13,131 cells)
     - 523
   * - placed logic
     - 13,229.0
     - 12,615.8
     - 14,198.8
     - 15,647.4 (104,746 cells)
     - 14,199

Keeping none of the placer's buffering saves 650 um2 at placement, and ends the
repair stage at A0's area when setup repair runs under 150 ps (c8). What the
derivative loses after that is routing: on its crowded global routes, repair adds
886 um2 of setup and slew cells more than A0's budget, and hold repair 404 um2,
most of it on the global routes, where every repaired endpoint of the stretched
nets takes about twice A0's delay cells. The area goal of 14,199 um2 is missed
by 1,448 um2 (10.2%).

Own checks on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan on the placed design (outline, keep-outs, pins, macros, scan, layers, tracker)
     - pass, all 1,293 tracker registers in the gap between banks 1 and 2
   * - utilization of the final layout
     - fail: 62.57% against 60 +/- 2%, because the cell area is over its goal
   * - cells
     - pass: SLVT 24.3% of 104,764 cells, hold buffers 5.92% of cell area
   * - clock tree
     - pass: clock transition 77.6 ps at SS, macros 68.0 to 84.1 ps early at FF
   * - idle power
     - pass: 13.1% of full load (1.8 of 13.7 mW of standard cells)
   * - scan shift, four-state reset
     - pass

The clock tree's spread is wider than A0's: ``clk`` registers at 378.0 to 466.5
ps at SS (88.5 ps, A0 42.9 ps), and the clock transition at SS is 77.6 ps
against the 80 ps limit (A0 66.8 ps).

What the first sign-off run found, and trials after it
-------------------------------------------------------

The derivative's first sign-off run (run record "Compact derivative sign-off")
judged compact-final and failed, among others, on routing and LVS: the closing
ECO's detailed routing had ended with 14,316 violations. The flow's log showed
it, but the ECO script prints no count of the router's violations, and the run
was not read for it before sign-off started. The ECO's router stops after about
eight rounds when the count stops falling, where the routing stage ran 27
rounds to 0. Trials on compact-final's routed database (c15's, the same bytes)
after the run started:

.. list-table::
   :header-rows: 1

   * - Closing ECO
     - Nets routed again
     - Router violations at its end
     - Setup at SS after extraction
   * - slew and hold only (c15)
     - 526
     - 0
     - -69.5 ps
   * - setup to 45 ps (compact-final)
     - 11,870
     - 14,316
     - -1.6 ps
   * - setup to 5 ps, slew after it, the scan outputs' old buffers removed (v1)
     - 1,022
     - over 1,300 when it stopped
     - -50.3 ps
   * - slew and hold, the scan outputs' old buffers removed (v2)
     - 526
     - 1,162
     - -65.6 ps

Sign-off's structure check also found each scan output with two drivers. After
stitching, synthesis's buffers that drove the scan outputs low keep their nets,
which keep the ports' names, and the netlist that sign-off writes from the DEF
joins them to the ports. In A0 repair had removed those 24 buffers; in the
derivative, with no buffering kept from timing-driven placement, they stay.
Removing them right after stitching changed the placement enough that the run
(n1) ended global routing at -243 ps; removing them in the closing ECO (v2)
left its router with 1,162 violations.

None of these trials went into the flow; compact-final, which signoff-compact-1
judged, was built without them.

A closing ECO that routes anew
------------------------------

The next session rebuilt the derivative with ``make VARIANT=compact
final-timing`` (THREADS=8) in an empty ``build/compact`` on a new machine. The
repair stage (14,296 um2, -9.7 ps), the global routes (-53.2 ps before repair,
-72.1 ps after it) and the final timing (-65.0 ps) came out as in c15 and
compact-final. Each ECO trial below started from that ``6_final.odb`` and its
extraction, with the trial's settings in the environment of ``flow/eco.tcl``, 3
to 5 threads each; the trials whose lines end in the ECO's timer were stopped
there. "Setup" is the worst slack of the flow's final timing (OpenROAD's
extraction and timer) at SS in the functional mode unless the line says "ECO
timer"; "slew pins" counts the pins over 110 ps in its SS limits report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from compact-final's ECO
     - Router violations
     - Setup at SS
     - Slew pins
   * - e1
     - slew repaired again after setup repair
     - not routed
     - -73.6 ps (ECO timer; +25.2 before that slew repair)
     - \-
   * - e2
     - every signal wire routed anew; the scan outputs' old buffers removed
     - 196 at the end of the one call; 58 after one more call in a
       session of its own
     - +4.5 ps, hold at FF +4.7 ps
     - 130
   * - e3
     - e2 with slew repaired after setup repair and setup repaired once more
     - stopped while routing
     - -27.4 ps (ECO timer)
     - \-
   * - e4
     - e2 with setup repair that moves no cells
     - stopped while routing
     - +25.2 ps (ECO timer, the same as e2's)
     - \-
   * - e5
     - e3 with setup repair that makes no cell smaller
     - stopped while routing
     - -9.0 ps (ECO timer; -58.5 after the second slew repair)
     - \-
   * - e6
     - e2 with setup repair that makes no cell smaller
     - 58, 40 and 0 over three calls
     - -25.6 ps, hold at FF +4.6 ps
     - 154
   * - e7
     - the router's own repair of routed timing to 30 ps, with its own
       extraction, in place of the ECO's repairs
     - 0
     - -64.7 ps (13 rounds, each changing a few cells)
     - \-
   * - e8
     - e6 up to its setup repair, under a 100 ps limit; then slew repair to
       110 ps with no margin, and setup repair again
     - not routed
     - -27.2 ps under the 100 ps limit (ECO timer); +6.6, -64.2 and -7.7 ps
       for the second series
     - 96 at 110 ps after e6's setup repair, 212 after the one under
       100 ps, 77 and 76 after the second series (ECO timer)
   * - e9
     - a second round on compact-final-2 (below): slew and hold only, only
       the changed nets routed again
     - 2,024; 7,936 after the nets in violation were taken up; stopped
     - -20.8 ps (ECO timer, before repair)
     - \-
   * - e10
     - a second round on compact-final-2: slew and hold only, every signal
       wire routed anew
     - 47, then 0 after one more call
     - -150.7 ps, hold at FF +2.8 ps
     - 178
   * - e11
     - e2 with a wire length limit of 60 um repaired after setup repair
       (under a relaxed 150 ps limit, so that only length counts)
     - stopped while routing
     - -181.6 ps (ECO timer): the limit cut 5,295 nets, routed ones too
     - \-
   * - e12
     - e2 with setup repair asked to give long late nets wider spacing
     - stopped while routing
     - +25.2 ps (ECO timer), with the same cells and 109,778 nets as e2: the
       setting acts only on global routes
     - \-
   * - r1
     - the whole flow from synthesis with a 20% slew margin on the global
       routes (``ROUTE_SLEW_MARGIN=20``)
     - 0 (routing stage)
     - -99.6 ps on the global routes after repair, -84.7 ps at the final
       timing before any ECO
     - 145 before the ECO (compact-final: 117)

Routing every signal wire anew (e2) gives the router the same task as the
routing stage, and its violations fall to a few hundred in one call. The router
stops a call when its count no longer falls, so the ECO now calls it again, with
the wires of the nets named in the violations taken up first, up to five more
times, and fails if any violation is left. It keeps e2's setup repair, whose
cells made smaller take load off the late paths: without them (e6) setup ended
30 ps worse and more pins missed the slew limit.

The slew misses come from detailed routing. The final timing before any ECO
already had 117 pins over 110 ps, most of them at the inputs of the slew and
setup repair's own buffers, where routed nets run longer than the global routes
that repair saw, and a larger slew margin on the global routes (r1) left more,
not fewer. The ECO's slew repair ahead of its setup repair clears the ones that
the extraction shows, but its setup repair and the new routes bring them back. A
slew repair behind the setup repair puts buffers on the paths that setup repair
has just closed and costs 65 to 99 ps (e1, e3, e5, e8), and setup repair after
it wins back only part.

compact-final-2
~~~~~~~~~~~~~~~

``make VARIANT=compact eco THREADS=10`` with the flow of commit aaae0c3 on the
same final layout (run compact-final-2):

.. code-block:: text

   eco: 1018 cells added, 6201 resized, 0 moved, 24 removed (the scan outputs' old buffers)
   eco: 196 router violations; 50 after call 2; 6 after call 3; 0 after call 4
   timing: func ss setup slack 4.8 ps, hold slack 9.7 ps
   timing: func ff setup slack 211.9 ps, hold slack 4.7 ps
   timing: shift ss setup slack 4407.3 ps, hold slack 33.2 ps
   timing: shift ff setup slack 4643.3 ps, hold slack 7.5 ps

Its SS limits report has 132 pins over 110 ps, worst 287.2 ps at
``hold136290/A``: 57 at the inputs of slew repair buffers, 34 at those of setup
repair buffers, and the rest at logic and register pins. The worst net
(``net102660``) runs 91 um east to west along the tracker's row gap from a
BUFx12f that setup repair added, to three loads. The layout has 104,740
standard cells with 15,646.5 um2 of cell area.

A second round for the slew misses (e9) started from compact-final-2's database
and extraction with slew and hold repair only and routed only the changed nets
again: the ECO's timer read this layout at -20.8 ps where the final timing reads
+4.8 ps, and the router left 2,024 violations on 483 rerouted nets, and 7,936
after the nets in violation were taken up; it was stopped there. So the ECO's
timer and the final timing disagree by -25.6 ps here and by +12.5 ps on
compact-final's final layout (-52.5 against -65.0 ps), and the 45 ps margin of
the ECO's setup repair covers that disagreement as much as the new routes.
Routing every wire anew once more after a slew repair (e10) moved setup to
-150.7 ps and left 178 pins over the limit, so one round stays.

What is left for the slew limit: the worst misses hardly depend on the corner
(287 ps at SS, 279 ps at FF for ``hold136290/A``), so they are wire, not
driver: long nets that the ECO's setup repair created on estimated wires, and
that detailed routing then laid on the crowded lower layers. A repair that sees
routed wires for the nets it creates, or that keeps such nets short, is the
next attempt; none of those tried here (e1, e3, e5, e8 to e12, r1) kept setup
and cleared the limit. ``make check-release-hashes``
then rebuilt B0 with this ECO script and matched all 8 of release 1.0's hashes.

Power recovery
--------------

signoff-compact-2 read 82.262 mW of workload power against the goal of
81.48 mW, A0's figure (81.489 mW in signoff-9). Of that, 72.14 mW are the
macros, the same in both layouts, so the standard cells must lose 0.78 of their
10.12 mW, 7.7%. The own idle power check's load window, priced on A0's final
layout (run a0-power, ``make check-idle-power`` on ``build/flow``) and on
compact-final-2 with the same script, shows where the difference lies:

.. list-table:: Load window, standard cells and macros, mW (runs a0-power and compact-final-2)
   :header-rows: 1

   * - Group
     - A0
     - compact-final-2
     - after the power recovery (8_power)
   * - Sequential
     - 2.63
     - 2.65
     - 2.65
   * - Combinational
     - 5.17
     - 5.97
     - 5.53
   * - Clock
     - 4.93
     - 5.13
     - 5.13
   * - Macros
     - 36.0
     - 36.0
     - 36.0
   * - Total
     - 48.8
     - 49.8
     - 49.3

Priced cell by cell (``report_power -instances`` on each final layout with the
load window's activity), the derivative has 42,470 buffers and inverters against
A0's 31,201 (4.49 against 3.68 mW), and 20,157 of them are SLVT against 10,097
(2.76 against 1.60 mW, of which 0.28 against 0.14 mW leakage). By name, the
slew repair's ``load_slew`` buffers are 13,475 (1.23 mW) against A0's 1,598
(0.17 mW): the placement's slew repair alone found 5,033 nets over the limit and
added 8,796 buffers, against 608 and 1,476 in A0, since the derivative's placer
keeps none of its own buffering and every later stage repairs to 110 ps less 5%.
Setup repair's ``rebuffer`` cells are 14,643 against 17,081.

Attempt 1, adopted: SLVT traded for LVT on the routed layout. An ASAP7 cell and
its LVT twin share footprint and pins, so only the masters change. LVT leaks a
tenth of SLVT (NAND2xp5 at TT: 649 against 6,754 pW) and draws about 12% less
internal energy a transition (BUFx4f), for about 13% more delay.
``flow/power_recover.tcl`` (stage 8_power) times the layout at SS as the final
timing does, trades each SLVT cell whose worst setup slack is 20 ps or more and
whose output nets stay under 88 ps, from the most slack down in batches of 500,
then undoes every trade on a path under 5 ps and every trade that puts a pin over
107.8 ps (110 ps less 2%) that was not over it before. On compact-final-2 (run
power-1, ``make compact`` at f374460 from the existing ECO layout):

.. code-block:: text

   power: start, setup slack 4.8 ps at SS
   power: 25499 SLVT cells may trade, 2 left as they are for their names
   power: 24473 cells traded, setup slack -124.2 ps at SS
   power: round 1, 4399 trades undone, setup slack -10.6 ps at SS
   power: round 3, 7 trades undone, setup slack 4.8 ps at SS
   power: 19997 cells traded; SLVT 5504 of 104722 cells (5.3%); setup slack 4.8 ps at SS (start 4.8)
   timing: func ss setup slack 4.8 ps, hold slack 9.7 ps
   timing: func ff setup slack 200.1 ps, hold slack 4.7 ps

Setup, hold and the 132 pins over 110 ps at SS stay as they were; the
combinational group loses 0.44 mW (0.17 internal, 0.25 leakage), 3.2% of the
standard cells' 13.8 mW in this window, less than half of the 7.7% needed. The
stage took 13 min 46 s with its extraction, timing and GDS.

The same script first ran in the router's shell (trials g40, g20, g10 and m10, with guards
of 40, 20 and 10 ps): it traded about 19,300 cells with the same power, but
the router's timer read the transition at every driver's output pin as zero and
timed the output ports against another reference register (setup -3.6 ps where
the final timing reads +4.8 ps), so six pins that its trades slowed were over
110 ps in the final timing (113.5 ps at ``load_slew151380/A``) while the router's timer saw
none. The stage therefore runs in OpenROAD, whose timer is the final timing's
(``tools/README.rst``). The same comparison explains part of the closing ECO's
disagreement with the final timing: with the constraints read before the wires,
as ``flow/eco.tcl`` reads them, the router's timer put compact-final-2's setup at -20.8 ps;
with them read after, at -3.6 ps.

Attempt 2, not adopted: LVT traded for RVT after attempt 1 (trial r1-power). RVT
leaks a tenth of LVT again (NAND2xp5: 66 against 649 pW) at a further delay
cost. The stage's script, with the RVT views loaded and registers, clock gates
and latches left out, ran on power-1's layout with a guard of 40 ps, a floor of
10 ps, output nets under 77 ps and a 5% transition margin. It traded 58,885 of
77,267 LVT logic cells and kept setup at +4.8 ps at SS (after twelve undo rounds)
and the pins over the limit (182 over 104.5 ps, none new), by the stage's own
timer, which is the final timing's; hold only gains from slower data cells.
The combinational group fell from 5.53 to 5.34 mW (0.11 internal, 0.06 leakage,
0.03 switching), the load window from 49.3 to 49.1 mW against A0's 48.8. With
attempt 1, the standard cells lose 5.1% of their power in this window, against
the 7.7% needed, and the RVT flavour would add its views to every stage, view
and check of the derivative, and 37 minutes of trading; it was not adopted.

Attempt 3, not adopted: the slew repair's buffers of the earlier stages built
again on the global routes (trial t3). The placement and repair stages buffer
slew on estimated wires, and every later repair keeps those buffers, so the
global-route stage of compact-final-2's flow was run again from its
``4_repair.odb`` with the 7,723 ``load_slew`` buffers (BUF cells only) removed
after global routing and before the stage's own repairs, which then repaired
slew, setup and hold on the global routes as before. Judged at global route
against the same stage of compact-final-2:

.. list-table:: Global-route stage (runs compact-final-2 and t3)
   :header-rows: 1

   * - Figure
     - compact-final-2
     - t3
   * - Setup slack at SS after repair
     - -72.1 ps
     - -139.8 ps
   * - Hold slack at FF after repair
     - +6.2 ps
     - +3.5 ps
   * - Buffers and inverters
     - 37,812
     - 36,781
   * - ``load_slew`` buffers
     - 13,206
     - 15,169
   * - Standard cells, cell area
     - 103,746, 15,579.6 um2
     - 104,926, 15,434.0 um2

With the buffers out, setup read -1,896 ps at SS: the 110 ps limit needs them
where they were, and slew repair on the global routes put back all but 1,031
buffers and inverters (2.7%), for 67.7 ps more setup to mend. So the buffering
is what the 110 ps limit costs on this outline, not a relic of estimated wires,
and this trial went no further than global route.

A further slew trial on the power-recovered layout (trial s1) traded the other
way, in the same footprint: the driver of each net with a pin over 110 ps at
SS, and the drivers of that driver's inputs, went from LVT to SLVT where they
were LVT logic or buffers, in two rounds (98 cells, the second round found
none). By the final timing's script on the traded DEF with power-1's
extraction, the pins over 110 ps fell from 132 to 114 at SS and from 48 to 46 at
FF, with setup (+4.8 ps SS) and hold (+4.7 ps func FF, +7.5 ps shift FF)
unchanged. The rest are wire: a stronger driver of the same footprint does not
bring a 91 um net under the limit. The trial came after the ``--release`` run of
release 1.1 had started, so it is not in that release; added to the power
recovery stage, it would take 18 pins off the slew miss at no timing cost.

The trial is now part of the power recovery (commit 6138c7c): after its trades
and undo rounds, the stage trades the driver of each pin still over 107.8 ps,
and the drivers of that driver's inputs, from LVT to SLVT, a cell traded down
before going back to its own flavour. On run skew-2's layout it took 104 cells
(71 new SLVT cells and 33 trades undone) and the pins over 107.8 ps at SS from
142 to 125, with setup at +4.4 ps at SS unchanged (``8_power.log``).

Port register skew
------------------

The specification holds every port register within 30 ps of the mean clock
arrival at every corner; A0 is within 20.4 ps. Sign-off's port_skew figure put
the derivative's at 41.6 ps at SS, 34.8 ps at TT and 32.1 ps at FF
(signoff-compact-3), under the command's own ASAP7 bar of 47.15 ps, so its
clocks check passed and the miss went unlisted until after that run. An own
measurement on power-1's layout (OpenROAD, one corner a session, the midpoint
of early and late arrival against ``mean_clock_arrival``, the 5,851 registers
that the functional and scan ports reach) gave the same figures: -34.5 to +41.6
ps at SS, 110 port registers beyond 30 ps and 406 beyond 25 ps. Traced through
the tree:

* Early: the port registers of ``u_mem_if`` (``return_data``, ``return_tag``)
  and ``u_cmd`` (``port_*``) hang under ``clkbuf_6_1__f_clk`` (-34.5 to -21.3
  ps) and ``clkbuf_7_0__f_clk`` (-29.0 to -16.3 ps), whose subtrees hold port
  registers alone.
* Late: in the tracker's gated subtree, ``clkbuf_2_0__f__021551_`` stands at x
  = 113 um and drives four leaf buffers beside it and four at x = 28 to 33 um,
  80 um away; the western leaves' registers (the tracker's ``ret_hot_q``,
  ``issue_hot_q`` and ``epoch_low``) come 28 ps after the eastern ones, +37 to
  +41.6 ps. Bank 2's leaves under ``clkbuf_3_5__f__021547_`` and
  ``clkbuf_3_6__f__021547_`` reach +34.9 ps.

So the spread is the tree's own, made on estimated wires and moved by routing,
and no shift of the whole tree can bring 76 ps into 60. Three attempts, each a
script on the routed ECO layout that times the clock pins on its extracted
wires (in the router's shell, whose timer reads clock arrivals as OpenROAD does):

Attempt 1, not adopted (trial try1): a delay buffer ahead of each subtree whose
port registers all arrive early, and each late subtree hung one level up,
past the clock buffer that drives it, each change undone unless its registers
came within 24 ps and their paths kept 3 ps of setup and hold. The delays moved
their subtrees by 14 to 18 ps at SS, which took the setup of the return
registers' paths from +13.3 to -3.3 ps and the hold into ``clkbuf_6_0_0_clk``'s
registers from +6.6 to -0.6 ps by that session's timer; hanging the tracker's
western leaves one level up moved them 61 to 64 ps, from +38 to -26 ps. One of
ten changes was kept.

Attempt 2, not adopted (trials try2 and try3): only the size of each subtree's
root cell, down for early subtrees and up for late ones, which keeps its nets
and so is timed on the extracted wires. It brought the early side to -22.7 ps
at SS, but not the tracker: a larger western leaf buffer takes 11 ps off its
own registers and adds its input load to the long net that its three siblings
share, so the worst register moved from 41.4 to 43.0 ps and the change was
refused. Routing the sized cells' nets again in the crowded centre of the core
(x 110 to 135 um, y 150 to 175 um) left 100 router violations (try2), and 181
after the nets in violations were taken up (try3).

Attempt 3, adopted (``flow/port_skew.tcl``, stages ``7_skew1`` and ``7_skew``):
sizing as in attempt 2, and a late subtree that sizing leaves beyond the
trigger hung on a nearer clock buffer's net of the same clock gate, which the
edge reaches sooner, within 25 um; a change is kept where it brings its
subtree nearer the aim, the port registers as a whole nearer it, and no port
register further out. Changes start at 27 ps and aim at 25 ps. Hold is then
mended with a delay cell (``HB1xp67``) at each endpoint that the changes took
under 8 ps at FF. The stage starts from the router's own ECO database and runs
before the power recovery, which leaves the clock tree as it is:

* Run skew-1 (the stage after the power recovery, on the database that the router
  makes from OpenROAD's DEF): 11 changes, and the router left 74 violations
  among 20 changed nets in its first call and 10,150 after five; stopped.
* Trial sk7 (one round on ``7_eco.odb``): the same 11 changes; the router left
  7 violations, then none. Extracted and measured: -24.4 to +33.4 ps at SS, 15
  port registers beyond 30 ps, all under ``clkbuf_leaf_7__021551_``, whose
  sizing the session had foretold at +25.7 ps on an estimated net; and hold at
  FF -11.8 ps, on scan shift paths from the moved tracker registers to their
  neighbours (``u_fetch_tracker.pending[245]/SI``). Hence the hold mending and
  a second round on the first round's extracted wires.
* Run skew-2 (``make VARIANT=compact skew power THREADS=12`` at the state of
  commit 6138c7c, 28 min 31 s with the power recovery): round one made the same
  11 changes (the tracker's western leaves 4 and 6 hung on
  ``clkbuf_2_1__f__021551_`` 3.3 and 3.9 um away, a bank 2 gate on a
  neighbouring leaf, eight cells sized) and put 28 delay cells on hold ends;
  round two hung leaf 7 on the same net, sized two cells and put 11 delay
  cells; the router ended clean in both. Own measurement on ``7_skew``:

.. list-table:: Port registers against the mean clock arrival (own measurement)
   :header-rows: 1

   * - Corner
     - power-1 (before)
     - skew-2
   * - SS
     - -34.5 to +41.6 ps, 110 beyond 30 ps
     - -24.4 to +27.0 ps, none beyond 30 ps
   * - TT
     - -26.7 to +34.8 ps
     - -21.2 to +22.1 ps
   * - FF
     - -22.6 to +32.1 ps
     - -19.6 to +21.2 ps

The final timing of ``7_skew`` read setup +4.4 ps at SS (+4.8 before, at
``g_bank[3].u_bank.u_stack.u_macro/wd_in[254]``), hold +9.7 ps at SS and +1.8
ps at FF in the functional mode (+4.7 before), and +7.5 ps in the shift mode at
FF. The three worst hold ends are tracker scan paths that were already under
the mending margin before the stage (``u_fetch_tracker.epoch_high[226]/SI``
+5.75 ps, ``[228]`` +6.56 ps, ``[209]`` +6.73 ps in ``eco_timing``), which the
rule leaves alone, and which the moved tracker registers took to +1.83, +2.63
and +2.84 ps: still met, but a weakness of the rule, which should also mend an
end that a change makes worse when it is already under the margin. The 30 ps target is now a
goal on sign-off's port_skew figure in ``signoff/chebec_rsu_compact.toml``.

Sign-off's own figure on this layout (signoff-compact-4) is 27.0 ps at SS, 22.1
ps at TT and 21.2 ps at FF, and the goal passes.
