R018: banned cells in the frozen design, and the ECO target check on a stand-in
===============================================================================

The late kit update bans ``sg13g2_mux2_1``, ``sg13g2_mux4_1``, ``sg13g2_xor2_1``,
``sg13g2_xnor2_1`` and ``sg13g2_dlygate4sd3_1``. Before the ECO starts we counted them in the
routed slice and top of the signed-off design with ``make eco-count``, with ``ECO_FROZEN``
pointing at the build of run R015. That build was made at commit ab0395b, and a5f50d2 changed no
RTL, constraint or flow script after it. The target reads ``11_droute.def`` and ``11_droute.v``
of each level. Both list the same banned instances at both levels.

No ``sg13g2_mux2_1`` or ``sg13g2_mux4_1`` is used. The only mux cells are three
``sg13g2_mux2_2`` (one in the slice, two at the top), which stay allowed.

By cell
-------

A cell counts as inserted by repair when the DEF marks it ``+ SOURCE TIMING``. Its name was
checked as well: every marked banned cell has a repair name (``hold``, ``input``, ``output``,
``remap`` and a number) and every unmarked one a synthesis name (``_13938_``), so the two never
disagree. The block counts each slice four times.

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice (synthesis / repair)
     - Top (synthesis / repair)
     - Block
   * - ``sg13g2_xor2_1``
     - 674 (666 / 8)
     - 52 (50 / 2)
     - 2,748
   * - ``sg13g2_xnor2_1``
     - 1,288 (1,272 / 16)
     - 66 (64 / 2)
     - 5,218
   * - ``sg13g2_dlygate4sd3_1``
     - 83 (0 / 83)
     - 230 (0 / 230)
     - 562
   * - ``sg13g2_mux2_1``, ``sg13g2_mux4_1``
     - 0
     - 0
     - 0
   * - All
     - 2,045
     - 348
     - 8,528
   * - Inserted by repair
     - 107 (5.2%)
     - 234 (67.2%)
     - 662 (7.8%)

Every banned delay cell came from repair. In the slice 38 are named ``hold`` and 45
``input``, at the top 131 ``hold`` and 99 ``output``, so the port buffers are delay cells in the
routed database as well. The 28 XOR and XNOR cells from repair are all named ``remap``.

By unit
-------

Combinational cells and buffers carry no unit in their names, so ``count`` places each banned
cell by its connectivity in the netlist. It takes the unit that holds most of the nearest
registers, clock gates or macros in the cell's fan-out, and a cell whose fan-out reaches only
output ports takes the nearest ones of its fan-in. Every slice cell was placed by its fan-out.
At the top 233 were placed by fan-out and 115 by fan-in, which are the delay cells ahead of the
``pkt_*`` and ``scan_out`` ports.

.. list-table:: Slice
   :header-rows: 1

   * - Unit
     - xor2_1
     - xnor2_1
     - dlygate4sd3_1
     - All
     - From repair
   * - ``u_back.u_gather``
     - 298
     - 743
     - 0
     - 1,041
     - 4
   * - ``u_back.u_fbm``
     - 136
     - 153
     - 38
     - 327
     - 51
   * - ``u_front.u_delineate``
     - 58
     - 191
     - 0
     - 249
     - 7
   * - ``u_regs``
     - 121
     - 74
     - 13
     - 208
     - 13
   * - ``u_front.u_hunt``
     - 45
     - 108
     - 0
     - 153
     - 0
   * - ``u_front.u_descramble``
     - 16
     - 16
     - 0
     - 32
     - 0
   * - ``u_front.u_lane_in``
     - 0
     - 0
     - 32
     - 32
     - 32
   * - ``u_back.u_compact``
     - 0
     - 3
     - 0
     - 3
     - 0

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - xor2_1
     - xnor2_1
     - dlygate4sd3_1
     - All
     - From repair
   * - ``u_fifo`` (the four line FIFOs)
     - 10
     - 22
     - 97
     - 129
     - 97
   * - ``u_skid``
     - 0
     - 0
     - 107
     - 107
     - 107
   * - ``u_counters``
     - 41
     - 41
     - 3
     - 85
     - 7
   * - ``u_core_regs``
     - 0
     - 0
     - 15
     - 15
     - 15
   * - ``u_slice0`` to ``u_slice3``
     - 0
     - 0
     - 8 (1, 3, 3, 1)
     - 8
     - 8
   * - ``u_merge``
     - 1
     - 2
     - 0
     - 3
     - 0
   * - ``u_ahb_slave``
     - 0
     - 1
     - 0
     - 1
     - 0

