Interface
=========

Tremolite-PGD takes four 32-bit payload lanes from the deframer, finds POS and GFP-F frames in every path of every lane, checks them, and delivers the confirmed frames as one 128-bit valid/ready packet stream. This document gives everything that can be seen at the block's ports and registers. A testbench that follows it needs nothing else.

The two clocks are ``core_clk`` (116.64 MHz, 8.573 ns in the constraints) and ``hclk`` (100 MHz). They are asynchronous. All ports are sampled or driven on the rising edge of their clock. Cycle counts below are in ``core_clk`` cycles unless they say otherwise.

``PATHS`` is the number of paths per lane (4 in this release). It is read back in the ``STATUS`` register and in each slice's ``INFO`` register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock from the deframer
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously
   * - ``laneK_data[31:0]``
     - in
     - core
     - Lane K payload word, K = 0 to 3. Bits [31:24] hold the first byte in time
   * - ``laneK_path[2:0]``
     - in
     - core
     - Path tag of the word
   * - ``laneK_valid``
     - in
     - core
     - The word is present. There is no ready: every valid word is taken
   * - ``pkt_valid``
     - out
     - core
     - A beat is offered
   * - ``pkt_ready``
     - in
     - core
     - The beat is taken when ``pkt_valid`` and ``pkt_ready`` are both high
   * - ``pkt_data[127:0]``
     - out
     - core
     - Up to 16 bytes. Bits [127:120] hold the first byte
   * - ``pkt_path[4:0]``
     - out
     - core
     - Output path: lane number in [4:3], path tag in [2:0]
   * - ``pkt_sop``
     - out
     - core
     - First beat of a frame
   * - ``pkt_eop``
     - out
     - core
     - Last beat of a frame
   * - ``pkt_bytes[4:0]``
     - out
     - core
     - Valid bytes of the beat, 1 to 16, counted from ``pkt_data[127:120]``. Always 16 when ``pkt_eop`` is low
   * - ``pkt_error``
     - out
     - core
     - The frame is errored. Meaningful on the EOP beat, low on every other beat
   * - ``hclk``
     - in
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - async
     - Fabric reset, active low, asserted asynchronously
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode. Both are low in functional operation
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - shift
     - Scan chains. ``scan_out`` carries no meaning in functional operation

Lanes
-----

Every word with ``laneK_valid`` high is taken. Its four bytes belong to the path ``laneK_path`` of lane K, in the order ``[31:24]``, ``[23:16]``, ``[15:8]``, ``[7:0]``. The bytes of one path, in the order of its words, form that path's byte stream. Consecutive words may belong to the same path or to different paths, in any pattern.

A word whose tag is ``PATHS`` or more is dropped and counted in the slice's ``BADTAG`` register. A word of a disabled path is dropped without a count.

Each path is either POS or GFP, as its ``CFG`` register says. Both use the x^43 + 1 self-synchronous descrambler, with its own 43 bits of state for each path. The descrambler's output bit is the input bit exclusive-or the input bit 43 positions earlier in the same path's descrambled stream, taking bytes most significant bit first. Its state starts at zero after a reset or a configuration write, so the first 43 output bits of a path can be wrong.

POS paths
~~~~~~~~~

POS follows RFC 1662 with the changes of RFC 2615.

- With ``CFG.scramble`` set, every byte of the path is descrambled, flags included, and framing runs on the descrambled bytes.
- ``0x7E`` is the flag. The bytes between two flags, after escape removal, form one frame. Two flags with nothing between them are fill and are ignored. One flag may close a frame and open the next.
- ``0x7D`` escapes the next byte, which is taken exclusive-or ``0x20``. An escape may be split across two words.
- ``0x7D`` followed by ``0x7E`` aborts the frame. The frame is discarded and counted as ``ABORT``, and the ``0x7E`` is taken as a flag.
- After a reset or a configuration write the path is out of frame, and it drops bytes until the first flag.
- A frame is L bytes long after escape removal, its 4-byte FCS included. A frame with L < 8 is a runt: it is discarded and counted as ``RUNT``.
- The FCS is FCS-32 of RFC 1662: the reflected CRC-32 (polynomial 0x04C11DB7), starting at all ones, over all L bytes, least significant bit first. The frame passes when the residue is 0xDEBB20E3. A frame that fails is discarded and counted as ``FCS``.
- The delivered frame is the first L - 4 bytes. The FCS is never delivered.

