Integration notes
=================

These notes are for the chip team that places Tremolite-PGD in the framer. The behaviour at the ports and the register map are in the Interface document, and the plan, floorplan and budgets in the Specification.

Placement in the chip
---------------------

- The block is a hard macro of about 6,180 x 1,225 um (5.0:1). Its lanes enter on the north edge, above the slice that serves each lane, with ``core_clk`` and ``core_rst_n`` at the north edge centre. The packet output is centred on the south edge. AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode`` and the top's own scan chains are on the east edge. The outline is fixed by slice utilization and is frozen at RTL freeze.
- The block routes signals up to TopMetal1. TopMetal2 carries only its power straps, which the chip's grid joins by vias.
- ``VDD`` and ``VSS`` are the only supplies. The SRAMs' array supply is tied to ``VDD`` inside the block.
- The static IR drop inside the block is budgeted at 3% per rail (2.0% in a slice and 1.0% at the top). The chip's own drop comes on top.

Clocks and resets
-----------------

- ``core_clk`` comes from the deframer at 116.64 MHz. The block is constrained at 8.573 ns with 0.26 ns of setup and 0.05 ns of hold uncertainty. ``hclk`` is the fabric clock at 100 MHz, asynchronous to ``core_clk``.
- The port budgets count from the mean clock arrival at the block's port registers. The deframer's lanes must arrive within 3.4 ns of the clock edge at the pins, the packet outputs are valid 3.9 ns before the edge at the mapper, and the AHB-Lite signals have 5.0 ns each way. Every input is timed with an ``sg13g2_buf_4`` driver and every output with a 20 fF load.
- Both resets are asynchronous and active low, and each is synchronized inside the block. A reset of one domain alone leaves the other working, as the Interface document describes. Hold each reset low for at least two cycles of its clock with the clock running.

The table gives the clock insertion delay to the port registers, from the clock port to the clock pin of every flop that a port group feeds or is fed by, through logic and port buffers. A flop's figure is its rising-edge arrival midway between the early and late arrival under the 5% derates, which is the arrival the port budgets count from. The top is timed flat, with the slice's routed netlist and parasitics in every copy, in functional mode. The wires are extracted once with the nominal rules and are not scaled at the slow and fast corners as the sign-off scales them. SRAMs and clock gates are not counted. The other ports are ``pkt_ready``, the resets and the scan ports, and ``scan_en``, ``test_mode`` and ``htrans[0]`` reach no flop in functional operation.

