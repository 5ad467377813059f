Design review
=============

The plan was reviewed against the requirements before design work started. The review worked concrete cases through the plan and recomputed its budgets. Each finding below was fixed in the plan, and each has a bench run or a flow run that covers it. The bench runs are those of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four paths of one lane carry 65-byte POS frames whose closing words ``[F2 F3 F4 7E]`` arrive in consecutive cycles. Eight lines need writing in four cycles through one write port, so the last frame commits 11 cycles after its flag (15 at ``PATHS`` = 8), beyond the 9-cycle bound.
     - high
     - Each 32-bit stripe is written to its own SRAM, with its own address, in the cycle in which it fills. A word touches at most two adjacent stripes, in different SRAMs, so nothing queues.
     - bench run ``commit`` (frame ends lined up on every path at every byte offset), and the commit-bound assertion in the buffer manager in every run
   * - R2
     - In sync, word w = ``[p p p H0]`` and word w+1 = ``[H1 C0 C1 N0]``. With PLI ``{H0 H1}`` = 0 (an idle frame) N0 starts the next core header. Classes marked from earlier state alone send N0 through the descrambler and corrupt the next frame. A header that needs single-error correction behaves the same way.
     - high
     - Stage 2 decodes, corrects and tests the PLI of a header that ends in the current word before it marks the rest of the word. The chain is timed as a main loop.
     - bench run ``gfp`` (idle frames at all four offsets, with and without a single-bit header error)
   * - R3
     - With one shared flag, the word ``[A_last 7E B0 B1]`` needs A's final residue and B's first CRC in the same cycle. With one CRC update, A fails its FCS or B starts from A's value.
     - high
     - Two byte-masked update trees: one continues the path's CRC up to the flag, one starts from the initial value after it.
     - bench run ``pos`` (shared flags at every byte offset, every frame delivered)
   * - R4
     - A POS frame longer than its share releases lines before its closing flag. For one length in four, FCS bytes have been released, or the last line holds only FCS bytes and the EOP beat would carry no byte. With ``pkt_ready`` low, a released frame later finds its region full and cannot be rewound.
     - high
     - Lines are released at least 5 bytes behind the last byte stored. A released frame that finds no free line stops, drops and counts the rest, and closes on the held line with EOP and the error flag. The share includes the FCS.
     - bench run ``cutthrough`` (lengths from the share minus 4 to plus 20 bytes, every length modulo 16, and a long frame with ``pkt_ready`` held low)
   * - R5
     - Events of path 5 at cycles t and t+2 with path 6 between them, or a register read of path 5 two cycles after its event. Port A reads the address that port B writes at the same edge and the macro has no conflict handling, so an increment is lost or a read returns undefined data. Polling also steals more slots than the idle cycles at 0.99 beats per cycle return.
     - high
     - Every port A read is compared with the writes in flight and takes the newest value, and port A never reads the address being written. A full event queue makes the merge wait, and the Interface document states when.
     - bench run ``counters`` (events of one path at distances 1 to 4 with other paths between, reads of the same counter at every distance, polling during one-line frames, exact counts)
   * - R6
     - A frame committed 13 cycles after a core reset ends reaches the merge during the 256-cycle sweep, and its event is lost or overwritten by the sweep.
     - medium
     - The merge grants nothing until the sweep ends. The slices hold their frames meanwhile (1 KB per lane at most).
     - bench run ``core_reset`` (core reset in mid-traffic, every frame that arrives during the sweep counted exactly)
   * - R7
     - 48-byte frames take three lines, so a full 128-line region holds 42 frames. Descriptors for all of them would cost thousands of scan flops, and a small queue silently drops the next short frame while most of the region is free.
     - medium
     - 64 descriptors for the slice (64 / ``PATHS`` a path), a counted discard reason for a full queue, and the resulting hold space stated in the specification.
     - bench run ``queue`` (short frames under backpressure until the queue fills, discards counted)
   * - R8
     - With the stream leaving each slice's south edge, the streams of slices 0 and 1 (282 wires) both cross the 50 um south channel near the centre, which has 238 horizontal tracks on Metal3 and Metal5.
     - high
     - The stream's pins sit on the slice's logic-side edge near its south corner. Slices 1 and 2 reach the centre across their 20 um gap, and only slices 0 and 3 use the south channel (141 tracks).
     - the top's global route, with overflow and channel track use recorded in ``runs/``
   * - R9
     - At ``PATHS`` = 8 a slice holds about 3,100 to 4,100 flops, and two chains of at most 1,500 hold 3,000, so the slice's ports and the top's pins would change after hardening.
     - medium
     - Four chains per slice.
     - the scan shift simulation through every chain, with chain lengths reported
   * - R10
     - The centre's FIFOs and skid buffer are about 4,700 scan flops (about 300,000 um2), which puts a 760 um centre at 61% before the clock tree and repair, and about 75% after.
     - medium
     - The centre is about 900 um wide, and the die about 5,840 x 1,170 um (5.0:1).
     - the top's placement, with the centre's utilization measured by the floorplan check

