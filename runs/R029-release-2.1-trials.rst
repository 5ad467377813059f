R029: release 2.1 trials
========================

Release 2.1 is grade 2 at lower power (Specification, Power recovery). Each trial below is a
build of both levels with ``make lp`` in the working build, followed by the sign-off's
``--only power`` runs of the release and window configurations (``pgd_*_lp`` and
``pgd_*_lp_traffic``), typical corner, ``func``. The top's figures in this record are its own
cells; the block adds four times the slice's figure, as ``scripts/power_report.py --blocks``
does. Timing is the flow's own after the ECO stage, on OpenROAD's extraction with the fitted
factors from trial L2 on, which equals the sign-off's (run R028).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slice, whole / window (mW)
     - Top's own cells, whole / window (mW)
     - Block, whole / window (mW)
     - Timing after the ECO
   * - Release 2.0 (run R027)
     -
     - 17.096 / 21.395
     - 11.370 / 15.594
     - 79.752 / 101.175
     - slice +0.334 / +0.065, top +0.193 / +0.084
   * - L1
     - first RTL increment: write address and data, capture data and line data gated; grade 2's settings
     - 14.414 / 19.114
     - 10.972 / 15.111
     - 68.63 / 91.57
     - slice +0.282 / +0.073 on the nominal extraction
   * - L2
     - the flow on the sign-off's wires; setup margins 0.1 ns, limits 15%, crossings 8.3 ns
     - 14.419 / not run
     - not run
     -
     - slice +0.233 / +0.054, top +0.108 / +0.053
   * - L3
     - the whole RTL patch (lane pipeline, compaction, events, counter engine, line FIFOs)
     - 8.721 / 18.823
     - 8.562 / 13.035
     - 43.45 / 88.33
     - slice +0.231 / +0.061, top -0.188 / +0.065
   * - L4
     - the ECO's setup pass may swap pins, copy gates, remove buffers and move cells
     - 8.721 / 18.823
     - 8.562 / 13.035
     - 43.45 / 88.33
     - slice +0.242 / +0.061, top +0.297 / +0.068 at sign-off; the top's transition limit missed at three pins
   * - L5
     - the ECO's hold pass holds the cells again (the release's flow, run R030)
     - the same layouts as L4
     -
     -
     - as L4

L1 met the whole-run goal at once: the write side's 164 flops and the read side's 256 took
their clock only with data. Over the window the slice was 0.145 mW under release 1.2's
19.259 mW, but the block was 0.40 mW over its 91.168 mW, since the top's counter engine was
not yet gated.

L2 took grade 2's margins out (setup 0.3 and 0.45 ns, limits 25%, crossings 7.8 ns) once the
flow read the sign-off's wires, and changed the slice's power by 0.005 mW. The repair buffers
are not the margins' work: the repair at placement finds 927 endpoints up to 1.38 ns short on
the synthesized netlist and mends them whatever the margin (log of the repair stage:
``Found 927 endpoints with setup violations``, then 1,147 buffers and 4,746 cells resized).

L3 gated the lane pipeline's stage registers, which had loaded random lane data on the 63% of
the run without words, and the counter engine at the top. The whole-run figures fell by half;
the window figures, where words come on every cycle, fell by 2.6 mW a slice against release
2.0. The top then missed setup at the slow corner by 0.188 ns on four bits of the counter
engine's byte count (``u_counters.hit_pending`` to ``u_counters.write_bytes[20]``): the write
registers, now behind the write gate, took their clock at 2.503 ns against 2.863 ns at the
launching flop, where a session on the clock tree stage's database read 2.738 and 2.683 ns.

.. code-block:: text

   10.184   data arrival time
    2.503   10.471   clock network delay (propagated)
   -0.188   slack (VIOLATED)

Three attempts at the top's counter path:

- The tree builder's ``-useful_skew 0.3`` (a copy of the tree stage in a scratch build): the
  tree and every slack came out the same, since the tree's skew limit already took its whole
  reserve (``CTS-0911``).
- A step after the tree that delays, behind the gate, each gated branch whose registers lead the
  registers' mean by over 0.15 ns: in the tree stage's own session every gated branch of the top
  lay within 0.05 ns of the mean (2.96 to 3.02 ns against 2.975 ns), so it delayed none. The
  branches lead the mean by 0.2 to 0.3 ns in later sessions on the saved database and by more
  after routing; the cause was not traced further, and the step was taken out again.
- The ECO's repair without grade 2's holds on frozen cells (no pin swaps, gate copies, buffer
  removal or cell moves), which release 2.1, a new layout, does not need: the top closed at
  +0.286 ns setup and +0.068 ns hold. This is trial L4's setting.

Port clock arrival
------------------

``make lp-arrival`` first compared release 2.1, timed on the sign-off's wires of each corner,
with release 2.0's port latency check, timed on one extraction for every corner: the lanes read
0.117 ns early at the fast corner and the packet outputs 0.143 ns late at the slow one, over the
0.1 ns bound. Timed alike, on the fitted factors of each corner (``make SG2=1 FIT=1
port-latency``), every group lies within 0.081 ns of release 2.0's (the AHB inputs at the slow
corner), and the check passes. Release 2.0's lanes read 2.575 ns at slow on the sign-off's wires
against the 2.460 ns of its own record. A trial that took the gate off the lane register again,
to put the lanes back on the main tree, was stopped once the like-with-like comparison passed.

Transition at the top
---------------------

The sign-off of trial L4's top failed its ``electrical`` check: three pins over grade 2's 1.0 ns
transition limit at the slow corner.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst wire14211/A 1.217 ns (at most 1),
         _11756_/A_N 1.217 ns (at most 1)

The net ``_05491_`` runs from an ``o21ai_1`` (the kit has no stronger OAI21) about 300 um to the
ECO's repeater ``wire14211``, partly on TopMetal1 in a staircase of short pieces that detailed
routing laid down. The flow's own report after the ECO, on OpenROAD's extraction, shows the miss
(``wire14211/A 0.90 1.22 -0.32 (VIOLATED)``), but the router's extraction, on which its repair
works, reads the net with no wire at all (``Wire capacitance: 0.00``, slew 0.343 ns), from the
DEF as from its own database, with or without ``-exact``. The attempts, each an ECO stage run on
L4's routed top:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``-skip_layers`` on the repair, so that it routes no late net again on faster layers
     - the same layout and the same three pins: the staircase comes from detailed routing
   * - after the repair, ``repair_design`` on OpenROAD's extraction, routed incrementally
       (``global_route -start_incremental`` to ``detailed_route``)
     - the routes in memory overflowed by 250 tracks; setup -0.870 ns, a 2.40 ns edge
   * - the same repair, then a setup pass of the router's repair to route what it changed
     - the transition met (worst 0.74 ns) and setup +0.345 ns, but one net was left with a load
       not joined to its driver; with a ``detailed_route`` after it, setup -1.380 ns
   * - the net over the limit routed again alone, its wires destroyed, incrementally
     - 1.09 ns at the same pin, timing unchanged
   * - the same, with the far repeater moved beside its driver
     - no free place within 260 um; another net then reached 1.44 ns and setup -0.383 ns

None of these went into the flow. The release's flow is trial L5's, and the miss is listed in
``signoff/pending`` (``pgd_top_lp:electrical``), so release 2.1 is not signed off.

What was not tried: wire on the high-activity nets (the plan's fourth lever), other tree
settings, and keeping the top's signal routing below TopMetal1.