GFP paths
~~~~~~~~~

GFP follows ITU-T G.7041 for frame-mapped client data, with the core header's default delta of 1.

- Every core header (PLI and cHEC, 4 bytes) is taken exclusive-or ``0xB6AB31E0`` before it is checked. cHEC is the CRC-16 of G.7041 (x^16 + x^12 + x^5 + 1, starting at zero, most significant bit first) over the two PLI bytes.
- Delineation has three states. In ``HUNT`` every byte position is tried, and the first position in the path's byte stream whose cHEC matches with no error takes the path to ``PRESYNC``. In ``PRESYNC`` the next core header, 4 + PLI bytes later, must match with no error. If it does, the path enters ``SYNC``, and otherwise it returns to ``HUNT``. In ``SYNC`` a core header with one bit in error (among its 32 bits) is corrected and counted in ``CORRECT``, and a header with more errors returns the path to ``HUNT`` and is counted in ``LOSS``.
- After a return to ``HUNT`` from a header that ends in word w of the path, the hunt tries headers that end in the path's next word or later.
- A payload area is used only when its core header was accepted in ``SYNC``, or was the header that took the path from ``PRESYNC`` to ``SYNC``. Payload areas after a header accepted in ``HUNT`` are skipped.
- With ``CFG.scramble`` set, payload areas (and only they) are descrambled: every payload area whose core header was accepted, in any state. Core headers and bytes searched in ``HUNT`` do not advance the descrambler, so its state carries across them.
- PLI = 0 is an idle frame: the next core header follows directly. Idle frames are dropped without a count.
- PLI = 1, 2 or 3 is a control frame: its payload area is skipped and counted as ``HEADER``. It is counted when its payload area ends, so a restart inside the area counts nothing.
- Otherwise the payload area begins with the 4-byte type header: PTI, PFI, EXI and UPI in the first two bytes and tHEC, the same CRC-16 over those two bytes, in the next two. A tHEC mismatch (no correction is tried), EXI other than 0, or PTI other than 000 and 100 makes the frame a ``HEADER`` discard. PTI = 100 (client management) is dropped without a count. PTI = 000 is client data.
- The client data frame is the payload area after the type header: PLI - 4 bytes, L in this document. With PFI = 1 its last 4 bytes are the pFCS, the CRC-32 of G.7041 (polynomial 0x04C11DB7, starting at all ones, most significant bit first, complemented), over the other L - 4 bytes. The frame passes when the residue over all L bytes is 0xC704DD7B. A frame that fails is discarded and counted as ``FCS``.
- The delivered frame is L - 4 bytes with PFI = 1 and L bytes with PFI = 0. A frame that would deliver no byte is a runt, discarded and counted as ``RUNT``.

Client signal fail
~~~~~~~~~~~~~~~~~~

Release 1.2 adds bit 3 of ``PSTATUS[p]``, client signal fail, so that the system side sees when a GFP client reports a loss of its signal (ITU-T G.7041, the clauses on client management frames and client signal fail). Releases 1.0 to 1.1 read the bit as zero. Nothing else that the ports or registers show has changed: the management frame is still dropped without a count.

- The bit is set by a client management frame (PTI = 100) whose type header has a good tHEC, EXI = 0 and UPI 0x01 (loss of client signal) or 0x02 (loss of client character synchronization), in a payload area that the path uses. PFI may be 0 or 1.
- A management frame with another UPI, a type header with a bad tHEC or with EXI other than 0, and any frame in a payload area that the path skips leave the bit as it is.
- The bit is cleared by the type header of a client data frame (PTI = 000, good tHEC, EXI = 0) in a used payload area, whatever then happens to the frame. It is also cleared when the path returns from ``SYNC`` to ``HUNT``, by a write of the path's ``CFG``, and by a core reset. Only a used payload area can set the bit, so it is zero while the path hunts, except in the two cycles described below.
- A POS path never sets the bit.

