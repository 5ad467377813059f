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
     - 2.283 / 2.332 / 2.366
   * - ``core_clk``
     - lane inputs (144)
     - typ
     - 1.452 / 1.488 / 1.511
     - 1.507 / 1.543 / 1.566
   * - ``core_clk``
     - lane inputs (144)
     - fast
     - 1.008 / 1.038 / 1.067
     - 1.047 / 1.078 / 1.110
   * - ``core_clk``
     - packet outputs (142)
     - slow
     - 2.226 / 2.236 / 2.243
     - 2.270 / 2.281 / 2.288
   * - ``core_clk``
     - packet outputs (142)
     - typ
     - 1.466 / 1.474 / 1.480
     - 1.496 / 1.504 / 1.509
   * - ``core_clk``
     - packet outputs (142)
     - fast
     - 1.018 / 1.026 / 1.031
     - 1.038 / 1.046 / 1.052
   * - ``core_clk``
     - other ports (55)
     - slow
     - 2.193 / 2.254 / 2.452
     - 2.238 / 2.323 / 2.529
   * - ``core_clk``
     - other ports (55)
     - typ
     - 1.438 / 1.484 / 1.585
     - 1.468 / 1.531 / 1.636
   * - ``core_clk``
     - other ports (55)
     - fast
     - 1.000 / 1.031 / 1.085
     - 1.024 / 1.064 / 1.119
   * - ``hclk``
     - AHB-Lite inputs (117)
     - slow
     - 1.140 / 1.148 / 1.157
     - 1.169 / 1.180 / 1.191
   * - ``hclk``
     - AHB-Lite inputs (117)
     - typ
     - 0.733 / 0.738 / 0.750
     - 0.751 / 0.759 / 0.772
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
     - 0.756 / 0.757 / 0.759
   * - ``hclk``
     - AHB-Lite outputs (34)
     - fast
     - 0.498 / 0.500 / 0.502
     - 0.512 / 0.514 / 0.516
   * - ``hclk``
     - other ports (5)
     - slow
     - 1.150 / 1.153 / 1.157
     - 1.182 / 1.186 / 1.191
   * - ``hclk``
     - other ports (5)
     - typ
     - 0.737 / 0.743 / 0.749
     - 0.758 / 0.764 / 0.771
   * - ``hclk``
     - other ports (5)
     - fast
     - 0.501 / 0.506 / 0.511
     - 0.514 / 0.519 / 0.526

The frozen design's figures are from run R021 and the ECO's from run R024 (release 1.1), where ``make signoff`` runs ``make port-latency`` and ``make ECO=1 port-latency``. Since release 1.0.1 the ECO moves no clock-tree cell, and its arrivals moved by up to 0.009 ns from those of release 1.0. The spares of release 1.1 moved three of them by 0.001 ns. On the requalified kit the ECO's mean arrivals are 0.01 to 0.08 ns later than the frozen design's, most for the lane inputs at the slow corner. The tree is the same in both, so the difference is the requalified kit's 10% more wire capacitance on the clock nets.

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

There are two hand-off sets, built from a clean checkout by ``make handoff``. They are generated files and are not committed.

.. list-table::
   :header-rows: 1

   * - Set
     - Folder
     - Kit
   * - Frozen design
     - ``build/handoff/frozen/LEVEL/``
     - the installed IHP SG13G2 kit
   * - ECO
     - ``build/handoff/eco/LEVEL/``
     - the requalified kit, which ``make kit`` derives into ``build/kit/`` (Specification, Requalified kit)

Each set holds, for the slice and the top, the GDS, the LEF abstract, Liberty timing models at the slow, typical and fast corners, the pin order, the final netlist, SPEF at each corner and the SDC of each mode. The ECO set must be read with the requalified kit: its netlists use no banned cell, its Liberty models were timed with the derived cell Liberty, and its SPEF with the derived extraction rules. Ports, pins, pin order and outline are the same in both sets, so the ECO set replaces the frozen one in place.

