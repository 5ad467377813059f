Tremolite-PGD specification
===========================

Tremolite-PGD is the receive delineator of the OC-192 multi-service framer. It sits between the deframer and pointer processor to the north and the system-side mapper to the south. It takes four 32-bit payload lanes, one for each STS-48, finds POS (RFC 1662 and RFC 2615) and GFP-F (ITU-T G.7041) frames in every path of every lane, checks them, holds each frame until it is confirmed, and merges the four lanes into one 128-bit valid/ready packet stream. It is built on IHP SG13G2 and closed at 116.64 MHz at the slow corner (1.08 V, 125 C) with on-chip variation, with hold also closed at the fast corner.

This document is the plan: structure, sizes, clocking, floorplan and budgets. Everything seen at the ports and registers is in the Interface document, and the findings of the plan's review are in the Design review table.

Structure
---------

The design has two levels. The slice (``pgd_slice``) is hardened once and placed four times, as ``u_slice0`` to ``u_slice3``, one for each lane. The top (``pgd_top``) holds the four slices, the per-slice FIFOs, the merge, the output skid buffer, the counter engine and the register block. The level names are those of the sign-off configurations and of every flow script.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Paths per slice (``PATHS``)
     - 4, a package constant. The architecture accepts 2 to 8
   * - Path tag at a lane
     - 3 bits. Tags of ``PATHS`` or more are dropped and counted
   * - Path tag at the output
     - 5 bits, lane number then local path
   * - Region per path
     - 512 / ``PATHS`` lines of 16 bytes (128 lines, 2 KB)
   * - Descriptors per path
     - 64 / ``PATHS`` (16)
   * - Slice estimate
     - 16,000 cells and four ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Top estimate
     - 14,000 cells and two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - Whole block
     - about 78,000 cells and 18 SRAMs

The cell counts are the plan's estimates. At the first synthesis the slice came to 12,010 cells at ``PATHS`` = 2, 15,653 at 4 and 23,020 at 8 (run R001), so ``PATHS`` stays at 4, the count nearest 16,000. Only 2, 4 and 8 divide both the 512 lines and the 64 descriptors evenly. The top's own logic came to 12,944 cells, and the whole block to 75,556 synthesized cells, close enough to the estimate of 78,000 that the estimate stands. After the second review's fixes the slice is 17,363 cells and the top 13,080, 82,532 in all (run R014). The top came to 13,097 once it was synthesized against the slice's views with longer pins (run R017), 82,549 in all. The function is never padded or cut to reach a size.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``core_clk``
     - 8.573 ns (116.64 MHz)
     - 0.26 / 0.05 ns
     - deframer, north edge centre
   * - ``hclk``
     - 10.0 ns
     - 0.30 / 0.05 ns
     - fabric, east edge

The clocks are asynchronous. The constraints use 8.573 ns, which is 0.4 ps shorter than the deframer's 116.64 MHz, so they are never easier than the real clock.

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer in each level that uses it, so every slice has its own. In test mode the synchronizer passes the reset pin straight through, so scan controls every flop.

There are two timing modes:

- ``func``: both clocks at their functional periods, ``scan_en`` and ``test_mode`` low.
- ``shift``: both clocks at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` high. Every chain shifts in this mode.

The behaviour of each reset alone, and of the first access after it, is in the Interface document, section Resets.

Slice pipeline
--------------

Each lane word carries a path tag, and consecutive words may belong to the same path. Every per-path state is therefore kept in flops and is read, updated and written back in one cycle, with a bypass for back-to-back words of one path. The slice never stalls its lane.

.. list-table::
   :header-rows: 1
   :widths: 6 14 56 24

   * - Stage
     - Unit
     - Work
     - Per-path state
   * - 1
     - input
     - registers the lane word with no logic ahead of it, drops bad tags and disabled paths
     - none
   * - 2
     - delineate
     - GFP core header at all four byte offsets: cHEC syndrome, hunt, presync, sync, single-error correction in sync, PLI count-down, byte classes for the word
     - state, PLI count, last three raw bytes
   * - 3
     - descramble
     - x^43 + 1 over the bytes that stage 2 marked
     - 43 bits
   * - 4
     - hunt
     - POS flag search, escape removal, abort, runt and oversize marks. GFP type header, idle and management frames dropped
     - escape pending, in frame, byte count
   * - 5
     - compact
     - squeezes the surviving bytes of the word to the low byte lanes
     - none
   * - 6
     - gather and CRC
     - crossbar into the path's open stripe, CRC-32 over the same bytes in two trees
     - open stripe (up to 3 bytes), fill count, CRC
   * - 7
     - commit
     - FCS residue and verdict, stripe writes, commit or discard, cut-through
     - pointers, descriptor queue

The GFP byte classes of a word can depend on the word itself. An idle frame is a core header with a PLI of zero, so the byte after it starts the next core header, and in sync the PLI that decides this may need the correction of a header that ends in the same word. Stage 2 therefore decodes, corrects and tests the PLI of a header that ends in the current word before it marks the rest of the word. This chain (syndrome, correction, PLI compare, byte class, next state) is one of the slice's main loops.

For POS the descrambler covers every byte, flags included, and HDLC runs on the descrambled bytes. For GFP it covers payload areas only.

One POS word can end one frame and start the next behind a single shared flag. The CRC-32 checker therefore has two byte-masked update trees. The first continues the path's CRC over the bytes before the flag and gives stage 7 the residue. The second starts from all ones over the bytes after the flag and becomes the path's new CRC. The second tree has no state input, so it adds area but no delay to the per-path loop. A GFP word never holds bytes of two payload areas, since a core header lies between them.

The plan's 128-bit gather register shrinks to the open stripe. Every stripe is written to its SRAM in the cycle in which it fills, so only the bytes of a stripe that is still open (at most 3) are held between words.

A frame is committed no more than 9 cycles after its last byte reaches the slice's pins. The pipeline commits it 7 cycles after (4 cycles from the pins to stage 4, then 3 more to the descriptor push and the last stripe write). Compaction and CRC therefore stay in stages 5 and 6, and nothing queues between stage 7 and the SRAMs. An assertion in the buffer manager checks the bound in every simulation.

Frame buffer
------------

The four 512x32 SRAMs form 512 lines of 128 bits, one SRAM for each 32-bit stripe. Port A of every SRAM writes and port B reads, both on ``core_clk``. Each path owns a circular region of 512 / ``PATHS`` lines with its own write, commit and read pointers. Frames start on a line boundary.

- Each stripe is written to its SRAM in the cycle in which it fills, and the last partial stripe of a frame in the cycle in which the frame ends. Every SRAM has its own write address. A word of four bytes touches at most two adjacent stripes, which always lie in different SRAMs, even across a line boundary. No write ever waits, and a frame's last stripe is in the SRAM when stage 7 commits it.
- Frame boundaries are kept in a descriptor queue in flops (end line, bytes in the last line, error flag), 64 entries for the slice, 64 / ``PATHS`` for each path. A descriptor is freed when the frame's last line is read out. With 16 descriptors, a path holds at most 16 confirmed frames. Short frames under backpressure therefore get less than the whole region: 48-byte frames take three lines, so 16 of them hold 48 of the 128 lines.
- A frame that fails its FCS, aborts, is a runt, finds its region full, or finds its descriptor queue full is discarded by moving the write pointer back, and is counted by reason.
- A frame longer than its region cuts through, as the Interface document states under Lengths, hold space and cut-through. Its lines are released at least 5 bytes behind the last byte stored, so no FCS byte is released and the last beat carries at least one byte. For example, a POS frame of 2,068 bytes ends its payload exactly at the end of line 129. Its last four bytes fill stripe 0 of line 130, so line 129 is only 4 bytes behind and stays held until the closing flag shows that those bytes were the FCS. Line 129 then goes out with EOP and the error flag.
- A frame only learns that it cuts through when its first byte beyond the region arrives, and that byte can need the region's first line in the same cycle, before any read could have freed it. Each path therefore has a holding line of 128 flops. When a frame that is alone in its region has filled 126 lines (127 before release 2.2, below), the read side reads the frame's first line into the path's holding line. This read-ahead needs no credit and goes ahead of every other read, so it is done within a cycle or two, long before the frame can need that SRAM line again. The holding line is delivered first when the frame is delivered, after its commit or as soon as it cuts through. It is dropped when the frame is discarded, and the path's next frame then starts one line later. The frame after one that filled its whole region finds its first line free in the same way. The frame after a cut-through frame of 129 lines starts in that frame's second line, which the read side would reach only two cycles after the cut-through starts, too late when the frames follow each other at full rate. Stage 4 therefore marks the word that takes its open frame past the region, and the buffer manager sees the mark two cycles before the word itself. From then on the read side treats the frame, if it is alone in its region, as cutting through: it sends the holding line and reads on. Nothing can discard the frame in those two cycles, because stage 4 applies a restart of its path before any later word, and a restart that comes with or behind the word finds the frame cutting through. Two assertions check both points.
- With the read-ahead, a cut-through frame is truncated when its lines cannot leave the slice as fast as its lane brings them, because ``pkt_ready`` or the other lanes hold its lane's FIFO at the merge, or because the read side is serving another path of the lane at the moment the frame needs its next line. With ``pkt_ready`` high, the other lanes idle and one path on the lane, that path passes frames of any length up to 16,383 bytes whole, even when it takes every word of the lane. With several paths on the lane, the other paths' bursts can delay the read side by up to four cycles, which the holding line and the early mark do not always cover.
- The read side reads only lines whose stripes were written in an earlier cycle, so ports A and B never meet on one address in one cycle.
- SRAM read data goes straight into a flop at the DOUT pins. The 512x32 macro takes 6.56 ns from clock to DOUT at the slow corner, which leaves 8.573 - 0.26 - 6.56 x 1.05 = 1.42 ns for wire, setup and skew. Its DIN hold time is about 1.0 ns at the slow corner, so every write pin needs hold delay. Clocking the SRAMs earlier than the flops around them helps both paths.

Every SRAM sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs off, and the unused masks and data inputs to constants.

Line stream and merge
---------------------

Each slice sends committed lines to the top as a stream of up to one line a cycle. Its read side takes the paths in turn, in bursts of at most four lines of one path that end early at EOP. The merge's grants at the top do not follow these bursts. The top keeps a FIFO of 8 lines for each slice and returns one credit for each line that it pops. The slice starts with 8 credits. The credit round trip is 10 cycles (read issue, SRAM read, capture at DOUT, slice output flop, FIFO input flop, FIFO, merge, credit flops at both ends), so one slice alone can send at most 8 lines in 10 cycles. That is enough, since a lane brings at most one line in 4 cycles and the four lanes share one output. Lines travel through a flop at the slice's pins and a flop at the FIFO, so the longest bus (slices 0 and 3, about 2.5 mm) has a whole cycle.

The merge grants the slices in round robin and moves to the next slice without a bubble. Each grant passes up to four lines from the slice's FIFO, across EOPs and changes of path, and ends early only when the FIFO runs empty, so that it never waits for a line while another slice has one. Every slice with lines waiting therefore gets at least four beats in every 16, which is as fast as a lane can bring lines. Grants that ended at EOP were not enough: a slice of 2-line frames behind three slices of long frames got 2 beats in a round of 14, one frame in 14 cycles while its lane brought one in 9.25, and its descriptor queue overflowed. Every beat carries its 5-bit path tag. The output goes through a skid buffer, so ``pkt_ready`` feeds only flops and every ``pkt_*`` output comes from a flop.

The bench measures ``out_beats_per_cycle`` on its sustained workload: beats sent divided by cycles, over a window in which ``pkt_ready`` is high and every slice FIFO holds at least one line. The specification's limit is 0.99. Its commit run gives ``first_beat_latency_cycles``, the most cycles from a frame's last byte at the lane to its first beat offered while the output is idle and nothing of the lane is ahead of it, against the Interface document's bound of 17. The commit itself is not seen at the block's ports, so the bench prints no commit latency. The 9-cycle commit bound is held by the buffer manager's assertion in every simulation.

Counters and register block
---------------------------

The AHB-Lite slave runs on ``hclk`` and holds only the identification, status and scratch registers, which must answer while the core is in reset. Every other register is in the core domain. An access crosses by a four-phase request and acknowledge handshake through two-flop synchronizers, with the address and data held stable while the request is up.

Output counters live in the two 256x32 SRAMs: frame counts in one and byte counts in the other, at the same address ``{path, error}``, so both update in the same cycle. The counter engine takes one event for each EOP beat at the merge output, with the frame's length from a per-path accumulator in flops. It reads port A, captures the data in a flop at DOUT, adds, and writes port B. Every port A read, for an event or a register access, is compared with the writes still in flight and takes the newest value, and port A never reads the address that port B writes at the same edge. A register read takes the next port A slot ahead of queued events. The event queue of four absorbs the stolen slots, and when it is full the merge holds its next EOP beat. Release 2.2 gathers the events per counter instead, and the merge never holds (below).

The counter RAMs are not cleared after a core reset. Instead each of the 64 counter addresses has a valid flop, cleared by the reset. A read of an address whose flop is clear gives zero in place of the RAM's data, and the first write of that address sets its flop. So every counter reads zero after the reset, and neither the merge nor a register access waits. A sweep of the RAMs would have made the merge wait 256 cycles, while a path of short frames can fill its 16 descriptors in less: a lane of 32-byte POS frames brings 27 frames in 256 cycles.

Discarded frames are counted in each slice, per path and per reason, in 16-bit saturating flop counters read through the slice's register port.

The block has no coherence, ordering or replay protocol as its main job.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Budget at the slow corner
   * - lane pin to slice input flop, top wire included
     - 8.573 - 0.26 - 3.4 = 4.91 ns
   * - merge output flop to ``pkt_*`` pin, and ``pkt_ready`` to its flops
     - 8.573 - 0.26 - 3.9 = 4.41 ns
   * - AHB pin to the register block in the centre, both ways
     - 10 - 0.3 - 5.0 = 4.7 ns over about 3 mm
   * - 512x32 SRAM clock to DOUT to capture flop
     - 8.573 - 0.26 - 6.56 x 1.05 = 1.42 ns
   * - 256x32 SRAM clock to DOUT to capture flop
     - about 2.8 ns
   * - clock-domain crossings and asynchronous resets
     - ``set_max_delay`` of at most 8.5 ns
   * - core reset pin to each slice's reset pin, at the top
     - 4.0 ns of the 8.5 ns, since in test mode the pin reaches every flop through both levels (run R011)

In ``shift`` every port has 10 ns each way. The slice's own port budgets are derived in the Flow document, section Slice port budgets, from these and from the top's wire to each slice.

Floorplan
---------

The block is about 5:1, with the four slices in a row and the shared logic in the centre, between slices 1 and 2. The outline below is the first estimate. It is resized at the first synthesis and frozen at RTL freeze so that slice utilization is 52%. Slice utilization is placed standard-cell area (after scan insertion and placement repair, without fill) over the slice's core area less the SRAMs and their halos.

::

   north   lane0           lane1       core_clk       lane2           lane3
   +---------------------------------------------------------------------------+
   | north channel: register ports, core clock trunk, scan, AHB to the centre  |
   | +------+-----+  +------+-----+  +---------+  +-----+------+  +-----+------+ |
   | | SRAM |logic|  | SRAM |logic|  |counters |  |logic| SRAM |  |logic| SRAM | | east
   | |column|strip|  |column|strip|  |registers|  |strip|column|  |strip|column| | AHB
   | | slice 0  R0 |  | slice 1  R0 |  | merge   |  | slice 2  MY |  | slice 3  MY | | hclk
   | +------+-----+  +------+-----+  +---------+  +-----+------+  +-----+------+ |
   | south channel: line streams of slices 0 and 3 to the merge                |
   +---------------------------------- pkt_* ----------------------------------+

Slice. The four 512x32 SRAMs (685.5 x 219.8 um, pins on the bottom edge on Metal2) are stacked in one column on the side away from the centre, in two face-to-face pairs (R0 above MX), so each pair shares one pin channel of about 50 um. The DOUT capture flops and DIN write flops sit in the pin channels. The column is 4 x 219.8 + 2 x 50 = 979 um high, and with margins the slice is about 1,050 um high. The logic strip, about 480 um wide, runs the full height on the side toward the centre, which makes the slice about 685.5 + 480 + margins = 1,200 um wide. Lanes enter at the strip's north end and the line stream leaves at its south end.

.. figure:: images/pgd_slice_routed.png

   The routed slice of run R017, cells in grey and Metal2 wiring in red: the SRAM column on the west with a pin channel inside each pair, and the logic strip on the east.

With those dimensions the slice's core is about 1,260,000 um2, the SRAMs and their halos take about 640,000 um2, and 52% of the remaining 620,000 um2 is about 320,000 um2 of standard cells. That matches 16,000 cells at the kit's average of about 20 um2 a cell with a sixth of them scan flops.

Slices 0 and 1 are placed R0, slices 2 and 3 MY, so every logic strip faces the centre. The slice width is a multiple of the site width, so the mirrored copies stay on the row grid.

Centre. About 900 x 1,050 um. Its FIFOs and skid buffer alone are about 4,700 flops, so its cells are larger on average than the slice's, and 900 um gives it about 52%. The two 256x32 SRAMs (702.8 x 137.0 um) are stacked face to face at its north side, next to the counter engine, with a 60.48 um pin channel between them that holds the DOUT and DIN flops and the counter's adders. A 40 um channel left no room for the adders once the valid flags joined them, and half of each adder was placed beyond the lower SRAM, 3.6 ns short of the cycle (run R012). With grade 2's spares and the SRAMs' tie cells the channel is 98% full after the clock tree; release 2.1 keeps its width, since a 90.72 um channel moved the top's clock arrival at the packet outputs 0.102 ns from release 2.0's (run R031). The merge and the skid buffer sit at the south side, above the ``pkt_*`` pins, and the register block between them.

Channels. The vertical channels between slices 0 and 1 and between slices 2 and 3 are 40 um wide, and the gaps beside the centre 20 um. The north and south channels are 50 um. No plain channel is wider than 50 um. The stream's pins sit on each slice's logic-side edge near its south corner, so slices 1 and 2 reach the centre across their 20 um gap, and only the streams of slices 0 and 3 use the south channel (141 wires of its 238 horizontal tracks on Metal3 and Metal5).

The top has no horizontal signal layer over a slice (Metal5 belongs to the slice, TopMetal1 runs vertically and TopMetal2 carries only power). Every east-west bus of the top therefore runs in the north or south channel, on Metal3 and Metal5, with repeaters in the channel rows.

Die. 4 x 1,200 + 900 + 2 x 40 + 2 x 20 um of slices, centre and channels, plus the edge margins, gives about 5,840 um. 1,050 + 2 x 50 um plus margins gives about 1,170 um. The die is about 5,840 x 1,170 um, 5.0:1.

RTL freeze and the frozen outline
---------------------------------

The RTL was first frozen at commit 3a6bf22. Every later change to it needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

The second review of the plan (rows R11 to R15 of the design review) changed the RTL after that freeze. The holding lines of the read-ahead add about 520 flops to a slice and 12% to its cell area, which would have put the slice at about 58%. The outline was therefore derived again at the same 52%, this time by adding 20 rows to the slice's height, which also brings the block nearer to 5:1 (run R012). The RTL and the outline are frozen again with that change, and the ECO starts from this design.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
   * - slice
     - 1,284.48 x 1,126.44 um (2,676 site widths by 298 row heights)
     - 1.447 mm2
   * - top
     - 6,178.08 x 1,224.72 um, 5.0:1
     - 7.566 mm2

The slice was first widened from the plan's estimate until its utilization, as defined above, came to 52% on the full RTL (run R003), and at the second freeze made taller by 75.6 um. Every other size follows from the plan's channels. The top's width is 2 x 9.6 um of edge margin, four slices, two 40.32 um channels, two 20.16 um gaps and the 900 um centre. Its height is the slice's and two channels of 13 rows (49.1 um).

Routing layers and power
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - slice
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps (horizontal, also crossing the SRAMs' Metal4 supply pins), TopMetal1 straps (vertical), supply pins on TopMetal1
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps over the whole block, joined to the slices' TopMetal1 pins by vias only, TopMetal1 straps over the top's own rows

Metal5 in the slice carries the write bus and the gather and crossbar wiring beside the SRAMs, so its straps are kept as sparse as the drop allows. ``VDDARRAY!`` joins ``VDD``. The static IR drop of 3% per rail is shared out as 2.0% inside a slice and 1.0% at the top, since the two drops add.

Clock structure, scan and clock gating
--------------------------------------

``core_clk`` enters at the north edge centre, runs as a trunk in the north channel, and reaches every slice's clock pin and the centre's registers and SRAMs. The top's tree is balanced against the slice insertion delay that the slice's timing views give. ``hclk`` enters at the east edge and reaches only the register block.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``. Per-path state banks, gather registers and the register block are gated by their write enables.

Every flop is a scan flop. Each chain holds one clock domain and at most 1,500 flops, so no lockup latch is needed. Each slice has four chains, which covers ``PATHS`` = 8 (about 4,100 flops). At the top, ``scan_in[4K]`` to ``scan_in[4K+3]`` go to slice K, ``scan_in[16]`` to ``scan_in[20]`` are the top's five ``core_clk`` chains and ``scan_in[21]`` its ``hclk`` chain. No chain ends on the first stage of a synchronizer.

Synchronizers, clock gates and SRAMs are each behind a wrapper.

Late kit update
---------------

After sign-off the requalified kit bans ``sg13g2_mux2_1``, ``sg13g2_mux4_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1`` and ``sg13g2_dlygate4sd3_1``, and raises the capacitance of Metal1 to Metal5 by 10% per unit length, in the LEF and in the extraction rules. The requalified kit is derived by our own script from the installed kit at build time. The ECO swaps every banned cell in place and re-closes timing on the routed database. At least 95% of the frozen instances that use no banned cell must stay unchanged in place.

We prepared for it from the start, and the ECO of run R019 shows how each point came out:

- The CRC, cHEC and descrambler loops are XOR trees. The slice's 1,967 XOR and XNOR cells became two-cell pairs, and its worst path fell from 0.205 to 0.076 ns before repair, which sizing alone brought back to 0.218 ns (the flow's extraction). That path runs from the frame buffer manager's read side into a queue's clock gate, not through the CRC.
- The long top buses keep at least 10% of their wire delay as slack. The capacitance alone took the top's worst path, a wire across the centre into the register block, from 0.717 to 0.476 ns.
- Slice utilization of 52% leaves room around the swapped cells. The new cells moved 1.7 um on average in the slice, and 14 frozen cells moved to make room (run R022). No cell of either clock tree moved.
- The banned delay family turned out to be built at the lane and register inputs of the slice and on the top's line FIFO inputs, not at the SRAM write pins. Each such cell became two allowed ones of about the same delay.

Requalified kit
---------------

The requalified kit is not committed. ``make kit`` derives it from the installed kit with ``scripts/requalify_kit.py`` and writes it to ``build/kit/``, together with a manifest that names each installed source, its SHA-256 and what was changed. The target reruns when the script or any installed source changes in content. The frozen design is built and signed off on the installed kit, and the ECO on the derived one.

.. list-table::
   :header-rows: 1

   * - Derived file
     - Installed source
     - Difference
   * - ``sg13g2_tech.lef``
     - the platform's technology LEF
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal1 to Metal5 x 1.1
   * - ``sg13g2_stdcell.lef``
     - the platform's standard-cell LEF
     - the five banned MACROs removed, each with the blank line after it
   * - ``sg13g2_banned_cells.lef``
     - the platform's standard-cell LEF
     - the five banned MACROs alone, with the installed header and ``END LIBRARY``
   * - ``sg13g2_stdcell_slow_1p08V_125C.lib``, ``sg13g2_stdcell_typ_1p20V_25C.lib``, ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - the kit's standard-cell Liberty files
     - ``dont_use : true ;`` added as the first attribute of each banned cell
   * - ``IHP_rcx_patterns.rules``
     - the kit's OpenRCX pattern rules
     - coupling and fringe capacitance of the Metal1 to Metal5 wire tables x 1.1
   * - ``setRC.tcl``
     - the platform's layer RC
     - capacitance of Metal1 to Metal5 (``set_layer_rc``) and of the average signal and clock wire (``set_wire_rc``) x 1.1

Every other byte is the installed one. A scaled value is the exact decimal product of the installed text and 1.1, written in the installed notation (``4.50E-05`` becomes ``4.950E-05``). The script stops with an error when a layer, a table, a banned cell or a line of the rules is not where it expects.

In the extraction rules, each row of an OVER, UNDER, OVERUNDER or DIAGUNDER table holds the spacing to the neighbour, the coupling capacitance, the fringe capacitance and the resistance. Columns 2 and 3 are scaled. The RESOVER tables hold only resistance (two neighbour spacings and a distance ahead of it) and are kept whole. A table belongs to the wire on the layer that opens its header, so ``Metal 5 UNDER 6`` (Metal5 under TopMetal1) and ``Metal 3 OVER 1 UNDER 7`` are scaled, while ``Metal 6 OVER 3`` (TopMetal1 over Metal3) is not. Layers 6 and 7 of the rules are TopMetal1 and TopMetal2. The installed DIAGUNDER tables of Metal1 to Metal5 hold only zeros, so they come out unchanged.

Metal1's capacitance in the installed layer RC is a placeholder of 1e-10, forced positive by the platform, so its 10% changes nothing. The ``set_wire_rc`` lines give the average signal and clock wire, which lies on Metal1 to Metal5, so their capacitance is scaled too.

The ban is enforced at several points:

- The derived cell LEF has no abstract for a banned cell, so no tool of the flow can place one or read one into a new design.
- The derived Liberty files keep the banned cells with their timing, so that the frozen design, which still holds them, can be timed with the new kit before the ECO. The ``dont_use`` mark keeps synthesis and every repair from choosing them. OpenSTA reads the mark (see the read check below). The ECO's repair runs on the derived kit, and the ECO is not synthesized.
- The ECO's own target check (``make eco-targets``, see the Checks document) counts the banned instances in the ECO's DEF and netlist at both levels and in the ECO slice's views, and passes only at zero.
- The ECO's sign-off configurations give the derived LEFs as the platform LEF, and with them the banned cells' own LEF, so that the sign-off's frozen check can read the frozen layout. That LEF lets the sign-off read a banned cell in the ECO's DEF too, so the sign-off alone would not catch one. The banned-cell check above does.

The banned cells' abstracts are needed only to read the frozen layout, which was built on the installed kit and still holds them. We keep them out of the derived cell LEF and give them a LEF of their own, rather than putting them back and leaving the ban to ``dont_use`` alone. The flow's ECO stages read the derived cell LEF without them, so no placement, repair or legalization can reach a banned cell, and only the sign-off's ECO configurations list the extra LEF. Each abstract is the installed one, byte for byte, which ``make kit-check`` confirms.

``make kit-check`` compares each derived file with its installed source in code of its own (``tests/kit/check_kit.py``). Every line must be identical except the intended values, which must be 1.1 times the installed ones to a relative 1e-6. The banned MACROs must be absent from the cell LEF and every other MACRO identical, the banned cells' own LEF must hold exactly the banned MACROs as installed, and each Liberty file may differ only by one ``dont_use`` line in each banned cell. It prints one line for each file and a verdict. OpenROAD then reads the derived LEF and Liberty files (``tests/kit/read_kit.tcl``), with no error or warning allowed, and confirms that the banned cells are absent from the LEF and ``dont_use`` in each library. ``make kit-check-spoiled`` writes a copy with five faults and passes only if the comparison fails on each of them and the OpenROAD read fails on the two cell faults of the derived cell LEF and Liberty. The faults are one Metal3 coupling capacitance at 1.2 times the installed value, ``sg13g2_xor2_1`` unmarked in the slow Liberty file, the Metal4 layer resistance raised by 10%, ``sg13g2_mux4_1`` back in the cell LEF, and ``sg13g2_dlygate4sd3_1`` missing from the banned cells' own LEF. Both targets run in CI.

ECO on the requalified kit
--------------------------

The ECO is a scripted stage on each level's frozen routed database (``flow/eco/``, make target ``eco``). The frozen design's RTL and scripts stay as they are, so that make rebuilds and signs off both designs. The ECO has no functional change, so it has no RTL patch and is not synthesized again. It runs in four steps, each with its own checkpoint under ``build/LEVEL/eco/``:

- ``swap`` (``12_swap.odb``) times the frozen design on the requalified kit, replaces every banned instance, places the new cells and routes the nets that they touch.
- ``repair`` (``13_repair.odb``) repairs setup, hold, slew, capacitance and fanout on extracted wires, routing and extracting again after each round.
- ``spares`` (``13_spares.odb``) adds the spare cells and their tie cells round the placed design and routes the tie nets (Spare cells, below).
- ``finish`` (``14_eco.odb`` and its DEF, netlist and constraints) places the fill and checks antennas.

The slice's ECO is done first. Its views are written from ``14_eco.odb`` on the requalified kit, and the top's ECO reads its frozen database with those views and merges the ECO slice's GDS.

Each banned cell becomes allowed cells of the same function, side by side at its place:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
   * - ``sg13g2_xor2_1`` (A, B, X)
     - ``sg13g2_nor2_1`` on A and B into B1 of ``sg13g2_a21oi_1`` on A and B: X = !(A·B + !(A + B))
   * - ``sg13g2_xnor2_1`` (A, B, Y)
     - ``sg13g2_nand2_1`` on A and B into B1 of ``sg13g2_o21ai_1`` on A and B: Y = !((A + B)·!(A·B))
   * - ``sg13g2_mux2_1``
     - ``sg13g2_mux2_2``, same pins
   * - ``sg13g2_mux4_1``
     - two ``sg13g2_mux2_2`` on S0 into a third on S1 (neither level has one)
   * - ``sg13g2_dlygate4sd3_1``
     - two ``sg13g2_dlygate4sd2_1`` in series, 0.51 ns against 0.54 ns at the slow corner and the smallest load

A replaced XOR or XNOR loads each of its inputs twice, which takes some nets past the cells' fanout limit of 8, and the repair gives those nets a buffer. The new cells are legalized with every frozen cell locked. A new cell that lands more than 20 um from its banned cell goes back to its place, and the frozen standard cells within 15 um of that place may move to make room in a second pass. The nets whose pins changed lose their wires and are routed again, and all other wires stay. The repair neither removes nor rebuilds frozen cells: it adds buffers and sizes cells, and aims at 0.25 ns of setup slack in the flow's own extraction, because the frozen top read 0.11 ns less at sign-off than there. Its legalization of new buffers can shift a few frozen neighbours by a site or two.

Every cell of both clock trees (root, branch and leaf buffers and inverters, the clock gates and the antenna diodes on the tree's nets) is locked in the swap and the repair, so neither step can move or resize one: 1,076 cells in the slice and 1,410 at the top. They are found by a walk from each clock's source port through every cell that is not a register, latch or macro. Each step compares their cells and places at its end with its start and stops with an error on any change. The new cells find their room among the other frozen cells. The sign-off's frozen check compares the clock tree, with its places, against the frozen DEF. The CRC, descrambler and cHEC loops stay single-cycle, so the XOR trees are only sized, never pipelined.

The sign-off's frozen check of each ECO configuration starts from the level's frozen routed DEF and keeps its ports, clock tree, pins, pin order and outline. The ECO's own targets are checked by ``make eco-targets``: no banned cell in either level's DEF and netlist or in the ECO slice's views, and at least 95% of the frozen instances that use no banned cell unchanged in place (same name, cell, location and orientation) at each level and over the block (four slices and the top). Fill, decap and antenna diodes are left out of that count. The Checks document gives how that count meets the sign-off's figures. The figures are in run R022 and in the README.

Spare cells
-----------

A fix after the ECO may have to change only the metal, so the ECO carries spare cells for it. They go in as the last base-layer step, after the repair and before the fill, and every cell of the ECO keeps its place.

The mix follows what a metal-only fix of this design is likely to need:

- A flop or two with its next-state logic, such as a sticky status bit or one more stage on a late path.
- A gate on a control path, such as a qualifier on a valid, an enable or a clear.
- An inversion of a select or an enable.
- A select on a read path, such as a bypass in front of a capture flop.
- An XOR or XNOR in a CRC, cHEC or descrambler term. The XOR cells are banned, so an XOR is built as in the ECO's own swap, from a NOR2 and an AOI21, and an XNOR from a NAND2 and an OAI21.
- A buffer for a wire that the fix makes longer.

Each cluster holds the same twelve cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbp_1``
     - 2
     - flop with reset, a scan flop like every other flop of the design but the two of the fabric's core reset synchronizer (release 2.2)
   * - ``sg13g2_nand2_2``
     - 2
     - gates, half of an XNOR
   * - ``sg13g2_nor2_2``
     - 2
     - gates, half of an XOR
   * - ``sg13g2_inv_2``
     - 2
     - inversion
   * - ``sg13g2_buf_2``
     - 1
     - buffer
   * - ``sg13g2_a21oi_2``
     - 1
     - AND-OR gate, other half of an XOR
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND gate, other half of an XNOR. The kit has no ``sg13g2_o21ai_2``
   * - ``sg13g2_mux2_2``
     - 1
     - select

Inverters, buffers, NAND2 and NOR2 are at drive 2. None of the banned cells is used.

Each level gets about 1% of its standard cells as spares, counted in ``13_repair.odb`` without fill and antenna diodes, and rounded to whole clusters. These counts are larger than the synthesized ones (17,363 and 13,097) because the tree, the repairs and the ECO's own cells are in them.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Clusters
     - Spare cells
     - Tie cells
   * - slice
     - 24,166
     - 20
     - 240 (0.99%)
     - 240
   * - top
     - 22,868
     - 19
     - 228 (1.00%)
     - 228

The four copies of the slice carry 960 spares between them, so the block has 1,188.

Cluster places are derived from the placed design, not drawn by hand:

- Each SRAM pin channel (a gap of under 80 um between two SRAMs that holds standard cells) gets one cluster, at the cell of the channel nearest the mean of its cells. The slice has two such channels and the top one.
- Each named unit gets its own clusters, found by k-means over the unit's named cells. Only registers, their tie cells and clock gates keep the RTL's names, so these stand for the unit's logic. In the slice these are the gather unit with the crossbar and the CRC (``u_back.u_gather``, 3 clusters), the frame buffer manager (``u_back.u_fbm``, 3) and the hunt logic (``u_front.u_hunt``, 2). At the top they are the merge with the output skid buffer (``u_merge``, ``u_skid``, 2), the counter engine (``u_counters``, 2) and the register block (``u_core_regs``, ``u_ahb_slave``, 2).
- The remaining clusters (10 in the slice, 12 at the top) come from k-means over every standard cell outside the pin channels, with the centres above held fixed. They therefore spread over the logic, more of them where the cells are dense.
- Every centre is moved to the nearest cell of its group, so that none lands on an SRAM.

.. figure:: images/pgd_slice_spares.png

   The ECO slice of run R024: standard cells shaded by how many stand in each 2 um pixel, the SRAMs grey, the 240 spares red. Drawn from the final DEF by ``scripts/spares_map.py`` (``make images``).

.. figure:: images/pgd_top_spares.png

   The ECO top of run R024 at 4 um a pixel: the four slices and the two counter SRAMs grey, the top's 228 spares red, most of them in the centre's logic.

The spares are legalized with every cell of the ECO locked. To avoid moving a wire, a spare may not sit under a Metal1 or Metal2 wire or a via that lands on one, nor within 0.18 um of one (the Metal1 spacing), and it stays 1 um clear of clock wires and vias on Metal1 to Metal3. Where the logic is dense a cluster therefore spreads out. Each tie cell is placed beside its spare in a second pass, in the room that the spare kept free on its right.

Every input of a spare, the flop's clock, reset, scan enable and scan input included, is tied low by an ``sg13g2_tielo`` of its own, never straight to a supply net. One tie cell for each spare means that a fix frees one spare without touching another. Tied low, the flop sits in reset with Q at 0, so no spare holds an unknown value in simulation, and every gate output is at a known level. Outputs are left open. Gates, tie cells and tie nets are marked dont_touch so that a later repair leaves them alone. The flops are not, because the tree builder stops on a dont_touch flop.

Spare flops do not join the clock tree. Their clock pins are tied, so the tree's cells, places, sinks and wires are those of ``13_repair.odb``.

The top's swap and repair time the slices by views written from the slice's ``13_repair.odb``, before its spares. Those equal the slice's views without spares in all but cell area, so the top's ECO places, moves and resizes what it did in release 1.0.1, and the spares change nothing that the ECO placed before them at either level. The top's spares stage then gives the slices their final abstract, with the spares, and the top's fill, views, GDS and sign-off read the slices' final views.

The spare flops are scan flops and are on no chain. We weighed three choices:

- Scan flops on a chain would need a running clock to shift, which a tied clock does not give, so they would break the chain they sit on.
- Plain flops would pass every scan check now, but a fix that puts one into function would leave a flop that scan can neither load nor observe, and metal cannot turn it into a scan flop.
- Scan flops off every chain can be put on a chain by metal alone when a fix uses one, with ``SCE`` to ``scan_en`` and ``SCD`` from the flop ahead of it on a nearby chain.

We chose the third. The project's scan check (Checks document, Scan shift) fails on a scan flop that no chain holds. A scan flop whose clock pin is driven by a tie cell is counted apart as parked, since it can hold no state. Once a fix connects its clock, it counts as any other flop and the check fails until the flop is on a chain, so a fix cannot leave a hole in scan unnoticed.

Every spare is named ``spare_CC_KIND_N`` (cluster, cell kind, number), its tie cell ``spare_CC_KIND_N_tie`` and its tie net ``spare_CC_KIND_N_low``. No other instance or net of either level begins with ``spare_``. The stage stops with an error if a name is already taken, if any cell placed before it moved or changed its cell, if a tie net is left unrouted, or if any net loses its wire or any clock net's wire changes. Where the spares are, and how a fix uses them, is in the Integration notes (Spare cells and metal-only changes). The figures of this section are from run R024.

Client signal fail, a metal-only change (release 1.2)
-----------------------------------------------------

Release 1.2 adds the client signal fail bit, bit 3 of ``PSTATUS[p]``, as the Interface document gives it (GFP paths, Client signal fail). It is the first functional change since the RTL freeze, and it is made in metal alone on the ECO slice of release 1.1, with the spare cells that release 1.1 placed. The frozen design and the 1.1 ECO stay as released, and make still builds both. The top's layout does not change.

The RTL change is a patch in ``eco/`` that make applies to a copy of the RTL, the model and the testbench in ``build/``.

Logic
~~~~~

Stage 4 (hunt) already checks a type header at each of the four byte positions at which one can end in a word, and selects the result by ``type_end``, the position at which the open payload area reaches its fourth byte. The patch registers ``type_end`` beside the hunt word (``type_end_q``, four flops) and tests the header's second byte, UPI, for 0x01 or 0x02. At the two positions where UPI lies in the path's history bytes the test is made in stage 4 and registered (``check_fail_q``, two flops). At the other two UPI is a byte of the word itself, and the hunt word holds a GFP word's data as it came, so the test is made a cycle later on the hunt word. In that cycle they give two terms, each only for a valid word of a GFP path:

- ``type_seen``: a type header ended in the word (any bit of ``type_end_q``).
- ``type_fail``: a type header ended in the word with UPI 0x01 or 0x02 (any bit of ``type_end_q`` together with the UPI test of its position).

In that cycle the hunt word and the path's state bank tell what the header was. A management header with a good tHEC and EXI = 0 leaves the path dropping the rest of its payload area without a drop event, a client data header leaves it not dropping, and any other header leaves it dropping with a ``HEADER`` event on the hunt word. So:

- set, for path p: ``type_fail``, the hunt word's path is p, the path's state bank has ``dropping`` set and the hunt word has no drop.
- clear, for path p: ``type_seen``, the hunt word's path is p and ``dropping`` is clear.

Nothing is added to the per-path next state of stage 4 or to its loop. The new logic only loads ``type_end``, the two history bytes and two data bytes that can hold UPI, and registers that already exist. The decision is made a cycle late for that reason, and the bit takes effect at the fourth edge after the lane samples the header, as the Interface document gives. The change has 10 flops (six in stage 4 and one for each path's bit). Testing UPI of the word's own bytes on the hunt word, and not on the descrambler's output, keeps the new loads off the descrambler's output flops, several of which already drive the cells' fanout limit of 8.

The bit itself is a flop for each path in the slice register block, beside ``CFG``. It is cleared by the path's configuration restart and by the registered loss event that also counts ``LOSS``, set or cleared by the two terms above, and read as bit 3 of ``PSTATUS``. A set also needs the path in ``SYNC`` (bit 1 of its delineation state). Without that, a word that stages 2 and 3 had marked as payload before a CFG write reaches stage 4 after the restart, which has cleared the path's state there, and a payload word such as ``80 01`` followed by its tHEC reads as a management header and sets the bit after the write cleared it, on a path that may now be POS. A loss event reaches it one cycle before a type-header event of the same word would, so a loss from the path's next word meets a set from the word before it at the same edge, and the clear wins, which is the order of the bytes. A set can never follow a loss of the same path so closely, because the path must pass ``HUNT`` and ``PRESYNC`` and take a header in ``SYNC`` before a payload area is used again. A return from ``PRESYNC`` to ``HUNT`` needs no clear, because the bit is already zero there. Lane tags of ``PATHS`` or more never reach stage 4 as valid words, and both terms take only valid words, so the path is decoded from the tag's two low bits. The RTL writes that decode out, so that the netlist and the RTL agree in every state.

Metal-only ECO
~~~~~~~~~~~~~~

The change is made by a scripted stage on ``14_eco.odb`` of the 1.1 ECO slice, fill included (``flow/csf/``, make target ``csf``). It adds, removes, moves and resizes no cell, fill included, and changes no contact or front-end shape. Its steps:

- The patched RTL is synthesized as the reference of the sign-off's equivalence check. It is not laid out.
- The signals that the new logic reads are found in the 1.1 netlist. Registers keep the RTL's names. The combinational points (``type_end`` at each position, the path's history bytes, the next value of ``reg_rdata[3]``) have none, so a script finds each one by evaluating every candidate net over the registers and ports that it depends on and comparing it with the RTL's function, exhaustively. A point that no net matches stops the stage.
- The new logic alone (the UPI tests, the stage-4 flops' next values, the set, clear and next value of each path's bit, and the read term) is written by the plan script as gates of the spares' functions (NAND2, NOR2, inverter, AOI21, OAI21, and a mux for MUX2 and AND2), with the points as its inputs. A gate may take a spare of another function that can stand in (an OAI21 with two inputs joined is a NAND2), unless that loads a net twice that has no room.
- The setup slack of every net that the logic reads is taken from the 1.1 slice first. A net with under 2.1 ns is read through a spare of its own beside its driver, so that the new wires stay off its paths: an inverter whose output a second one turns back, or, where the net already drives 8 loads, a copy of its driver from the driver's own inputs. Every net stays within the cells' fanout limit of 8.
- Each gate and flop first takes the nearest free spare that can carry it. Swaps between spares, and moves to free ones, are then kept when they shorten the wires (half the bounding box of each net's pins, with long nets costing more than their length). A wire added to a net of the 1.1 logic with under 2.1 ns of slack, or to a new flop's clock, reset or scan-enable net, costs eight times one of the new logic, and a wire of the decision path from the hunt word to the bits three times. The new logic's own worst path, from the hunt word through about ten gates to a path's bit, is the one that these weights shorten.
- Each new flop joins the nearest ``core_clk`` leaf net, reset net and scan-enable net of the chained flops that has room for one more load, and is put on the chain in front of the nearest chained flop: its ``SCD`` takes that flop's old scan input and its ``Q`` feeds that flop's ``SCD``. The inputs that a spare uses are cut from their tie nets, and its tie cell stays in place.
- Only the nets whose pins changed are routed again. The router moves wires of other nets to make way, and holding them with ``dont_touch`` did not stop it, so the touched nets are routed in a session of their own, read from the edited DEF, in which every other net is made special with its wire shapes as special wiring. A touched net that lost a pin loses its wire, and one that only gained pins keeps its wire and gets new branches. The new nets keep twice the layers' spacing, so that their coupling to the 1.1 wires stays small. Antenna violations are cured by metal alone. The touched nets' wiring is then spliced into the edited DEF, and a last session writes the database and times it. A check (``make pgd_slice-csf-check``) compares the final DEF with the 1.1 DEF and fails on any change to cells, pins, blockages, supply wires or a net that the change did not touch.

.. figure:: images/pgd_slice_csf_spares.png

   The 1.2 slice's spares: red where unused, yellow where the change uses one (135 of 240). The SRAMs are grey, and the logic is shaded by its density (run R025).

The stage stops if a net of the new logic would be longer than 1,100 um, if a cell was added, moved or changed, if a touched net is left without a wire, or if setup or hold in the flow's own extraction misses. A miss is then listed in ``signoff/pending``, with the count and distance of the spares that it lacked, and release 1.2 is not signed off.

Sign-off configurations ``pgd_slice_csf`` and ``pgd_top_csf`` take the same locked limits on the requalified kit. The slice's frozen check starts from the 1.1 ECO slice's final DEF and keeps its base layers, ports, pins, pin order, outline and clock tree, except for the spare flops that the change puts on the tree. The top's layout is release 1.1's, so its frozen check starts from the 1.1 ECO top's final DEF and keeps everything, every metal and via layer included. It reads the 1.2 slice's GDS and views.

Speed grade 2 (release 2.0)
---------------------------

Speed grade 2 runs the block at 125.50 MHz (7.968 ns), 255/237 of 116.64 MHz, the ratio of the OTU2 line rate to STM-64's, so that the block serves behind a deframer clocked at that rate, whose lane valid strobes gap the overhead out. It is release 1.2's function, client signal fail included, laid out anew on every mask on the requalified kit, in release 1.1's outline with its pins and pin order at both levels, so that the chip team swaps views and GDS and moves nothing. Releases 1.0 to 1.2 stay as released, and make still builds them. The plan below was written from the first trial at the new clock and changed by its review (Design review, S1 to S11); run R026 records the trials.

Clock and constraints
~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` at 7.968 ns with the same uncertainties (0.26 ns setup, 0.05 ns hold) and 5% OCV; ``hclk`` at 10 ns; scan shift at 40 ns in every chain.
- Grade 2's functional mode has constraints of its own (``constraints/pgd_slice_sg2`` and ``constraints/pgd_top_sg2``); its shift mode is grade 1's. Grade 1's constraints stay as released, so the released layouts are still timed at 8.573 ns.
- The top's ports keep their absolute delays: lanes 3.4 ns, packet 3.9 ns, AHB-Lite 5.0 ns. The slice's lanes keep 3.7 ns. Its register port and line stream keep the slice's own share of grade 1, 1.77 ns after the mean clock arrival, so their budget outside the slice falls from 6.8 to 6.2 ns; the top's side of those paths is timed by the slice's views and flat.
- Crossings and the asynchronous resets keep the 8.5 ns bound: the crossings are held handshakes that settle over two core cycles, and the resets assert asynchronously, so neither bound follows the core period.
- Every net is held to a 1.0 ns transition, well under the cells' own 2.51 ns, so that no weak cell drives a long wire with a slow edge (release 1.2's worst path spent about 2.5 ns in three drive-1 cells with 0.9 to 1.5 ns edges). The constraints set it, so the sign-off checks it too; the SRAM pins keep their own, tighter limits.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every level is synthesized, placed and routed again from release 1.2's patched RTL, on the requalified kit from the first synthesis on. The banned cells are ``dont_use`` in synthesis and absent from the cell LEF that the layout reads, so none can enter; ``make sg2-banned`` counts them in the netlists, DEFs and views.
- The flow is grade 1's, run with ``GRADE=sg2`` into ``build/sg2`` (Flow notes, Speed grade 2). Its scripts and settings are shared; grade 2's settings (``flow/LEVEL/sg2.tcl``) are read over the level's own.
- The functions, ports, SRAMs (18), paths (four a slice), register map, scan chains (four a slice), the tree's settings and the shares of IR drop are release 1.2's.

