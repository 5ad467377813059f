R010: both levels pass the sign-off
===================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 59f7caf, in 27 minutes on 12 cores:

::

   SIGNOFF PASS pgd_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Two fixes came between R009 and this run, each from a failure of an intermediate run (commit c93759f):

- The top's electrical check failed on one counter SRAM output, ``A_DOUT[10]`` at 79.1 fF against 64. The placer had pulled its capture flop north round the SRAM, and the wire followed. After global placement, every flop that a DOUT pin drives alone and that lies beyond 20 um of the pin edge is now moved to its pin, and the repair stage legalizes it (42 flops at the top, none in the slice). A fence for those flops had been tried first, and crowded the channel mouths to 114 tracks of overflow.
- The same run placed the mirrored slices correctly in the GDS for the first time, and its LVS passed.

The record figures are in ``runs/signoff.csv``, which the sign-off command writes with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack, worst of both modes and three corners
     - +0.297 ns (func, slow)
     - +1.141 ns (func, slow)
   * - Hold slack
     - +0.057 ns (fast)
     - +0.102 ns (fast)
   * - Synthesized cells
     - 15,674
     - 12,905 (72,706 logic cells over all levels)
   * - Placed cells, cell area
     - 19,978, 375,466 um2
     - 23,100, 575,054 um2
   * - Power on the workload
     - 10.90 mW
     - 53.07 mW
   * - Static IR drop
     - 0.04%
     - 0.05%
   * - Clock skew, port registers' skew
     - 0.183 ns, 0.079 ns
     - 0.331 ns, 0.051 ns

The IR drop is static, with ideal supplies on every supply pin shape of the level (TopMetal1 at the slice, TopMetal2 at the top), so it shows the grid and not the chip's bumps. Both are far under the 2.0% and 1.0% shares. The kit's extra DRC rules were left out at both levels, as the release bar does over 10,000 cells, and density was not checked.

The project's own checks ran after the sign-off in the same ``make signoff``:

- Scan shift: all 22 chains of the assembled top pass, four of 844 to 845 flops in each slice, five of 1,271 to 1,272 on ``core_clk`` and one of 145 on ``hclk``, 1,536 shift cycles from an unknown start.
- Four-state reset simulation: all 16 control output bits are unknown before reset and known in every sample after it, on the RTL and on the routed netlists.
- Flat timing across the hierarchy:

::

   FLAT PASS flat func  slow setup WNS   0.636 ns  hold WNS   0.100 ns
   FLAT PASS flat func  fast setup WNS   3.387 ns  hold WNS   0.057 ns
   FLAT FAIL shift slow: negative slack: flat shift slow setup WNS  -0.213 ns  hold WNS   0.100 ns
   FLAT PASS flat shift fast setup WNS   4.611 ns  hold WNS   0.057 ns

The flat failure is the reset bound in shift mode. With ``test_mode`` high the reset pins reach every flop directly, and the constraints bound that path by the specification's 8.5 ns. Each level meets its own bound, but the top's wire from the north-centre pin to slice 3 and the slice's own reset tree add to 8.488 ns, against 8.275 ns after uncertainty. Timing the reset in shift against the clock with the 10 ns of every shift port was tried on the routed layouts with the sign-off's timing group: both levels met it, but the top's synchronizer of the core reset on ``hclk`` then failed the 8.5 ns crossing bound by 6.2 ns, since the port's 10 ns count into it. The change was taken back. The fix that remains is to split the reset bound between the levels (a tighter bound inside the slice, and a buffered reset trunk at the top), and it is listed in ``signoff/pending``.
