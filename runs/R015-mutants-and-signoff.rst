R015: the survivors in the new logic, and the sign-off of the design after the second review
============================================================================================

R014's mutant check passed its bars but left survivors in the logic that the second review added:

::

   survivor 30 (all): rtl/pgd_fbm.sv:437: '... early_path == PATH_BITS'(p) && !dead_q[p]' stuck at 0 ... gen_sure[2].set
   survivor 19 (all): rtl/pgd_fbm.sv:439: 'in_restart_path == PATH_BITS'(p)' inverted ... gen_sure[0].clear
   survivor 91 (control): rtl/pgd_fbm.sv:423: u_back.u_fbm.dead_q[2] inverted in '!dead_q[p]' ... want
   survivor 9 (all): rtl/pgd_fbm.sv:339: 'in_restart && mid_live && !mid_through' stuck at 0 ... u_slice1 ... restart_drop

The bench's long frames had run on one path of lane 0 only, and no bench part restarted a path at a set point round its region. Two parts were added, written from the specification: ``long_pairs`` takes every path of every lane in turn through a cut-through frame of 2,049 to 2,064 bytes and a 2,048-byte frame, each followed directly by a short frame, and ``restarts`` pauses a path after 2,032 to 2,047 bytes, or after it cut through, writes its CFG, and checks the frames that follow. Writing ``restarts`` showed that a restart closes a cut-through frame after its last whole group of four bytes, which the Interface document had not said. The document and the model now say so, and the part restarts frames 1 to 3 bytes past such a group. Idle lanes now change tag and data every cycle while frames drain.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of a5f50d2 then passed whole, in 32 minutes on 12 cores:

::

   SIGNOFF PASS pgd_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN PASS: 22 chains, 1547 shift cycles
   RESET PASS: pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout and hresp known in every sample
   FLAT PASS flat func  slow setup WNS   0.420 ns  hold WNS   0.066 ns
   FLAT PASS flat func  fast setup WNS   3.114 ns  hold WNS   0.059 ns

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - R014
     - R015
   * - Slice, all / control
     - 28 of 30 / 16 of 20
     - 30 of 30 / 18 of 20
   * - Top, all / control
     - 26 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

Seven survivors are left. For each, the bench's author gave the reason why no port or register can show it within a run. The first two were examined in run R008. The other five are the author's arguments, which we read but did not prove:

- Bit 22 of a forwarded frame count stuck at 0 (top): a counter must pass 2^22 frames, about 9.4 million cycles of one path.
- One line FIFO entry clocked on the falling clock edge (top): the entry takes the same line half a cycle early, and the credit count keeps it from being read while it is written.
- ``u_counters.read_stage_event`` never reset (top, control): it loads a value that is 0 throughout the reset, and its only reader is held in reset for longer.
- ``state == IDLE`` stuck at 1 in ``u_core_regs.start`` (top, control): only three clock gates open in other states, and they load values that the registers already hold, or a write's response that the fabric never takes.
- The reset synchronizer's second flop never reset (slice, control): the slice enters reset one edge late, and what it sends in that edge goes into top flops that are already in reset.
- The GFP form of the early cut-through mark (slice and top, control): with one path on the lane, the 8 header bytes between GFP frames already give the read side the two cycles that the mark is for. With a second path whose frame commits just as the long frame ends, the mark saves the next frame at one offset only, while the design itself loses it at the neighbouring offsets, as the specification allows with several paths. The model has no read-side timing, so such a check could not be exact.

The power figures rose (slice 11.0 to 14.4 mW, top 54.1 to 67.7 mW) because idle lanes now change every cycle in the workload's drains too; the design did not change between R014 and R015. The bench's runs together take 43 to 46 s against the sign-off's guidance of 40 s, which makes its gate-level and mutant checks slower but fails nothing.
