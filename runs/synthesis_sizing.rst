Synthesis sizing of the restore window
======================================

The number of outstanding restores, ``RESTORE_OUTSTANDING`` (N), sets the line
credits and the number of restore contexts (``(21 N + 11) / 12``, so 4, 6 and 7
contexts for N = 2, 3 and 4). The specification allows N from 2 to 4, and N is
chosen as the size whose netlist comes nearest the planned 48,000 cells.

Each size was synthesized at full size with the project's script (slow corner,
LVT with SLVT allowed, registers kept, clock gates inferred), for example with
``make synth FLOW_DIR=build/sizing/n2 RESTORE_OUTSTANDING=2``. Cells include
the twelve macros, flops exclude the inferred clock gates, and the area is that
of the standard cells without the macros (12 x 1,517 um2 by their Liberty).

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT share
   * - 2
     - 67,654
     - 17,969
     - 1,511
     - 10,554
     - 2.7%
   * - 3
     - 68,822
     - 19,687
     - 1,854
     - 11,261
     - 2.2%
   * - 4
     - 70,820
     - 20,542
     - 1,844
     - 11,566
     - 3.0%

N = 2 is nearest 48,000 cells, but every size is well above the plan: even at
N = 2 the netlist holds 41% more cells than planned, and about 2,000 more flops
than the architecture's estimate of 16,000. At N = 2 the four banks hold 8,664
flops, the restore unit 3,434, the serializer 1,861 and the fetch-order tracker
1,290 (768 planned). The excess lies in units that N does not size, so the outline
is derived from the synthesized area rather than from the planned cell count.

The figures above were taken from RTL that was still being completed. They were
taken again at the RTL freeze (commit 77b04ff) with the same command, and N = 2
stays nearest 48,000 cells. Registers are flops only, without the clock gates, and
the area is the standard-cell area that synthesis reports less the twelve macros.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Registers
     - Cell area (um2)
   * - 2
     - 58,715
     - 18,471
     - 10,033
   * - 3
     - 61,667
     - 20,263
     - 10,771
   * - 4
     - 63,353
     - 21,155
     - 11,099
