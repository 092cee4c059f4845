Runs
====

Each row is one run of the flow, of the sign-off command or of one of the project's
own checks that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast
corner, area is standard-cell area without the macros. A dash means that the stage
did not produce the figure, and "(flow)" marks a figure from the flow's own final
report rather than from the sign-off command. The records beside this file give
the failing paths or report lines, the diagnosis and the fix.

The RTL was frozen at commit 77b04ff. Every run from signoff-3 on uses it.
Release 1.0 is commit 5d1e9d5, which run signoff-9 signed off for both
revisions (release.rst). Release 1.1 is commit 3d3ef66: its release run
signoff-compact-5 (compact_signoff.rst) failed the compact derivative only on
the items listed in ``signoff/pending`` (data transition, cell area, workload
power), so the derivative is not signed off on those, and hashes-5 rebuilt A0
and B0 in the same checkout to release 1.0's hashes. The earlier release run
signoff-compact-3 at commit f374460 preceded the port register skew stages.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing
     - 77865d9
     - synthesis, N = 2, 3, 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,523 to 11,608
     - synthesis_sizing.rst
   * - bench-1
     - 51a415e
     - bench, 10 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench_first.rst
   * - mutants-1
     - d7b8fb0
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_first.rst
   * - place-1
     - 77865d9
     - global placement
     - -48.7
     - -1,706
     - \-
     - 0.098 (placement)
     - \-
     - 17,131
     - first_placement.rst
   * - try-1
     - d7b8fb0
     - global route (failed)
     - +4.4 after repair
     - 0
     - +10.0
     - 52,896 edges
     - \-
     - 18,373
     - first_global_route.rst
   * - closure
     - 9fd1824
     - global route; detailed route on pd_d
     - +31.3 after repair (pd_d)
     - 0
     - \-
     - 0 from pd_b on
     - 0 (pd_d)
     - \-
     - routing_closure.rst
   * - signoff-1
     - 9fd1824
     - GDS, sign-off stopped after the rtl check
     - +61.2 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0 (router)
     - \-
     - first_signoff.rst
   * - signoff-2
     - 4c17329
     - sign-off, SIGNOFF PASS; own checks fail
     - +37.1
     - 0
     - +7.8
     - 0
     - 0
     - 14,575
     - signoff_closure.rst
   * - signoff-3
     - 77b04ff
     - sign-off, SIGNOFF FAIL
     - +74.3
     - 0
     - +2.8
     - 0
     - 0
     - 14,138
     - signoff_closure.rst
   * - signoff-4
     - 77b04ff (flow 298a94a)
     - sign-off, no verdict (out of memory)
     - +51.2 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - 0 (router)
     - 14,199
     - signoff_closure.rst
   * - signoff-5
     - 77b04ff (commit 2b4adcd)
     - sign-off, SIGNOFF PASS, own checks pass
     - +64.3
     - 0
     - +2.5
     - 0
     - 0
     - 14,199
     - signoff_closure.rst
   * - mutants-2
     - 77b04ff (bench at dd678a9)
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_freeze.rst
   * - formal-91
     - 77b04ff
     - proof of mutant 91 against the RTL, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_freeze.rst
   * - size-1
     - 77b04ff (layout of signoff-5)
     - cell classes of the final database
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,199
     - size_record.rst
   * - corr-1
     - 77b04ff (layout of signoff-5)
     - timing comparison with sign-off, endpoint by endpoint
     - +64.3
     - 0
     - +2.5
     - \-
     - \-
     - 14,199
     - hold_correlation.rst
   * - b0-trial
     - 77b04ff (scripts e242167)
     - B0 ECO, routed, flow timing with B0 constraints
     - +64.3
     - 0
     - +0.9 (B0)
     - \-
     - 0 (router)
     - 14,207
     - b0_stepping.rst
   * - signoff-6
     - 77b04ff (commit b61a13a)
     - make signoff, A0 with --release: no verdict (out of memory)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,199
     - release.rst
   * - signoff-b0-1
     - 77b04ff (commit b61a13a)
     - make signoff, B0 with --record: SIGNOFF PASS, own checks pass
     - +64.3
     - 0
     - +0.9 (B0)
     - 0
     - 0
     - 14,207
     - b0_stepping.rst
   * - signoff-7
     - 77b04ff (commit 8cf32fc)
     - make signoff, A0 with --release: SIGNOFF PASS, own checks pass on A0 and B0; B0's --release run stopped for memory
     - +64.3
     - 0
     - +2.5
     - 0
     - 0
     - 14,199
     - release.rst
   * - signoff-8
     - 77b04ff (commit 5d1e9d5)
     - make signoff, B0 then A0, both with --release: own checks pass on A0 and B0; no verdict (machine shut down)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release.rst
   * - signoff-9
     - 77b04ff (commit 5d1e9d5)
     - make signoff, B0 then A0, both with --release: SIGNOFF PASS for B0 and A0, own checks pass on both (release 1.0)
     - +64.3 (A0 and B0)
     - 0
     - +2.5 (A0), +0.9 (B0)
     - 0
     - 0
     - 14,199 (A0), 14,207 (B0)
     - release.rst
   * - release-hashes
     - 77b04ff (commit 5d1e9d5 and 20a241e)
     - A0 and B0 rebuilt at 5d1e9d5 and with the derivative's flow scripts: DEF, GDS, netlist and SPEF equal release 1.0's
     - +64.3 (A0)
     - \-
     - +2.5 (A0), +0.9 (B0)
     - \-
     - \-
     - 14,199 (A0)
     - release_hashes.rst
   * - compact-1
     - 77b04ff (scripts baa0dcb)
     - derivative, first global route with A0's repair settings; failed after repair
     - +3.5 (repair)
     - \-
     - +10.0 (repair)
     - 985 tracks, 18% above 100%
     - \-
     - 15,625 (repair)
     - compact_first_route.rst
   * - compact-2 to 5, e4 to e9
     - 77b04ff
     - derivative, repair stage and global route, one cause a run
     - -131.0 to +9.8 (repair)
     - \-
     - \-
     - failed or 120 tracks
     - \-
     - 13,788 to 15,147 (repair)
     - compact_closure.rst
   * - c8 to c16
     - 77b04ff
     - derivative, global and detailed route trials
     - -133.8 to +29.3 (repair)
     - \-
     - \-
     - 13.0 to 16.1% above 100%
     - 34,602 to 0
     - 13,895 to 14,863 (repair)
     - compact_closure.rst
   * - compact-final
     - 77b04ff (scripts 20a241e)
     - derivative through its closing ECO, routed and extracted (flow)
     - -1.6 (flow)
     - -1.6, one endpoint
     - +1.4 (flow)
     - 0
     - 0 (router)
     - 15,647
     - compact_closure.rst
   * - signoff-compact-1
     - 77b04ff (commit fa12841)
     - make signoff SIGNOFF_REVISIONS=compact with --record on compact-final: no verdict (not ended at landing); routing, DRC, LVS, structure, slew and setup failed
     - -1.6
     - -1.6, one endpoint
     - pass
     - \-
     - router, DRC and LVS faults
     - 15,647
     - compact_signoff.rst
   * - e1 to e12, r1
     - 77b04ff
     - derivative, closing ECO trials on compact-final's routed database (e9 and e10 on compact-final-2's; r1: the flow with a 20% slew margin on the global routes)
     - -150.7 to +4.5 (flow) for those routed to the end
     - \-
     - +2.8 to +4.7 (flow)
     - \-
     - 196 to 0 (router)
     - \-
     - compact_closure.rst
   * - compact-final-2
     - 77b04ff (scripts aaae0c3)
     - derivative through its closing ECO, routed anew and extracted (flow)
     - +4.8 (flow)
     - 0 (flow)
     - +4.7 (flow)
     - 0
     - 0 (router)
     - 15,647
     - compact_closure.rst
   * - signoff-compact-2
     - 77b04ff (commit a7fbb61)
     - make signoff SIGNOFF_REVISIONS=compact with --record on compact-final-2: SIGNOFF FAIL, 26 passed; goals failed (power 82.262 mW, cell area); electrical open (132 slew pins)
     - +4.8
     - 0
     - +4.7
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,646
     - compact_signoff.rst
   * - a0-power
     - 77b04ff (release 1.0 layout)
     - own idle power check's load window priced on A0's final layout, for the derivative's power comparison: 48.8 mW, 12.8 mW of standard cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - compact_closure.rst
   * - g40, g20, g10, m10
     - 77b04ff (scripts f374460 in the router's shell)
     - derivative, SLVT traded for LVT on compact-final-2 in the router's shell: about 19,300 cells, six new pins over 110 ps in the final timing
     - +4.8 (flow)
     - \-
     - +4.7 (flow)
     - \-
     - \-
     - 15,647
     - compact_closure.rst
   * - power-1
     - 77b04ff (commit f374460)
     - derivative, power recovery stage (8_power) on compact-final-2: 19,997 cells traded, load window 49.8 to 49.3 mW
     - +4.8 (flow)
     - 0 (flow)
     - +4.7 (flow)
     - \-
     - 0 (unchanged wires)
     - 15,647
     - compact_closure.rst
   * - r1-power
     - 77b04ff
     - derivative, LVT logic traded for RVT after power-1 (trial): 58,885 cells, load window 49.3 to 49.1 mW
     - +4.8 (stage timer)
     - \-
     - \-
     - \-
     - 0 (unchanged wires)
     - 15,647
     - compact_closure.rst
   * - t3
     - 77b04ff
     - derivative, global-route stage again with the earlier slew buffers removed (judged at global route)
     - -139.8 (global routes)
     - \-
     - +3.5 (global routes)
     - \-
     - \-
     - 15,434
     - compact_closure.rst
   * - s1
     - 77b04ff
     - derivative, drivers of nets over 110 ps traded from LVT to SLVT on power-1's layout (trial): 98 cells, 132 to 114 pins over at SS
     - +4.8 (flow)
     - \-
     - +4.7 (flow)
     - \-
     - 0 (unchanged wires)
     - 15,647
     - compact_closure.rst
   * - signoff-compact-3
     - 77b04ff (commit f374460)
     - make signoff SIGNOFF_REVISIONS=compact with --release from a clean checkout on the rebuilt layout (8_power): SIGNOFF FAIL, 26 passed; electrical failed (132 slew pins), goals failed (power 81.907 mW, cell area); lock not applicable (no locked copy beside the clone; --only lock passed)
     - +4.8
     - 0
     - +4.7
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,646
     - compact_signoff.rst
   * - hashes-3
     - 77b04ff (commit f374460)
     - make check-release-hashes: A0 and B0 rebuilt, 8 of 8 files equal release 1.0's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_hashes.rst
   * - try1
     - 77b04ff
     - derivative, port register skew trial on power-1's layout: delay buffers ahead of early subtrees, late subtrees hung one level up; 1 of 10 changes kept (delays cost setup or hold, hanging up moved 61 to 64 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - compact_closure.rst
   * - try2, try3
     - 77b04ff
     - derivative, port register skew trials: clock cells sized only; tracker's late registers stay at 39.9 to 41.1 ps, router left 100 and 181 violations in the core's centre
     - \-
     - \-
     - \-
     - \-
     - 100, 181
     - \-
     - compact_closure.rst
   * - skew-1
     - 77b04ff
     - derivative, skew stage after the power recovery on the database made from DEF: router 74, then 10,150 violations; stopped
     - \-
     - \-
     - \-
     - \-
     - 10,150
     - \-
     - compact_closure.rst
   * - sk7
     - 77b04ff
     - derivative, skew stage, one round on the ECO database: port registers -24.4 to +33.4 ps at SS; hold -11.8 ps at FF on tracker scan paths
     - +4.8 (flow)
     - \-
     - -11.8 (flow)
     - \-
     - 0
     - \-
     - compact_closure.rst
   * - skew-2
     - 77b04ff (commit 6138c7c)
     - derivative, make VARIANT=compact skew power: two skew rounds with hold mending (14 changes, 39 delay cells), power recovery with slew drivers traded up; port registers -24.4 to +27.0 ps at SS (own measurement), 125 pins over 107.8 ps
     - +4.4 (flow)
     - \-
     - +1.8 (flow)
     - \-
     - 0
     - \-
     - compact_closure.rst
   * - hashes-4
     - 77b04ff (commit 6138c7c)
     - make check-release-hashes on the existing A0 and B0 builds (no stage's inputs changed, nothing rebuilt): 8 of 8 files equal release 1.0's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_hashes.rst
   * - signoff-compact-4
     - 77b04ff (commit 6138c7c)
     - make signoff SIGNOFF_REVISIONS=compact with --record on skew-2's layout: SIGNOFF OPEN, 26 passed; electrical open (115 slew pins), goals open (power 81.906 mW, cell area); port_skew 27.0 ps passes its 30 ps goal
     - +4.4
     - 0
     - +1.8
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,649
     - compact_signoff.rst
   * - signoff-compact-5
     - 77b04ff (commit 3d3ef66)
     - release run of release 1.1: make signoff SIGNOFF_REVISIONS=compact with --release from a clean clone, build/ empty, 3 h 58 min: SIGNOFF FAIL, 27 passed; electrical (115 slew pins) and goals (power 81.906 mW, cell area) fail, both listed pending; figures equal signoff-compact-4's
     - +4.4
     - 0
     - +1.8
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,649
     - compact_signoff.rst
   * - hashes-5
     - 77b04ff (commit 3d3ef66)
     - make check-release-hashes in signoff-compact-5's checkout, A0 and B0 rebuilt from synthesis: 8 of 8 files equal release 1.0's
     - +64.3 (flow)
     - \-
     - +2.5, +0.9 (flow)
     - \-
     - \-
     - \-
     - release_hashes.rst
   * - handshake-1
     - 87d23d8 (released RTL)
     - own check ``make check-handshake``, first version (24 cases): 313 captures less than 943 ps after a change of the held data, the closest 0 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - rate-1
     - 87d23d8 and bbd5b08
     - testbench ``restore_rate`` at N = 4 (``make bench-restore-rate``): 3.122 cycles a ray before, 3.000 after; N = 2 5.381 both
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - a0-ab83ff8
     - ab83ff8
     - A0 flow to final timing in a clean clone (8 threads); sign-off command stopped, since hold missed on one port path
     - +68.8 (flow)
     - \-
     - -3.6 (flow)
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - ci-9533467
     - ab83ff8 (commit 9533467)
     - ``bash .ci/run``, clean clone, empty ``HOME``, 4 threads: 15 of 15 steps, placed netlists of A0 and the derivative proved equivalent
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - handshake-2
     - bbd5b08
     - own check widened to 116 cases (six clock pairs, overlapping resets, stopped ``apb_pclk``): 11 fail on the commit before, all pass on bbd5b08, the closest capture 1,001 ps after a change
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - b0-bbd5b08
     - bbd5b08
     - B0 ECO on A0's bbd5b08 layout: 220 changed cells, slew repair resized 172 hold delay cells; mended by commit cc04c1a (64 changed cells)
     - +50.8 (flow)
     - \-
     - -11.7, then +2.6 (flow)
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - compact-bbd5b08
     - bbd5b08 (commits 664fb5a and 5f0618f)
     - ``make compact`` from synthesis in a clean clone, at six threads and again at twelve: the same layout to the final timing; the closing ECO changed 14,023 cells and the router left 70,435 violations, so no ``7_eco`` layout; sign-off not run
     - -147.8 (flow, before the ECO)
     - \-
     - +3.7 (flow, before the ECO)
     - \-
     - 70,435 router violations in the ECO
     - \-
     - repair_round.rst
   * - signoff-10
     - bbd5b08
     - make signoff SIGNOFF_REVISIONS=a0 with --record in a clean clone, THREADS=8, 2 h 51 min: SIGNOFF PASS, 28 passed; own checks pass
     - +50.8
     - 0
     - +5.5
     - \-
     - 0 (routing, DRC and LVS pass)
     - 14,275.5
     - repair_round.rst
   * - signoff-b0-2
     - bbd5b08
     - make signoff SIGNOFF_REVISIONS=b0 with --record beside A0's command: stopped by the memory limit after 12 minutes (no verdict); its own checks passed on B0's layout
     - +50.8 (flow)
     - \-
     - +2.6 (flow)
     - \-
     - 0 router violations (flow)
     - 14,277.0 (own check)
     - repair_round.rst
   * - hashes-6
     - 77b04ff (release 1.0 from commit 5d1e9d5, check at commit d9a3219)
     - ``make check-release-hashes``, now building release 1.0 from its own commit in ``build/release_source``: 8 of 8 files equal release 1.0's
     - +64.3 (flow)
     - \-
     - +2.5, +0.9 (flow)
     - \-
     - \-
     - \-
     - release_hashes.rst
   * - signoff-b0-3
     - bbd5b08 (clone at commit 5f0618f)
     - make signoff SIGNOFF_REVISIONS=b0 with --record, SIGNOFF_JOBS=6, 2 h 50 min: SIGNOFF PASS, 29 passed; own checks pass; 64 changed cells
     - +50.8
     - 0
     - +2.6
     - \-
     - 0 (routing, DRC and LVS pass)
     - 14,277.0
     - repair_round.rst
   * - r11-grt
     - 77b04ff (release 1.1, commit 3d3ef66)
     - the derivative rebuilt to global route for comparison: 0 port registers outside 30 ps
     - -72.1 (global routes, after repair)
     - -4,156.7
     - +6.2 (FF, global routes)
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c1
     - bbd5b08
     - the derivative's tree balanced by gate (10 ps): 0 port registers outside 30 ps (417 before); global route stage, slack after each repair printed
     - -126.0 (global routes, after repair)
     - -20,057.8
     - +5.1 (FF, global routes)
     - \-
     - \-
     - 14,276 (repair stage)
     - repair_round.rst
   * - repair-c2
     - bbd5b08
     - and setup repair after the late slew repair: routed, closing ECO stopped (its timer left -34.1 ps)
     - -15.1 (global routes), -77.6 (final)
     - \-
     - +0.8 (FF, final)
     - \-
     - 1,359 router violations before the ECO
     - \-
     - repair_round.rst
   * - repair-c3
     - bbd5b08
     - closing ECO of repair-c2's layout with the first hold trim (720 of 1,423 out): stopped at ODB-0372, a clock buffer left driving nothing
     - +36.2 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c4
     - bbd5b08 (flow of commit 5e23e00)
     - the dead clock buffer taken out: routed, closing ECO (379 hold cells out, 1,324 changed cells)
     - -63.5 (final), -22.9 (ECO)
     - \-
     - +5.1 (FF, ECO)
     - \-
     - 0 router violations (ECO)
     - \-
     - repair_round.rst
   * - signoff-11
     - bbd5b08 (clean clone of commit 278a1e8)
     - make signoff SIGNOFF_REVISIONS=a0 with --release, SIGNOFF_JOBS=4, 3 h 6 min: SIGNOFF PASS, 29 passed, record 25 of 25; own checks pass; 6_final.def equal to signoff-10's
     - +50.8
     - 0
     - +5.5
     - \-
     - 0 (routing, DRC and LVS pass)
     - 14,275.5
     - repair_round.rst
   * - signoff-b0-4
     - bbd5b08 (clean clone of commit 278a1e8)
     - make signoff SIGNOFF_REVISIONS=b0 with --release: B0's layout built (7_b0.def equal to signoff-b0-3's), stopped before its command started, for memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - hashes-7
     - bbd5b08 (clone at commit 1c4da6e, then 20e90a8)
     - A0 and B0 rebuilt after the derivative's flow changes: 6_final.def and 7_b0.def equal to signoff-10's and signoff-b0-3's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c5
     - bbd5b08 (work clone at 24fd07e, uncommitted setting)
     - the derivative's closing ECO with area_per_period 20 before its setup repair: stopped at bank 2's clock gate enable at +3.5 ps in the ECO's timer (+5.0 without it); stopped before routing
     - +3.5 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c6
     - bbd5b08 (work clone of 8b5033e's flow)
     - closing ECO from 20e90a8's 6_final with the setup repair set to go on past ends that cannot meet, and the aim as a margin: the same setup repair as at 1c4da6e; stopped while routing
     - +5.0 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c7
     - bbd5b08 (work clone)
     - the same with the aim as 45 ps of added setup uncertainty: stopped at bank 2's coarse gate enable with 423 ends under the aim; stopped after setup repair
     - +4.9 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c8
     - bbd5b08 (work clone)
     - repair-c7 with only the changed nets routed again
     - +4.9 (ECO timer)
     - \-
     - \-
     - \-
     - 48,818
     - \-
     - repair_round.rst
   * - repair-c9
     - bbd5b08 (work clone)
     - skew rounds ahead of the ECO (0 router violations each, port registers -25.6 to +35.3 ps at SS after them); ECO with the clock wires kept: router 2,770 after the first call, 35,409 after the fifth with nets taken up; stopped
     - \-
     - \-
     - \-
     - \-
     - 35,409
     - \-
     - repair_round.rst
   * - repair-c10
     - bbd5b08 (work clone)
     - third skew round with a 45 um reach on repair-c9's 7_skew: estimate -25.5 to +28.8 ps at SS; router 1,248 after the first call, 28,181 after the sixth
     - \-
     - \-
     - \-
     - \-
     - 28,181
     - \-
     - repair_round.rst
   * - repair-c11
     - bbd5b08 (work clone)
     - ECO from repair-c9's 7_skew, every wire anew, aim as uncertainty, repair set to go on past ends that cannot meet: setup repair to +18.1 ps in its timer (681 resized); stopped in the first router call
     - +18.1 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c12
     - bbd5b08 (work clone)
     - repair-c11 with each router call going on from the last one's wires: 1,262, 1,262, then 1,093 violations four times; stage failed (the same again with layer reserves set in the ECO)
     - +18.1 (ECO timer)
     - \-
     - \-
     - \-
     - 1,093
     - \-
     - repair_round.rst
   * - repair-c13
     - bbd5b08 (work clone)
     - repair-c12 without that repair setting: setup repair to +17.9 ps; stopped in the first router call at about 700 violations
     - +17.9 (ECO timer)
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c14
     - bbd5b08 (work clone of 8b5033e's scripts)
     - first skew stage on 20e90a8's 7_eco with each router call going on from the last one's wires: 43 violations after the first call, 0 after the second
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - repair-c15
     - bbd5b08 (clone of c1f845b with signoff-compact-6's build)
     - ``make THREADS=6 compact``: closing ECO rebuilt to the same 7_eco.def (-17.3 ps at SS in signoff-compact-6's timing), first skew stage routed (43, then 0 violations), second skew stage failed: 864 router violations after the first call, 1,071 after the sixth
     - -17.3 (7_eco)
     - \-
     - \-
     - \-
     - 1,071
     - \-
     - repair_round.rst
   * - hashes-8
     - bbd5b08 (clone of 8b5033e with flow/eco.tcl changed, hashes-7's build)
     - B0's ECO rebuilt: 7_b0.def equal to signoff-b0-3's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c16
     - bbd5b08 (work clone, commits abfe379 and cfad7e7)
     - chained repair buffers taken out on the global routes (6,892, 4 left); final timing; closing ECO (1,121 changed cells); both skew stages routed (0 violations); setup -22.0 and hold -8.9 (SS), -8.4 (FF) after them
     - -0.6 (ECO), -22.0 (skew)
     - \-
     - +4.4 (ECO), -8.4 (skew)
     - \-
     - 0 router violations in each stage
     - \-
     - repair_round.rst
   * - repair-c17
     - bbd5b08 (work clone, commit d29939b)
     - second closing ECO from the skew layout (router 501, 1,075, 1,098, 0; 5,042 changed cells), then the power recovery; port registers -27.1 to +30.1 ps (SS), -23.3 to +28.8 ps (FF)
     - -18.2 (flow)
     - \-
     - +0.8 (flow)
     - \-
     - 0 router violations; 342 pins over 110 ps at SS (flow)
     - \-
     - repair_round.rst
   * - repair-c18
     - bbd5b08 (work clone)
     - second closing ECO routing only its 8,477 changed nets: router diverged to 30,130 violations
     - \-
     - \-
     - \-
     - \-
     - 30,130 router violations
     - \-
     - repair_round.rst
   * - repair-c19
     - bbd5b08 (work clone)
     - third skew round with a 45 um reach: routed (0 violations), port registers to +33.6 ps (SS), +33.1 ps (FF)
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - repair-c20
     - bbd5b08 (work clone)
     - third closing ECO: setup repair stopped at +5.5 ps in its timer; stopped in its router for the sign-off command
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - repair_round.rst
   * - hashes-9
     - bbd5b08 (clean clone of commit cfad7e7, THREADS=4)
     - A0 and B0 rebuilt with the chain step in the flow: 6_final.def and 7_b0.def equal to signoff-10's and signoff-b0-3's
     - +50.8 (B0, flow)
     - \-
     - +2.6 (B0, flow)
     - \-
     - \-
     - \-
     - repair_round.rst
   * - repair-c21
     - bbd5b08 (work clone, uncommitted option)
     - second closing ECO with the hold trim taking delay cells made from repair buffers: 287 trimmed, router 44 then 0, 1,275 changed cells; port registers -26.3 to +28.6 ps (SS), -23.4 to +27.7 ps (FF)
     - -27.3 (flow)
     - \-
     - +1.9 (flow)
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - repair-c22
     - bbd5b08 (work clone, uncommitted options)
     - and chained buffers taken out after the ECO's slew repair (1,142): router 0 in one call, 4,752 changed cells, 48 registers resized; port registers to +33.9 ps (SS); hold -0.7 ps at SS
     - -1.7 (flow)
     - \-
     - +2.2 (flow)
     - \-
     - 0 router violations; 316 pins over 110 ps at SS (flow)
     - \-
     - repair_round.rst
   * - repair-c23
     - bbd5b08 (work clone, options of commit 68b3971)
     - as repair-c22 with the registers held at their size: router 0 in one call, 4,910 changed cells; port registers to +34.5 ps (SS)
     - -12.6 (flow)
     - \-
     - +1.6 (flow)
     - \-
     - 0 router violations; 331 pins over 110 ps at SS (flow)
     - \-
     - repair_round.rst
   * - repair-c24
     - bbd5b08 (work clone, uncommitted option)
     - second closing ECO routing only its 1,478 changed nets, the router called again from its wires: stalled at 1,158 violations
     - \-
     - \-
     - \-
     - \-
     - 1,158 router violations
     - \-
     - repair_round.rst
   * - hashes-11
     - bbd5b08 (clone of commit 9a9da4e, hashes-9's build)
     - B0's ECO rebuilt with the unset ECO options in the scripts: 7_b0.def equal to signoff-b0-3's
     - +50.8 (flow)
     - \-
     - +2.6 (flow)
     - \-
     - \-
     - \-
     - repair_round.rst
   * - signoff-b0-5
     - bbd5b08 (clean clone of commit 95dbc40)
     - make signoff SIGNOFF_REVISIONS=b0 with --release, THREADS=6, SIGNOFF_JOBS=4: layouts rebuilt to signoff-10's and signoff-b0-3's files, own checks pass; command stopped by the memory limit after 51 minutes, 25 checks passed
     - \-
     - \-
     - \-
     - \-
     - drc passed before the stop
     - \-
     - repair_round.rst
   * - hashes-10
     - bbd5b08 (clone of commit 0af5979, hashes-9's build)
     - B0's ECO rebuilt after a comment change in its script: 7_b0.def equal to signoff-b0-3's
     - +50.8 (flow)
     - \-
     - +2.6 (flow)
     - \-
     - \-
     - \-
     - repair_round.rst
   * - signoff-compact-7
     - bbd5b08 (work clone at commit e1ec823, repair-c17's build)
     - make signoff SIGNOFF_REVISIONS=compact with --record, SIGNOFF_JOBS=4, 2 h 35 min: SIGNOFF FAIL, 24 passed; failed slack (-18.2 ps) and clocks (clock transition 77.0 ps at TT, 4 pins); open electrical (342 pins) and goals (15,335 um2, 81.949 mW)
     - -18.2
     - \-
     - +0.8
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,335
     - repair_round.rst
   * - repair-c25
     - bbd5b08 (work clone at commit f033907, repair-c17's build up to the second closing ECO)
     - clock reach stage (3 buffers for 5 register clock pins, 0 router violations) and power recovery with setup trades up to SLVT (16 cells): worst register clock transition 50.8 ps at TT (own reading), 342 pins over 110 ps at SS
     - +5.0 (flow)
     - \-
     - +0.8 (flow)
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
   * - signoff-b0-6
     - bbd5b08 (clean clone of commit e47b985)
     - make signoff SIGNOFF_REVISIONS=b0 with --release, THREADS=6, SIGNOFF_JOBS=4: layouts rebuilt to signoff-10's and signoff-b0-3's files, own checks pass; SIGNOFF PASS, 30 passed, record 26 of 26
     - +50.8
     - \-
     - +2.6
     - \-
     - 0 (routing, DRC and LVS pass)
     - 14,277
     - repair_round.rst
   * - signoff-compact-8
     - bbd5b08 (work clone at commit f033907, repair-c25's build)
     - signoff run on the derivative with --record, -j 4, 2 h 33 min: SIGNOFF OPEN, 26 passed; open electrical (342 pins) and goals (15,335 um2, 81.951 mW); own checks: utilization (62.00%) and cells (hold buffer count) fail, the rest pass
     - +5.0
     - \-
     - +0.8
     - \-
     - 0 (routing, DRC and LVS pass)
     - 15,335
     - repair_round.rst
   * - hashes-12
     - bbd5b08 (clean clone of commit 0f89540)
     - make compact THREADS=6: every stage's DEF equal to repair-c25's, 8_power.def c2ceb3a4…; the GDS differs only in its header dates
     - +5.0 (flow)
     - \-
     - +0.8 (flow)
     - \-
     - 0 router violations
     - \-
     - repair_round.rst