The review also found sound, and left unchanged: the tag widths, the region size, POS descrambling over flags, the per-path bypass, the skid buffer, the credit round trip, ERROR responses during a core reset, scan enable on the clock gates, the test-mode reset bypass, one clock domain per chain, the port budgets (4.91, 4.41 and 4.7 ns), the SRAM read margins (about 1.4 ns for 512x32 and 2.8 ns for 256x32), layer directions and pitches, edge pin counts, the IR split and shift at 25 MHz. The 512x32 DIN hold time of about 1.0 ns at the slow corner was added to the plan.

Second review
-------------

A second review of the plan, by reading only, gave five more cases. Each was turned into a bench part (``+test=NAME``, run in the combined runs of the bench list) and run on the design as it stood before any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A POS frame of 2,068 bytes ends its payload exactly at the end of line 129, and its FCS fills stripe 0 of line 130. A release rule of 4 bytes behind the last byte written would release line 129 without EOP, and no byte would be left for the EOP beat.
     - high
     - None needed. The specification already releases a line only once 5 later bytes are stored (R4), so line 129 waits for the closing flag and carries EOP and the error flag.
     - bench part ``release`` (lengths 2,049 to 2,068 and more, every length modulo 16, with idle cycles between words). On the design as it stood the part failed only because every frame was truncated at 2,048 bytes (R14). It passes now.
   * - R12
     - Slice 0 carries 2-line frames on one path while slices 1 to 3 each carry four paths of 1,504-byte payloads. With merge grants that end at EOP, a round is 4 + 4 + 4 + 2 beats, slice 0 gets one frame in 14 cycles while its lane brings one in 9.25, and its descriptor queue overflows.
     - high
     - Each merge grant passes up to four lines across EOPs and changes of path, and ends early only when the slice's FIFO runs empty.
     - bench part ``fairness``; the top's unit bench (each slice's share of the beats, grants across EOPs)
   * - R13
     - A fabric reset between the core's capture of a register write and the write itself clears the request's address and data, while the synchronized request still completes the write, so zero or a mixture is written.
     - high
     - None needed. The request's address and data flops, and the core's response flop, have no reset, and the fabric raises no new request until 16 cycles after its reset and until the acknowledge has cleared.
     - bench part ``reset_sweep`` (fabric reset in 1 ns steps across writes of a core and a slice register, core reset across core reads). On the design as it stood every write left the old or the new value (23 and 67 of 90 offsets, 24 and 96 of 120), and the part failed only on the sweep's wait states (R15). It fails when the held data are given a reset.
   * - R14
     - A POS path that takes every word of its lane gets a 3,000-byte frame. It learns that it cuts through only when its 2,049th byte arrives, and that byte needs the region's first line in the same cycle, before any read can free it. Every such frame is truncated at 2 KB, and the frame right after a 2,048-byte frame is lost.
     - high
     - A holding line for each path: the first line of a frame alone in its region is read ahead once the frame fills 127 lines. Stage 4 also marks the word that takes a frame past its region, so the read side starts two cycles early and the frame behind a 129-line frame finds its first line free.
     - bench part ``long_frames`` (3,000 to 6,000 bytes and 2,048 then 64 bytes, back to back at full rate); bench part ``release``; bench part ``long_pairs``, which also takes a GFP path of lane 1 alone through cut-through frames and a frame over 16,383 bytes (run R016); the back end's unit tests ``long`` and ``lengths_flowing``
   * - R15
     - After a core reset the merge waits for the 256-cycle counter sweep. A lane of 32-byte POS frames brings 27 frames in that time, more than a path's 16 descriptors and the FIFO at the merge can hold, so good frames are discarded.
     - medium
     - No sweep. Each counter address has a valid flop cleared by the reset, and a counter whose flop is clear reads zero. Nothing waits after the reset.
     - bench part ``reset_short``, bench run ``core_reset``; the top's unit bench (every counter read straight after reset)

R6 above is superseded by R15, since there is no sweep left for an event to meet.

Release 1.2 review
------------------