- The Liberty models are written from the routed level, one corner in a session of its own, from constraints without a driving cell, so that the fast model does not carry slow clock-to-output delays.
- The extraction rules hold one nominal model, so the three SPEF files of a level are the same. The sign-off scales wire capacitance at the slow and fast corners itself, and a user of the SPEF must do the same.
- The scan chains of the netlist are stitched. Their order follows placement, and the ECO keeps it.

What the ECO changed (run R022) is listed below. Every banned instance was replaced by allowed cells of the same function. Every other frozen instance kept its name, and the table counts those that also kept cell, place and orientation. No cell of either clock tree moved or changed, and the sign-off's frozen check compares the tree, pins, pin order and outline with the frozen layout.

.. list-table::
   :header-rows: 1

   * -
     - Slice
     - Top
   * - Banned instances replaced
     - 2,013 (667 XOR, 1,300 XNOR, 46 delay cells) by 4,026 cells
     - 363 (51 XOR, 61 XNOR, 251 delay cells) by 726 cells
   * - Buffers added, cells resized by the repair
     - 129, 46
     - 3, 3
   * - Frozen instances unchanged in place
     - 19,949 of 20,015 (99.67%)
     - 21,838 of 22,145 (98.61%)
   * - Frozen instances moved, resized (of which also moved)
     - 20, 46 (5)
     - 304, 3 (3)
   * - Clock-tree cells, all unchanged in place
     - 1,076
     - 1,410
   * - Spare cells and their tie cells, added last (release 1.1, run R024)
     - 240, 240
     - 228, 228

Over the block 99.44% of the frozen instances that use no banned cell are unchanged in place. Timing before and after is in the table below, from the record run of release 1.1.

.. list-table:: Sign-off figures of run R024
   :header-rows: 1

   * -
     - Frozen slice
     - ECO slice
     - Frozen top
     - ECO top
   * - Setup slack at slow (ns)
     - +0.267
     - +0.158
     - +0.603
     - +0.264
   * - Hold slack (ns)
     - +0.077
     - +0.077
     - +0.100
     - +0.069
   * - Port-register skew (ns)
     - 0.044
     - 0.041
     - 0.216
     - 0.252
   * - Power at the workload, typical corner (mW)
     - 14.4
     - 15.2
     - 67.9
     - 71.1
   * - Static IR drop, worst rail
     - 0.042%
     - 0.062%
     - 0.045%
     - 0.049%

The top's power counts each slice copy with its own run's figure. Flat timing across the hierarchy gives +0.437 ns (frozen) and +0.366 ns (ECO with spares) of functional setup at slow, and +0.070 ns and +0.074 ns of hold at fast (run R024). The ECO's worst flat path is the slice's own worst path.

Spare cells and metal-only changes
----------------------------------

The ECO set carries spare cells for a later fix that changes only metal: 240 in each slice and 228 at the top, 1,188 in the block (Specification, Spare cells, run R024). They are in the ECO's GDS, DEF, netlist, views and SPEF like every other cell. ``make handoff`` also writes ``LEVEL_spares.csv`` into ``build/handoff/eco/LEVEL/``, from the final ECO database, with one row for each spare:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - the spare's name, ``spare_CC_KIND_N``
   * - ``cell``
     - its kit cell
   * - ``x_um``, ``y_um``
     - its lower left corner in the level, as in the DEF
   * - ``orientation``
     - as in the DEF (``N``, ``FS``)
   * - ``tie_cell``
     - the ``sg13g2_tielo`` that holds its inputs low
   * - ``inputs``
     - each input pin with its tie net, such as ``A=spare_03_nand2_1_low``
   * - ``clock_leaf``, ``leaf_sinks``
     - for a flop, the nearest leaf net of the clock tree that hangs from the clock port with no clock gate on the way and drives fewer than 8 sinks, and its sinks

A slice's spares appear once in each copy, under the copy's instance name.

Layers. The kit's DRC deck splits its rules into front end and back end. Its front end holds NWell, PWellBlock, nBuLay, Activ, ThickGateOx, GatPoly, pSD, Cont and ContBar, with the Activ and GatPoly fill, and its back end begins at Metal1. We take the base layers to be the front-end ones, contacts included. A metal-only change may therefore change Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and nothing below. Every pin of every spare and tie cell is on Metal1, so no change needs a new contact. The block's own signal layers still end at Metal5 in a slice and TopMetal1 at the top.

