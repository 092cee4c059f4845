Routing closure
===============

The first global route failed with 49% of the die above what detailed routing can
fill (runs/first_global_route.rst). Runs from the same RTL (build/pd_a to pd_h,
62,128 cells at RESTORE_OUTSTANDING = 2) were judged at global route, one change at
a time.

The cause was the scan stitching, not the floorplan. The stitch script sorted the
flops by band and then by x, and Tcl's ``lsort`` is stable, so the last sort gave
the main order: chains and scan-enable leaf groups ran almost by x alone, and each
link crossed the die height. The timing-driven placement that follows stitching
then pulled flops of unrelated units together along those links.

.. list-table::
   :header-rows: 1

   * - Step
     - Placed wirelength (um)
   * - placement before stitching
     - 1.28 M
   * - after stitching in the old order
     - 2.64 M
   * - after stitching in the corrected order
     - 1.33 M

The stretched nets also explain the first runs' 17,000 placement slew buffers
(1,600 once fixed), their 133,000 to 141,000 cells after repair and the SLVT share
over 25%, since setup repair rebuffered the stretched nets with SLVT cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Die above 100%
     - Wirelength (um)
     - SS setup after route repair (ps)
     - Cells after repair
     - SLVT
   * - pd_a
     - current RTL, old scripts
     - fails, 107,885 overflowing tracks
     - 58%
     - 4.80 M
     - \-
     - 141,117
     - 17.2%
   * - pd_b
     - stitch order fixed, old die (42.7%)
     - passes
     - 6.4%
     - 1.76 M
     - +9.3
     - 86,595
     - 2.6%
   * - pd_d
     - pd_b with the die sized to 48%
     - passes, detailed route 0 violations
     - 4.7%
     - 1.69 M
     - +31.3
     - 85,699
     - 3.7%
   * - pd_e
     - pd_d with the stack macro facing east
     - passes
     - 5.5%
     - 1.62 M
     - +23.6
     - 86,885
     - 3.1%
   * - pd_g
     - pd_d with 4.32 um pin-face bands
     - passes
     - 4.6%
     - 1.70 M
     - +14.9
     - 86,863
     - 3.4%

The stack macro facing east cut wirelength by 4% but cost 8 ps and gained nothing
in congestion, so the architecture's row arrangement stays. Wider pin-face bands
and routability-driven placement changed nothing that mattered. The 28% slew
margin kept for B0 costs 117 cells after repair and no area, so it stays. With the
old growth gone, the core is sized for 1.34 times the synthesized cell area
(212.65 x 319.68 um): 47.5% placed and 48.9% routed.
