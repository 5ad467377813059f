R006: first clock tree and routing of both levels
=================================================

Both levels were taken from placement repair through the clock tree, global and detailed routing and the GDS merge (commit 632ef99). The slice passed all 15 checks of ``signoff run --only timing,layout``. The top failed one, electrical:

::

   9 scan_en pins reach 3.48 ns of slew against a limit of 2.507 ns, in both modes at slow,
   driven by rebuffer2017 (sg13g2_buf_1, 9 loads)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, func, slow (extracted)
     - +0.428 ns
     - +1.707 ns
   * - Hold, func, fast (extracted)
     - +0.084 ns
     - +0.088 ns
   * - Global route overflow
     - 3 tracks
     - 55 tracks
   * - Router violations
     - 0
     - 4
   * - Clock insertion, skew at the registers
     - 1.29 to 1.37 ns, 76 ps
     - 0.85 to 2.11 ns over the slice pins and the centre

Three choices were made from what the runs showed.

- The SRAMs' clock pins are taken off the tree and fed from a tree net that arrives about 0.9 ns before the registers' mean. That closes the 512x32 DIN hold of about 1 ns at the slow corner with the flow's 0.1 ns margin, and gives the DOUT capture flops the same time back.
- A 50%-density placement blockage 100 um either side of each SRAM pin channel's mouth took the slice's overflow from 806 tracks to 3. The congestion map showed it where channel wiring met the CRC and descrambler logic.
- Without a buffer distance the tree builder made trees of 1.12 to 1.26 ns, against 1.41 to 2.04 ns with distances of 160 to 500 um.

The scan-enable slew, the top's overflow and its four router violations at the east edge were left for the next run (R007).