Using a spare:

- Each input is cut from its tie net at the pin and wired to its new net. A tie cell whose spare has no tied input left keeps its open output and can stay.
- The outputs are open and are wired as the fix needs.
- An XOR is a NOR2 into B1 of an AOI21 whose A1 and A2 take the same inputs, and an XNOR a NAND2 into B1 of an OAI21. Each cluster holds one of each pair.

Using a spare flop:

- Its clock pin joins the leaf that the list names, or another leaf of the same clock with fewer than 8 sinks. The leaf buffer then drives one more sink (2.7 fF at the slow corner) and the wire to it, so every flop on that leaf is clocked slightly later and its skew to the rest of the tree changes. The leaf must stay within the cells' fanout limit of 8, which the tree was built to.
- ``RESET_B`` joins the reset net of the flops round it, ``SCE`` joins ``scan_en``, and the flop is put on the nearest chain of its clock: its ``SCD`` takes the net of the chain's flop ahead of it, and the flop that followed takes the spare's ``Q``. The chain grows by one flop, which the scan patterns must allow for.
- The project's scan check counts a spare flop with a tied clock as parked. Once its clock is connected it must be on a chain, or the check fails.

After a change the chip team must re-run, on the changed level and on every level above it:

- Extraction and timing at every corner and mode, with the sign-off's slack, clock and electrical checks, since a joined flop changes the leaf's load and its sinks' arrival.
- Equivalence against the changed RTL's synthesis.
- The frozen check, started from the ECO's final database with the base layers kept, which shows that only metal changed. Its ``except`` entry lets every ``spare_*`` cell pass the clock-tree item, so it must be narrowed to the spares still unused, or a spare flop that joins the tree is not reported.
- DRC, LVS and antennas on the new GDS.
- The scan check and the scan shift, with the new chain lengths.
- At the top, the ECO top with the changed slice's views.

Release 1.2: client signal fail
-------------------------------

Release 1.2 adds the client signal fail bit, bit 3 of ``PSTATUS[p]`` (Interface, Client signal fail), as a change of the ECO slice's metal alone, made on its spare cells (Specification, Client signal fail, a metal-only change). The base layers of release 1.1 are kept as made: no cell was added, removed, moved or resized, fill included, in the slice or at the top. The top's own layout is release 1.1's, and only the slices inside it change.

``make handoff`` writes the 1.2 set into ``build/handoff/csf/LEVEL/``, beside the frozen and the 1.1 sets, on the requalified kit. The chip team replaces, in each slice copy and at the top:

