R007: scan-enable tree, top channels and east pins
==================================================

The failures of R006 were traced to their causes before any setting changed.

- ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no repair ever checked their slew, and the placer and timing repair had built their nets from 1,195 ``buf_1`` and ``inv_1`` cells. The repair stage now builds each of them a tree by location (leaves of at most 8 loads within 150 um on ``buf_2``, trunks of at most 4 branches on ``buf_4``, a repeater every 500 um) and keeps later repairs off it.
- Rows in the 40 um channels and in the 9.6 um edge strips brought rails with via stacks up to the supply straps every few microns, including the straps at x = 6,177 um that four east-edge Metal5 pins touched. Those rows are gone, and all 108 east pins sit beside the north channel, next to the register block.
- The counter SRAMs had no tree net near them at the aim, so their tap fell back to the port net and they were clocked 1.8 ns before the registers' mean. The tap is now the nearest early net with delay buffers after it, and they are 0.90 ns early.
- In the slice, Metal3 keeps its full capacity and Metal2 is cut by half in global routing.
- Repairs from the clock tree on keep 15% of every slew and capacitance limit in hand, since the sign-off extracts the slow corner with 1.12 times the nominal capacitance.

The RTL had changed in between (stage 5, R008), which moved the starting point: rerun unchanged, the top had 328 tracks of overflow and the slice 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup, func, slow
     - +0.428 ns
     - +0.297 ns
     - +1.707 ns
     - +1.573 ns
   * - Hold, func, fast
     - +0.084 ns
     - +0.057 ns
     - +0.088 ns
     - +0.077 ns
   * - Global route overflow
     - 13 tracks
     - 1 track
     - 328 tracks
     - 0 to 10 tracks, one net
   * - Router violations
     - 0
     - 0
     - 4
     - 0
   * - ``--only timing,layout``
     - 15 of 15
     - 15 of 15
     - 14 of 15
     - 15 of 15

The top's remaining overflow is one bit of slice 0's line stream, which some runs route over slice 1 for want of one track in the south channel. Detailed routing finds it a clean path. The slice's one track lies in the 10 um gap west of its SRAM column. Fast-corner hold is positive at both levels but below the flow's 0.1 ns margin. The scan-enable trees add about 740 buffers to each slice (utilization 52.0% to 52.6%) and 1,670 to the top.