Floorplan
~~~~~~~~~

- The outline of each level is release 1.1's, and every signal pin is copied from release 1.1's final DEF of its level with its layer, shape and place; the supply pins come from the same grid. The sign-off's frozen check of each grade 2 configuration starts from release 1.1's final DEF and keeps ports, pins, pin order and outline.
- The SRAMs keep grade 1's places, with 50 um pin channels in the slice; no trial showed a path that a move would shorten.
- The SRAM read-data capture flops sit at their pins. Each DOUT net is kept from buffering from placement on, and after global placement each capture flop is moved to the first row beside its own pin, legalized with the rest and fixed there. A placement region along the pin edge was tried first: the legalizer treats one as a fence, which emptied the pin channels of the write-side flops and the top's counter adders, and global routing of the slice failed (Design review, S1). ``make sg2-capture`` holds every read-data pin to one flop within 100 um and no cell between.
- The slice's SRAMs hang on the clock port's net, so they lead the registers' mean clock by about 0.6 ns at the slow corner, not the 0.9 ns that the tree aims at. The read path then leaves 1.33 ns for the DOUT wire and the flop's setup after clock to DOUT, derate and uncertainty, which a flop at its pin meets with about 1 ns to spare. At the fast corner the lead is below the write pins' hold time, so the write data keep their delay cells.
- Utilization rises with the upsizing in the fixed outline: the floorplan check reports it beside grade 1's 52%.