.. list-table::
   :header-rows: 1

   * - File
     - Slice
     - Top
   * - GDS
     - new metal and vias
     - release 1.1's own layout, with the 1.2 slices merged
   * - LEF abstract
     - new: pins as in 1.1, obstructions on Metal1 to Metal5 changed where the new wires run
     - unchanged from 1.1
   * - Pin order
     - unchanged from 1.1
     - unchanged from 1.1
   * - Liberty, slow, typical and fast
     - new, timed on the changed layout
     - new, timed with the 1.2 slice views
   * - Netlist
     - new (the change's spare cells connected)
     - unchanged from 1.1
   * - SPEF at each corner
     - new
     - unchanged from 1.1
   * - SDC of each mode
     - unchanged
     - unchanged
   * - Spares list
     - the 1.1 list with a column ``used_by``, which names the function of each spare that the change uses
     - the 1.1 list with an empty ``used_by`` column, since the change uses no spare of the top

The change uses 135 of the 240 spares of each slice (10 flops and 125 gates), so 105 are left for a later change. Each new flop sits on a chain of the slice, which makes the slice's chains longer:

.. list-table::
   :header-rows: 1

   * - Slice chain
     - Release 1.1
     - Release 1.2
   * - 0 (``scan_in[4K]``)
     - 976
     - 976
   * - 1 (``scan_in[4K+1]``)
     - 977
     - 980
   * - 2 (``scan_in[4K+2]``)
     - 976
     - 982
   * - 3 (``scan_in[4K+3]``)
     - 977
     - 978

The top's own chains keep their lengths (1,282 to 1,283 flops on ``scan_in[16]`` to ``scan_in[20]``, 143 on ``scan_in[21]``). The lengths are those that the project's chain trace finds in the netlists of each release, and the scan shift simulation shifts every chain with them.

After taking the 1.2 set the chip team must re-run the chip's timing at every corner and mode with the new slice and top Liberty (the slice's worst setup path and hold margins changed slightly), the equivalence check of the slices against the 1.2 RTL, which is the released RTL with the change's patch applied (``make csf-src``), the scan patterns with the new chain lengths, and DRC and LVS of the merged GDS. The masks that differ from release 1.1 are listed below, from a layer-by-layer comparison of the two GDS of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers that differ from release 1.1 (GDS layer/datatype)
     - Layers compared
   * - Slice
     - Metal1 (8/0), Via1 (19/0), Metal2 (10/0), Via2 (29/0), Metal3 (30/0), Via3 (49/0),
       Metal4 (50/0), Via4 (66/0), Metal5 (67/0)
     - 33
   * - Top, merged with the 1.2 slices
     - the same nine; on each the XOR area is four times the slice's (Metal1 2,872.9 um2 against 718.2), so every difference lies in the four slice copies
     - 40

No front-end layer, no TopMetal layer and no text differs at either level (``make csf-masks``, run R025). The chip team orders new masks for Metal1 to Metal5 and Via1 to Via4 alone.

Release 2.0: speed grade 2
--------------------------

Release 2.0 runs the block at 125.50 MHz (``core_clk`` at 7.968 ns), with release 1.2's function, on the requalified kit (Specification, Speed grade 2). It is a new layout of every mask at both levels, in release 1.1's outline with release 1.1's pins, pin layers and pin order: the sign-off's frozen check of ``pgd_slice_sg2`` and ``pgd_top_sg2`` starts from release 1.1's final DEF of each level and finds ports, pins, pin order and outline unchanged (run R027). The chip team swaps views and GDS and moves nothing. The fabric clock stays at 100 MHz, scan shift at 25 MHz, and every port delay keeps its absolute value: lanes 3.4 ns, packet 3.9 ns, AHB-Lite 5.0 ns, counted from the mean clock arrival at the port registers as before.

``make handoff`` writes the grade 2 set into ``build/handoff/sg2/LEVEL/``, beside the frozen, 1.1 and 1.2 sets. The chip team replaces everything, at both levels:

.. list-table::
   :header-rows: 1

   * - File
     - Slice and top
   * - GDS
     - new, every layer
   * - LEF abstract
     - new: the same outline, pins and pin layers as release 1.1, new obstructions
   * - Pin order
     - the same as release 1.1's
   * - Liberty, slow, typical and fast
     - new, timed at 7.968 ns on the requalified kit, each written in a session with its corner alone
   * - Netlist
     - new, with grade 2's spare cells and their ties
   * - SPEF at each corner
     - new, extracted with the requalified rules
   * - SDC of each mode
     - new for ``func`` (7.968 ns, with a 1.0 ns transition limit on every net); ``shift`` is unchanged
   * - Spares list
     - new: 240 spares in each slice and 204 at the top, in clusters of twelve placed with the logic

The scan chains keep their ports and their clocks. Their lengths come from grade 2's netlists (the project's chain trace, with the scan shift simulation shifting every chain at that length):

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.2
     - Release 2.0
   * - Slice chains 0 to 3 (``scan_in[4K]`` to ``scan_in[4K+3]``)
     - 976, 980, 982, 978
     - 979 each
   * - Top chains ``scan_in[16]`` to ``scan_in[20]`` (``core_clk``)
     - 1,282 to 1,283
     - 1,282 to 1,283
   * - Top chain ``scan_in[21]`` (``hclk``)
     - 143
     - 143

The spare flops are parked off every chain with a tied clock, as in release 1.1.