The plan of release 1.2 (client signal fail in ``PSTATUS`` bit 3, made in metal alone on the 1.1 spares) was reviewed before the patch was written, against the requirements, the specification and the ECO plan, by working concrete cases through it. The cases below are those that needed a change or a test. The bench cases are segments of the bench run ``csf`` (``+test=regs,csf``), generated by the patched model and run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A CFG write restarts a path while words that stages 2 and 3 had already marked as payload are still on their way. They reach stage 4 after the restart, a payload word such as ``80 01`` with its tHEC reads as a management header there, and the bit is set after the write cleared it, on a path that may now be POS.
     - high
     - A set needs the path in ``SYNC``. The Interface document gives what a management frame in the window of a CFG write does.
     - bench segment of CFG writes swept from 6 cycles before to 8 after the set edge (15 writes, 10 of them spanning the edge, none left the bit set)
   * - R17
     - A set and a clear of one path at one edge: a loss from the path's next word against a set from the word before it, and a CFG write at the set edge.
     - medium
     - The clear wins, which is the order of the bytes. The Interface document's table of requests that meet gives the outcome.
     - bench segment with the failing core header in the path's very next word at every offset, and the CFG sweep above
   * - R18
     - A management frame whose type header is split across words at each byte offset, and back-to-back words of one path, where the decision for one word meets the next word in stage 4.
     - medium
     - The type header's end and the UPI test are taken for each of the four positions, and the decision is made a cycle later from the hunt word and the path's state, which already hold that word's outcome.
     - bench segments with the type header ending at every offset, alone and with a filler word after each of its words, on every GFP path in turn and together
   * - R19
     - A lane tag of ``PATHS`` or more reaching the new path decode, which reads only the tag's two low bits.
     - low
     - Such tags never reach stage 4 as valid words, and both new terms take only valid words. The RTL writes the two-bit decode, so that the netlist and the RTL agree in every state.
     - the sign-off's equivalence and RTL checks of ``pgd_slice_csf``, which compare the metal-only netlist with the resynthesized and the patched RTL in every state
   * - R20
     - The new flops' reset and scan: a spare flop is a parked scan flop with a tied clock and no chain, and the change needs it clocked, reset and on a chain.
     - medium
     - Each new flop joins a clock leaf, a reset net and a scan-enable net of the chained flops round it, each with room under the fanout limit, and is put on the nearest chain in front of a chained flop. The chains grow by one flop each.
     - the project's scan trace and shift simulation and four-state reset simulation on the 1.2 netlists (``make CSF=1 checks``), the sign-off's frozen check, which lists exactly these flops as added to the clock tree, and the bench's first read after a core reset
   * - R21
     - The plan let each gate take the nearest spare within 300 um of its pins. The spares there could not carry the logic: the plan ran out of spares of some functions within that reach.
     - high
     - The reach is 1,100 um, and swaps between spares shorten the wires. The stage's own timing check, and the sign-off, decide what is in reach.
     - the metal-only stage (its plan and timing check) and the sign-off's slack check of ``pgd_slice_csf``
   * - R22
     - The new logic reads the history bytes, the type header's end and the path's state in stage 4, beside the hunt's worst paths, and its long wires there cost setup slack.
     - high
     - Nothing joins the per-path loop, and the decision is made a cycle later. A net with under 2.1 ns of setup slack is read through an inverter pair or a copy of its driver beside the driver, and wires on existing nets weigh eight times in the placement. The UPI of the word's own bytes is tested on the hunt word, not on the descrambler's output.
     - the stage's timing check and the sign-off's slack check; a first trial without these measures missed setup by 0.078 ns and the fanout limit at 13 pins
   * - R23
     - The spare flops keep their ``spare_*`` names, so the equivalence checks cannot pair them with the RTL's registers by name.
     - medium
     - None needed in the design. The sign-off's checks pair renamed registers by function.
     - the sign-off's equivalence and RTL checks of ``pgd_slice_csf``
   * - R24
     - A read can see ``HUNT`` in bits 1:0 with bit 3 still set, in the cycles between the state's change and the clear.
     - low
     - The Interface document states the two cycles in which that can be read.
     - bench reads timed against each change (72 reads, 21 of them within a cycle after a change)
   * - G1
     - Speed grade 2's work order: a crossing and reset ceiling of 7.9 ns would fail the flat reset path. Release 1.2's flat reset path in shift mode is 7.68 ns, and in functional mode the synchronizer's reset-to-Q adds about 0.4 to 0.5 ns, while each level passes on its own share.
     - high
     - Grade 2's limits keep grade 1's 8.5 ns ceiling: the crossings are held handshakes that settle over two core cycles, and the reset asserts asynchronously, so neither bound follows the core period.
     - flat timing of grade 2 (``make SG2=1 flat-timing``), which reports the longest path from each reset port in both modes against its bound, and the sign-off's ``constrained`` and ``slack`` checks of ``pgd_slice_sg2`` and ``pgd_top_sg2``
   * - G2
     - Nothing locked tied grade 2 to the requalified kit: with the kit named only in a project file, a grade 2 configuration without it would sign off on the installed kit, which the 1.1 ECO showed to be 0.34 ns kinder at the top.
     - high
     - Grade 2's locked limits name the requalified LEF, Liberty and extraction rules that ``make kit`` derives; the grade 2 configurations include them and not ``signoff/requalified_kit.toml``.
     - the sign-off's ``lock`` and ``corners`` checks of ``pgd_slice_sg2`` and ``pgd_top_sg2``, which name the requalified files of every corner
   * - G3
     - Grade 1's constraints are shared through the level's common sign-off file, so a grade 2 configuration that included it would be timed at 8.573 ns, and tightening those constraints would re-time the released layouts.
     - high
     - Grade 2 has constraints of its own (``constraints/pgd_slice_sg2``, ``constraints/pgd_top_sg2``), bound to its modes by ``signoff/LEVEL.grade2.toml``; grade 1's modes moved from the common files to ``signoff/LEVEL.grade1.toml``, and grade 1's constraints are unchanged.
     - the sign-off's ``sdc`` check of every configuration, and CI's early check of both grade 2 levels
   * - G4
     - A combined release run can never pass while release 1.2's tool row stands at ``pgd_top_csf``.
     - medium
     - Release 2.0 is judged by the release run at ``pgd_slice_sg2`` and ``pgd_top_sg2``; the FAIL at ``pgd_top_csf`` on its tool row belongs to release 1.2 and stays listed.
     - the release run of release 2.0 (run R027)
   * - G5
     - With the bench locked and the pending list locked to ``*``, the project may list a miss at any configuration, and CI reads OPEN as green.
     - noted, kept
     - Kept: a miss must still be listed, and each review reads ``signoff/pending`` row by row.
     - ``signoff/pending``, whose one row is release 1.2's tool item
   * - S1
     - Grade 2's plan bounded each SRAM's read-data capture flops by a placement region along its pin edge. The legalizer treats a region as a fence: on trial R026's slice it cleared 1,615 other cells from the four bounds, the write-data flops among them, and at the top it cleared the counter adders from between the counter SRAMs (their worst path read -8.59 ns before repair). With the band in the flow, global routing of the slice failed with 633 nets across a pin channel's edge for 419 tracks.
     - high
     - No region. The DOUT nets are kept from buffering from placement on, and after global placement each capture flop is moved to the first row beside its own pin, legalized with the rest and fixed there (``capture_at_pins``); the write-side flops and the adders stay where the placer puts them.
     - the project's capture check (``make sg2-capture``: every read-data pin drives one flop within 100 um, no cell between) and global routing of both levels (run R026)
   * - S2
     - The planned bound limited how deep a capture flop sat, not how far along the edge: seven trial flops inside it lay 149 to 227 um from their pins behind a buffer, and a 50% capacitance margin would halve the read-data pin's 64 fF limit and buffer them all.
     - medium
     - The flop goes to its own pin with its DOUT net kept from repair; the data margins were dropped (S7).
     - the capture check: median 10.8 um and at most 76.3 um in the slice, 8.1 and 16.0 um at the top (run R027)
   * - S3
     - The plan counted on the SRAMs' 0.9 ns clock advance in the slice, but the slice's SRAMs hang on the clock port's net and reach only 0.59 ns ahead of the registers' mean at the slow corner; at the fast corner the lead of 0.21 ns is below the write pins' hold time, so delay cells stay on the write data.
     - medium
     - The plan states the measured lead and derives the read budget from it: 1.33 ns for the DOUT wire, any buffer and the flop's setup. With the flops at their pins the path closes.
     - the sign-off's setup check of ``pgd_slice_sg2`` (the SRAM read into its capture flop) and hold check at the fast corner (run R026)
   * - S4
     - The CRC check path read +0.60 ns in the flow's extraction and +0.30 ns at sign-off in trial R026, while the flow repaired setup to 0.05 ns, so a path left at +0.05 would miss at sign-off.
     - medium
     - Grade 2 repairs setup to 0.3 ns in hand.
     - the per-unit slack report of each trial (``scripts/unit_timing.tcl``) and the sign-off's setup check (run R026)
   * - S5
     - Trial R026's top failed the sign-off's antenna check on ``hwdata[5]`` (ratio 1,301.5 against 200): timing-driven placement had put the port's only buffer 1,170 um inside, and the kept port net ran there on Metal5.
     - medium
     - In grade 2 every kept port buffer is moved onto its pin before legalization (``port_buffers_at_pins``).
     - the sign-off's antenna check of ``pgd_top_sg2`` (run R026)
   * - S6
     - Grade 2 had no floorplan or utilization check, and the slice rises above grade 1's band of 52% within 2 points in the fixed outline.
     - medium
     - The floorplan check runs on both grade 2 levels with their spares (``make pgd_slice-sg2-check pgd_top-sg2-check``, in CI for the slice); it holds pins, keep-outs, scan and layers as in grade 1 and reports grade 2's utilization beside grade 1's 52% instead of holding it to that band.
     - the floorplan check of grade 2 (run R027: 56.5% in the slice with its spares, 0 checks failed at either level)
   * - S7
     - The planned data margins (70% of slew, 50% of capacitance) would also cut the SRAM pins' own limits, to 0.179 ns and 32 fF.
     - low
     - Dropped. Grade 2's constraints set a 1.0 ns transition on every net instead, which the sign-off checks too; the SRAM pins keep their own limits, and the flow keeps a quarter of each in hand from the tree on.
     - the sign-off's ``electrical`` check of both grade 2 levels and the per-unit report's worst data-net slew (run R026)
   * - S8
     - Hold at the fast corner with the requalified kit's capacitance: tightest +0.059 ns in the trial, and no hold repair ran after detailed routing.
     - noted as sound, watched
     - Grade 2's layout ends with a scripted ECO stage on the routed database, which repairs hold and setup on extracted wires and routes again (``flow/sg2/eco.tcl``).
     - the ECO stage's log and the sign-off's hold checks at every corner (run R026)
   * - S9
     - The crossings and reset bounds at a core-to-fabric ratio of 1.255: held data crossing into the core has at least 15.9 ns against the 8.5 ns bound, the reverse at least 20 ns, and the flat reset path is 6.87 ns in shift mode.
     - noted as sound
     - None needed.
     - the sign-off's crossings and constrained checks, and flat timing in both modes
   * - S10
     - The line stream's split, the write side, the top's SRAM read, scan, spares before the tree and the copied pins, each measured on the trial.
     - noted as sound
     - None needed.
     - the sign-off of both grade 2 levels, the scan trace and shift simulation, and the frozen check
   * - S11
     - 209 of the top's cells lie more than 1,100 um from the nearest spare cluster, up to 1,936 um (lane input buffers over slice 0), beyond the reach that release 1.2's metal-only stage allowed.
     - low
     - Stated: the run record gives each level's reach, and the top's far cells are port buffers, which a metal-only fix rarely needs.
     - the spares stage's reach report: at most 444 um in the slice and 1,961 um at the top in release 2.0 (run R027)
   * - P1
     - Release 2.1's work order: most of the judged run has no lane traffic, so a gate on ``lane_valid`` alone could meet 15.3 mW while a loaded line draws what release 2.0 does.
     - high
     - The whole-run goal stays, and release 2.1 must also draw no more than release 1.2 over the traffic window (2,648 cycles with a word on every lane), measured by the project for releases 1.2, 2.0 and 2.1 with the sign-off's power and a window.
     - the window configurations ``pgd_*_csf_traffic``, ``pgd_*_sg2_traffic`` and ``pgd_*_lp_traffic`` (runs R028, R030 and R032)
   * - P2
     - Two listed levers were empty or harmful: the SRAM enables already follow the reads and writes, the reset and held-port trees never switch in ``func``, compare-enables need the banned XOR cells, and the rise is 4.7% frequency at equal energy.
     - high
     - The plan states the budget as energy per run and per window, keeps SRAM work to unused reads (none found), leaves the reset and held-port trees as grade 2 built them, uses no compare-enable, and puts the clock and the registers that load unused data first.
     - the breakdown of run R028 (``make power-report``): 656 reads and 656 lines a slice
   * - P3
     - The judged figure depends on files that are not locked: a window, a ``workload`` or a ``macro_mw`` in a release configuration, or a longer idle run, lowers it with no design change.
     - high
     - The release configurations ``pgd_slice_lp`` and ``pgd_top_lp`` set no window, workload or ``macro_mw``; the locked limits fix ``bench_cycles`` at 7,241. The window figures come from configurations of their own.
     - the sign-off's ``goals`` check of ``pgd_slice_lp`` and ``pgd_top_lp`` (runs R030 and R032), and ``signoff/pgd_*_lp.toml`` read in this review
   * - P4
     - Recovery steered by nominal parasitics: the sign-off scales its extraction by 1.12 at slow and 0.88 at fast, and downsizing to the flow's slack would fail on long, weak wires and on the slice's write-pin hold.
     - high
     - Release 2.1's flow extracts the routed DEF with OpenROAD and the technology LEF's cut resistances and reads it per corner with factors fitted to a sign-off run; the margins of grade 2 went only once flow and sign-off agreed. The SRAM clock branch, the write pins' hold chains and the capture flops' places are kept.
     - ``make lp-fit`` and ``make slack-compare``: every net within 0.0001, and the 200 worst endpoints of both levels equal at slow setup and fast hold, against up to +0.536 ns before (run R028)
   * - P5
     - A drop-in replacement needs the same clock arrival and the same function at the ports: tree work can move the port registers' arrival by tenths of a nanosecond, and an RTL change can pass the sign-off yet fail the chip team's equivalence check.
     - medium
     - Each port group's mean arrival stays within 0.1 ns of release 2.0's at every corner; release 2.1's RTL is compared with release 1.2's at every port of both levels by lockstep runs of the bench, and a proof is sought at each level's ports.
     - ``make lp-arrival`` (runs R029, R030 and R032), ``make lp-lockstep`` and ``make lp-equiv`` (run R030), and ``make lp-equiv-units`` (run R032)
   * - L1
     - The plan called the RTL proved equal to release 1.2's, but no proof had reached a verdict: the slice's stopped at frame 12 after 195 s.
     - medium
     - The plan says a proof is sought and that an undecided one is listed as such; the lockstep runs stand as the evidence until a proof decides.
     - ``make lp-equiv`` and ``make lp-lockstep`` (run R030), and the unit proofs of ``make lp-equiv-units``, all eight units proved, joined by argument (run R032)
   * - L2
     - The window budget did not add up: the table's window savings came to 2.03 mW against 2.14 mW needed, the lane stages' share assumed a duty that the window does not have, the top needs 9.4% in the window, and the plan did not say which reading of the goal it signs.
     - medium
     - The plan gives both cuts, signs against plain power at each release's own clock (the stricter reading), and counts the window as met only on the routed layout's own window runs.
     - ``pgd_slice_lp_traffic`` and ``pgd_top_lp_traffic`` on the routed layouts (runs R029, R030 and R032)
   * - L3
     - The plan cited run R028 before its record was in the repository.
     - low
     - The record of run R028 is committed with the plan.
     - ``runs/R028-power-analysis.rst``
   * - L4
     - The write flops' gated clock comes 0.13 ns later at slow and 0.03 ns at fast, but the hold repair levels every write pin to its target again: the worst, ``A_DIN[1]`` of stripe 0, read +0.061 ns against release 2.0's +0.065 ns.
     - low
     - The plan no longer claims hold margin at the write pins; the sign-off's hold on every write pin must stay positive.
     - the sign-off's ``slack`` check of ``pgd_slice_lp`` at the fast corner (runs R030 and R032)
   * - L5
     - The ECO's repair extracts inside the router, which read setup 0.09 ns worse and hold 0.006 ns better than OpenROAD's extraction of the same database.
     - low
     - The ECO's report and the stages after it time on OpenROAD's extraction, and the sign-off decides; the hold target keeps 0.06 ns, which the final extraction met.
     - the ECO logs of both levels and the sign-off's hold (runs R029 and R030); the two extractions compared net by net, and the ECO's count of pins over a limit on OpenROAD's extraction (runs R031 and R032)
   * - L6
     - At the slice the lane group's clock came 0.078 ns and the line data group's 0.091 ns later at slow than release 2.0's, close to the 0.1 ns bound before the top's tree adds anything.
     - medium
     - ``make lp-arrival`` runs on the finished top at every corner and must pass.
     - ``make lp-arrival`` (runs R029, R030 and R032)
   * - L7
     - The new gates on the capture and lane paths: capture setup 0.84 ns at slow (0.83 ns in release 2.0), hold 1.94 ns at fast, and 4.60 ns of setup on ``lane_valid`` to its gate.
     - noted as sound
     - The plan says that the lane word still goes straight into flops, with a gate on their clock.
     - the sign-off's timing of both levels
   * - L8
     - Scan through the 19 new gates, whose test enable is ``scan_en``: chains shift through gated flops, shift-mode hold is +0.061 ns; the held scan-enable tree reaches the new gates' ``SCE`` pins.
     - noted as sound, one check owed
     - The scan trace and shift simulation run on release 2.1's netlists, and the scan-enable tree's transition is in the flow's tree report.
     - ``make LP=1 scan-shift`` (runs R030 and R032) and ``make slack-compare`` (run R030)
   * - L9
     - The read side: DOUT of the kit's SRAM model changes only on a read, and skipped reads, read-ahead and hold lines, back-to-back reads and a read just before reset all keep ``line_data`` equal to release 1.2's cycle for cycle.
     - noted as sound
     - None needed in the design. Only a proof or a lockstep run with a reset right after a read would catch a wrong reset value of ``capture_load``.
     - ``make lp-lockstep``, whose bench runs include the core reset tests (run R030)
   * - L10
     - The counter engine's ``prior`` on the beat gate: it loads only with ``pkt_valid``, and is read only under ``beat_valid``, whose edge had ``pkt_valid``.
     - noted as sound
     - None needed.
     - ``make lp-lockstep`` (run R030)
   * - L11
     - Throughput, the 9-cycle commit and the 17-cycle first beat: the patch adds no register on a data path.
     - noted as sound
     - None needed.
     - the locked bench on the RTL and both netlists: 1 beat a cycle, first beat in 14 cycles, 7,241 cycles (runs R030 and R032)
   * - L12
     - What the SRAM stand-in proof leaves out: scan and test mode, power-up without a reset, the top's unreset registers starting equal by assumption, and the macro itself.
     - low
     - The plan states these limits; the scan and reset checks cover shift and the four-state reset.
     - ``make LP=1 scan-shift reset-sim`` (runs R030 and R032)

