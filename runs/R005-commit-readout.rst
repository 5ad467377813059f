R005: read-out of lined-up frames
=================================

With the bench's fixes of R004 in, ten of the eleven runs passed (commit 0d0fd25). The commit run failed on a rule of the specification:

::

   BENCH FAIL commit: path 0 frame 0: beat 5 offered 16 cycles after beat 4 was taken at cycle 482,
   with 4 idle cycles, 12 lines of later frames of lane 0, 0 lines ahead and 0 beats of other lanes between

Four paths of lane 0 ended 65-byte frames in consecutive cycles. The trace showed the slice sending path 0's first four lines, then four lines each of paths 1, 2 and 3, then the last line of each, with two idle cycles after each run of eight lines. That is the plan's read-out: a slice takes its paths in round robin one burst of up to four lines at a time, and a slice alone is held by its credits (8 lines of FIFO at the merge against a 10-cycle round trip). The specification had said that a frame's later beats follow in consecutive cycles, which contradicts the plan, and had put the credit round trip at 9 cycles.

The specification now says that later beats can wait for other lanes, for bursts of the lane's other paths, and for the lane's credit limit of 8 lines in any 10 cycles, and that no other idle cycle occurs inside a frame while ``pkt_ready`` is high. The bench checks exactly that. An idle cycle counts as a miss unless its lane offered 8 lines in the 10 cycles before it. With the limit set to 9 lines instead, the same run fails again at the same beat, so the check still bites.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 10 of 11
     - 11 of 11
   * - Worst first-beat latency with nothing ahead
     - 14 cycles
     - 14 cycles (bound 17)
   * - ``out_beats_per_cycle`` (workload)
     - 1.000
     - 1.000

The commit bound itself (9 cycles) is checked by the assertion in the buffer manager in every run. The bench's first-beat bound checks it from outside, with the read-out allowance that the specification states.
