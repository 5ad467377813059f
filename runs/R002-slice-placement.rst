R002 and R003: slice and top placement
======================================

The first placement of the full slice (commit 94550f5) used the 1,248 um outline that had been sized on the units as they stood before integration. The floorplan check failed it on utilization:

::

   FAIL utilization: 55.0% (359130 um2 of cells over 652787 um2), target 52% within 2 points

Timing at placement repair was met with margin (worst setup slack +0.611 ns at the slow corner, ideal clocks), so the cell area was not inflated by repair. The cause was the outline alone. We widened the slice by 36.48 um to 1,284.48 um (2,676 sites), which keeps the width a whole number of sites for the mirrored copies, and the top by four times that.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,248 um (R002)
     - 1,284.48 um (R003)
   * - Slice utilization
     - 55.0%
     - 52.0%
   * - Worst setup slack, slow
     - +0.611 ns
     - +0.550 ns
   * - Worst hold slack
     - -0.674 ns
     - -0.680 ns
   * - Placed instances
     - 18,687
     - 18,687

The top placed in the same run with its centre at 54.6% and a worst setup slack of +1.915 ns. Every channel check passed (40.3 um between slices 0 and 1 and between 2 and 3, 49.1 um north and south channels).

The hold misses at both levels are the SRAM write pins (about 1 ns of DIN hold at the slow corner) and the first flops after the SRAMs' neighbours. Hold is repaired after the clock tree, so these figures are not judged here.

All slacks above are from placement with ideal clocks and estimated wires. No clock tree, routing or extraction had been done.