.. figure:: images/pgd_slice_sg2_routed.png

   Grade 2's routed slice, drawn as grade 1's: the four frame buffer SRAMs in their column with
   the capture and write-side flops in the two pin channels, and the logic strip east of them,
   Metal2 in red (run R027).

.. figure:: images/pgd_top_sg2_routed.png

   Grade 2's routed top, with grade 2's slices drawn as their abstracts (run R027).

Repair and ECO
~~~~~~~~~~~~~~

- Setup is repaired to 0.3 ns in hand, not 0.05 ns: the sign-off's extraction read the CRC check 0.30 ns worse than the flow's own in the trial.
- Each port's buffer is moved onto its pin before legalization: timing-driven placement had put one 1,170 um inside the top, and the kept port wire broke the antenna rule.
- In shift mode the reset port reaches every flop through the net behind each reset synchronizer's test-mode bypass. That net gets a tree of its own, built for speed (``buf_16`` trunks with six branches, ``buf_4`` leaves, a repeater every 800 um), because repair alone strung the slice's into a chain of 25 buffers and the flat reset path missed its 8.5 ns bound in a later trial (Design review, G1). The held ports' trees take a repeater every 350 um, since their edges are not timed by the flow.
- The tie cells' nets are kept from the placer's buffering, and every tied pin gets a tie cell of its own: placement had strung buffers from the top's tie-high cell with edges that the flow, timing a constant, never saw.
- The clock gates stay in place while the tree is built: the tree builder had moved one of the top's 1,100 um from its scan-enable leaf.
- The routed level ends with a scripted ECO stage (``flow/sg2/eco.tcl``), which repairs on extracted wires with the ECO's repair, routes the changed nets and extracts again each round, and puts the fill back: setup to 0.25 ns in hand (0.45 ns in the slice, whose CRC check the sign-off reads 0.3 ns slower than the flow), hold to 0.06 ns, every net to 0.85 ns, and at the top the crossings between the two clocks to 7.8 ns, since the sign-off read the register crossing's long wires 0.6 ns slower than the flow. In the trials it also mended the slice's hold at the SRAM write pins, which detailed routing had taken to -0.014 ns in the flow's extraction.

