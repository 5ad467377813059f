R016: the last control survivors, and the bench's run time
==========================================================

Run R015 left seven mutant survivors. Two of them, bit 22 of a forwarded frame count and one
line FIFO entry clocked on the falling edge, were examined in run R008 and stand. The other
five rested on arguments that had been read but not proved. We ran the sign-off's mutant check
again at both levels from commit c390de8 to get the exact mutants:

::

   survivor 90 (control): rtl/pgd_counters.sv:205: u_counters.read_stage_event is never reset
   survivor 96 (control): rtl/pgd_hunt.sv:363: 'current.count <= REGION_BYTES' inverted, in the logic of u_slice1.u_front.u_hunt.gfp_past
   survivor 107 (control): rtl/pgd_core_regs.sv:73: 'state == IDLE' stuck at 1, in the logic of u_core_regs.start
   survivor 99 (control): rtl/pgd_hunt.sv:363: 'client_total > REGION_BYTES' stuck at 0, in the logic of u_front.u_hunt.gfp_past
   survivor 103 (control): rtl/pgd_reset_sync.sv:12: u_reset_sync.held is never reset

The first three are from the top's draw and the last two from the slice's.

Outcomes
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Survivor
     - Outcome
     - Evidence
   * - 96, the GFP mark with its count test inverted (top, lane 1)
     - caught
     - The inverted test marks every word of a frame past its region instead of the one word
       that crosses it. Read from the RTL: after an oversize GFP frame is closed at 16,384
       bytes, the dropped rest of its payload area goes on being marked, so the path is taken
       as cutting through before its next frame starts. The new
       GFP segment of ``long_pairs`` (below) fails on a copy of the RTL with the test
       inverted by hand: ``BENCH FAIL long_pairs: path 9 frame 13 byte 0: e0, expected cd``
       (frame 13 is the first frame behind the oversize frame). The sign-off's mutant check
       now lists the mutant as caught by ``test=stall,long_pairs``.
   * - 90, ``read_stage_event`` without reset (top)
     - proved equivalent
     - The counter engine behind the top's core reset synchronizer, against the same unit of
       the RTL, from two cycles of reset, in the equivalence tool (mode reset, registers free,
       SRAMs compared at their pins): equivalent in 157 s. An earlier run of the same unit in
       Yosys and ABC (``scorr`` and PDR) proved it in 22 s with an invariant of 853 clauses.
   * - 107, ``state == IDLE`` stuck at 1 in ``start`` (top)
     - proved equivalent, with assumptions
     - Both reset synchronizers, the AHB-Lite slave, the core registers and the counter engine,
       in Yosys and ABC: proved in 454 s (501 s in a first run), 3,371 flops of which 1,910
       were left after ``scorr``, PDR invariant of 8,643 clauses. The assumptions are that
       each ``hclk`` period holds one or two rising ``core_clk`` edges, and that each reset
       pulse spans at least two rising ``hclk`` edges. The equivalence tool, which takes
       neither, found a difference at ``hrdata[0]`` after a core reset of one ``hclk`` edge
       with ``hclk`` running while ``core_clk`` stood still.
   * - 99, the GFP mark never set (slice, lane 0)
     - open
     - With one GFP path on its lane the 8 header bytes between frames give the read side the
       two cycles that the mark gives, so the new GFP segment passes on a copy with the mark
       removed in every slice. Run R015 reports that with a second path on the lane the mark
       saves the frame behind a long frame at one offset where the design without it loses
       it. We did not reproduce that case. If it holds, the mutant differs from the design
       only where the Interface document leaves the outcome free (several paths on a lane),
       so no check from the specification can catch it, and no port equivalence can hold.
   * - 103, the slice's reset synchronizer's second flop without reset (slice)
     - open
     - The slice enters reset one ``core_clk`` edge after ``core_rst_n`` falls, while the top is
       already in reset and ignores what the slice sends. The only state that outlives that
       edge is the frame buffer: each stripe SRAM can take one more write at it. After the
       reset a line is read only once its frame's bytes are written, so a stale stripe can
       reach a port only as bytes past ``pkt_bytes`` of an EOP beat, which carry no meaning.
       A check from the specification cannot see those bytes, and a port equivalence cannot
       hold while they are ports. Every beat of ``reset_short`` and ``core_reset``, all 128
       bits, was the same on the RTL and on a copy with the mutant in all four slices. A proof
       at the slice would need the SRAMs' contents, which we did not model.

