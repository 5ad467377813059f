R026: speed grade 2, trials at 7.968 ns on the requalified kit
=============================================================

Speed grade 2 lays out release 1.2's function anew at 125.50 MHz (7.968 ns) on the requalified
kit, in release 1.1's outline with its pins (Specification, Speed grade 2). This record gives
the trials that led to grade 2's layout, each with what it showed and what followed. Every
trial ran on the working build of this session, on the flow as it then stood; the commit named
with a trial holds its scripts and settings, or the next commit does where a trial's change was
committed after it. Each was judged by the sign-off of ``pgd_slice_sg2`` and ``pgd_top_sg2``
run whole into a folder of its own, without ``--record``, and by the project's checks. The
record run and the release run of release 2.0 are run R027.

Before the record run every grade 2 sign-off fails its ``record`` check, since
``runs/signoff.csv`` has no row for the new configurations, and the top's ``levels`` check,
which reads that verdict of the slice. Those two items are left out of the verdicts below.

Trial T1: release 1.2 at 7.968 ns
---------------------------------

The flow of grade 1 at the new clock, with grade 2's constraints, on the requalified kit, with
spares placed before the tree (commit 7324ada). Synthesis gave 19,783 cells in the slice (3,916
registers; release 1.2's slice had 17,445) and 13,277 at the top, with no banned cell.

Setup slack by unit after placement and repair, slow corner, ideal clocks, placement wires
(``scripts/unit_timing.tcl``; histogram of endpoints, ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst
     - < 0 | 0-0.1 | 0.1-0.25 | 0.25-0.5 | 0.5-1 | 1-2 | > 2
   * - slice ``u_back.u_fbm`` (frame buffer)
     - 6,351
     - +0.011
     - 0 | 8 | 32 | 243 | 330 | 502 | 5,236
   * - slice ``u_back.u_gather``
     - 982
     - +0.264
     - 0 | 0 | 0 | 1 | 41 | 189 | 751
   * - slice ``u_front.u_delineate``
     - 735
     - +0.273
     - 0 | 0 | 0 | 27 | 66 | 7 | 635
   * - slice ``u_front.u_hunt``
     - 731
     - +0.676
     - 0 | 0 | 0 | 0 | 18 | 61 | 652
   * - slice ``u_front.u_descramble``
     - 663
     - +1.227
     - 0 | 0 | 0 | 0 | 0 | 90 | 573
   * - slice ``u_regs``
     - 2,226
     - +0.792
     - 0 | 0 | 0 | 0 | 29 | 480 | 1,717
   * - slice ports
     - 160
     - +0.416
     - 0 | 0 | 0 | 2 | 154 | 1 | 3
   * - slice ``u_back.u_compact``, ``u_front.u_lane_in``, ``u_reset_sync``
     - 260
     - +2.993
     - all over 2 ns
   * - top ``g_fifo[0]`` to ``g_fifo[3]`` (line FIFOs)
     - 4 x 3,789
     - +1.561
     - 0 | 0 | 0 | 0 | 0 | 19 | 15,137
   * - top ``u_counters``
     - 2,981
     - +1.637
     - 0 | 0 | 0 | 0 | 0 | 74 | 2,907
   * - top ``u_skid``, ``u_merge``, ``u_core_regs``, ``u_ahb_slave``, ports
     - 1,743
     - +1.605
     - 0 | 0 | 0 | 0 | 0 | 38 | 1,705

The slice's worst paths ran from an SRAM's read data into its capture flop
(``u_stripe3.u_ram/B_DOUT[13]`` to ``u_back.u_fbm.u_read.capture_data[13]``, +0.011 ns before
the tree gives the SRAMs their clock lead), through a repair buffer on 0.19 pF of wire. Data nets
kept slow edges: in the routed slice an ``o21ai_1`` drove 111 fF with a 1.66 ns edge and an
``inv_1`` 262 fF with 1.63 ns; at the top a ``buf_1`` drove 239 fF with 1.50 ns. The flow's routed
slice met setup by +0.301 ns and hold by +0.047 ns, the top by +0.848 and +0.075 ns.

Sign-off: the slice passed every check (setup +0.258 ns on ``u_stripe2.u_ram/B_DOUT[7]`` to
``capture_data[39]``, hold +0.059 ns on ``ram_write_data[0][3]`` to ``u_stripe0.u_ram/A_DIN[3]``,
16.64 mW). The top failed its antenna check: ``hwdata[5]`` on Metal5 at ``rebuffer554/A``, ratio
1,301.5 against 200, where timing-driven placement had put the port's only buffer 1,170 um
inside; setup +0.504 ns, hold +0.068 ns, 78.0 mW. Flat timing passed: func +0.306 ns setup at
slow, hold +0.067 ns at fast, shift +1.191 ns. The longest reset paths, flat, from ``core_rst_n``:
4.049 ns in func mode (to the fabric's reset synchronizer, slack +3.853 ns against 8.5) and
6.874 ns in shift mode (to ``u_slice3/.../capture_data[71]/RESET_B``, +1.312 ns).

What followed: grade 2's plan in the Specification, and its review (Design review, S1 to S11).

Trial T2: the planned capture bound
-----------------------------------

The plan bounded each SRAM's capture flops by a placement region 20 um deep along its pin
edge, and gave the repairs margins of 70% on slew and 50% on capacitance. Global routing of the
slice failed: 675 nets had to cross a pin channel's edge where the router counted 419 tracks.
With the region reduced to a box at the channel's mouth, 451 nets crossed an edge with 355
tracks; with the band and the mouth box and no margins, 536 nets for 419 tracks. The cells in
the slice's pin channels fell from 898 and 935 (T1) to 625 and 611: the legalizer treats a
region as a fence and pushed the channels' write-side flops out, whose nets then crossed, as
the review found on the trial's own placement (S1).

What followed: no region. The capture flops are fixed beside their own pins after global
placement with their DOUT nets kept from buffering; the margins are replaced by a 1.0 ns
transition in grade 2's constraints (S7); setup is repaired to 0.3 ns (S4); port buffers move
onto their pins (S5); and an ECO stage ends the layout on the routed database (S8).

Trial T3: capture flops at their pins and the ECO stage
-------------------------------------------------------

The slice routed. Its capture flops lay a median 11.1 um from their pins, at most 89.7 um, with
no cell between. Detailed routing left the slice's hold at the SRAM write pins at -0.014 ns at
slow in the flow's extraction (``ram_write_data[2][2]`` to ``u_stripe2.u_ram/A_DIN[2]``, no delay
cell on it); the ECO stage repaired it to +0.096 ns at slow and +0.061 ns at fast. Sign-off of
the slice: every check passed, setup +0.292 ns, hold +0.071 ns. The top's antenna check passed.
Flat timing, though, put the longest reset path in shift mode at 8.268 ns, 0.014 ns inside its
8.5 ns bound: in shift mode the reset port reaches every flop of the slice through the
synchronizer's test-mode bypass, and repair had strung that net's buffers into a chain of 25.

What followed: the reset net behind each test-mode bypass gets a tree of its own, as the held
scan-enable and test-mode ports do (``reset_trees``).

Trial T4: reset trees
---------------------

The slice's reset tree has 6 levels, the top's 7. The longest flat reset path in shift mode fell
to 6.976 ns (+1.249 ns), and func mode's is 3.999 ns (+4.290 ns). The slice's sign-off failed
its slew check on one net: ``_26006_/Y`` to ``_26007_/A``, 1.001 ns against the constraints'
1.0 ns, which the flow's nominal extraction had read at 0.89 ns.

What followed: the ECO stage holds every net to 0.85 ns.

Trial T5: transition in the ECO
-------------------------------

The slice passed every check: setup +0.243 ns
(``u_back.u_gather.out_stripe[0]`` to ``u_back.u_fbm.gen_bank[0].bank_start[2]``), hold +0.076 ns
at fast (``ram_write_data[2][0]`` to ``u_stripe2.u_ram/A_DIN[0]``), worst slew 0.753 ns against
1.0, 16.96 mW. The top failed its slew check on 20 pins, the worst 1.559 ns at
``u_core_reset_sync.meta/D``. They were a chain of buffers and inverters that timing-driven
placement had strung from the top's tie-high cell across the top, whose last inverters drove up
to 427 fF; the flow times a constant net as having no edge, so it saw nothing to repair.

What followed: the tie cells' nets are kept from the placer's buffering, and the repair stage
gives every tied pin a tie cell of its own (``keep_tie_nets``).

Trial T6: tie nets
------------------

The top's slew check then failed on two pins of the scan-enable tree: ``held_repeater_18/A`` at
1.062 ns and a clock gate's ``SCE`` at 1.01 ns, at the end of grade 1's 500 um between repeaters;
the tree is ``dont_touch`` against the repairs, so only its own settings reach it. The slice
passed every check (setup +0.170 ns, hold +0.070 ns). The longest flat reset path in shift mode
was 7.877 ns (+0.358 ns).

What followed: the held ports' trees take a repeater every 350 um. A first try also gave their
trunks ``buf_8`` (T7); it moved the top's placement so that the top's 4.0 ns reset budget to the
slice pins kept only 0.043 ns in the flow's own extraction, and was dropped before sign-off.

Trial T8: repeaters every 350 um
--------------------------------

The top's slew check passed, and the slice passed every check (setup +0.119 ns on the CRC check
``u_back.u_compact.out_path[0]`` to ``u_back.u_gather.out_fcs_ok``, hold +0.075 ns). The closer
repeaters slowed the reset trees, though: the top's recovery check in shift mode missed by
0.243 ns (``core_rst_n`` to ``g_fifo[3].u_fifo.in_line[94]/RESET_B``, 81 endpoints), and flat
timing's longest reset path in shift mode, 8.359 ns to ``u_slice3/.../capture_data[47]/RESET_B``,
missed its 8.5 ns bound by 0.123 ns, 3.3 ns of it in the slice's tree. This is the case that the
work order's review raised (Design review, G1).

What followed: the reset trees take settings of their own, built for speed (``buf_16`` trunks
with six branches, ``buf_4`` leaves, a repeater every 800 um), while the held ports keep theirs.

Trial T9: fast reset trees
--------------------------

The longest flat reset path in shift mode fell to 6.577 ns (+1.690 ns against 8.5 ns), and in
func mode it is 4.533 ns (+3.758 ns). Flat timing passed in both modes: func +0.386 ns setup at
slow and +0.062 ns hold at fast, shift +0.811 ns. The slice passed every check, but with
+0.023 ns of setup on the CRC check (``u_back.u_compact.out_path[1]`` to
``u_back.u_gather.out_fcs_ok``), which the flow's own extraction read at about +0.32 ns. The top
failed its slew check on 14 scan-enable pins, the worst ``g_fifo[0].u_fifo.u_in_gate.u_icg/SCE``
at 1.41 ns: the tree builder had moved that clock gate from (1,739, 34) to (2,632, 507) um, away
from the scan-enable leaf that the repair stage had built beside it.

What followed: the slice's ECO stage repairs setup to 0.45 ns in hand, not 0.25 ns, and the clock
gates stay in place while the tree is built (``keep_clock_gates``). Every held-tree leaf then
lies within 111 um of its loads at the top and 243 um in the slice.

Trial T10: clock gates in place, slice setup margin
---------------------------------------------------

The slice passed every check: setup +0.335 ns, hold +0.065 ns at fast, 17.1 mW. Flat timing
passed, func +0.439 ns at slow, hold +0.076 ns at fast, shift +0.439 ns; the longest flat reset
path in shift mode is 6.554 ns (+1.741 ns). The top's slew check passed, but its setup check
failed by 0.163 ns in both modes on the register crossing ``u_ahb_slave.request_addr[4]`` to
``u_core_regs.response[7]``, bounded at 8.5 ns: a path of weak inverters on 100 to 190 fF of
wire, which the sign-off read at 8.319 ns and the flow's nominal extraction at 7.713 ns.

What followed: the top's ECO stage repairs the crossings between the two clocks to 7.8 ns, under
the constraints' 8.5 ns (``grade2_eco_crossing_bound``). The top's slack, slew, antenna and
bound checks then passed in a run with ``--only``.

Trial T11
---------

The layout of the commit that follows this record, signed off in the record run, R027.

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1

   * -
     - T1, sign-off
     - T5 and T8, sign-off
   * - Slice setup
     - +0.258 ns, SRAM read into ``capture_data[39]`` through a buffer on 0.19 pF
     - +0.243 ns, ``out_stripe[0]`` to ``bank_start[2]``; the capture paths have over 0.5 ns
   * - Slice hold, fast
     - +0.059 ns, ``ram_write_data[0][3]`` to ``A_DIN[3]``
     - +0.076 ns, ``ram_write_data[2][0]`` to ``A_DIN[0]``
   * - Worst data-net slew, routed slice
     - 1.66 ns (``o21ai_1``, 111 fF)
     - 0.69 ns (``a22oi_1``, 52 fF)
   * - Flat reset path, shift, slow
     - 6.874 ns
     - 8.359 ns in T8 (-0.123 ns); R027 for the final layout