RTL
~~~

No RTL change. In every trial each unit of both levels met setup at sign-off and in the flow's extraction, so no report calls for one. Should one, the change is a patch of grade 2's own (``eco/sg2_rtl.patch``), applied after release 1.2's patches to the copy in ``build/sg2/src``, and it keeps one-cycle CRC and descrambler updates, the 9-cycle commit, the 17-cycle first beat and the throughput goal.

Spares
~~~~~~

About 1% of each level's standard cells are spares in clusters of twelve, release 1.1's mix (two scan flops, two each of NAND2, NOR2 and inverter, a buffer, an AOI21, an OAI21 and a MUX2 of drive 2), each input held low by a tie cell of its own, the flop's clock and reset included. They go in after repair and before the clock tree, so that the tree, the repairs and the router see them and legalization moves the logic round them: one cluster in each SRAM pin channel, the units' own counts among their cells (gather, frame buffer and hunt in the slice; merge, counters and register block at the top) and the rest spread over the level by k-means. The spare flops are parked off the chains. The stage reports the distance from every logic cell to its nearest cluster; the top's farthest cells, port buffers over the slices, lie beyond the 1,100 um that release 1.2's metal-only stage allowed (Design review, S11).

Reach at the new clock
~~~~~~~~~~~~~~~~~~~~~~

