R008: the mutant check
======================

The first run of the sign-off's mutant check (commit b2642b6) stopped before drawing any mutant:

::

   error run: with no mutant on, run test=workload of pgd_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL workload: 64 frames of segment 1 not delivered

The check simulates the RTL as the open synthesis front end reads it. Taking each back-end module through that reading one at a time, with the back end's unit bench, isolated stage 5: its packing loop wrote each output byte through a part-select indexed by the running count of kept bytes, which that reading got wrong, so every frame failed its FCS. The loop now gives each output lane the input byte whose rank among the kept bytes is that lane, with constant indices (commit 3a6bf22). The RTL's own behaviour was unchanged, and the bench and the unit benches pass on both readings.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - first draw after the fix
     - 23 of 30
     - 17 of 20
   * - after the bench's new cases
     - 28 of 30
     - 17 of 20

The bench then gained cases for five of the seven survivors: two POS discards in one word and runts and aborts at every offset on every lane with the DISCARD counters read exactly, GFP payload areas that end at every offset with scrambling on every path, frames of exactly 2,048 bytes, and writes to the output counters with the counters read back unchanged and no beat missed.

Two survivors are left. One is bit 22 of a forwarded frame count, which needs a counter above 2^22, beyond any run's length. The other clocks one entry of a line FIFO at the merge on the falling edge. The entry then takes the same line half a cycle early, and the credit count keeps that entry from being read while it is written, so no port shows it.
