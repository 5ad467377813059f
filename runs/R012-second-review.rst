R012: the second review's fixes, the outline and the counter channel
====================================================================

The second review's cases were run on the design as it stood (commit a3b5325's RTL with the new bench parts). Three parts failed:

::

   BENCH FAIL release: path 17 frame 0: cut-through frame of 2055 bytes stored ended after 2048 bytes, expected all 2051
   BENCH FAIL long_frames: path 0 frame 0: cut-through frame of 3000 bytes stored ended after 2048 bytes, expected all 2996
   BENCH FAIL reset_sweep: core address 0100 took 212 wait states, expected 4 to 12

``fairness``, ``reset_short`` and ``core_reset`` also failed on the old merge and sweep, as the bench's author reported. The fabric-reset half of ``reset_sweep`` passed: every write left the old or the new value.

RTL
---

Three changes followed (commits 375a340, 7fcd9bd and f2cc485). The read side keeps a holding line for each path and reads a long frame's first line into it ahead of time. The merge's grants pass up to four lines across EOPs. A valid flop for each counter address replaces the sweep. With the holding line alone, the back end's unit test ``long`` still lost 3 or 4 frames as ``REGION``: each started right behind a cut-through frame of 2,049 to 2,055 bytes, in that frame's second line, which the read side had not yet reached. Stage 4 now marks the word that takes a frame past its region, and the read side starts on the frame two cycles early. The unit test then lost no frame, and every bench part passed (``signoff run --only design,bench``: 16 of 16 items).

.. list-table::
   :header-rows: 1

   * - Slice synthesis
     - Before (a3b5325)
     - Holding lines (375a340)
   * - Cells
     - 15,678
     - 17,261
   * - Registers
     - 3,379
     - 3,901
   * - Area with the SRAMs
     - 890,480 um2
     - 926,590 um2

Outline
-------

At the frozen outline the slice would have come to about 58%. We added 20 rows (75.6 um) to the slice instead of width, since that keeps the SRAM column as it was and brings the block nearer 5:1. The slice then placed at 51.8% (407,777 um2 of cells over 787,227 um2), and routed with +0.262 ns of setup slack and +0.022 ns of hold slack in the flow's own report.

Counter channel
---------------

The first top run on the new RTL (commit 7fcd9bd) routed with -3.598 ns at the slow corner, on the counter adders (+0.231 ns after the tree, -1.313 ns at global route). The path had nets of 0.09 to 0.13 pF on single-drive cells. The cells on it were split between the 40 um pin channel of the counter SRAMs (y = 1,000 to 1,013 um) and the row below the lower SRAM (y = 850 um), so each of those nets crossed the SRAM. The valid flags and their masking had added cells that the channel could not hold. With the channel widened to 60.48 um, the top routed with +0.852 ns of setup slack and +0.082 ns of hold slack in the flow's report.

.. list-table::
   :header-rows: 1

   * - Top, flow report, slow
     - 40.32 um channel
     - 60.48 um channel
   * - Setup at global route
     - -1.313 ns
     - +0.910 ns
   * - Setup after detailed route
     - -3.598 ns
     - +0.852 ns
   * - Global route overflow
     - 18 tracks
     - 145 tracks

The wider channel's run left one Metal3 spacing fault in the router's report, between the line-valid wire of slice 3 and the slice's abstract, near its pin. It came back after the wire was destroyed and routed again, also with new guides. The merged GDS's DRC in the sign-off decides whether it is real (run R013).