- The per-path CRC, descrambler and cHEC loops close at sign-off with back-to-back words of one path: state register to state register, the CRC bank has about 1.2 ns in hand and the delineator's about 1.0 ns; the CRC check into the gather stage's output is the loops' tightest endpoint (trial figures in run R026).
- The top's 128-bit read buses keep a flop at each end and repeaters; the line stream reaches the centre's FIFOs with over 2 ns in hand.
- The crossings at the core-to-fabric ratio of 1.255 keep more than 15 ns between a held word's load and its capture, against the 8.5 ns bound.

Power recovery (release 2.1)
----------------------------

Speed grade 2 draws 17.1 mW a slice and 79.8 mW for the block on the bench's workload (run R027), against release 1.2's 15.34 and 71.86 mW, which are the chip's power budget for the block. Release 2.1 is grade 2 laid out again at lower power in the same footprint, with the same function, clock, kit, pins and pin order, so that it replaces release 2.0 on the chip. Its sign-off configurations are ``pgd_slice_lp`` and ``pgd_top_lp``, whose locked limits are grade 2's with a power goal of 15.3 mW a slice and 71.8 mW for the block (typical corner, ``func``) and a run of exactly 7,241 cycles.

Budget
~~~~~~

The figure is the whole workload run, in which the lanes carry words in 2,648 of 7,241 cycles (330.672 to 21,429.936 ns at 7.968 ns, one burst on all four lanes, a word on every cycle of it). Savings on the idle cycles count in that figure but not on a loaded line, so the traffic window is judged as well: over those 2,648 cycles release 2.1 must draw no more power than release 1.2 over the same cycles at its own clock, 19.259 mW a slice and 91.168 mW for the block (run R028). That is the stricter reading; release 1.2's energy over those cycles at 7.968 ns would allow 20.72 and 98.10 mW.

