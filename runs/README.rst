Runs
====

Each row is one run of the flow or of the sign-off function checks that decided
something. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast
corner, area is standard-cell area without the macros. A dash means that the stage
did not produce the figure. The records beside this file give the failing paths or
report lines, the diagnosis and the fix.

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