The bit follows the order of the bytes of its path. Let E be the rising ``core_clk`` edge that samples, at the lane, the word that holds the last byte of the type header. A type header that sets or clears the bit does so at the fourth rising edge after E. A core header that returns the path from ``SYNC`` to ``HUNT`` clears it at the third rising edge after the edge that samples its last byte (``PSTATUS[1:0]`` reads ``HUNT`` from the first). A read of ``PSTATUS`` returns the register at one instant during the access, so it sees a type header that reached the lane at least 4 cycles before the address phase of the access, and no type header that reached the lane after the access completed. A write of ``CFG[p]`` clears the bit at the same edge at which ``PSTATUS[1:0]`` returns to ``HUNT``, before the write completes.

A type header sets the bit only if the path is still in ``SYNC`` in the cycle before that fourth edge. A management frame whose path returns to ``HUNT`` in the meantime therefore leaves the bit clear, as the return would have cleared it. For the same reason, words of the path that the slice had already taken when its ``CFG`` was written never set the bit, and a management frame that reaches the lane within the 16 cycles after the write sets it only if the path is in ``SYNC`` again by then. After a return from ``SYNC`` to ``HUNT`` a read can find ``PSTATUS[1:0]`` at ``HUNT`` with bit 3 still set, in the two cycles before bit 3 clears.

Lengths, hold space and cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each path has its own region of the frame buffer, ``512 / PATHS`` lines of 16 bytes (128 lines, 2,048 bytes at ``PATHS`` = 4), and a queue of ``64 / PATHS`` frame descriptors (16 at ``PATHS`` = 4). A frame starts on a line boundary and takes ceil(L / 16) lines, FCS included. A frame is held in its region until it ends and is confirmed, and only then can it be delivered. At most ``64 / PATHS`` confirmed frames of a path wait in its region at once. A frame's descriptor is freed when its last line is read out of the region into the line stream. Read-out needs a credit of the lane's FIFO at the merge, which holds 8 lines, and the merge moves lines on into the output buffer, which holds 2 beats. So while ``pkt_ready`` is held low and only one path sends, 10 of its lines leave the region (8 in the FIFO and 2 in the output buffer) before its region and descriptors start to fill.

- A frame that needs a new line while every line of its region holds frames that wait for delivery, or bytes of earlier frames, is discarded and counted as ``REGION``. Its remaining bytes are dropped. A line whose bytes were read ahead into the holding line (see below) is free. Whether a frame of 2,016 to 2,048 bytes was read ahead before it ended depends on timing whenever the path's earlier frame can leave the region late (``pkt_ready`` low, or other lanes or other paths ahead of it), so whether the frames behind it get that one line is free.
- A frame that ends while its path's descriptor queue is full is discarded and counted as ``QUEUE``.
- A frame longer than its region (L > 2,048 at ``PATHS`` = 4) cuts through. When it needs a line beyond its region and the region holds nothing else, its lines are released for delivery before it ends. A line is released once at least 5 more bytes of the frame have been stored after it, so FCS bytes are never delivered and the last beat carries at least one byte. The frame goes on storing bytes into lines as they are read out. Each path has a holding line outside its region: once a frame that is alone in its region has filled 126 lines (2,016 bytes stored), its first line is read ahead into the holding line, which frees that line of the region. The read-ahead needs no credit. The holding line is delivered as the frame's first beat, and is dropped if the frame is discarded. If the line that a cut-through frame needs is still unread when a byte must be stored, the frame is truncated: it is closed with every byte stored so far, the rest is dropped, and it is counted as ``TRUNCATED``. A cut-through frame that finds its descriptor queue full when it starts to cut through is discarded as ``QUEUE`` instead.
- A frame longer than 16,383 bytes, FCS included, is closed as soon as its 16,384th byte arrives, with its first 16,383 bytes, and counted as ``OVERSIZE``. The rest of it is dropped.
- Every frame that cut through is delivered with ``pkt_error`` set on its EOP beat, whatever its FCS. A cut-through frame that then fails its FCS, aborts, or loses its bytes is still delivered and counted only by its reason. One that ends normally delivers L - 4 bytes (L bytes with GFP PFI = 0). One that is truncated, aborted or oversize delivers every byte that it stored. A cut-through frame aborted in its stream delivers every byte before the ``0x7D``.
- Every other delivered frame has ``pkt_error`` low. Frames that fail a check before they cut through are never delivered.

