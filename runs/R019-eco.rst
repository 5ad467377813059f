R019: the ECO on the requalified kit
=====================================

The ECO runs as three scripted stages on each level's frozen routed database (``make eco``,
Specification, ECO on the requalified kit). It was developed on the frozen design of run R017
(commit 9462b52 and later, which changed no RTL or frozen layout script after it) and ends at
commit 99b8517. Figures are the flow's own, with the kit's nominal extraction, unless they are
marked as the sign-off's.

Banned cells
------------

``make eco-count`` on the frozen design of R017. Its counts differ from run R018, which counted
the build of R015, because R017 changed the slice's pins and global route and the top was
synthesized again against the new views.

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice (synthesis / repair)
     - Top (synthesis / repair)
     - Block
   * - ``sg13g2_xor2_1``
     - 667 (662 / 5)
     - 51 (51 / 0)
     - 2,719
   * - ``sg13g2_xnor2_1``
     - 1,300 (1,277 / 23)
     - 61 (59 / 2)
     - 5,261
   * - ``sg13g2_dlygate4sd3_1``
     - 46 (0 / 46)
     - 251 (0 / 251)
     - 435
   * - ``sg13g2_mux2_1``, ``sg13g2_mux4_1``
     - 0
     - 0
     - 0
   * - All
     - 2,013 (74 from repair)
     - 363 (253 from repair)
     - 8,415 (549 from repair)

By unit, the slice's cells sit in the gather unit's CRC (1,042), the frame buffer manager
(291), the delineator's cHEC (250), the event counters of the register block (208), the hunt
logic (154), the lane inputs' delay cells (33), the descrambler (32) and the compactor (3). The
top's sit in the line FIFOs (211, 179 of them hold delay cells on the line inputs), the counter
engine (137), the core register block (11), the merge (3) and the AHB-Lite slave (1).

Timing
------

Worst slack in ns, the flow's extraction, functional mode (setup at slow, hold at fast). The
frozen design on the requalified kit is timed with its blocks' frozen views by
``make LEVEL-eco-frozen``.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice setup / hold
     - Top setup / hold
   * - Frozen, installed kit
     - 0.221 / 0.048
     - 0.717 / 0.089
   * - Frozen, requalified kit
     - 0.205 / 0.060
     - 0.476 / 0.092
   * - After the swap
     - 0.076 / 0.063
     - 0.230 / 0.092
   * - After the repair (the ECO)
     - 0.218 / 0.063
     - 0.312 / 0.093

The capacitance alone costs the slice 0.016 ns and the top 0.241 ns. The top's worst path on
the requalified kit is the counter engine's read into ``u_core_regs.response[31]``, a wire
across the centre. The swap costs most where XOR cells lie in series: the slice's worst path after
the swap runs from the frame buffer manager's read side (``u_read.bank_line``) into the enable of
a queue's clock gate, and the top's through the byte counter's adder into
``u_counters.write_bytes[31]``, where each XOR became a NOR and an AOI in series. Hold does not
move, since each banned delay cell became two allowed ones of about the same delay.

What changed
------------

.. list-table::
   :header-rows: 1

   * -
     - Slice
     - Top
   * - Banned instances replaced
     - 2,013 by 4,026 cells
     - 363 by 726 cells
   * - Repair: buffers added, cells resized
     - 129 (fanout), 59
     - 3, 1
   * - Frozen instances without a banned cell
     - 20,015
     - 22,145
   * - Unchanged in place
     - 19,941 (99.63%)
     - 21,820 (98.53%)
   * - Moved, resized, removed
     - 21, 53, 0
     - 324, 1, 0
   * - Nets routed again by the swap
     - 3,567
     - 2,070

Over the block (four slices and the top) 99.39% of the 102,205 frozen instances that use no
banned cell are unchanged in place (``make eco-targets``). A replaced XOR or XNOR loads each of
its inputs twice, which took 129 slice nets over the cells' fanout limit of 8; each got a
buffer.

Faults met on the way
---------------------

- The first swap left the new cells where the rows had room: 49 slice cells landed over 20 um
  from their banned cell, the furthest 350 um (hold delay cells at the SRAM pin channel). New
  cells that land over 20 um away now go back to their place, and the frozen standard cells
  within 15 um may move in a second pass: the slice's furthest new cell is now 38 um away and
  15 frozen cells moved for it, the top's 41 um with 329.
- With the frozen flow's setup margin of 0.05 ns the top's byte counter adder ended at
  0.17 ns, and the frozen top had read 0.11 ns less at sign-off than in the flow. The ECO's
  repair now aims at 0.25 ns. It sized 59 slice cells and one at the top.
- The first sign-off of the ECO slice failed drc and lvs with 411,119 shapes missing from the
  GDS: the merge had read the requalified kit's LEFs by relative paths, which the reader takes
  from the DEF's folder, so it lost every standard cell's LEF and the vias. The merge now makes
  every LEF path absolute and fails on a missing one.
- The sign-off's frozen check reads a DEF start with the platform LEF, which in the requalified
  kit has no banned cell, and stopped at the frozen DEF's first one:

  ::

     error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (sg13g2_xor2_1) for instance (_13937_)

  The check now starts from the frozen netlist and keeps the ports and the clock tree, and the
  ECO target check compares the outline and every pin with the frozen DEF. It fails on a
  spoiled copy with a moved pin and a wider die.
- The first sign-off of the ECO top failed routing (25 faults against the slices' abstracts at
  their north pins), drc (one M2.b at 5263.20, 1174.95 um) and lvs (four wires touching a
  slice's inner Metal3). The ECO slice's own routing had changed its obstructions near the
  pins, and the top's frozen wires met them. The top's swap now gives the slices their ECO
  abstract before anything else and routes every net on a slice pin again (894 nets). After it
  the routing, antenna, slack and electrical checks of the ECO top pass.

Sign-off
--------

The ECO slice's whole sign-off at 5c860c8 passed every check but record, which needs the first
run with ``--record`` (setup +0.157 ns, hold +0.078 ns, power 15.1 mW). The ECO top's whole
sign-off there failed as above, with setup +0.253 ns and hold +0.068 ns. The runs of the whole
``make signoff`` follow in the release record.