Clock insertion delay to the port registers of release 2.0, flat, functional mode (ns, min / mean / max, run R027), measured as the table above measures grade 1:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port group (flops)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - lane inputs (144)
     - 2.371 / 2.460 / 2.524
     - 1.581 / 1.639 / 1.680
     - 1.130 / 1.165 / 1.189
   * - ``core_clk``
     - packet outputs (142)
     - 2.476 / 2.482 / 2.492
     - 1.599 / 1.605 / 1.610
     - 1.089 / 1.095 / 1.098
   * - ``core_clk``
     - other ports (55)
     - 2.366 / 2.489 / 2.645
     - 1.580 / 1.646 / 1.735
     - 1.092 / 1.158 / 1.218
   * - ``hclk``
     - AHB inputs (117)
     - 1.175 / 1.186 / 1.198
     - 0.754 / 0.762 / 0.773
     - 0.511 / 0.519 / 0.530
   * - ``hclk``
     - AHB outputs (34)
     - 1.175 / 1.180 / 1.186
     - 0.754 / 0.758 / 0.763
     - 0.511 / 0.515 / 0.518
   * - ``hclk``
     - other ports (5)
     - 1.177 / 1.180 / 1.184
     - 0.756 / 0.759 / 0.763
     - 0.513 / 0.517 / 0.522

Power at 125.50 MHz on the bench's workload, typical corner: 17.1 mW a slice and 79.8 mW for the block, against 15.3 and 71.9 mW for release 1.2 at 116.64 MHz (run R027). The static IR drop is 0.073% in the slice and 0.048% at the top, with ideal supplies at each level's pins, as for the earlier releases.