Whether a cut-through frame is truncated depends on how fast its lines are read out, and so on ``pkt_ready`` and on the traffic of the other paths and lanes. While ``pkt_ready`` is high, the other lanes are idle and the lane carries one path, no frame is truncated or discarded for want of a line (``TRUNCATED`` or ``REGION``), even when the path takes every word of the lane. The frame that follows a frame of 2,033 to 2,048 bytes is stored like any other, and so is the frame that starts right behind a cut-through frame of 2,049 to 2,064 bytes, in that frame's second line. With several paths on the lane, the slice reads them out in turn, and whether a long frame or the frame right behind it finds its line in time also depends on the other paths' bursts. A truncated frame is always a prefix of the frame with a length that is a multiple of 16, at least 2,048 bytes at ``PATHS`` = 4.

Each frame is committed no more than 9 cycles after its last byte (the closing flag for POS, the last byte of the payload area for GFP) is sampled at the lane.

Packet output
-------------

The output is a valid/ready stream. While ``pkt_valid`` is high and ``pkt_ready`` is low, every ``pkt_*`` output holds its value. ``pkt_ready`` may change in any cycle, and ``pkt_valid`` does not wait for it. Every ``pkt_*`` output comes straight from a flop, and ``pkt_ready`` drives only flops.

A frame is delivered as consecutive beats of its output path, SOP on the first, EOP on the last. A one-beat frame has both. Every beat but the last carries 16 bytes. Bytes past ``pkt_bytes`` in the last beat carry no meaning.

Frames of one output path are delivered in the order in which they were received, and their beats in order. The merge grants the four lanes in round robin and passes over lanes with nothing to send. Each grant passes 1 to 4 beats of its lane, which can belong to several frames and paths, and ends after its fourth beat or when the lane has no further line ready. Frames of different paths are therefore interleaved beat by beat, the order of beats of different paths is free, and a checker must compare each output path on its own. While every lane has lines waiting, each lane gets four of every 16 beats.

When the output is idle and no other line of the lane waits in its slice, at the merge or in the output buffer, the first beat of a frame is offered no more than 17 cycles after its last byte is sampled at the lane. Lines of the same lane that are ahead of it delay it by one cycle each. Its later beats can wait for beats of other lanes and for bursts of its lane's other paths, which take turns in round robin. A lane also sends at most 8 lines in any 10 cycles, because its FIFO at the merge holds 8 lines and a credit takes 10 cycles to return. The output sends no idle cycle in a frame for any other reason while ``pkt_ready`` is high.

Throughput
~~~~~~~~~~

Each lane accepts one word in every cycle. The output can send one beat in every cycle. While ``pkt_ready`` is high and every lane has a committed line waiting in the merge, the output sends a beat in at least 99 of every 100 cycles. Register reads cost no beat, also while EOP beats leave in every cycle.

Registers
---------

The AHB-Lite slave answers 32-bit accesses (``hsize`` = 2) at word-aligned addresses. A size or alignment fault gets ERROR with no wait state before it, at any address. IDLE and BUSY transfers get OKAY with no wait. ERROR is the usual two-cycle response: ``hreadyout`` low with ``hresp`` high, then both high. Reads of unmapped addresses return zero and writes to them are ignored, with OKAY. ``hrdata`` is zero on writes and errors.

Addresses below ``0x0100`` are fabric registers on ``hclk``. They answer with no wait state, also while the core is in reset. All other addresses are core registers. An access to a core register crosses to ``core_clk`` by a four-phase handshake and takes wait states, about 6 ``hclk`` and 4 ``core_clk`` cycles.

.. list-table:: Fabric registers
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50470100``
   * - ``0x0004``
     - ``STATUS``
     - RO
     - [0] the core is in reset, as the fabric sees it. [1] the core is ready: out of reset. It is the inverse of [0] and changes at the same edge. [7:4] ``PATHS``. A read returns ``STATUS`` as it stands at the edge that samples the address phase
   * - ``0x0008``
     - ``SCRATCH``
     - RW
     - 32 bits, reset to zero by ``hresetn`` only

