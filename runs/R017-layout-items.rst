R017: the top's spacing fault at a slice pin, unloaded scan buffers and the slice's global-route overflow
=========================================================================================================

The design is frozen, so this run changes only the layout's scripts and settings. We built ``make all`` from a clean build of commit c390de8 as the baseline, then changed the flow (commits 8c8eaeb, b336225, 2fd3605 and 9462b52) and built ``make all`` again from an empty ``build/`` at 9462b52. After that build we ran ``signoff run --only routing,timing`` at the slice and then at the top, each with its own ``--out``. No whole sign-off was run, so DRC, LVS, IR and the bench are unchecked on the new layout.

Spacing fault at slice 3's ``line_valid``
-----------------------------------------

The baseline's detailed route at the top left one fault in the router's report, a Metal3 spacing fault between net ``_00488_`` (slice 3's ``line_valid``) and ``u_slice3``, from (4884.30, 74.24) to (4884.38, 74.44) um. The sign-off's routing check of the same build passed with 0 violations, so in this build the fault showed only in the router's own report. The cause is in the slice's abstract. Every slice pin was 0.72 um long, and the slice's router reached each one with a via at its middle (``Via2_YX`` at x = 1284.00 um on a pin from 1283.76 to 1284.48 um). The abstract writer merges that via's Metal3 enclosure with the jogs of the neighbouring pins' wires into one obstruction along the east edge, from 25.1 to 319.7 um. Every east pin was therefore clear for only 0.335 um from the edge, and every north pin for 0.275 um. The top's wire to ``line_valid`` of slice 3 (placed MY, so the pin faces west) ended on the pin 0.035 um from that obstruction, against a Metal3 spacing of 0.21 um. In the merged GDS the obstruction is the pin's own via, which is why the DRC of runs R013 to R015 passed.

The slice's pins now reach 1.44 um into the slice (``pin_length`` in the slice's settings, ``set_pin_length`` before ``place_pins``). The slice's via lands on the pin's inner half (x = 1283.52 um for ``line_valid``), and every east pin is clear for 0.815 um. The north pins are clear for 0.695 um at least and 1.115 um at the median. The pin centres now sit 0.72 um inside the edge, within the floorplan check's tolerance of 1 um, and the check passes. The router's report at the top is empty, and the sign-off's routing check at the top passes with 0 violations.

Unloaded buffers
----------------

Synthesis drives each ``scan_out`` from the tie cell through an ``sg13g2_buf_1``. The stitching stage moves the port to a buffer of the chain's last flop, and it removed the old net but only the tie cells that drove it, so every chain's buffer was left without an output net. In the baseline that is 4 buffers in the slice and 6 at the top, 22 in the chip, in each level's ``11_droute.v`` and database from ``7_stitch`` on. The stage now removes a net without loads together with its driver, where that is a tie cell, buffer or inverter, and repeats this back through each input net that is left without a load. In the slice that also took the placer's inverter in front of the four buffers, and at the top two inverters:

::

   removed _27168_ (sg13g2_buf_1), which drove nothing
   removed rebuffer64 (sg13g2_inv_1), which drove nothing
   cells left without a load and removed: 5

Counted on ``11_droute.odb`` (every instance with an output pin and no load on any output), the slice and the top now have none. ``make pgd_slice-equivalence`` on the new build found the repaired slice equivalent to the RTL. The top's equivalence check was not run.

Slice global-route overflow
---------------------------

The slice's layer adjustments cut Metal2 by 50% and Metal4 by 15% and leave Metal3 and Metal5 whole. They were applied to the whole slice. The baseline's global route ended 881 tracks over the adjusted capacity on 261 gcell edges, all vertical (Metal2 630, Metal4 251), with free tracks left on every edge. The router had also fallen back to routing Metal4 off its tracks (its Metal4 capacity rose from 213,255 to 247,070 tracks). The congestion report and the map below place 870 of the 881 tracks in the first column of gcells (x 0 to 7.2 um), from y = 300 to 800 um. That column is the 10.08 um strip between the die's west edge and the SRAM column, and that height is the stretch between the lower pin channel (287.8 to 337.8 um) and the upper one (787.4 to 837.4 um). Each of those edges had 21 tracks of adjusted capacity and 31 wires, among them the gather output's ``out_window`` bits, which feed the write data of all four SRAMs. The other 11 tracks were single tracks scattered over the logic strip. Neither the pin channels nor their mouths were over.

.. figure:: images/R017-slice-congestion-before.png

   The baseline's global route, drawn as in the flow notes (red: over the adjusted capacity).