.. list-table:: Clock arrival at the port registers (ns, min / mean / max)
   :header-rows: 1

   * - Clock
     - Port group (flops)
     - Corner
     - Frozen
     - ECO
   * - ``core_clk``
     - lane inputs (144)
     - slow
     - 2.199 / 2.252 / 2.288
     - 2.290 / 2.341 / 2.373
   * - ``core_clk``
     - lane inputs (144)
     - typ
     - 1.452 / 1.488 / 1.511
     - 1.515 / 1.547 / 1.568
   * - ``core_clk``
     - lane inputs (144)
     - fast
     - 1.008 / 1.038 / 1.067
     - 1.052 / 1.080 / 1.108
   * - ``core_clk``
     - packet outputs (142)
     - slow
     - 2.226 / 2.236 / 2.243
     - 2.276 / 2.287 / 2.294
   * - ``core_clk``
     - packet outputs (142)
     - typ
     - 1.466 / 1.474 / 1.480
     - 1.498 / 1.506 / 1.512
   * - ``core_clk``
     - packet outputs (142)
     - fast
     - 1.018 / 1.026 / 1.031
     - 1.038 / 1.046 / 1.051
   * - ``core_clk``
     - other ports (55)
     - slow
     - 2.193 / 2.254 / 2.452
     - 2.244 / 2.330 / 2.530
   * - ``core_clk``
     - other ports (55)
     - typ
     - 1.438 / 1.484 / 1.585
     - 1.470 / 1.534 / 1.635
   * - ``core_clk``
     - other ports (55)
     - fast
     - 1.000 / 1.031 / 1.085
     - 1.024 / 1.065 / 1.117
   * - ``hclk``
     - AHB-Lite inputs (117)
     - slow
     - 1.140 / 1.148 / 1.157
     - 1.169 / 1.179 / 1.190
   * - ``hclk``
     - AHB-Lite inputs (117)
     - typ
     - 0.733 / 0.738 / 0.750
     - 0.751 / 0.759 / 0.771
   * - ``hclk``
     - AHB-Lite inputs (117)
     - fast
     - 0.497 / 0.502 / 0.512
     - 0.509 / 0.515 / 0.526
   * - ``hclk``
     - AHB-Lite outputs (34)
     - slow
     - 1.148 / 1.149 / 1.151
     - 1.179 / 1.181 / 1.183
   * - ``hclk``
     - AHB-Lite outputs (34)
     - typ
     - 0.735 / 0.737 / 0.739
     - 0.755 / 0.757 / 0.759
   * - ``hclk``
     - AHB-Lite outputs (34)
     - fast
     - 0.498 / 0.500 / 0.502
     - 0.511 / 0.513 / 0.516
   * - ``hclk``
     - other ports (5)
     - slow
     - 1.150 / 1.153 / 1.157
     - 1.182 / 1.186 / 1.190
   * - ``hclk``
     - other ports (5)
     - typ
     - 0.737 / 0.743 / 0.749
     - 0.758 / 0.764 / 0.770
   * - ``hclk``
     - other ports (5)
     - fast
     - 0.501 / 0.506 / 0.511
     - 0.514 / 0.519 / 0.525

The figures are from a build of commit 384db5d, measured by ``make port-latency`` and ``make ECO=1 port-latency`` at commit a3e323e. On the requalified kit the ECO's mean arrivals are 0.01 to 0.09 ns later than the frozen design's, most for the lane inputs at the slow corner.

Test
----

- In functional operation ``scan_en`` and ``test_mode`` must be low. In scan shift both are high and both clocks run at 25 MHz.
- There are 22 chains. ``scan_in[4K]`` to ``scan_in[4K+3]`` feed the four chains of lane K's slice, ``scan_in[16]`` to ``scan_in[20]`` the top's ``core_clk`` chains, and ``scan_in[21]`` its ``hclk`` chain. Each chain holds one clock domain and at most 1,500 flops.
- With ``test_mode`` high the reset synchronizers are bypassed, so the reset ports control every flop.
- The SRAMs have no BIST connection. Their BIST inputs are tied off inside their wrappers.

Known limitations
-----------------

- A frame longer than its path's region (2,048 bytes at ``PATHS`` = 4) is delivered with ``pkt_error`` set. It arrives whole as long as its lines leave the slice as fast as its lane brings them, for example with ``pkt_ready`` high and the other lanes idle, even when its path takes every word of the lane. Under backpressure it can be truncated to a multiple of 16 bytes, at least 2,048.
- At most 16 confirmed frames of a path wait in its region. Short frames under backpressure are discarded and counted as ``QUEUE`` before the region fills.
- Counter reads over AHB-Lite take a few ``hclk`` cycles of wait states. Counters read zero after a core reset with no extra wait.

Hand-off views
--------------

The hand-off of each level is its GDS, LEF abstract, Liberty timing models at the slow, typical and fast corners, pin order, final netlist, SPEF and the SDC of each mode. ``make handoff`` builds them from a clean checkout into ``build/handoff/LEVEL/``. They are generated files and are not committed.

- The Liberty models are written from the routed level, one corner in a session of its own, from constraints without a driving cell, so that the fast model does not carry slow clock-to-output delays.
- The extraction rules of the kit's flow hold one nominal model, so the three SPEF files of a level are the same. The sign-off scales wire capacitance at the slow and fast corners itself, and a user of the SPEF must do the same.
- The scan chains of the netlist are stitched. Their order follows placement.
