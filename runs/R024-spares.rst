R024: release 1.1, spare cells in the design on the requalified kit
===================================================================

The ECO gets spare cells in a stage of its own, ``spares``, between the repair and the fill
(Specification, Spare cells). Everything that the ECO placed before stays where it is. The
figures below are from the build of a clean checkout of commit bd9eb8f and its whole sign-off,
set against release 1.0.1 (run R022).

What the stage did
------------------

.. list-table::
   :header-rows: 1

   * -
     - Slice
     - Top
   * - Standard cells in ``13_repair.odb`` (no fill, no diodes)
     - 24,166
     - 22,868
   * - Clusters: pin channel, units, spread
     - 20: 2, 8, 10
     - 19: 1, 6, 12
   * - Spare cells, tie cells
     - 240, 240
     - 228, 228
   * - Spares from their cluster centre, mean / furthest (um)
     - 58.4 / 443.4
     - 61.9 / 370.2
   * - Tie cells from their spare, mean / furthest (um)
     - 11.4 / 51.2
     - 11.0 / 39.2
   * - Cells placed before that moved or changed cell
     - 0
     - 0

Each cluster holds two ``sg13g2_sdfrbp_1``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two
``sg13g2_inv_2`` and one each of ``sg13g2_buf_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1`` and
``sg13g2_mux2_2``, and every spare has a ``sg13g2_tielo`` of its own.

The spares keep off Metal1 and Metal2 wires and 1 um off clock wires. Earlier versions of the
stage, run on the slice alone, kept them off Metal1 wires only. With no clock margin the router
then changed 45 nets of the slice, five of them clock leaf nets (``clknet_leaf_17_core_clk``
among them). With the 1 um clock margin it changed 22 nets and no clock net. Keeping off Metal2
as well left the slice with one changed net. The clusters are loose where the logic is dense:
the slice's furthest spare belongs to cluster 02 (gather, centre 389.5, 795.7 um), whose twelve
spares spread over about 200 x 270 um.

The stage's own wire check compares each net's wire length before and after, and read no change
in the slice and two at the top (``u_counters.g_length[24].stored[11]`` and
``u_skid.spare_beat[61]``). A comparison of the routing of every net in the final DEFs of
releases 1.0.1 and 1.1 found one more: ``net2069`` in the slice, and ``net1402`` and ``net4980``
at the top, rerouted by the router at the same length. The sign-off's ``nets_rerouted`` agrees
(below). The stage's check is therefore weaker than it reads, since it misses a reroute of equal
length. No clock net's wire changed at either level.

The top keeps its ECO of release 1.0.1
--------------------------------------

A first version let the top's ECO read the slice's final views from its swap on. The slice's
spares change its abstract and, through the coupling of their wires, its timing views, so the
top's swap and repair came out differently: 318 cells moved and 2 resized at the top, against
307 and 3 in release 1.0.1. The top's swap and repair now time the slices by views written from
the slice's ``13_repair.odb``, before its spares. Those equal the views of release 1.0.1 in all
but the cell area (the LEF and pin order byte for byte, each Liberty file but its ``area``
line), so the top's swap and repair repeat release 1.0.1's exactly (setup 0.337 ns in the flow's
extraction, as before). The top's spares stage then gives the slices their final abstract, and
the router's check of the top's wires against it reported no violation.

Sign-off
--------

The four configurations with ``signoff run -j 12 --record``, 09:40 to 10:26:

::

   SIGNOFF PASS pgd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_eco: 31 passed; not applicable: rebuilt, faults, record

``runs/signoff.csv`` was committed as 613bc1b, and ``make signoff SIGNOFF_FLAGS=--release`` ran at
that commit in the same folder:

::

   release run, make signoff SIGNOFF_FLAGS=--release at 613bc1b, 10:26 to 11:24
   SIGNOFF PASS pgd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pgd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pgd_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pgd_top_eco: 32 passed; not applicable: rebuilt, faults
   scan flops: 3946 in the netlist, 3906 on chains, 40 parked with a tied clock      (ECO slice)
   scan flops: 22379 in the netlist, 22181 on chains, 198 parked with a tied clock   (ECO top)
   SCAN PASS: 4 chains, 1241 shift cycles / SCAN PASS: 22 chains, 1547 shift cycles (both designs)
   RESET PASS (RTL and netlists of both designs)
   FLAT PASS flat func  slow setup WNS   0.437 ns  hold WNS   0.137 ns  unloaded drivers 577    (frozen)
   FLAT PASS flat func  slow setup WNS   0.366 ns  hold WNS   0.171 ns  unloaded drivers 1963   (ECO)
   FLAT PASS flat func  fast setup WNS   3.230 ns  hold WNS   0.074 ns  unloaded drivers 1963   (ECO)
   FLAT PASS flat shift slow setup WNS   0.842 ns  hold WNS   0.171 ns  unloaded drivers 1963   (ECO)
   PASS unchanged: 99.67% of 20015 frozen instances unchanged in place, limit 95%
   PASS unchanged: 98.61% of 22145 frozen instances unchanged in place, limit 95%
   PASS unchanged: 99.44% of 102205 frozen instances of the block unchanged in place (4 x 19949 + 21838), limit 95%