The strip has no rows, so the cuts that keep room for the cells' pins have nothing to protect there. They now start a halo (5 um) inside the column's west edge, as region adjustments over the rest of the slice. The first global route then ends 24 tracks over and the route after repair 1 track over, on Metal2 at (705.6, 777.6) um at the upper channel's mouth. The router no longer falls back to off-track Metal4. The wirelength rose by 1.1% (global route 1,877,163 to 1,897,044 um, detailed route 1,394,782 to 1,410,234 um), since Metal4 now keeps to its tracks, and detailed routing is clean. The map of the new route is in the flow notes (Routing).

The slice's setup slack after detailed routing fell from +0.263 to +0.221 ns. The worst paths are the register port's address inputs: 6.8 ns of input delay, then the port buffer, which hold repair sizes to ``sg13g2_dlygate4sd3_1``, then the flop. On the worst of them, ``u_regs.request_addr[3]``, the port buffer drives 16 fF against 13 fF on the baseline's worst, which costs 22 ps of delay and 13 ps of setup time. The worst path between registers and SRAMs is +0.38 ns against +0.39 ns in the baseline (the same session's extraction, ``report_checks -from [all_registers] -to [all_registers]``). At the sign-off's corners the slice's setup slack is +0.267 ns (R015: +0.274 ns).

A probe, which the flow does not use, routed the baseline's placement (from ``9_cts``) with the new adjustments. It ended at +0.098 ns: ``capture_data[44]`` takes ``B_DOUT[12]`` of ``u_stripe2`` but had been placed in the lower pin channel, and its wire went 1.6 mm round through the logic strip instead of 500 um up the west strip. In the committed flow's placement that flop sits in the upper channel beside its SRAM. The slice does not hold its capture flops to their SRAM's channel (only the top's settings give ``capture_reach``), so a capture flop placed in the other channel is a weakness that this run did not remove.

Pictures
--------

``make images`` now draws the routed slice (``doc/images/pgd_slice_routed.png``, 800 pixels, 116 KB, cells and Metal2 only), the top (72 KB, was 587 KB) and the slice's congestion map. The layout pictures are rendered by OpenROAD and written again with 216 colours by ``scripts/palette_png.py``. The congestion map is read from ``10_groute.odb`` by ``scripts/congestion_map.tcl`` and drawn by ``scripts/congestion_map.py``. The map above was drawn by the same scripts from the baseline's database.

Results
-------

Figures after detailed routing are from the flow's logs (slow corner unless named). The sign-off figures are from ``--only routing,timing`` and, for the baseline, from R015.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (c390de8)
     - After (9462b52)
   * - Router's faults at the top after detailed routing
     - 1 (Metal3 spacing at slice 3's ``line_valid``)
     - 0
   * - Sign-off routing at the top
     - pass, 0 violations
     - pass, 0 violations
   * - Clear length of the slice's pins from the edge (east / north, least)
     - 0.335 / 0.275 um
     - 0.815 / 0.695 um
   * - Buffers without a load (slice / top / chip)
     - 4 / 6 / 22
     - 0 / 0 / 0
   * - Slice global route over the adjusted capacity
     - 881 tracks on 261 edges
     - 1 track on 1 edge
   * - Top global route over the adjusted capacity
     - 4 tracks
     - 0
   * - Slice setup / hold after detailed routing, hold at fast
     - +0.263 / +0.043 / +0.040 ns
     - +0.221 / +0.105 / +0.048 ns
   * - Top setup / hold after detailed routing, hold at fast
     - +0.891 / +0.190 / +0.071 ns
     - +0.717 / +0.253 / +0.089 ns
   * - Slice setup / hold at sign-off
     - +0.274 / +0.064 ns (R015)
     - +0.267 / +0.077 ns
   * - Top setup / hold at sign-off
     - +0.750 / +0.098 ns (R015)
     - +0.603 / +0.100 ns
   * - Slice standard-cell area
     - 424,390 um2
     - 423,150 um2

Both levels pass the sign-off's routing, slack, electrical, clocks, corners, parasitics, constraints, exceptions and SDC checks:

::

   slice  setup_slack_ns=0.26743 hold_slack_ns=0.077314 timed_endpoints=24443
   top    setup_slack_ns=0.60301 hold_slack_ns=0.10022 timed_endpoints=40380
   top    setup/func/slow_1p08V_125C: 0.60301 ns, u_counters.add_stage_written$_DFF_PP0_/Q to u_core_regs.response[31]$_DFF_P_/D

The top's setup slack at sign-off fell from +0.750 to +0.603 ns, and after detailed routing from +0.891 to +0.717 ns. Its worst paths are in the counter engine and the register block of the centre, which none of the changes touches. The top is synthesized against the slice's views, and with the new slice it came to 13,097 cells (13,080 before), so its placement differs from the baseline's throughout. We did not look further into these paths. Not checked in this run: DRC and LVS of the merged GDS at either level, IR, antennas, the bench, the gate-level simulation, the mutants and the flat timing. The hand-off views were not rebuilt.