.. list-table::
   :header-rows: 1

   * - Slice (run R028)
     - Release 1.2
     - Release 2.0
     - Release 2.1 target
   * - Whole run
     - 15.34 mW, 927 nJ in 60.44 us
     - 17.10 mW, 986 nJ in 57.70 us
     - 15.3 mW, 883 nJ
   * - Traffic window (2,648 cycles)
     - 19.26 mW, 437 nJ
     - 21.40 mW, 451 nJ
     - 19.26 mW, 406 nJ
   * - Block, whole run / window
     - 71.86 / 91.17 mW
     - 79.75 / 101.18 mW
     - 71.8 / 91.17 mW

So the slice must lose about 10% of release 2.0's energy in both windows, and the top's own cells 7% over the whole run and 9.4% in the window (15.59 to 14.13 mW). The SRAMs' own access energy is fixed by the traffic (656 reads and as many lines delivered a slice, no read whose data goes unused).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's groups and its per-instance list, summed by unit and by cell (run R028, ``make power-report``), show where release 2.0's slice spends its 17.1 mW: flops 7.67 mW, of which the 925 flops clocked on every cycle take 6.0 mW; the clock tree 3.78 mW; logic 5.03 mW, of which repair buffers 1.36 mW, mostly on the gather stage's 64-bit window, which toggles on about half its bits every cycle; the SRAMs 0.62 mW. Against release 1.2 the slice's window energy grew by 14 nJ: 10 nJ in the frame buffer's write side and 7 nJ in the clock tree's leaves, which the tree builder drove with ``buf_4`` where release 1.2 had ``buf_2``. At the top the counter engine's 511 flops on the full clock take 2.6 mW and almost never change.

Levers, in order
~~~~~~~~~~~~~~~~

1. Registers that load on every cycle data that is never used, and the clock they take. Each such group gets a clock gate of the design's own (``pgd_clock_gate``, test enable on ``scan_en``) on a qualifier that already exists. A group of fewer than about eight flops keeps its clock, since the gate costs more than it saves. Comparing a register's new value with its old is not used, because this kit's only XOR cells are the banned ones. The changes are release 2.1's RTL patch (below); the table gives release 2.0's power of each group and the saving expected from its enable's duty.

   .. list-table::
      :header-rows: 1

      * - Group (flops)
        - Enable
        - Release 2.0, whole run
        - Expected saving, whole run / window
      * - Frame buffer write address and data (4 x 41)
        - the stripe's write
        - 1.03 mW
        - 0.95 / 0.75 mW
      * - Read-side capture data (128)
        - a read in the cycle before (DOUT changes only then)
        - 0.67 mW
        - 0.60 / 0.50 mW
      * - Line data (128, slice outputs)
        - only where its input can differ from it
        - 0.63 mW
        - 0.55 / 0.45 mW
      * - Lane register, stages 2 to 6 (312)
        - the stage's valid word
        - 2.60 mW
        - 1.66 / 0.18 mW
      * - Event path and reason (24)
        - any event
        - 0.15 mW
        - 0.15 / 0.15 mW
      * - Top: counter engine's stages, queue and history (490)
        - the stage's valid or write
        - 2.53 mW
        - about 2.4 mW in both
      * - Top: line FIFOs' pointers (4 x 10)
        - a push or a pop
        - 0.22 mW
        - 0.18 mW

   The window savings of the table add to about 1.9 mW a slice, short of the 2.14 mW needed, so the window rests on the measured layout, not on the table: the gates' leaves also lose their share of the clock tree's leaf power, and the lane stages' window share is small, since the window has a word on every cycle. The capture flops keep their place at the SRAM pins and gain a gate in front of their clock, whose later edge only helps the read path there. The write data flops' clock also comes later, but the ECO's hold repair levels every write pin to its target again, so the write pins gain no hold margin. The lane register's gate takes its enable from the ``lane_valid`` port, so the lane word still goes straight into flops, with a gate on their clock.
2. SRAM reads whose data is unused: none (656 read cycles and 656 lines a slice), so nothing changes.
3. Cell sizes and repeaters on paths with slack. The flow times on the sign-off's wires from this release on (below), so grade 2's repair margins for its nominal extraction go: setup 0.1 ns in hand instead of 0.3 and 0.45 ns, limits 15% instead of 25%, crossings 8.3 ns instead of 7.8 ns. The reset and held-port trees never switch in ``func`` and stay as grade 2 built them.
4. Wire on the high-activity nets is left to placement; it is taken up only if the levers above fall short.

The SRAM clock branch, the write pins' hold chains and the capture flops' places are kept. Clock gates are placed before the held scan-enable tree is built, as every gate of grade 2 is (trial T9 of run R026). Each port group's mean clock arrival at the port registers stays within 0.1 ns of release 2.0's at every corner (``make lp-arrival``), since the lane register's new gate sits on the lane ports' clock.