.. list-table:: Core registers
   :header-rows: 1
   :widths: 24 16 8 52

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0100``
     - ``CORE_SCRATCH``
     - RW
     - 32 bits, reset to zero by ``core_rst_n`` only
   * - ``0x0104``
     - ``CORE_STATUS``
     - RO
     - [0] the counters are ready. It reads 1, since the counters need no clearing after a core reset
   * - ``0x1000 + 0x400 s + 4 a``
     - slice s, register a
     - per register
     - The 16-bit register ``a`` of lane s (s = 0 to 3, a = 0 to 255) in bits [15:0]. Bits [31:16] read zero
   * - ``0x2000 + 16 n``
     - ``FRAMES_GOOD[n]``
     - RO
     - Frames of output path n (n = 0 to 31) delivered with ``pkt_error`` low
   * - ``0x2004 + 16 n``
     - ``FRAMES_ERR[n]``
     - RO
     - Frames of path n delivered with ``pkt_error`` high
   * - ``0x2008 + 16 n``
     - ``BYTES_GOOD[n]``
     - RO
     - Bytes of those good frames (sum of ``pkt_bytes``)
   * - ``0x200C + 16 n``
     - ``BYTES_ERR[n]``
     - RO
     - Bytes of those errored frames

.. list-table:: Slice registers (16 bits, a = register number)
   :header-rows: 1
   :widths: 14 14 8 64

   * - a
     - Name
     - Access
     - Content
   * - ``0x00``
     - ``INFO``
     - RO
     - [3:0] ``PATHS``
   * - ``0x01``
     - ``BADTAG``
     - RC
     - Words dropped for a tag of ``PATHS`` or more
   * - ``0x08 + p``
     - ``CFG[p]``
     - RW
     - [0] enable, [1] GFP (else POS), [2] scramble. [15:3] read zero, and writes to them are ignored. Reset value ``0x0005``: enabled, POS, scrambled
   * - ``0x10 + p``
     - ``PSTATUS[p]``
     - RO
     - [1:0] GFP state (0 ``HUNT``, 1 ``PRESYNC``, 2 ``SYNC``), [2] POS in frame, [3] GFP client signal fail (release 1.2, below; zero in earlier releases). [1:0] takes each new state at the first rising edge after the edge that samples the last byte of the core header that causes it. [2] sets at the third rising edge after the edge that samples the path's first flag, and a write of ``CFG[p]`` clears it before the write completes
   * - ``0x18 + p``
     - ``CORRECT[p]``
     - RC
     - GFP core headers corrected in ``SYNC``
   * - ``0x20 + p``
     - ``LOSS[p]``
     - RC
     - GFP returns from ``SYNC`` to ``HUNT``
   * - ``0x40 + 8 p + r``
     - ``DISCARD[p][r]``
     - RC
     - Frames of path p counted under reason r

Registers of a path p >= ``PATHS`` read zero, and writes to them are ignored.

The reasons r are 0 ``FCS``, 1 ``ABORT``, 2 ``RUNT``, 3 ``REGION``, 4 ``QUEUE``, 5 ``HEADER``, 6 ``TRUNCATED`` and 7 ``OVERSIZE``. A discarded frame is counted once, under the first reason that applies in the order ``OVERSIZE``, ``ABORT``, ``RUNT``, ``FCS``, ``QUEUE``.

Slice counters (RC above) are 16 bits and saturate at ``0xFFFF``. A read leaves a slice counter as it is, and a write of any value clears it. A count that arrives in the cycle of the write leaves it at 1, so no count is lost. A slice counter counts an event no more than 8 cycles after the lane samples the word that decides it, and a count that a ``CFG`` write causes is seen by every read that follows the write. Unlisted slice registers read zero.

The output counters are 32 bits and wrap. They count at the EOP beat, when it is taken by ``pkt_ready``, one frame and that frame's bytes. Writes to them are ignored.