After taking the grade 2 set the chip team re-runs the chip's timing at every corner and mode with the new Liberty at 7.968 ns, the equivalence check of the slices against release 1.2's RTL, which grade 2 does not change, the scan patterns with the new chain lengths, and DRC and LVS of the merged GDS. The kit's extra DRC rules on both grade 2 GDS: the slice passes with no marker (run R027), and the top passes in a run alone on the machine, whose deck logs list two minimum-area markers inside slice outlines, each 0.1449 um2 once merged with the slice's Metal2 (run R027, run again with release 2.1's work).

Release 2.1: power recovery
---------------------------

Release 2.1 is speed grade 2 at lower power (Specification, Power recovery): release 1.2's
function at 125.50 MHz on the requalified kit, with clock gates on the registers that loaded
unused data on every cycle, laid out anew in release 1.1's outline with release 1.1's pins, pin
layers and pin order, so that it replaces release 2.0 on the chip. Every port keeps release
1.2's behaviour cycle for cycle, and every port delay and mode is grade 2's. ``make handoff``
writes its set into ``build/handoff/lp/LEVEL/``, beside the others. The chip team replaces
the same files as for release 2.0, at both levels:

.. list-table::
   :header-rows: 1

   * - File
     - Slice and top
   * - GDS
     - new, every layer
   * - LEF abstract
     - new: the same outline, pins and pin layers as release 1.1, new obstructions
   * - Pin order
     - the same as release 1.1's
   * - Liberty, slow, typical and fast
     - new, timed at 7.968 ns on the sign-off's wires of each corner
   * - Netlist
     - new, with 13 more clock gates in each slice and 15 at the top, and spares
   * - SPEF at each corner
     - new, OpenROAD's extraction with the technology LEF's cut resistances, scaled as the
       sign-off scales it (capacitance x1.12 slow, x0.88 fast)
   * - SDC of each mode
     - grade 2's
   * - Spares list
     - new

The RTL differs from release 1.2's inside both levels (``eco/lp_rtl.patch``): a chip-level
equivalence check against release 1.2 must compare at the block's ports, where the lockstep runs
of the bench find every port equal at every cycle; the proof at the ports holds at the top and is
undecided at the slice (run R030), where each of the eight changed units is proved at its own
ports and the join of those proofs is argued (run R032).

Scan chains, from release 2.1's netlists (the chain trace and the shift simulation):

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 2.0
     - Release 2.1
   * - Slice chains 0 to 3
     - 979 each
     - 979, 980, 979, 980
   * - Top chains ``scan_in[16]`` to ``scan_in[20]`` (``core_clk``)
     - 1,282 to 1,283
     - 1,282 to 1,283
   * - Top chain ``scan_in[21]`` (``hclk``)
     - 143
     - 143

Clock insertion delay to the port registers, flat, functional mode, mean in ns, both releases
timed on the sign-off's wires of each corner (``make lp-arrival``, run R032). Release 2.0's
figures in its own section above were timed on one extraction for every corner, which read its
lanes 0.06 ns late at the fast corner and its packet outputs 0.10 ns early at the slow one
against these.

.. list-table::
   :header-rows: 1

   * - Clock, port group (flops)
     - Slow 2.0 / 2.1
     - Typical 2.0 / 2.1
     - Fast 2.0 / 2.1
   * - ``core_clk``, lane inputs (144)
     - 2.575 / 2.531
     - 1.639 / 1.588
     - 1.108 / 1.048
   * - ``core_clk``, packet outputs (142)
     - 2.579 / 2.611
     - 1.605 / 1.632
     - 1.053 / 1.088
   * - ``core_clk``, other ports (55)
     - 2.599 / 2.565
     - 1.646 / 1.609
     - 1.105 / 1.069
   * - ``hclk``, AHB inputs (117)
     - 1.220 / 1.160
     - 0.762 / 0.736
     - 0.503 / 0.495
   * - ``hclk``, AHB outputs (34)
     - 1.214 / 1.157
     - 0.758 / 0.736
     - 0.499 / 0.496
   * - ``hclk``, other ports (5)
     - 1.215 / 1.158
     - 0.759 / 0.736
     - 0.500 / 0.496

Power at 125.50 MHz, typical corner (runs R028, R030 and R032; the groups' rows are run R030's, whose slice is run R032's too):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2 (116.64 MHz)
     - Release 2.0
     - Release 2.1
   * - Slice, whole workload run
     - 15.34
     - 17.10
     - 8.72
   * - Block, whole workload run
     - 71.86
     - 79.75
     - 43.48
   * - Slice, traffic window
     - 19.26
     - 21.40
     - 18.82
   * - Block, traffic window
     - 91.17
     - 101.18
     - 88.35
   * - Slice window: clock / sequential / combinational / SRAMs
     - 3.46 / 8.51 / 5.05 / 2.25
     - 4.06 / 8.84 / 6.09 / 2.41
     - 3.58 / 7.18 / 5.86 / 2.20
   * - Top's own cells, window: clock / sequential / combinational
     - 3.99 / 8.15 / 1.99
     - 4.60 / 8.59 / 2.40
     - 4.17 / 6.09 / 2.77

On a loaded line the window figures hold; the whole-run figure also counts the idle cycles, in
which the gated lane pipeline now stands still. The chip's power budget for the block is release
1.2's: 71.86 mW over the whole run and, over the traffic window, 91.17 mW.

After taking the set the chip team re-runs its timing with the new Liberty, its equivalence
check at the block's ports, the scan patterns with the new chain lengths, and DRC and LVS of the
merged GDS.

Release 2.2: three RTL faults mended
------------------------------------

Release 2.2 is release 2.1 with three faults of the RTL mended (Specification, Three RTL faults
mended), laid out again at both levels in release 1.1's outline with release 1.1's pins, pin
layers and pin order, so that it replaces release 2.1 on the chip. Clocks, modes, port delays
and constraints are release 2.1's. ``make handoff`` writes its set into ``build/handoff/lp/LEVEL/``
in place of release 2.1's, and the chip team replaces the same files as for release 2.1, at both
levels. What the ports do changes in three places, each to what the Interface document states:

- The frame right behind a POS frame that fills its whole region (2,033 to 2,048 bytes stored)
  is no longer discarded as ``REGION`` when one path has the lane and ``pkt_ready`` is high.
- Counter reads no longer make the merge hold a beat, so the output keeps 99 beats in every 100
  cycles with counters read back to back, and the frames that releases up to 2.1 lost as
  ``QUEUE`` under such reads at 0.94 beats a cycle offered are delivered.
- After a fabric reset with the core held in reset, ``STATUS`` reads ``0x00000041`` from the
  third ``hclk`` edge on, and a core access gets ERROR at once.

A chip-level equivalence check against release 2.1 differs inside the counter engine, the merge,
the AHB-Lite slave and each slice's buffer manager. Every earlier release keeps the three faults.

Release 2.2's figures (run R033) that the chip team reads differently from release 2.1's:

- Scan chains: the slice's are release 2.1's (979, 980, 979, 980 flops); the top's ``core_clk``
  chains ``scan_in[16]`` to ``scan_in[20]`` hold 1,421 and 1,422 flops, where release 2.1's held
  1,282 and 1,283; ``scan_in[21]`` (``hclk``) holds 143.
- Clock insertion delay to the port registers, flat, functional mode, mean: every port group
  within 0.084 ns of release 2.0's at every corner (``make lp-arrival``); the largest moves are
  the ``hclk`` groups at the slow corner, 1.131 to 1.136 ns against 1.214 to 1.220 ns.
- Power at 125.50 MHz, typical corner: 9.00 mW a slice and 44.24 mW for the block over the whole
  run; 19.29 mW a slice and 89.80 mW for the block over the traffic window, where the block's
  budget is 91.17 mW.

Fill, density and extra DRC rules
---------------------------------

The block places plain filler cells in every free site of its rows and no metal fill. Metal and Activ density are left to the chip, which fills across the block's edges to one pattern and times the block with its fill in place. The block's signed-off timing has no fill capacitance in it. The sign-off's DRC runs the kit's main rules at both levels and leaves out density.

The kit's extra DRC rules are left out of every sign-off run, as the release bar does above 10,000 cells. They were run on the four GDS of release 1.0.1 (run R023): the frozen and the ECO slice in 16 minutes each, the frozen and the ECO top in 33 and 32. All four pass. The tops' deck logs list three and four minimum-area markers, each inside a slice, where the merged shape is over the limit and the deck saw only the clipped piece that the black box leaves. The slices' own runs report no marker. The ECO slice and ECO top of release 1.1, with the spares, were run once more (run R024): both pass, and the top's deck log lists six such markers, two of them new, on Metal2 at a slice's south edge by its spares' tie wires, where the merged shapes are over the limit too. The two GDS of release 1.2 were run once (run R025): the slice passes with no marker in 15 minutes, and the top passes in 28 minutes, with six such markers in its deck log, each inside a slice's outline. Release 2.0's pass (run R027), the top with two such markers, and so do release 2.1's, each run alone on the machine (run R032): the slice in 10 minutes with no marker, the top in 24 minutes with three, two on Metal2 and one on Metal4, each inside a slice's outline at its north pins; their merged area was not measured. On release 2.2 the slice passes with no marker (run R033); the top's run was stopped unfinished, so its extra rules are not checked.

Supplies and IR drop
--------------------

The static IR drop is budgeted at 3% per rail for the block, 2.0% in a slice and 1.0% at the top, because the two drops add. The sign-off feeds each level's ``VDD`` and ``VSS`` at all of the level's supply pins on their top layer (TopMetal1 for a slice, the TopMetal2 straps for the top), as if the next level up were ideal, and draws the workload's power at the typical corner. In run R024 the worst rail drops 0.042% in the frozen slice and 0.045% at the frozen top, 0.062% and 0.049% in the ECO with its spares. The two levels together use under 0.12% of the 3%, so about 2.9% is left for the chip's grid and bumps above the block, as long as the chip feeds every TopMetal2 strap of the block, which the top's figure assumes. The drop was not computed with the chip's bumps.

Power
-----

On the bench's workload (every lane carrying frames, ``pkt_ready`` high) the block draws 67.9 mW at the typical corner in the frozen design, of which each slice draws 14.4 mW, and 71.1 mW in the ECO (15.2 mW a slice, run R024). The activity comes from an RTL simulation without cell delays, so glitch power is left out, and idle lanes change tag and data every cycle, which makes the figure an upper bound for a lightly loaded framer.


