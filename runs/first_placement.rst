First full-size placement
=========================

The first placement of the full design (RESTORE_OUTSTANDING = 2, 67,654 cells,
17,969 flops, 20 scan chains) reached global placement with a worst setup slack of
-48.7 ps and a TNS of -1.71 ns at the slow corner, with estimated parasitics, scan
flops, clock gates, derates and uncertainty. Two placement settings took it there
from -455 ps: the placer's spreading of registers along late paths was turned off
for a second pass, and the slew repair was repeated after legalization.

The worst paths were all RTL depth across the die:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - command dispatch to the bank's ring flops
     - -48.7
     - slot compare, dispatch and the 64-row fan-out in one cycle, 130 ps of wire
   * - restore read address
     - -34
     - 34-bit address adder between the context and the request queue
   * - stack push write data
     - -31
     - ring lookup, position adder and row merge in the write cycle
   * - core reset
     - (bounded)
     - one synchronizer output drives about 18,000 synchronous resets

The floorplan check failed on two targets. Utilization was 58% against 48%,
because the core had been sized from the synthesized area and the scan swap (about
1,300 um2) and the slew buffers of the wide buses (about 4,700 um2) came after it.
The clk chains held 939 flops each against about 800. The core is now sized for
1.7 times the synthesized cell area, and the design has 24 chains (775 flops on
each clk chain).
