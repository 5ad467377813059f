R031: release 2.1, the top's transition miss
=============================================

Release 2.1's top (run R030) broke grade 2's 1.0 ns transition limit at three pins, on the net
``_05491_`` from the ``o21ai_1`` ``_11748_`` to the repeater ``wire14211`` about 300 um away.
This run found why the ECO's repair left it and why a single-drive gate came to drive that far,
and changed the flow at the cause. Every figure below comes from builds of commit 092070d (the
flow of run R030) and of its changes, in the working build and in copies of it; the first
build repeated run R030's top to the pin (``wire14211/A`` 1.22 ns on the flow's extraction,
1.217 ns at sign-off in run R030).

Why the repair left the net
---------------------------

Run R029 read the net in a router session after a plain ``extract_parasitics``, which leaves
the router's timing with no wires at all, so every net read 0 fF there (Tools, the router's
notes). With the extraction that its repair makes, the router reads the net at 70 fF and
1.35 ns against OpenROAD's 60.5 fF and 1.22 ns. ``make lp-extraction-compare`` extracts both
routed levels with the router and with OpenROAD, on each corner's rules, and compares them net
by net:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed nets
     - Read without wire by the router
     - More than 20% and 1 fF apart
     - More than 20% apart, any size
     - Router / OpenROAD, median and 95th percentile
   * - ``pgd_top``
     - 27,986
     - 0
     - 45 (slow), 42 (fast)
     - 2,715
     - 1.060, 1.272
   * - ``pgd_slice``
     - 26,292
     - 0
     - 30 (slow), 20 (fast)
     - 2,793
     - 1.056, 1.273

Every net over 1 fF apart reads higher in the router than in OpenROAD. At the top they are
clock nets and a few long signal nets: 71% of them run on TopMetal1 (1.1% of all routed nets)
and 93% have patches (64% of all). The 2,700 more of each level that differ by over 20% are
short nets, 3.5 um long at the median, where a fraction of a femtofarad is 20%. So the router
reads every net, and no setting of it was needed for that.