Release 2.2 review
------------------

The plan of release 2.2 (Specification, Three RTL faults mended) was reviewed after the mend was written and before its sign-off, by a reviewer who had no part in it, against the requirements, the plan and the Interface document alone. The reviewer worked cases through the plan by hand and read no RTL, patch or bench. It found no fault in the three mends; its findings are in what the documents state. M6 to M8 are the cases that it could not decide from the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the read-ahead at 126 lines a frame of 2,016 to 2,031 bytes can be read ahead, so whether the frame behind it finds its line depends on when the path's earlier frame leaves, where the Interface document named 2,032 to 2,048 bytes and only ``pkt_ready`` low.
     - medium
     - The Interface document gives 2,016 to 2,048 bytes and names every way the earlier frame can leave late; the Specification names the frames read ahead as those whose 126th line is registered before their closing word.
     - document change; the bench's runs with ``pkt_ready`` held (``stall``, ``queue``) pass on release 2.2
   * - M2
     - A frame that fills its region becomes alone only when the earlier frame's last line is read, which can be in the cycle of its close; its read-ahead then comes too late for the next frame's first stripe.
     - low
     - The plan states the read-ahead in time only for a frame that is alone in its region three words before its close. With one path on the lane and ``pkt_ready`` high the earlier frame leaves long before.
     - bench run ``region_fill`` (each path alone, both lengths at every flag position, shared or behind a fill flag)
   * - M3
     - The Interface document's guarantee named only the frame behind a frame of 2,048 bytes, where the fault was at 2,033 and 2,034.
     - low
     - The guarantee names 2,033 to 2,048 bytes.
     - bench run ``region_fill`` at 2,033 and 2,034 bytes; 2,035 to 2,048 are not in it
   * - M4
     - The two flops that bring ``core_rst_n`` to the fabric have no reset, where the Interface document (Scan) and the Specification (Spare cells) said that every flop has one.
     - low
     - Both name the exception.
     - the scan shift check runs every chain through them (``make LP=1 scan-shift``, run R033)
   * - M5
     - Both resets rise in one ``hclk`` cycle, as at power-up: the core reset's rule gives ERROR at the first edge, the fabric reset's says that the first two edges are ignored. Older than release 2.2.
     - low
     - The fabric reset's rule holds; the Interface document says so.
     - bench run ``reset_held`` (both resets together, fabric released first)
   * - M6
     - A read-ahead of one path takes the read slot in the cycle in which another path's one-line frame would be read first, one cycle more for that frame's first beat.
     - low
     - The read-ahead takes one slot, as at 127 lines; the first-beat bound of 17 cycles has room for it.
     - bench run ``commit``: first beat within 14 cycles on release 2.2 (run R033)
   * - M7
     - A read-ahead in the cycle in which its frame closes, commits, is discarded or meets a restart.
     - low
     - The buffer manager gives the frame the holding line from that cycle, as it did at 127 lines; the Specification says so.
     - bench runs ``region_fill``, ``long_frames``, ``long_pairs`` and ``restarts``, and the buffer manager's assertions in every run
   * - M8
     - The top gains 3,794 cells in the same footprint, beside a pin channel that was 98% full.
     - low
     - The layout shows it: the top is routed with every limit met.
     - sign-off of ``pgd_top_lp`` (run R033)