Writing ``CFG[p]`` restarts path p: a frame in progress is closed as an abort (discarded, or closed with ``pkt_error`` if it already cut through, in which case it delivers its bytes up to its last whole group of four, since the up to 3 bytes after that group are not yet in the frame buffer), a GFP path returns to ``HUNT``, a POS path waits for a flag, and the descrambler state is cleared. A restart counts ``ABORT`` for a POS frame that holds at least one byte after escape removal, and on a GFP path for a client data frame that holds at least one byte after its type header. Frames already confirmed are still delivered. Write a path's ``CFG`` only while its lane carries no word of that path: words that reach the lane within 16 cycles of the write's AHB completion may be taken under either configuration.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Counter read and an increment of the same counter
     - The read returns the counter's value at one instant during the access. It includes every frame whose EOP beat was taken at least 12 cycles before the address phase of the access, and no frame whose EOP beat was taken after the access completed. No increment is lost.
   * - Slice counter read and a count in the same cycle
     - The read returns the value before that count.
   * - Slice counter write and a count in the same cycle
     - The counter becomes 1.
   * - Client signal fail set and cleared at the same edge (release 1.2)
     - The bit is clear. Of the clears, only a write of the path's ``CFG`` and a return to ``HUNT`` can meet a set. A return to ``HUNT`` meets it when the failing core header ends in the path's next word, so the bit still follows the path's byte order. Two type headers of one path never take effect at the same edge.
   * - Frame buffer write and read of one line
     - Not visible: a line is read only in a cycle after all its bytes were written, and written again only in a cycle after it was read.
   * - Two lanes' frames complete in one cycle
     - Both are committed. Their order at the output is free.
   * - Access to a core register while the core is in reset
     - ERROR, with no wait beyond the ERROR response. The access has no effect.
   * - Core reset asserted during an access to a core register
     - OKAY if the core side finished first, else ERROR once the fabric sees the reset. A write may or may not have taken effect before the reset cleared the register. A read that completes with OKAY returns the register's value from before the reset. This holds for a reset that lasts at least two ``hclk`` cycles, which the fabric always sees. After a shorter reset the access can also complete with OKAY after the reset, a read returning the register's value from after the reset and a write taking effect after it.
   * - Fabric reset during an access to a core register
     - The bus sees no response, since the slave is in reset. The core side performs the access once or not at all, with the address and data of the access, and finishes its half of the handshake. No other register and no other value is written. A transfer counts as completed only at a rising ``hclk`` edge with ``hreadyout`` high, so a reset that arrives after ``hreadyout`` rises but before that edge cuts the transfer off like any other. The first core access after the fabric reset waits until it has.

Resets
------

Each domain has an asynchronous active-low reset that is released inside the block through a two-flop synchronizer. A domain's logic leaves reset at the second rising edge of its clock after its reset pin rises. The other domain goes on working throughout.

Core reset (``core_rst_n`` low):

- The slices, the merge, the FIFOs and the counter engine are cleared, and every ``CFG`` register returns to its reset value. Frames in progress and frames waiting for delivery are lost.
- ``pkt_valid`` is low. ``pkt_ready`` is ignored. Lane words are ignored, including those sampled at the first and second rising ``core_clk`` edges after ``core_rst_n`` rises. The word sampled at the third edge is the first that is taken.
- Every counter reads zero after the reset, and the merge takes lines from the first cycle after it, so frames are delivered as soon as they are committed.
- The fabric registers keep working. The fabric sees the core reset through a two-flop synchronizer, so ``STATUS[0]`` follows ``core_rst_n`` two or three ``hclk`` edges late, in both directions. An access to a core register whose address phase is sampled while ``STATUS[0]`` is set gets ERROR. So an access in the first ``hclk`` cycle after ``core_rst_n`` rises gets ERROR, and one made once ``STATUS[0]`` has cleared completes with OKAY.

Fabric reset (``hresetn`` low):

- The AHB-Lite slave and ``SCRATCH`` are cleared. ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero, and transfers are ignored.
- Traffic goes on with its configuration, since every configuration and counter register is in the core domain.
- Transfers whose address phase is sampled at the first or second rising ``hclk`` edge after ``hresetn`` rises are ignored, like IDLE. The slave answers transfers from the third edge on. This holds also when ``core_rst_n`` rises in the same ``hclk`` cycle as ``hresetn``, as at power-up, where the rule of the core reset above would give ERROR.

Scan
----

With ``test_mode`` high the reset synchronizers pass their reset pins straight through, so both reset ports control every flop directly, except the two flops that bring ``core_rst_n`` to the fabric, which have no reset. With ``scan_en`` high the chains shift on ``core_clk`` and ``hclk`` at 25 MHz. ``scan_in[4K]`` to ``scan_in[4K+3]`` enter the chains of lane K's slice, ``scan_in[16]`` to ``scan_in[20]`` the top's ``core_clk`` chains and ``scan_in[21]`` the top's ``hclk`` chain, and ``scan_out[i]`` ends the chain of ``scan_in[i]``. Each chain holds one clock domain.
