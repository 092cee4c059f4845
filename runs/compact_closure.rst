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