Status
------

Every bench run named above passes on the RTL (run R005 and later), in Verilator and in the four-state simulator, and on the synthesized and routed netlists from random starts (the sign-off's gate-level check, run R009 and later). The commit-bound assertion has held in every run. R8 is covered by the top's global route: the line streams of slices 1 and 2 cross their 20 um gaps, and the south channel carries those of slices 0 and 3 with 0 to 12 tracks of overflow left over the whole top, which detailed routing clears (runs R007 and R010). R9 is covered by the scan shift check, which found four chains of 844 to 845 flops in each slice. R10 is covered by the floorplan check, which measured the centre at 55.3%.

The second review's bench parts (R11 to R15) fail on the design as it stood and pass on the fixed RTL, in every run from R014 on, together with the back end's unit tests ``long``, ``lengths_flowing`` and ``restart_region`` and the top's unit bench. R14's fix left two gaps that the bench then covered: the frame behind a cut-through frame of 2,049 to 2,064 bytes on every path (part ``long_pairs``), and restarts of a path round its region (part ``restarts``). With several paths on one lane, the frame right behind a long frame can still be lost when another path's frame keeps the read side busy, as the Interface document allows. For a GFP path the mark is not needed with one path, since the 8 header bytes between frames give the read side the same two cycles, so a GFP mark that never comes survives every bench part (run R016). The fixes also moved the outline (20 more rows in the slice) and widened the counter SRAMs' pin channel at the top, which runs R012 to R015 record.

Speed grade 2's work order came with the findings G1 to G5 of its own review, each answered in the locked limits, the constraints or the release rule. Grade 2's plan (Specification, Speed grade 2) was then reviewed before any RTL or floorplan change by a reviewer who had no part in it, against the requirements, the specification and the plan, on trial R026's layout: S1 to S11. The reviewer read the RTL, the constraints and the trial's reports and ran timing and placement analyses on copies of the trial's layout; it ran no bench, simulation or sign-off. S1, S2, S4, S5, S6 and S7 changed the plan (capture flops at their pins instead of a placement region, setup repaired to 0.3 ns, port buffers at their pins, a floorplan check for grade 2, a transition limit in the constraints instead of repair margins), S3 and S11 changed what it states, and S8 led to the ECO stage on the routed database. The trials that followed are in run R026.

The release 1.2 review's cases (R16 to R24) are covered by the bench run ``csf`` on the patched RTL, which passes from run R025 on, with the sign-off's gate-level check running it on the synthesized and the metal-only netlists, and by the metal-only stage's own checks and the sign-off of ``pgd_slice_csf`` and ``pgd_top_csf`` in run R025. The patched bench, run on the RTL without the patch, fails its ``csf`` run on bit 3 of ``PSTATUS`` and passes its 15 other runs (run R025). In the record run of release 1.2 (run R025, the build of a clean checkout of commit 9473fd0), every check named in R16 to R24 passed at ``pgd_slice_csf`` and ``pgd_top_csf``; the top's frozen check, which none of them names, stays open as a tool item, with which release 1.2 is released.

Release 2.1's work order came with the findings P1 to P5 of its own review, each answered in the locked limits or the plan. Release 2.1's plan (Specification, Power recovery) was then reviewed by a reviewer who had no part in it, against the plan, the RTL patch, the flow's settings and the first routed slice of release 2.1: L1 to L12. The reviewer read the patch and the files that it touches, the kit's SRAM model, the proof scripts and the constraints, ran one timing session on each routed slice of releases 2.0 and 2.1 and traced cases by hand; it ran no simulation, proof or sign-off item, and the top's layout was not yet built. L1 to L4 changed what the plan states, L6 and L8 made checks required before sign-off, and L5 and L9 to L12 were found sound or left as stated limits.

Release 2.2's plan was reviewed by a reviewer who had no part in it, against the requirements, the plan and the Interface document, after the mend was written: M1 to M8. It ran nothing. M1 to M5 changed what the documents state, and M6 to M8 are answered by the design as it stood and by runs. The four bench tests of the three faults (``region_fill``, ``counter_rate``, ``counter_load``, ``reset_held``) fail on release 2.1's RTL and pass on release 2.2's (run R033).