The record check passed with 18 of 18 figures at every configuration, and make ended with exit
status 0. The commits from bd9eb8f to 613bc1b change documents and the record only, so nothing
was rebuilt. The flat timing's unloaded drivers grew from 577 to 1,963 by the spares' open
outputs: one for each of the 1,188 gates and flops of the block and a second for each of the
198 flops. The ECO's flat setup fell by 4 ps in function and 12 ps in shift, with the slice's
own worst path as above, and three port-register arrivals moved by 0.001 ns.

The frozen check's clock-tree item counts the spare flops as added sinks, although their clocks
are tied, and failed on them in the first trial:

::

   FAIL  frozen       1 of 2 items passed, 18 s
           fail clock_tree: 40 changes: spare_00_sdfrbp_0 (added), spare_00_sdfrbp_1 (added), ...

Both ECO configurations now give ``except = ["spare_*"]`` in their frozen table, with the
reason. In the record run the check passed every item with the notes ``clock_tree:
frozen.except allows 40 changes`` (38 at the top), and its ``listed`` item found every name of
the list in use. The structure check did not flag the spares' open outputs or tied inputs, and
equiv and rtl passed, so no other entry was needed.

.. list-table:: The ECO's sign-off figures, release 1.0.1 (run R022) and 1.1
   :header-rows: 1

   * -
     - Slice, 1.0.1
     - Slice, 1.1
     - Top, 1.0.1
     - Top, 1.1
   * - Setup slack, func, slow (ns)
     - 0.162
     - 0.158
     - 0.264
     - 0.264
   * - Hold slack, fast (ns)
     - 0.077
     - 0.077
     - 0.069
     - 0.069
   * - Port-register skew, core_clk, slow (ns)
     - 0.041
     - 0.041
     - 0.252
     - 0.252
   * - Power at the workload (mW)
     - 15.15
     - 15.15
     - 71.10
     - 71.11
   * - IR drop, worst rail
     - 0.062%
     - 0.062%
     - 0.049%
     - 0.049%
   * - Cell area (um2)
     - 428,253
     - 434,966
     - 582,288
     - 588,666
   * - cells_added
     - 4,155
     - 4,635
     - 729
     - 1,185
   * - cells_removed, cells_resized, cells_moved
     - 2,013, 46, 25
     - 2,013, 46, 25
     - 363, 3, 307
     - 363, 3, 307
   * - nets_rerouted
     - 6,786
     - 7,027
     - 2,694
     - 2,926

cells_added grew by exactly the spares and their ties (480 and 456), and cells_removed,
cells_resized and cells_moved are release 1.0.1's. nets_rerouted grew by the tie nets and the
nets that the router moved (240 + 1 and 228 + 4). The slice's worst path is the same as in
1.0.1 (``u_back.u_gather.out_path[1]`` into ``gen_bank[2].bank_wr[4]``) and lost 4 ps. None of
its wires changed. In the hand-off SPEF of the slow corner 1,613 of the slice's nets carry more
capacitance than in 1.0.1, 0.104 pF in all and at most 1.9 fF on one net: the coupling to the
spares' pins and tie wires. The top's figures moved by under 1 ps.

ECO targets and checks of our own
---------------------------------

``make eco-targets`` counts the spares and their ties among the added instances:

::

   the ECO DEF holds fill 34003, decap 0, antenna 0 and 4635 other instances not in the frozen DEF, 480 of them spare and tie cells (spare_*), which count as added
   in the sign-off's terms: cells_removed 2013, cells_resized 46, cells_moved 25, cells_added 4635
   PASS unchanged: 99.67% of 20015 frozen instances unchanged in place, limit 95%
   the ECO DEF holds fill 67567, decap 0, antenna 929 and 1185 other instances not in the frozen DEF, 456 of them spare and tie cells (spare_*), which count as added
   in the sign-off's terms: cells_removed 363, cells_resized 3, cells_moved 307, cells_added 1185
   PASS unchanged: 98.61% of 22145 frozen instances unchanged in place, limit 95%
   PASS unchanged: 99.44% of 102205 frozen instances of the block unchanged in place (4 x 19949 + 21838), limit 95%

The stage's guard was seen to fail once: a copy of the stage that moves one placed cell
(``_13990_``) by a site after the legalizer stops with ``1 cells that were placed before moved
or changed master``. The scan trace counts the spare flops as parked (40 in the slice, 198 at
the top), and ``make ECO=1 scan-spare-spoiled`` fails a copy with one spare flop clocked and on
no chain.

The kit's extra DRC rules
-------------------------

They ran once on the ECO slice and the ECO top of this build, as in run R023:

::

   PASS  drc          3 of 3 items passed, 828 s      (ECO slice; no marker in the deck logs)
   PASS  drc          3 of 3 items passed, 1891 s     (ECO top)
   Rule M2.d: 2 error(s)    (2234.295, 54.035) and (2238.615, 54.035), slice 1
   Rule M3.d: 1 error(s)    as in run R023
   Rule M4.d: 1 error(s)    as in run R023
   Rule M5.d: 2 error(s)    as in run R023

The four markers of release 1.0.1 stand at the same places (run R023). The two new M2.d markers
lie in slice 1 at (900.0, 5.2) and (904.3, 5.2) in the slice's own frame, at its south edge,
where the slice's spares and their tie wires changed its abstract. In the merged GDS each
Metal2 shape there is 0.1449 um2, over the rule's 0.144, and the deck, which reads the slice as
a black box, saw only the 0.1359 um2 inside the box's edge. The slice's own run reports no
marker. So nothing needed a fix, as at 1.0.1.

Not run: metal density, and IR drop from the chip's bumps.