The nearest registers (``--by-register`` in the target's report) show what the XOR and XNOR
cells are:

- CRC-32 in ``u_back.u_gather``: 925 cells feed the per-path CRC state (``bank_crc``), 106
  the FCS compare (``out_fcs_ok``) and 10 the fill and byte counts. The unit holds 53% of the
  slice's 1,962 XOR and XNOR cells.
- cHEC in ``u_front.u_delineate``: 249 cells of the core-header syndrome and its single-bit
  correction (``g_bank.held``, ``correct``, ``word_out``).
- ``u_front.u_hunt``: 153 cells of the HDLC escape and the GFP type-header check
  (``hunt_word``, ``g_bank.held``).
- The descrambler in ``u_front.u_descramble``: 32 cells, one for each payload bit of the word.
- ``u_regs``: 195 cells of the saturating event counters' increments (``g_counter.stored``).
- ``u_back.u_fbm``: 289 cells of pointer, address and length arithmetic and compares in the
  frame buffer, its descriptor queues and its read side.
- At the top, ``u_counters`` holds the frame and byte adders (``write_bytes``,
  ``write_frames``) and the compares against writes in flight (``hit_*``), and ``u_fifo`` the
  FIFOs' counts and read pointers.

The banned delay cells sit on hold paths and ports. In the slice 38 are on paths into the
SRAMs of stripes 0 and 1, as the specification foresaw for the SRAMs' write pins, 32 on the
lane inputs and 13 between the register port and ``u_regs``. At the top 97 are on the line streams into the FIFOs, 107 ahead of ``pkt_*``,
15 in ``u_core_regs``, 3 at the counter SRAMs and 8 on ``scan_out`` ports fed straight by a
slice.

The target check on a stand-in
------------------------------

The ECO's outputs do not exist yet. To try ``make eco-targets`` and ``make eco-targets-spoiled``
we made a synthetic ECO of both levels in ``build/eco/synthetic/`` with
``scripts/synthetic_eco.py``. It replaces every banned instance by two allowed cells with new
names at the same place (``sg13g2_nor2_1`` with ``sg13g2_a21oi_1`` or ``sg13g2_a21o_1``, and
``sg13g2_dlygate4sd2_1`` with ``sg13g2_dlygate4sd1_1``), in the DEF and the netlist. The pairs
are not legalized or routed. The slice's frozen views stood in for its ECO views.

::

   PASS unchanged: 100.00% of 20020 frozen instances unchanged in place, limit 95%
   ECO TARGETS PASS pgd_slice
   PASS unchanged: 100.00% of 21917 frozen instances unchanged in place, limit 95%
   ECO TARGETS PASS pgd_top
   PASS unchanged: 100.00% of 101997 frozen instances of the block unchanged in place (4 x 20020 + 21917), limit 95%

In the slice it left out 33,690 fill cells, one decap cell, one antenna diode and the 2,045
banned instances, and at the top 67,753 fill cells, one decap cell, 929 antenna diodes and the
348 banned instances. The SRAMs, and at the top the slice copies, are counted.

The spoiled slice (``scripts/spoil_eco.py``) put ``_13937_`` back as ``sg13g2_xor2_1`` and
moved 1,201 of the 20,016 unchanged placed cells by one site (480 database units). The same run
gave the frozen netlist as the ECO's netlist and as a view:

::

   FAIL banned: the ECO DEF holds 1 banned instance (sg13g2_xor2_1 1), such as _13937_
   FAIL banned: the ECO netlist holds 2045 banned instances (sg13g2_dlygate4sd3_1 83, sg13g2_xnor2_1 1288, sg13g2_xor2_1 674)
   FAIL banned: the view .../pgd_slice/11_droute.v holds 2045 banned instances (...)
     unchanged 18819, moved 1201 (such as _13858_), resized 0, removed 0
   FAIL unchanged: 94.00% of 20020 frozen instances unchanged in place, limit 95%
   ECO TARGETS FAIL pgd_slice

A COMPONENTS line with one bracket removed, an empty COMPONENTS section and a missing ECO DEF
each stopped the check with ``FAIL read``. With the spoiled slice the block read 95.29% and
failed on the slice alone. The resized and removed cases were tried once by hand on a copy of
the synthetic top (one cell changed to ``sg13g2_mux2_1``, one buffer deleted), and the check
gave ``resized 1`` and ``removed 1`` and failed on the banned cell.

Not checked
-----------

- The units come from connectivity, not from the synthesis hierarchy, and were judged only by
  the register names that they reach.
- The stand-in says nothing about the ECO itself. Its 100% shows only that the check counts a
  swap with new names as the specification means it.
- The check compares COMPONENTS only. Wires, pins, and a change between ``PLACED`` and
  ``FIXED`` are not compared, and the legality of the new cells is left to the sign-off.