Flow timing against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off extracts each routed level once with OpenROAD, the kit's rules and the technology LEF's cut resistances, and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. Grade 2's flow extracted with the router's own engine and the platform's via values (2 ohm where the LEF gives 20) at every corner, and read the slice's CRC check 0.27 ns and the top's register port 0.54 ns more optimistic than the sign-off. Release 2.1's flow extracts the routed DEF with OpenROAD and reads it per corner with factors fitted to a sign-off run (``make lp-fit``, ``flow/corner_rc.json``: capacitance x1.12, x1.0 and x0.88, resistance x1.0, every net of run R027 within 0.0001), and its estimates take the slow corner's values with the LEF's cut resistances. On release 2.0's layouts the flow's slack then equals the sign-off's on each level's 200 worst endpoints at slow setup and fast hold (``make slack-compare``), and the held-port and reset trees' edges and recovery paths read within 0.01 ns of it. The flat timing and port latency checks read the same factors. The ECO repair extracts inside the router, on rules scaled for the slow corner for setup and for the fast corner for hold.

RTL change
~~~~~~~~~~

The change is a patch of its own (``eco/lp_rtl.patch``), applied after release 1.2's patches to the copy in ``build/lp/src``; ``rtl/`` and release 1.2's patches stay as they are. It keeps every port of both levels cycle for cycle and adds no register on a data path, so the throughput, the 9-cycle commit and the 17-cycle first beat keep their cycle counts. The locked bench runs on it at 7.968 ns and on both netlists, and a lockstep run of every bench test compares every port of release 1.2's top and release 2.1's, with all eight slices' ports, at every cycle (``make lp-lockstep``). ``make lp-equiv`` seeks a proof that release 2.1's RTL equals release 1.2's at each level's ports, with the SRAMs replaced by a model of the kit's (DOUT changes only after a read) whose inputs are compared only under their enables; a proof that does not end is listed as undecided. Such a proof holds ``scan_en`` and ``test_mode`` at 0 and starts from a reset, so shift, test mode and power-up without a reset are left to the scan and reset checks, and it holds for the kit's SRAM model, not for the macro itself.

Result
~~~~~~

The whole RTL patch with the flow on the sign-off's wires met the power budget with room (run R030): 8.72 mW a slice and 43.45 mW for the block over the whole run, 18.82 and 88.33 mW over the traffic window, against 15.3 and 71.8 mW and release 1.2's 19.26 and 91.17 mW. The window saving came mostly from the write and read sides' gates and the clock tree's leaves; the margins' reduction changed the slice's power by 0.005 mW, since the placement stage's repair, not the margins, sets the repair buffers (run R029). Both levels met setup and hold at sign-off, but the top missed grade 2's 1.0 ns transition limit at three pins (run R030). The cause was in the top's layout after the clock tree (run R031): the pin channel between the counter SRAMs was 98% full, and legalizing the slices' antenna diodes with every cell free pushed 25 of its cells round the SRAMs, so that an ``o21ai_1`` drove 300 um; and a scan-enable trunk whose loads lie in both channels crossed slice 2 from a ``buf_4``. The diodes are now legalized with every other cell held, and a held-port buffer whose net spans over 1,000 um becomes a ``buf_16``, both after the clock tree, which keeps the port clock arrival within 0.060 ns of release 2.0's. A wider channel gave the cells room but moved that arrival by up to 0.36 ns. The record run of that flow (run R032) gave SIGNOFF PASS at both levels: setup +0.242 ns in the slice and +0.034 ns at the top, hold +0.061 and +0.075 ns, 43.48 mW for the block over the whole run and 88.35 mW over the traffic window.

.. figure:: images/pgd_slice_lp_power.png

   Release 2.1's slice: each cell's power over the traffic window (run R032, ``make
   doc/images/pgd_slice_lp_power.png``).

Three RTL faults mended (release 2.2)
-------------------------------------

Release 2.2 is release 2.1 with three faults of the RTL mended, and every earlier release has them. It keeps release 2.1's ports, clocks, constraints, pins, pin order and outline, and both levels are laid out again by release 2.1's flow in the same footprint, with two settings of their own (Flow notes, Release 2.2). Its sign-off configurations stay ``pgd_slice_lp`` and ``pgd_top_lp``. The mend is a patch of its own (``eco/mend_rtl.patch``), applied after release 2.1's patch in ``build/lp/src``; release 2.1's RTL stays in ``build/lp/src21``, where its proofs and lockstep runs against release 1.2 are made.

Read-ahead of a frame that fills its region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that stores 2,033 to 2,048 bytes fills its whole region, and the frame behind it starts in the frame's own first line. That line must be free when the next frame's first stripe is due, one word after the close when the next frame's flag shares the closing word. The read-ahead is raised from the registered length of the open frame, so it never rose for a frame whose closing word completes its 127th line, and the next frame was discarded as ``REGION``. Release 2.2 starts the read-ahead at 126 lines. A frame that fills its region still has its 127th line and at least one byte of its 128th to store after it has filled 126, 17 bytes or more, of which the word that completes the 126th line carries at most 3. So its 126th line is registered at least three words before the word that closes it, and if the frame is alone in its region by then, its first line is in the holding line before it closes, whatever word it closes in. Frames of 2,016 to 2,032 bytes stored whose 126th line is registered before their closing word are read ahead too. The read-ahead takes the place of their first read, costs no credit, and their holding line goes out as their first beat. A read-ahead in the cycle in which its frame closes, commits or is discarded, or meets a restart, is the case that the buffer manager already handled at 127 lines: the frame owns the holding line from that cycle, and a discard drops it and starts the next frame one line later.

Counter engine
~~~~~~~~~~~~~~

An EOP beat in every cycle needs every port A slot, one read for each frame, so a register read that took a slot ahead of the events made the merge hold an EOP beat once the queue of four was full, 0.935 beats a cycle with counters read back to back. Release 2.2 gathers frames per counter:

- Each of the 32 counters of the paths that exist (16 paths, good and errored) has a gathered frame count (7 bits) and byte count (16 bits) in flops. A frame taken at the output adds into its counter's gathered counts two cycles after its EOP beat, and never waits.
- Counters with gathered frames are visited in turn, one a slot, chosen a cycle ahead. A visit reads port A, adds the gathered counts, and writes port B, with the forwarding from the writes in flight as before, and the gathered counts start again from the frame of that cycle, if any.
- A register read takes the next slot ahead of the visits and is itself a visit of its counter. It adds that counter's gathered counts, writes the sum back and returns it, so it returns the count at that instant, in the same number of cycles as before.
- A counter is visited within 32 slots and the register reads among them. A read takes at least 10 core cycles of handshake, so that is within about 40 cycles, in which a counter gathers at most about 40 frames and 40 x 16 bytes beyond the frame that was in flight, at most 16,383 bytes. The widths hold 127 frames and 65,535 bytes, and an assertion checks each in every simulation.
- The merge has no hold for the counter engine, so register reads cost no output beat at any read rate, and the throughput bound of the Interface document holds with counters read back to back.

The engine has 694 registers more than release 2.1's and the top 3,794 cells more (16,704 synthesized, run R033).

Core reset seen by the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric's two-flop synchronizer of ``core_rst_n`` has no reset. ``hclk`` runs while ``hresetn`` is low, so the synchronizer holds the core's state from the second ``hclk`` edge of the fabric reset on, and the slave, which answers from the third edge after ``hresetn`` rises, sees a core held in reset as in reset. Cleared by the fabric reset, as before, it would read such a core as running for two edges. A reset value of "in reset" would instead refuse a core access at the third edge while the core runs.

.. figure:: images/pgd_slice_lp_routed.png

   Release 2.2's routed slice, drawn as grade 2's (run R033, ``make lp-images``).

.. figure:: images/pgd_top_lp_routed.png

   Release 2.2's routed top with its slices as abstracts, the counter engine's gathered counts
   in the centre between slices 1 and 2 (run R033).

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - The SRAMs block Metal1 to Metal4, so the slice's wiring crowds Metal5
     - pin channels hold the SRAM-side flops, sparse Metal5 straps, congestion map read at global route
   * - 128-bit read buses run up to half the block
     - a flop at each end, only slices 0 and 3 in the south channel, repeaters there, credit FIFO at the merge
   * - Per-path CRC and descrambler state updates in one cycle
     - state in flops with bypass, timed as the slice's main loops
   * - Commit no more than 9 cycles after the last byte
     - seven stages to commit, stripe writes with no queue, an assertion and a bench case
   * - SRAM clock to DOUT of 6.56 ns
     - capture flops at the pins, no logic on that path