The proofs are ``make mutant-proofs`` (about 11 minutes), and ``make mutant-proofs-spoiled``
shows each unit and engine failing on the same signal stuck at the other value:
``read_stage_event`` stuck at 1 differs at ``read_valid``, and ``state == IDLE`` stuck at 0
gives a counterexample at global step 53. The Checks document describes both.

Bench part
----------

``long_pairs`` gained a segment written from the Interface document's promise for a lane with
one path and ``pkt_ready`` high. Lane 1's path 1 is set to GFP and takes every word of its
lane: cut-through frames of 2,049, 2,054, 2,059 and 2,064 bytes (with and without pFCS), each
with a short frame right behind it, then a frame with 16,583 bytes of client data, whose
payload area runs on past its 16,384th byte, and three frames behind that. Every cut-through
frame must arrive whole, the oversize frame with its first 16,383 bytes and its error flag,
and every other frame intact.
The segment adds about 6,500 cycles.

The sign-off's mutant checks at commit c74905e, with the segment and the faster bench:

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - R015
     - R016
   * - Slice, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Top, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20

Bench time
----------

The sign-off's bench check ran the 12 runs in 43 to 46 s on a loaded machine, against its
guidance of 40 s. The runs were not long in cycles for what they check (310,000 cycles in
all, of which 65,540 saturate the four ``BADTAG`` counters and about 95,000 are register
reads). They were slow for each cycle: the bench alone, with its lanes full of bad tags, ran at
less than half the speed of the design in a bench that only drives its ports. A profile put most
of the time in the simulator's evaluation of the whole design at each instant at which
something changes. The bench added two such instants to every cycle: its lane and ``pkt_ready``
drivers waited 1 ns after the rising edge, and a sample of the ``pkt_*`` outputs waited 2 ns.

The drivers now assign at the rising edge with nonblocking assignments, so their values first
show at the next edge as before. The ``pkt_*`` outputs are sampled at the falling edge and
compared just before the next rising edge. That check also fails on a copy of the RTL whose
output beat register is clocked on the falling edge (``pkt outputs changed between clock
edges``), which the old sample point never saw. Drains now settle for 24 cycles instead of 40,
and the scan for outstanding frames stops at the first frame of a later segment. Driving the
AHB-Lite address phase straight after the previous transfer gained nothing, because the
handshake's return to zero sets the pace of core register accesses, and was dropped.

Instructions per part, from ``valgrind --tool=callgrind`` (they do not depend on the load):

.. list-table::
   :header-rows: 1

   * - Part
     - c390de8
     - R016
   * - ``stall``
     - 2.06 G
     - 1.52 G
   * - ``workload``
     - 2.99 G
     - 2.22 G

The sign-off's bench check (``signoff run -j 4 ... --only bench``, ``rtl_simulation_s`` in its
report), run in pairs in the same hour on the shared machine (load 6 to 9), with commit
c390de8 checked out in a work tree under ``build/``:

.. list-table::
   :header-rows: 1

   * - Pair
     - c390de8
     - R016
   * - 1
     - 37.6 s
     - 28.2 s
   * - 2
     - 35.4 s
     - 27.5 s
   * - 3
     - 30.1 s
     - 18.5 s
   * - slice configuration
     - 29.3 s
     - 19.5 s

An earlier run of c390de8, while the machine was busier, took 46.0 s. The run times move by
a third with the machine's load, so the pairs are the comparison. The heaviest run, ``regs``,
gained least (7.96 to 7.44 s in pair 2), for a reason we did not look into. With the
new GFP segment the runs hold 315,000 cycles. Every run passes, and the gate-level check
passes at both levels (24 of 24 items each) on netlists built from the unchanged RTL.

Not done
--------

- Survivors 99 and 103 stay open for the reasons above, with 0 and 19 from run R008.
- ``make mutant-proofs`` is not part of CI or of ``make checks``.
- The full sign-off was not run again. The bench, mutant and gate-level checks were.
