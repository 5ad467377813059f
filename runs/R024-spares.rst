R024: spare cells in the ECO
============================

The ECO gets spare cells in a stage of its own, ``spares``, between the repair and the fill
(Specification, Spare cells). The figures are from a build of the flow and configurations of
commit 6282b06 by ``make all eco handoff``, against the same build without the stage, made by
``make all eco handoff`` at commit 4429964, whose ECO settings file already held the spare
settings, which no stage of that build reads. The sign-off was run with ``--only`` on the ECO
configurations, one group at a time, each into a folder of its own. No whole sign-off was run,
and drc, lvs and the function group (bench, coverage, mutants, gatesim) were not run.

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
   * - Clusters: channel, units, spread
     - 20: 2, 8, 10
     - 19: 1, 6, 12
   * - Spare cells, tie cells
     - 240, 240
     - 228, 228
   * - Spares from their cluster centre, mean / furthest (um)
     - 56.7 / 443.4
     - 64.2 / 297.2
   * - Tie cells from their spare's corner, mean / furthest (um)
     - 10.6 / 40.9
     - 10.5 / 75.6
   * - Cells placed before that moved or changed cell
     - 0
     - 0
   * - Nets routed before whose wire changed (clock nets)
     - 0 (0)
     - 2 (0)

The spares keep off Metal1 and Metal2 wires and 1 um off clock wires. Earlier versions of the
stage, run on the slice alone, kept them off Metal1 wires only. With no clock margin the router
then changed 45 nets of the slice, five of them clock leaf nets (``clknet_leaf_17_core_clk``
among them). With the 1 um clock margin it changed 22 nets and no clock net, and the spares
lay 28 um from their centre on average. Keeping off Metal2 as well ended every change in the
slice. At the top the router still rerouted two signal nets near cluster
15 (``u_counters.g_length[24].stored[11]`` and ``u_skid.spare_beat[61]``). None lost its wire,
and the stage's log lists them.

The clusters are loose where the logic is dense. The furthest spare of the slice belongs to
cluster 02 (gather, centre 389.5, 795.7 um), whose twelve spares spread over 200 x 270 um, and
the pin channel clusters spread along their channel.

The top's ECO ran again from its swap, since the slice's ECO views changed with the spares. Its
repair ended at 0.303 ns of setup slack in the flow's extraction, against 0.312 ns before
(``scene slow``). Its moved, resized and unchanged counts equal the ones before.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Slice before / after
     - Top before / after
   * - logic (size, structure, frozen, equiv, crossings, rtl)
     - all pass / all pass
     - all pass / all pass
   * - timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions)
     - all pass / all pass
     - all pass / all pass
   * - layout (placement, macros, grid, routing, antenna, power, ir)
     - all pass / all pass
     - all pass / all pass

The first logic run after the stage failed the frozen check's clock-tree item on the spare
flops, although their clocks are tied:

::

   FAIL  frozen       1 of 2 items passed, 18 s
           fail clock_tree: 40 changes: spare_00_sdfrbp_0 (added), spare_00_sdfrbp_1 (added), ...

The top showed the same with 38 changes. Both ECO configurations now give ``except =
["spare_*"]`` in their frozen table, and the check passes with the note ``clock_tree:
frozen.except allows 40 changes`` (38 at the top). The structure check did not flag the open
outputs or tied inputs, so no ``[[allow]]`` entry was added.

.. list-table:: Sign-off figures before and after the spares
   :header-rows: 1

   * -
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup slack, func, slow (ns)
     - +0.157
     - +0.156
     - +0.235
     - +0.227
   * - Setup slack, shift, slow (ns)
     - +2.536
     - +2.531
     - +1.179
     - +1.141
   * - Hold slack, fast (ns)
     - +0.078
     - +0.078
     - +0.068
     - +0.068
   * - Clock skew (ns)
     - 0.146
     - 0.146
     - 0.311
     - 0.313
   * - Port-register skew (ns)
     - 0.040
     - 0.040
     - 0.246
     - 0.249
   * - cells_added, cells_removed, cells_resized
     - 4,155, 2,013, 53
     - 4,635, 2,013, 53
     - 729, 363, 1
     - 1,185, 363, 1
   * - Placed cells, cell area (um2)
     - 24,166, 428,289
     - 24,646, 435,002
     - 23,797, 582,279
     - 24,253, 588,657
   * - Wire length (um)
     - 1,436,289
     - 1,439,230
     - 2,413,976
     - 2,417,176
   * - Power at the workload (mW)
     - 15.150
     - 15.152
     - 10.504
     - 10.506
   * - IR drop, worst rail
     - 0.062%
     - 0.062%
     - 0.049%
     - 0.049%

cells_added grew by exactly the spares and their ties (480 and 456), and cells_removed and
cells_resized stayed as they were. The sign-off gives no cells_moved for these configurations,
whose frozen table keeps only the ports and the clock tree. ``make eco-targets`` counts the
moves instead: 21 in the slice and 324 at the top, before and after. No signal wire of the slice
moved, so its 1 ps of setup is likely the coupling of the new tie wires and cells, which add
0.57 pF of wire capacitance at slow. The top's repair ended 9 ps lower in the flow's extraction
when its ECO ran again, which is about the 8 ps that the sign-off shows.

ECO targets
-----------

``make eco-targets`` passes before and after. Its line on instances that the frozen DEF does not
have reads:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - slice
     - fill 34170, decap 0, antenna 0 and 4155 other instances
     - fill 33986, decap 0, antenna 0 and 4635 other instances
   * - top
     - fill 67790, decap 0, antenna 929 and 729 other instances
     - fill 67560, decap 0, antenna 929 and 1185 other instances

The other instances grow by the spares and their ties, 480 in the slice and 456 at the top. The
frozen instances unchanged in place stay at 99.63% (slice), 98.53% (top) and 99.39% (block).

Checks of our own
-----------------

The stage's own guard was seen to fail once: a copy of the stage that moves one placed cell
(``_13990_``) by a site after the legalizer stops with ``1 cells that were placed before moved
or changed master``.

``make ECO=1 scan-shift`` passes with the spare flops parked (40 in the slice, 198 at the top),
``make ECO=1 scan-spare-spoiled`` fails the clocked spare as it must, and ``make ECO=1
reset-sim`` passes. The trace from before the change fails the ECO slice with ``scan flops: 3946
in the netlist, 3906 on chains``. Flat timing and port latency were not run on the ECO with
spares.
