R004: first bench run on the integrated RTL
===========================================

The first run of the eleven bench runs on the integrated RTL (commit 94550f5) failed every run. Each path's first frame was lost, and its second arrived without ``pkt_sop``:

::

   BENCH FAIL commit: path 0 beat without SOP at 5290.158 ns, core cycle 617

The bench started both resets low at time zero. A reset synchronizer that starts at zero then never gives its output a falling edge, and in simulation an asynchronous clear acts only on that edge or at a clock edge. The per-path state banks sit behind clock gates that stay closed in reset, so they kept their start state. Two banks reset to a one (the read side's start-of-frame flag and the CRC's all-ones start) and so started wrong. In silicon the clear is level-sensitive, so this was a fault of the bench's reset sequence, not of the RTL.

The bench now raises both resets for two clock edges before the power-on reset, so that each synchronizer holds a one and its output falls with the pin. After that change seven of the eleven runs passed. The other four failed on three rules that the specification had stated loosely (bursts that end when a lane has no next line, the read-out latency of an idle frame, and when a descriptor is freed). The specification now states them, and the bench checks what it states.