The repair saw the net. From its tenth round on its log names ``_11748_/Y`` among the drivers
still over the slew target in nearly every round. The one repeater that it kept on the wire
(``wire14211``) went to where the wire found room, about 300 um from the driver, and every later
round that buffered the net again was undone, since the path had about 0.1 ns of setup in hand
(the log's lines are in ``tools/logs/R031-top-eco.txt``, and the Tools notes say more).

The repair returns without an error in that case. Release 2.1's ECO stage (``flow/lp/eco.tcl``)
now counts, after its reports, every pin over the constraints' slew, capacitance and fanout
limits at every corner of OpenROAD's extraction, and fails with its outputs deleted if there is
one. On run R030's flow it failed as it must:

.. code-block:: text

   pins over the constraints' limits: slew 3 capacitance 0 fanout 0
   wire14211/A                             1.00    1.22   -0.22 (VIOLATED)
   _11756_/A_N                             1.00    1.22   -0.22 (VIOLATED)
   _11748_/Y                               1.00    1.22   -0.22 (VIOLATED)
   pins over the constraints' limits after the ECO: slew 3 capacitance 0 fanout 0

Why the gate drove 300 um
-------------------------

At the clock tree stage the net was 5 um long: ``_11748_``, ``_11756_`` and the net's other
load ``_12080_`` sat side by side in the pin channel between the two counter SRAMs. The global
route stage moved ``_12080_`` 147 um down, past the lower SRAM, and the route then crossed the
SRAM on Metal5 and TopMetal1, the staircase of run R030. Two things did it:

- The channel was full. Global placement filled it to 75% (its target is 70%), and the
  SRAMs' 461 tie cells, the spares and the tree's buffers brought it to 98.2% at the tree stage
  (34,080 of 34,700 um2).
- The global route stage puts an antenna diode beside every slice pin and every gate that a
  slice drives (925 diodes) and legalizes them with every other cell free. In full rows the
  legalizer pushed other cells away, up to 327.5 um: 104 cells moved more than 20 um between the
  two stages, 25 of them out of the channel round the SRAMs.

Attempts
--------

Each attempt is a change of the committed flow for release 2.1's top, built from the stage that
it changes to the end of the ECO stage, and judged at global route and then after the ECO on the
flow's report, which reads OpenROAD's extraction with the fitted factors. None repeats run
R029's five, which all worked on the routed database as it was laid.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it answers
     - Channel at the tree stage
     - Cells moved over 20 um at global route
     - Global route: setup slow / hold fast (ns)
     - After routing: setup slow (ns)
     - After the ECO: setup slow / hold fast (ns)
     - Worst transition after the ECO (ns)
   * - R030's flow
     -
     - 98.2%
     - 104
     - +0.267 / +0.031
     - -0.569
     - +0.286 / +0.068
     - 1.22 (``wire14211/A``)
   * - T1: a placement blockage of 50% density over the SRAM channel during global placement
     - the placer fills the channel to its target, with no room for what comes after it
     - 61.2% (41.4% after global placement)
     - 100
     - +0.188 / +0.057
     - +0.072
     - +0.196 / +0.057
     - 0.71
   * - T2: the SRAM pin channel widened from 16 to 24 rows (``sram_channel`` 90.72 um)
     - the channel is too small for the capture logic, the SRAMs' tie cells and the spares
     - 73.8%
     - 34
     - +0.576 / +0.085
     - +0.211
     - +0.312 / +0.088
     - 0.67
   * - T3: the slices' diodes legalized with every other cell held in place
     - the diodes' legalization pushes other cells out of full rows
     - 98.2%
     - 130, all by the stage's repair (its rebuilt buffers), none by the diodes; ``_12080_`` stays
     - +0.322 / -0.037
     - +0.419
     - +0.419 / +0.069
     - 0.83
   * - T4: T2 and T3 together
     - both
     - 73.8%
     - 26
     - +0.479 / +0.069
     - +0.152
     - +0.367 / +0.055
     - 0.67

Every attempt met the limit and routed with no violation. T1 held the channel's logic back but
lost 0.09 ns of setup against R030's flow; the cause was not traced. T3 left the channel full,
but nothing pushed ``_12080_`` out of it any more. T4 answered both causes and went into the
flow first (commit f4daa7f). Its top passed the sign-off's ``frozen``, ``slack``, ``electrical``
and ``power`` checks on the working build (``--only``): setup +0.494 ns, hold +0.055 ns, the
top's own cells 7.966 mW over the whole run, and 87.728 mW for the block over the traffic window
against release 1.2's 91.17 mW. Its ``electrical`` check failed only on the stale pending row
(``nothing fails under the pending row pgd_top_lp:electrical: remove the row``), which was then
removed. But ``make lp-arrival`` failed it: with the lower SRAM 30 um lower, the top's tree
reached every ``core_clk`` port group 0.04 to 0.10 ns earlier than release 2.0's, and the packet
outputs by 0.102 ns at the slow corner, over the 0.1 ns bound. A record run started on T4 was
stopped in its grade 2 stages.

.. code-block:: text

   slow   core_clk packet_outputs      2.579     2.477  -0.102
   FAIL arrival: slow core_clk packet_outputs moved by -0.102 ns, over 0.1 ns

T3 builds the same tree as R030's flow, since it changes nothing before global route, and
passed the same comparison with 0.059 ns at most (the AHB inputs at the slow corner), where R030
had 0.081 ns. A record run was started on it (commit 33c9678), but the sign-off's ``--only``
checks of T3's top, run beside it, found another pin over the limit, which the flow had not
seen:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst held_repeater_36/A 1.017 ns (at most 1)

``held_repeater_36`` is a repeater of the scan-enable tree. The flow times the held ports as
constants in ``func``, so neither the repair nor the ECO's new count saw its edge, while the
sign-off checks it. Its net comes from ``scan_en_tree_4_7``, a ``buf_4`` in the south channel,
whose loads the tree builder grouped with no bound on their extent: they lie in both channels,
so the net crosses slice 2 (about 1,200 um) with no row for a repeater. Run R030's top had the
same tree and routed that net under the limit; T3's routes differed enough to put it 17 ps
over. The record run was stopped, and the ECO's count now removes the held ports' case
analysis first, so that it reads their trees as the sign-off does (it reads 1.02 ns on T3's
top and stops the stage).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - T5
     - T3 with every held trunk and repeater of the top a ``buf_8``
     - the placement changed throughout: global route overflowed (25,747 tracks at first, 59
       left) and read -2.36 ns at slow; stopped
   * - T6
     - T3 with each held buffer whose net spans over 1,000 um made a ``buf_16`` when the tree is
       built
     - no change: the five such nets were reset trunks, already ``buf_16``, and the scan-enable
       trunk spans less until its repeaters are legalized into the channels; the ECO's count
       stopped the stage on ``held_repeater_36/A`` at 1.02 ns
   * - T7
     - T3 with the SRAM pin channel at 75.60 um (20 rows)
     - no pin over a limit, held trees included, setup +0.478 ns, hold +0.048 ns; but the tree
       moved every ``core_clk`` port group by 0.19 to 0.36 ns and the ``hclk`` groups by up to
       0.127 ns (``ARRIVAL FAIL: 11 of 18 port groups``)
   * - T8
     - T3 with each held buffer whose placed net spans over 1,000 um made a ``buf_16`` at the
       global route stage, after the clock tree, legalized with the diodes
     - eight held buffers made ``buf_16``; no pin over a limit, held trees included; after the
       ECO setup +0.021 ns and hold +0.075 ns on the flow's extraction; at sign-off
       (``--only``) ``electrical`` 19 of 19, ``slack`` 45 of 45 with setup +0.034 ns and hold
       +0.075 ns, ``frozen`` and ``power`` pass; port arrival within 0.060 ns of release 2.0's;
       no banned cell; the capture flops at most 28.1 um from their pins at the top

T8 went into the flow (commit 5ded5de): T3's diodes and the stronger drivers of the held nets
that cross a slice, both applied after the clock tree, so that the tree and the port arrival stay
as in R030's flow. Its setup margin is small (the worst paths are ``scan_out[18]`` and the counter
engine's byte count, +0.02 to +0.03 ns), since the eight larger cells and the diodes changed the
routes of the centre; the sign-off reads +0.034 ns. The traffic window reads 88.347 mW for the
block against release 1.2's 91.17 mW. The record run of this flow is run R032.

Not tried: keeping the top's short signal nets off TopMetal1, and a wire length bound in the
placement and tree repairs. With no cell pushed round the SRAMs, the net that needed them no
longer exists. The channel between the counter SRAMs stays 98% full at the tree stage, so a
later change that puts cells there has no room. A wider channel gives it room, but moved the
tree's arrival over its bound in T4 and T7.
