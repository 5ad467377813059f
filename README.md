# Tremolite-PGD

Tremolite-PGD is the POS/GFP receive delineator of an OC-192 multi-service framer. It takes four 32-bit payload lanes from the deframer, one STS-48 each, finds POS (RFC 1662/2615) and GFP-F (G.7041) frames in every path, checks their FCS, holds each frame until it is confirmed, and merges the four lanes into one 128-bit valid/ready packet stream with path tag, SOP, EOP, byte count and error flag. Counters and configuration are reached over AHB-Lite. It is implemented on IHP SG13G2 for 116.64 MHz at the slow corner (speed grade 1, releases 1.0 to 1.2) and for 125.50 MHz (speed grade 2: release 2.0, release 2.1 at lower power, and release 2.2, release 2.1 with three RTL faults mended), as four hardened slices (`pgd_slice`, each with four 512x32 SRAMs) in a top level (`pgd_top`, with two 256x32 SRAMs).

![Routed top: four slices with their SRAM columns facing outward, the centre with the counter SRAMs between slices 1 and 2](doc/images/pgd_top_routed.png)

*The routed top of run R017, supply grid hidden, slices drawn as their abstracts.*

![Release 2.0's routed top: the same footprint, slices and counter SRAMs in the same places](doc/images/pgd_top_sg2_routed.png)

*Release 2.0's routed top (speed grade 2, run R027), drawn the same way (`make sg2-images`).*

![Release 2.2's routed top: the same footprint, the counter engine's gathered counts in the centre](doc/images/pgd_top_lp_routed.png)

*Release 2.2's routed top (run R033), drawn the same way (`make lp-images`).*

## Status

**Release 2.2, release 2.1 with three RTL faults mended, has SIGNOFF PASS at both of its configurations and is not signed off on one item of the project's own checks: its slice draws 19.286 mW over the traffic window, 0.027 mW over release 1.2's 19.259 mW (`make lp-traffic`, in `signoff/pending`); the block, 89.80 mW, is within its 91.17 mW.** It is release 2.1 with one RTL change, laid out again at both levels in the same footprint with release 1.1's pins and pin order (Specification, Three RTL faults mended): the frame right behind a POS frame that fills its region (2,033 or 2,034 bytes) is no longer discarded as `REGION`, counter reads no longer cost output beats or, at 0.94 beats a cycle offered, frames, and `STATUS` no longer reads "core ready" after a fabric reset while the core is held in reset. Releases 1.0 to 2.1 keep all three faults. The whole sign-off of the build of a clean checkout of commit 67d9f79 with `--record` (run R033) gave SIGNOFF PASS at `pgd_slice_lp` and `pgd_top_lp`, and every other configuration repeated its recorded figures; the project's own checks passed on all five designs but `make lp-traffic`. The release run of release 2.2, `--release` at those two configurations on the same build brought to commit f5b8aa3 by make, which holds that record, gave SIGNOFF PASS at both, with the record comparison passing (18 of 18 at each) and every figure equal to the record's. Release 2.2 replaces release 2.1 on the chip, and `make lp` lays out release 2.2; release 2.1's layout builds at commit 53d6d4a, where `make lp` lays out release 2.1 (run R032).

**Release 2.1, speed grade 2 within the block's power budget, was signed off** and is replaced by release 2.2. It is grade 2 with clock gates on the registers that loaded unused data on every cycle, laid out again in the same footprint (Specification, Power recovery). It meets the power budget with room: 8.72 mW a slice and 43.48 mW for the block over the whole workload run against 15.3 and 71.8 mW, and over the traffic window 18.82 mW a slice and 88.35 mW for the block against release 1.2's 19.26 and 91.17 mW over the same cycles. The whole sign-off of the build of a clean checkout of commit 5ded5de with `--record` (run R032) gave SIGNOFF PASS at `pgd_slice_lp` and `pgd_top_lp`, and the project's own checks passed on all five designs. The release run of release 2.1, `--release` at those two configurations on the same build at commit bce1443, which holds that record, gave SIGNOFF PASS at both, and the project's checks passed again after it. Release 2.1 replaces release 2.0 as the grade 2 release. Run R030's top had missed grade 2's 1.0 ns transition limit at three pins; run R031 found the cause (cells pushed out of the full pin channel between the counter SRAMs when the slices' antenna diodes were legalized, and a scan-enable trunk crossing slice 2 from a `buf_4`) and fixed both after the clock tree, so that the port clock arrival stays within 0.060 ns of release 2.0's. Its top kept only +0.034 ns of setup at the slow corner.

**Release 2.0, speed grade 2, is signed off.** Grade 2 runs the block at 125.50 MHz (7.968 ns), 255/237 of 116.64 MHz, so that it serves behind a deframer clocked at the OTU2 rate. It is release 1.2's function, client signal fail included, laid out anew on every mask on the requalified kit, in release 1.1's outline with release 1.1's pins and pin order at both levels, so that the chip team swaps views and GDS and moves nothing (Specification, Speed grade 2; Integration notes, Release 2.0). The whole sign-off of the build of a clean checkout of commit d0e7a3f with `--record` (run R027) gave SIGNOFF PASS at `pgd_slice_sg2` and `pgd_top_sg2`, and the release run of release 2.0, `--release` at those two configurations on the same build at commit f8e9e67, which holds that record, gave SIGNOFF PASS at both; the project's own checks passed on all four designs after it. The same record run repeated every figure of the six earlier configurations: SIGNOFF PASS at `pgd_slice`, `pgd_top`, `pgd_slice_eco`, `pgd_top_eco` and `pgd_slice_csf`, and OPEN at `pgd_top_csf` on its tool item alone.

**Release 1.2** is released at commit 9473fd0, the commit of its record run (run R025): SIGNOFF PASS at `pgd_slice`, `pgd_top`, `pgd_slice_eco`, `pgd_top_eco` and `pgd_slice_csf`, and SIGNOFF OPEN at `pgd_top_csf` on one tool item alone, its frozen check, which stops on a start that equals the final layout; the 1.2 top's own layout is release 1.1's by design, which `make csf-top-layout` and `make csf-masks` show in its stead. Its FAIL at `pgd_top_csf` in a release run, which allows nothing open, belongs to release 1.2 and stays listed below; it does not stand in the way of a later release's own configurations.

**Release 1.1** (commit 613bc1b) is the frozen design on the installed IHP SG13G2 kit and its ECO, with spare cells, on the requalified kit that the late kit update brings (run R024). Releases 1.0 to 1.2 stay as released, and make still builds them.

What release 2.2 changed (run R033):

- The RTL change is a patch of its own (`eco/mend_rtl.patch`), applied after release 2.1's in `build/lp/src`. The buffer manager reads a frame's first line ahead once the frame has filled 126 lines, not 127, so a frame whose closing word completes its 127th line has freed that line before the next frame's first stripe. The counter engine gathers each counter's frames and bytes in flops and adds them into the counter SRAMs by one read-modify-write a visit; a register read is itself a visit, ahead of the others, and the merge no longer holds a beat for the engine. The fabric's two-flop synchronizer of `core_rst_n` has no reset, so it holds the core's state when the slave first answers. The top grows by 3,794 cells (694 registers) to 16,704 synthesized.
- The bench has four tests of the faults, in release 2.2's runs: `region_fill` (each path alone at full rate with frames of 2,033 and 2,034 bytes at every position of the closing flag, each followed at once by a short frame), `counter_rate` (a backlog of one-line frames drained with counters read back to back, against 0.99 beats a cycle in every 100 cycles), `counter_load` (80,000 cycles at 0.94 beats a cycle offered with counters read back to back, every frame delivered) and `reset_held` (fabric resets of 2 to 4 `hclk` cycles with the core held in reset, accesses at the third and fourth edges). Each fails on release 2.1's RTL and passes on release 2.2's; every earlier run is unchanged, the workload still 7,241 cycles.
- The layout is release 2.1's flow with two settings of release 2.2's own (Flow notes, Release 2.2): the slice's reset synchronizer flops are fixed beside the `core_rst_n` pin, where the placer had left one 490 um away and the slice pin's setup broke the top's 4.0 ns reset budget by 0.73 ns, and a slice pin counts twice on a held tree's leaf at the top, since its antenna diode joins the leaf at global route.
- At sign-off (run R033): setup +0.298 ns in the slice and +0.182 ns at the top, hold +0.063 and +0.072 ns, every net within the 1.0 ns transition limit; flat timing +0.182 ns, hold +0.063 ns, shift +1.359 ns; 94,656 cells synthesized (4 x 19,488 + 16,704); slice utilization 56.8% with spares; the frozen checks keep ports, pins, pin order and outline; no banned cell; the port groups' clock arrival within 0.084 ns of release 2.0's (`make lp-arrival`); 9.00 mW a slice and 44.24 mW for the block over the whole run against 15.3 and 71.8 mW; over the traffic window 89.80 mW for the block against release 1.2's 91.17 mW, and 19.29 mW a slice against its 19.26 mW, 0.03 mW over, which `make lp-traffic` fails: the slice's clock tree took 4.01 mW of the window where release 2.1's took 3.58 mW, and of two attempts at the tree, one drew more and the other moved the port clock arrival over its bound (run R033).
- Release 2.1's clock gates are still checked against release 1.2 on release 2.1's own RTL (`build/lp/src21`): `make lp-equiv-units` proves the eight changed units equal (run R033), and the lockstep and proof targets read the same sources.
- A reviewer with no part in the mend reviewed its plan against the requirements and the Interface document: no fault in the mend, and five places where the documents said less or other than the design does, now stated (Design review, Release 2.2 review).

What release 2.1 changed (runs R028 to R032):

- The power was measured first (run R028): 925 of the slice's 3,956 flops took the clock on every cycle and drew 6.0 of its 17.1 mW, most of them loading data that nothing used: the SRAM write side outside writes, the read side outside reads, and the lane pipeline in the 63% of the workload without lane words; at the top, the counter engine's 511 flops. Release 2.1's RTL patch (`eco/lp_rtl.patch`, applied after release 1.2's to `build/lp/src`) puts 13 clock gates in each slice and 15 at the top on qualifiers that already exist. Every port keeps release 1.2's behaviour cycle for cycle: lockstep runs of the bench with both releases side by side find every port of the top and of all eight slices equal at every cycle (`make lp-lockstep`), and a proof at the ports holds at the top and is undecided at the slice (`make lp-equiv`).
- The flow now times on the sign-off's wires: routed stages extract the DEF with OpenROAD and the technology LEF's cut resistances and read it per corner with factors fitted to a sign-off run (capacitance x1.12 slow, x0.88 fast), so the flow's slack equals the sign-off's on each level's 200 worst endpoints (`make slack-compare`, against up to +0.536 ns before). Grade 2's repair margins went with that: setup 0.1 ns in hand, limits 15%, crossings 8.3 ns.
- The ECO's setup pass may swap pins, copy gates, remove buffers and move cells, since release 2.1 is no frozen design; that closed a counter path of the top whose gated capture branch came out 0.36 ns early after routing.
- The top's layout (run R031): the slices' antenna diodes are legalized at global route with every other cell held, where they had pushed 25 cells out of the full pin channel between the counter SRAMs and round the SRAMs, one of which left an `o21ai_1` driving 300 um with a 1.22 ns edge; and each held-port buffer whose net spans over 1,000 um becomes a `buf_16`, where a scan-enable trunk crossed slice 2 from a `buf_4` with a 1.017 ns edge. The ECO stage now fails on any pin over a slew, capacitance or fanout limit on OpenROAD's extraction at any corner, the held trees included, since the router's repair can end short of its target without an error (Tools). Wider channels between the counter SRAMs gave the cells room but moved the top's clock arrival at the port registers over its 0.1 ns bound.
- At sign-off (run R032): setup +0.242 ns in the slice and +0.034 ns at the top, hold +0.061 and +0.075 ns, every net within the 1.0 ns transition limit; flat timing +0.034 ns, hold +0.061 ns, shift +0.642 ns; 90,358 cells synthesized (4 x 19,362 + 12,910); slice utilization 56.6% with 228 spares; the frozen checks keep ports, pins, pin order and outline; no banned cell; the port groups' clock arrival within 0.060 ns of release 2.0's at every corner, both timed on the sign-off's wires (`make lp-arrival`).
- The slice's RTL is proved equal to release 1.2's unit by unit: the eight changed units at their ports, with the clock gates taken as enables (`make lp-equiv-units`); the join of the unit proofs into the slice's ports is argued, not machine-checked.

What release 2.0 changed (runs R026 and R027):

- Grade 2 has constraints of its own (`constraints/pgd_slice_sg2`, `constraints/pgd_top_sg2`): the core clock at 7.968 ns, every port delay at its absolute value, the crossings and resets still bounded at 8.5 ns, and a 1.0 ns transition limit on every net. Grade 1's constraints stay as released, so the released layouts are still timed at 8.573 ns.
- The RTL is release 1.2's, unchanged: no timing report called for a change. Both levels are synthesized, placed and routed anew on the requalified kit from the first synthesis on, by grade 1's flow run with `GRADE=sg2` into `build/sg2/` (Flow notes, Speed grade 2). The pins are copied from release 1.1's final DEF of each level.
- The layout differs from grade 1's where the trials showed why (run R026): the SRAM read-data capture flops are fixed beside their pins, about 1% of each level's cells are spares placed in clusters with the logic before the clock tree, the reset nets behind the test-mode bypass get fast trees of their own, the clock gates stay in place while the tree is built, port buffers sit at their pins, tie nets are kept whole, and a scripted ECO stage repairs setup, hold and transition on the routed database.
- At sign-off (run R027): setup +0.334 ns in the slice and +0.193 ns at the top at 7.968 ns, hold +0.065 and +0.084 ns; flat timing +0.635 ns, with the longest reset path 6.549 ns in shift mode against its 8.5 ns bound; 92,368 cells synthesized (4 x 19,779 + 13,252, against 82,549 in grade 1); slice utilization 56.5% with spares, against grade 1's 52.1%; 17.1 mW a slice and 79.8 mW for the block at 125.50 MHz. The frozen checks find ports, pins, pin order and outline equal to release 1.1's at both levels, and no banned cell stands in any netlist, DEF or view.

What release 1.2 changed (run R025):

- The RTL, the reference model and the bench are changed by patches in `eco/`, which make applies to a copy in `build/csf/src/`; the RTL in `rtl/` stays release 1.1's. The change adds ten flops and the logic round them to the hunt stage and the register block of each slice.
- A scripted stage on the 1.1 ECO slice's routed database lays that logic onto 135 of the slice's 240 spares (10 flops and 125 gates), puts each new flop on its clock leaf, its reset and the nearest scan chain, and routes only the nets that it touched, holding every other wire as it was. The sign-off's cells_added, cells_removed, cells_resized and cells_moved of `pgd_slice_csf` are all 0, with 371 nets rerouted, each with its reason in the change's targets.
- Only Metal1 to Metal5 and Via1 to Via4 differ from release 1.1, in the slice's GDS and in the top's merged GDS (`make csf-masks`). The top's own cells, wires and vias are release 1.1's.
- The slice's scan chains grow from 976/977/976/977 to 976/980/982/978 flops; the top's own chains keep their lengths (Integration notes, Release 1.2).
- The bench's figure of the last byte to the first beat offered is now `first_beat_latency_cycles` (bound 17, reads 14); the commit bound of 9 cycles stays an assertion in every run.

| Target (specification) | Frozen design, installed kit | Release 1.1 ECO, requalified kit | Release 1.2, metal-only change | Release 2.0, speed grade 2 (run R027) | Release 2.1, power recovery (run R032) | Release 2.2, RTL faults mended (run R033) | Run |
|---|---|---|---|---|---|---|---|
| Core clock 8.573 ns, setup at slow with 5% OCV | slice +0.267 ns, top +0.603 ns | slice +0.158 ns, top +0.264 ns | slice +0.146 ns, top +0.264 ns | 7.968 ns: slice +0.334 ns, top +0.193 ns | 7.968 ns: slice +0.242 ns, top +0.034 ns | 7.968 ns: slice +0.298 ns, top +0.182 ns | R025 |
| Hold with 50 ps uncertainty, slow and fast | slice +0.077 ns, top +0.100 ns | slice +0.077 ns, top +0.069 ns | slice +0.073 ns, top +0.069 ns | slice +0.065 ns, top +0.084 ns | slice +0.061 ns, top +0.075 ns | slice +0.063 ns, top +0.072 ns | R025 |
| Fabric clock 10 ns, asynchronous | met; crossings bounded at 8.5 ns and listed | met | met | met; crossings bounded at 8.5 ns, which the top's ECO stage repairs to 7.8 ns | met; crossings bounded at 8.5 ns, repaired to 8.3 ns | met; crossings bounded at 8.5 ns, repaired to 8.3 ns | R025 |
| Scan shift at 25 MHz through every chain | timed at both levels; 22 chains shift in simulation | the same, with the spare flops parked off the chains | the same, with the ten used spare flops on slice chains | timed at both levels; 22 chains shift in simulation, 979 flops in each slice chain; spare flops parked off the chains | timed at both levels; 22 chains shift in simulation, 979 and 980 flops in the slice chains | timed at both levels; 22 chains shift in simulation, 979 and 980 flops in the slice chains, 1,421 and 1,422 in the top's `core_clk` chains | R025 |
| Port budgets (lanes 3.4 ns, packet 3.9 ns, AHB 5.0 ns), skew at port registers | met; port-register skew 0.044 ns (slice), 0.216 ns (top) | met; 0.041 ns, 0.252 ns | met; 0.044 ns, 0.252 ns | met; port-register skew 0.067 ns (slice), 0.168 ns (top) | met; port-register skew 0.034 ns (slice), 0.112 ns (top); each port group's clock arrival within 0.060 ns of release 2.0's | met; port-register skew 0.060 ns (slice), 0.125 ns (top); each port group's clock arrival within 0.084 ns of release 2.0's | R025 |
| Flat timing across the hierarchy | setup +0.437 ns (func) and +1.069 ns (shift) at slow, hold +0.070 ns at fast | +0.366 ns and +0.842 ns, hold +0.074 ns | +0.355 ns and +0.822 ns, hold +0.066 ns | setup +0.635 ns (func) and +1.254 ns (shift) at slow, hold +0.076 ns at fast; longest reset path 6.549 ns in shift (+1.746 ns) and 4.366 ns in func (+3.946 ns), bound 8.5 ns | setup +0.034 ns (func) and +0.642 ns (shift) at slow, hold +0.061 ns | setup +0.182 ns (func) and +1.359 ns (shift) at slow, hold +0.063 ns; longest reset path 6.876 ns in shift | R025 |
| Throughput: one word a cycle per lane, 0.99 beats a cycle out | 1.000 beats a cycle on the bench's workload | the same RTL | 1.000 on the patched bench | 1.000 beats a cycle on release 1.2's bench at 7.968 ns | 1.000 beats a cycle at 7.968 ns | 1.000 beats a cycle at 7.968 ns, also with counters read back to back (`counter_rate`); every frame delivered at 0.94 beats a cycle offered (`counter_load`) | R025 |
| Commit within 9 cycles of a frame's last byte | 7 cycles by construction, asserted in every run | the same RTL | the same, asserted in the patched bench | the same RTL, asserted in every run at 7.968 ns | the same bound, asserted in every run; the patch adds no register on a data path | the same bound, asserted in every run | bench |
| About 78,000 cells and 18 SRAMs | 82,549 synthesized (4 x 17,363 + 13,097), 18 SRAMs | the same netlists, with 4,026 cells for 2,013 in each slice and 726 for 363 at the top, and 480 spare and tie cells in each slice and 456 at the top | 17,445 synthesized a slice from the patched RTL; in layout no cell added or removed, 135 spares of each slice used | 92,368 synthesized (4 x 19,779 + 13,252), 18 SRAMs | 90,358 synthesized (4 x 19,362 + 12,910), 18 SRAMs | 94,656 synthesized (4 x 19,488 + 16,704), 18 SRAMs | R025 |
| Slice utilization 52% | 52.1% after scan, repair and the scan-enable tree | about 53.6%, with 11,815 um2 of cells added, 6,713 um2 of them spares and ties | the same cells | 56.5%, with spares, in the same outline (reported, not held to 52%) | 56.6% with spares (reported) | 56.8% with spares (reported) | R024 |
| Outline about 5:1, slices in a row, centre between slices 1 and 2 | 6,178.08 x 1,224.72 um, 5.0:1, the die-area goals of both levels met | the same outline and pins | the same | release 1.1's outline at both levels, the die-area goals met | release 1.1's outline, the die-area goals met | release 1.1's outline, the die-area goals met | R025 |
| Plain channels no wider than 50 um | 40.3 um between slices, 49.1 um north and south | the same | the same | the same | the same | the same | R021 |
| Pin edges, routing layers, macro orientation | pass the floorplan check at both levels | ports, pins, pin order, outline and clock tree with its places equal the frozen DEF's (sign-off's frozen check) | the slice's base layers, ports, pins, pin order, outline and clock tree equal 1.1's but for the ten flops (frozen check); the top's DEF equals 1.1's byte for byte | ports, pins, pin order and outline equal release 1.1's final DEF at both levels (sign-off's frozen check); floorplan check passes at both levels | ports, pins, pin order and outline equal release 1.1's (frozen check); floorplan check passes at both levels | ports, pins, pin order and outline equal release 1.1's (frozen check); floorplan check passes at both levels | R025 |
| Static IR drop 3% per rail (2.0% slice, 1.0% top) | 0.042% slice, 0.045% top, ideal supplies at each level's pins | 0.061% slice, 0.049% top | 0.063% slice, 0.049% top | 0.073% slice, 0.048% top | 0.050% slice, 0.048% top | 0.028% slice, 0.050% top | R025 |
| Power at the workload (typical corner) | slice 14.4 mW, block 67.9 mW | slice 15.2 mW, block 71.1 mW | slice 15.3 mW, block 71.9 mW | at 125.50 MHz: slice 17.1 mW, block 79.8 mW | slice 8.72 mW, block 43.48 mW (goals 15.3 and 71.8 mW); traffic window 18.82 and 88.35 mW against release 1.2's 19.26 and 91.17 mW | slice 9.00 mW, block 44.24 mW (goals 15.3 and 71.8 mW); traffic window 19.29 and 89.80 mW against release 1.2's 19.26 and 91.17 mW: the slice 0.03 mW over, a listed miss | R025 |
| Bench, coverage (90%), mutants (85% and 70%) | 12 runs pass in 28 to 29 s of simulation (guidance 40 s); 100% of lines and branches; 30 of 30 and 18 of 20 mutants caught at the slice, 28 of 30 and 18 of 20 at the top | the same | patched bench: 34 s at the slice, 35 s at the top; 100% of lines and branches; 29 of 30 and 18 of 20 at the slice, 28 of 30 and 18 of 20 at the top | release 1.2's bench at 7.968 ns: 15 runs pass at the slice, 16 at the top; 100% of lines and branches; 29 of 30 and 18 of 20 mutants caught at the slice, 28 of 30 and 18 of 20 at the top | the locked bench at 7.968 ns: every run passes; 100% of lines and branches; 29 of 30 and 18 of 20 mutants at the slice, 27 of 30 and 18 of 20 at the top | the bench at 7.968 ns with the four tests of the mend: every run passes; 100% of lines and branches; 29 of 30 and 18 of 20 mutants at the slice, 27 of 30 and 19 of 20 at the top | R025 |
| ECO: no banned cell remains | | 0 at both levels, in the netlists, DEFs and the slice's views | the same cells | 0 from the first synthesis on, in the synthesized and final netlists, DEFs and views (`make sg2-banned`) | 0 in the synthesized and final netlists, DEFs and views (`make lp-banned`) | 0 in the synthesized and final netlists, DEFs and views (`make lp-banned`) | R025 |
| ECO: 95% of frozen instances without a banned cell unchanged in place | | slice 99.67%, top 98.61%, block 99.44%; the spares count as added | the same places | a new layout | a new layout | a new layout | R025 |
| Spare cells for a metal-only fix (about 1% of each level's cells) | | 240 a slice and 228 at the top, 1,188 in the block, each with its own tie cell; listed in the hand-off set | 105 left in each slice, 228 at the top; the list marks the spares used | 240 a slice and 204 at the top in clusters of twelve, placed with the logic; logic cells lie a median 94.0 um (slice) and 134.0 um (top) from the nearest cluster, at most 444.2 and 1,960.8 um | 228 a slice and 204 at the top in clusters of twelve; logic cells a median 96.1 um (slice) and 135.8 um (top) from the nearest cluster, at most 501.5 and 1,678.6 um | 228 a slice and 240 at the top | R025 |
| Extra DRC rules of the kit (left out of the sign-off over 10,000 cells) | pass (R023) | pass (R024) | pass at both levels; the top's deck log lists six minimum-area markers inside the slices, as in 1.1 | slice: pass, 862 rules, no marker (R027); top: pass when run again alone, two minimum-area markers inside the slices (R027's record) | pass at both levels, each run alone; the top's deck log lists three minimum-area markers inside the slices (R032) | the slice passes with no marker (R033); the top's run was stopped unfinished after an hour beside other runs, with no marker in the two of its six extra decks that had ended, so the top's extra rules are not checked on release 2.2 | R025 |

Release 2.2's column comes from run R033, the build of a clean checkout of commit 67d9f79 and its whole sign-off with `--record`, and from the project's checks on that build. Release 2.1's column comes from run R032, the build of a clean checkout of commit 5ded5de and its whole sign-off with `--record`, and from the project's checks on that build; its slice figures repeat run R030's. The figures of the first three release columns come from run R025, the build of a clean checkout of commit 9473fd0, unless the Run column names another run; rows marked R021 and R024 hold figures that later releases leave as they were (the channel widths, the slice's utilization). Release 2.0's column comes from run R027, the build of a clean checkout of commit d0e7a3f and its whole sign-off with `--record`, which repeated the six earlier configurations' recorded figures. All are recorded in `runs/`: the table `runs/runs.csv`, a record for each run that decided something, and the sign-off's own `runs/signoff.csv`, last written by run R033.

Settled for the hand-off since run R015:

- The router's spacing fault against slice 3's abstract at its `line_valid` pin: the slice's pins are 1.44 um long, so the slice's own via no longer blocks the top's wire, and the router's report at the top is clean (run R017).
- The 22 unloaded buffers: the scan stitching now removes each old scan-out driver with its net, and no cell without a load is left (run R017).
- The slice's global-route overflow: the Metal2 and Metal4 cuts stop at the SRAM column, which ended the 870 tracks in the strip west of it; 1 track over remains, at the upper pin channel's mouth, with free tracks on every edge. The congestion maps are in `doc/images/` and `runs/images/` (run R017).
- Mutant survivors: one more caught by a new bench part, two proved equivalent, two open (run R016, below).
- Bench time: 21 to 27 s of simulation against the 40 s guidance, down from 43 to 46 s, with no check or part dropped (run R016).
- Pictures of the routed slice and its congestion map, in the Specification's floorplan section.
- Integration notes: clock insertion delay to the port registers at each corner, power, fill and density, the extra rules, the IR budget left for the chip, and the two hand-off sets.
- The top unit bench `tb_slice_regs` holds the slice registers to the Interface document's table for release 1.2 (Registers; GFP paths, Client signal fail): `PSTATUS` bit 3 reads zero after a reset, is set only in `SYNC`, is cleared by a client data header, a loss, a `CFG` write and a reset, a clear wins over a set at the same edge, and a write leaves the bit as it is. CI runs it on release 1.2's and release 2.1's RTL (`make unit-regs`), and `make unit-regs-spoiled` must fail on a copy that resets the bit to 1. It takes release 1.2's ports and no longer builds on `rtl/`.

Open items:

- Release 2.2's slice draws 19.286 mW over the traffic window against release 1.2's 19.259 mW, 0.14% over, so `make lp-traffic` fails at the slice; the block draws 89.797 mW against 91.168 mW, and the whole-run goals are met with room (9.00 and 44.24 mW against 15.3 and 71.8). The difference is in the slice's clock tree, 4.011 mW of the window against release 2.1's 3.58 mW: the tree builder built it of 846 buffers, 335 of them `buf_8` leaves, where release 2.1's held 817 inverters and 216 buffers. A tree of inverters alone drew 20.273 mW; leaves of `buf_2` and `buf_4` drew 18.959 mW but moved the port registers' clock arrival at the top by up to 0.447 ns from release 2.0's at the slow corner, 12 of 18 groups over the 0.1 ns bound, so that layout was not kept (run R033). The item stands in `signoff/pending`.
- Release 2.1's RTL is proved equal to release 1.2's at the top's ports (Yosys and ABC, with the SRAMs replaced by a model whose read data change only after a read); at the slice the whole-level proof did not end (frame 15 after about 37 minutes), so `make lp-equiv` and `make lp-equiv-spoiled` do not pass at the slice. The slice's eight changed units are each proved equal at their ports (`make lp-equiv-units`, run R032), but the join of those proofs into the slice's ports is an argument, not a machine proof, and takes the clock gates as enables. The equivalence tool could not serve: it compares the SRAMs at their pins with free read data, which release 2.1's gated capture and write data differ on, and it gave no answer at the top. The lockstep runs of the bench (every port of both tops and of all eight slices equal at every cycle) stand beside them.
- The sign-off's top mutant draw on release 2.1 leaves a new survivor, 21 (`hunt_word.valid` stuck at 1 in the slice's early mark), which survives because the gated hunt stage now holds its fields in idle cycles; the locked bench has no case for it. The back end's unit bench has a new test (`restart_region_idle`) that kills it and passes on release 1.2's and release 2.1's RTL. The top still meets the mutant bars (27 of 30 and 18 of 20).
- The kit's extra DRC rules on release 2.1's GDS, each run alone (run R032): the slice passes with no marker, the top passes with three minimum-area markers in the deck log (two `M2.d`, one `M4.d`), all inside slice outlines where a top wire ends on a slice pin, as in releases 1.2 and 2.0; their merged area was not measured this time. Metal density is not checked.
- The counter engine's mutant 0 of the top's draw (bit 22 of the forwarded frame count stuck at 0) survives in release 2.2 as in release 2.1: no bench run from a reset can count 4 million frames, and it is not equivalent. The top's other survivors are release 2.1's (19, 21 and 106); the slice's are release 2.1's (29, 98 and the reset synchronizer's second flop without reset). Both levels meet the mutant bars (run R033).
- `region_fill` covers frames of 2,033 and 2,034 bytes; 2,035 to 2,048, which passed before the mend, are not in it. The bench's master leaves an idle `hclk` cycle between transfers, so `counter_rate` and `counter_load` read about once in 14 to 15 core cycles, the fastest that the bench drives; the throughput window of `counter_rate` is argued to stay backlogged from the lines queued, not observed at the merge. `counter_load`'s generated cases take 8.1 MB.
- The top's unit bench `tb_counters` (tests/unit/top) is written for release 1.1's counter engine, with its merge hold, and does not build with release 2.2's ports; no target runs it.
- The Interface document gives the core clock as 116.64 MHz (8.573 ns), grade 1's; grade 2's releases run it at 125.50 MHz (7.968 ns), which the Specification and the constraints give. The Interface's order of discard reasons leaves out `REGION` and `TRUNCATED`, and a cut-through frame never meets a full descriptor queue, which its `QUEUE` sentence allows (run R033's review and Interface work).
- The kit's extra DRC rules on release 2.2's GDS: the slice passes with no marker (645 s, run R033). The top's run, with 3 jobs beside the release run and CI, was stopped unfinished after about an hour, when two of its six extra decks had ended with no marker; the top's extra rules are not checked on release 2.2. The sign-off's main rules pass at both levels.
- The pin channel between the counter SRAMs was 98% full after the clock tree in release 2.1; release 2.2's top has 3,794 more cells and was not measured there. It routes with every limit met.

- Release 1.2's top frozen check (`pgd_top_csf`) stays open as a tool item in `signoff/pending`: the sign-off command stops with "frozen.start is the final layout itself" because the 1.2 top's DEF equals release 1.1's, as it must. It was run again with the command's version 1.6d, with the same result. `make csf-top-layout` (the two DEFs equal byte for byte) and `make csf-masks` (only metal-stack layers differ) stand in. Release 1.2 is released with this item open, and its release run fails at `pgd_top_csf` on it alone; release 2.0 is judged at its own configurations.
- The router leaves a loop of wire on three nets that release 1.2 touched, each where one net enters two pins of a spare that stands in for a gate with fewer inputs. A loop is no open or short, and the sign-off's routing, DRC and LVS checks pass (run R025).
- In release 1.2's routing session the router reports 4,833 violations between the slice's held wires and the blocked top wires where a top wire ends on a slice pin. They are release 1.1's shapes and are not counted; the session stops on any violation that involves a touched net, and none does (run R025).
- The metal-only stage's own timing check reads the kit's nominal extraction, and on the change's long wires it read up to 0.8 ns more slack than the sign-off. It is a floor; the sign-off's timing decides (run R025).
- Four of release 1.2's ten flops take a scan-enable net 255 to 457 um away, because few scan-enable nets of the slice have room for one more load under the cells' fanout limit of 8. The sign-off's slew and capacitance checks pass on them.
- The patched bench runs in 34 s of simulation at the slice and 35 s at the top in run R025, against the 40 s guidance; an earlier run under load read 43 s at the top.
- The kit's extra DRC rules are left out of every sign-off run, as the release bar does over 10,000 cells. They were run on the four GDS of release 1.0.1 (run R023), on the ECO's two GDS of release 1.1 (run R024) and on the two GDS of release 1.2 (run R025), and found nothing to fix. On release 2.0 (run R027) both levels pass; the top's first run stopped when the machine's memory limit killed one deck beside other runs, and its run alone passed with two minimum-area markers inside the slices. Release 2.1's are in the item above. Metal density is not checked at either level.
- The IR figures feed each level at all its supply pins, so they show the grid and not the chip's bumps.
- A frame longer than its 2 KB region is delivered with its error flag. With one path on its lane and `pkt_ready` high it arrives whole. Under backpressure, or when other paths of its lane keep the slice's read side busy, it can be truncated, and the frame right behind it can be discarded as `REGION`. The Interface document allows both (Lengths, hold space and cut-through).
- Four mutant survivors remain: two at the top from run R008, and at the slice the GFP form of the early cut-through mark and the reset synchronizer's second flop without reset, for which neither a test from the specification nor a proof was found (run R016). Two others are proved equivalent at the ports of the logic around them, one of them under assumptions on the clocks and reset pulses (`make mutant-proofs`). Release 1.2's slice draw left one more, `path_gfp` stuck at 1 as the condition of the delineator's first mark, which the same target proves equivalent at the front end's ports on both releases (Checks of our own, Mutant proofs).
- In releases 1.0 to 1.2 the slice has no setting that holds the SRAM read-data capture flops near their SRAM; a placement that put one in the far pin channel was seen in run R017. Grade 2 fixes each beside its own pin (`make sg2-capture`: every read-data pin drives one flop with no cell between, at most 76.3 um away in the slice and 16.0 um at the top, a median of 10.8 and 8.1 um).
- The spare clusters are loose where the logic is dense, because a spare may not sit under a Metal1 or Metal2 wire: spares lie 58 um from their cluster's centre on average in the slice and up to 443 um away (62 and 370 um at the top). The spares list gives every spare's place.
- The spares stage compares each existing net's wire length before and after. It read one slice net and two top nets fewer than the routing comparison of run R024 found, since the router moved them at the same length.
- The frozen check of the 1.1 ECO lets every `spare_*` cell pass its clock-tree item, which suits release 1.1, where no spare is clocked. Release 1.2's slice check names exactly the ten spare flops that the change puts on the clock tree, so it reports any other change of the tree.
- Grade 2's flow times on the kit's nominal extraction, and the sign-off reads long, weakly driven wires slower: the slice's CRC check 0.3 ns and the top's register crossing 0.6 ns (run R026). The ECO stage repairs the slice's setup to 0.45 ns in hand and the crossings to 7.8 ns to cover it; the sign-off's own slack in the Status table is what stands.
- The held ports' trees and the reset trees are kept from the repairs, and the flow, which times a net held by case analysis as a constant, does not see their edges; the sign-off does, and their settings (repeaters every 350 um, fast reset trees) come from what it found (run R026). Release 2.1's ECO stage counts them with the case analysis removed and fails on any edge over the limit (run R031); the other grades' flows do not.
- Grade 2's spares reach the logic cells of the top only within 1,960.8 um: the farthest cells are port buffers at the top's edge, beyond the 1,100 um that release 1.2's metal-only stage allowed.
- The grade 2 slice's mutant draw leaves three survivors: `path_gfp` stuck at 1, and release 1.2's survivors 99 and 103; `path_gfp` stuck at 1 is the survivor of release 1.2's draw, which `make mutant-proofs` proves equivalent on release 1.2's RTL, the RTL of grade 2 too.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, KLayout, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that [tools/](tools/README.rst) lists with their versions. Nothing else is downloaded.

- Test command (what CI runs): `scripts/ci.sh`. It runs the model's self-test, the requalified kit's check and its failing case, the sign-off command's lock, design, bench, coverage and mutant checks at the top and the lock, design and bench checks at the slice, release 1.2's patched copy of RTL, bench and model (`make csf-src`) with the lock, design and bench checks of `pgd_top_csf` and `pgd_slice_csf`, the slice flow through placement repair with the floorplan check and its failing case, the equivalence check of the placed slice, the top's synthesis, the early sign-off check of both levels, for release 2.0 the lock, design and bench checks of `pgd_top_sg2` and `pgd_slice_sg2` on grade 2's sources, the grade 2 slice through its spares (which builds release 1.1's slice, whose pins grade 2 copies) with its floorplan check, the grade 2 top's synthesis, and the early check of both grade 2 levels, the same for release 2.2 (`pgd_top_lp`, `pgd_slice_lp`, whose bench runs hold the four tests of its mend), and the top's unit bench of the slice registers on release 1.2's and release 2.2's RTL (`make unit-regs`) with its failing case. Its last line counts passed and failed steps. It takes about 20 minutes (33 steps on commit 67d9f79, run R033).
- `make`: both levels of the frozen design to GDS, the slice's views, and the floorplan checks, in about 4 minutes. Every stage is a target (`LEVEL-synth`, `-floorplan`, `-macros`, `-pins`, `-grid`, `-scan`, `-place`, `-stitch`, `-repair`, `-cts`, `-groute`, `-droute`, `-gds`, `-views`) and reruns only when the content of its inputs changes.
- `make kit`: the requalified kit in `build/kit/`, derived from the installed one. `make kit-check` and `make kit-check-spoiled` compare it with the installed kit.
- `make eco`: the ECO of both levels on the requalified kit, from the frozen routed databases (`LEVEL-eco-swap`, `-eco-repair`, `-eco-spares`, `-eco-finish`, `-eco-gds`, `-eco-views`), and the frozen design's timing on that kit (`LEVEL-eco-frozen`), in about 3 minutes.
- `make handoff`: GDS, LEF, Liberty (slow, typical, fast), pin order, netlist, SPEF and SDC of each level, for the frozen design in `build/handoff/frozen/`, for the 1.1 ECO in `build/handoff/eco/`, for release 1.2 in `build/handoff/csf/`, for release 2.0 in `build/handoff/sg2/` and for release 2.1 in `build/handoff/lp/`; the ECO and 1.2 sets also list the spare cells, and the 1.2 list marks those that the change uses.
- `make csf`: release 1.2. `make csf-src` copies the RTL, bench and model into `build/csf/src/` and applies the patches in `eco/`; the patched slice is synthesized; the metal-only stage lays the change onto the 1.1 ECO slice's spares and routes the touched nets alone; `make pgd_slice-csf-check` (and its `-spoiled` case) holds the new DEF to the plan. `make csf-handoff` writes the 1.2 set.
- `make sg2`: release 2.0, speed grade 2, at both levels to GDS and views in `build/sg2/` (`make sg2-src` copies release 1.2's patched RTL there). Every stage is a target, `LEVEL-sg2-STAGE` (`-synth`, `-floorplan` to `-droute` as above with `-spares` after `-repair`, and `-eco`), and `-sg2-gds`, `-sg2-views`, `-sg2-handoff`. `make sg2-banned`, `make sg2-capture` and `make pgd_slice-sg2-check pgd_top-sg2-check`, each with a failing case (`sg2-banned-spoiled`, `sg2-capture-spoiled`): no banned cell in grade 2's netlists, DEFs and views, every SRAM read-data pin driving one flop within 100 um, and the floorplan check. `make sg2-images` draws grade 2's routed levels.
- `make lp`: release 2.2 in `build/lp/`, grade 2's stages with release 2.1's and release 2.2's RTL patches (`make lp-src`, which also writes release 2.1's own sources to `build/lp/src21`), corner parasitics and settings; every stage is a target, `LEVEL-lp-STAGE`, and `lp-banned`, `lp-capture`, `pgd_slice-lp-check` and `lp-images` are grade 2's checks and pictures on it. `make lp-fit` fits the flow's parasitics to a sign-off run, `make slack-compare` compares the flow's slack with the sign-off's, `make power-report` breaks a sign-off run's power down, `make traffic-window-check` holds the window configurations to a simulation, `make lp-traffic` compares release 2.1's window power with release 1.2's, `make lp-arrival` its port clock arrival with release 2.0's, `make lp-lockstep` runs the bench with both releases side by side, `make lp-equiv` seeks the proof and `make lp-equiv-units` proves the slice's changed units one by one; each has a `-spoiled` case. `make lp-extraction-compare` compares the router's extraction of both routed levels with OpenROAD's, net by net.
- `make signoff`: everything above, the whole sign-off of the ten configurations `pgd_slice`, `pgd_top`, `pgd_slice_eco`, `pgd_top_eco`, `pgd_slice_csf`, `pgd_top_csf`, `pgd_slice_sg2`, `pgd_top_sg2`, `pgd_slice_lp` and `pgd_top_lp`, the project's own checks on the five designs, the ECO's own targets, release 1.2's targets, mask comparison and top layout comparison, grade 2's banned-cell count, and release 2.1's banned-cell count, capture check, port arrival and window power. About 105 minutes on 15 cores (run R033). `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs the release bars against it; release 2.0's release run is `make signoff SIGNOFF_CONFIGS="pgd_slice_sg2 pgd_top_sg2" SIGNOFF_FLAGS=--release`.
- `make checks`, `make checks-spoiled` (with `ECO=1` for the 1.1 ECO, `CSF=1` for release 1.2, `SG2=1` for release 2.0, `LP=1` for release 2.2): the project's own checks, and the spoiled inputs on which each must fail. `make eco-count`, `make eco-targets` and `make eco-targets-spoiled`: the banned cells of the frozen design, and the ECO's targets. `make mutant-proofs` and `make mutant-proofs-spoiled`: the four equivalence proofs of mutant survivors, about 20 minutes.
- `make csf-targets`, `make csf-masks`, `make csf-top-layout`, each with a `-spoiled` case: release 1.2's targets (spares used, nets rerouted with their reasons against the sign-off's count, flat timing and port latency), the layer-by-layer comparison of each level's 1.1 and 1.2 GDS, and the byte comparison of the top's two DEFs (Checks of our own, Release 1.2 checks).
- `make images`: the pictures of the routed top and slice, the slice's congestion map, and where the ECO's spare cells lie at each level.
- `python3 model/test_model.py`: the reference model's self-test. `python3 tests/cases/generate.py`: the bench's cases from the model.

`build/` is made by the flow and is not committed.

## Contents

| Folder | What is in it |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and its self-test |
| `tests/cases/` | bench stimulus and expected results, generated by the model |
| `tests/unit/` | unit benches of the slice front end, back end and top |
| `tests/scan/`, `tests/reset/`, `tests/kit/`, `tests/formal/` | the scan shift and four-state reset checks, the requalified kit's check, the mutant proofs |
| `constraints/` | SDC for each level and mode; speed grade 2's in `constraints/LEVEL_sg2/` |
| `flow/` | the layout scripts, one for each stage, each level's settings, the ECO's stages in `flow/eco/`, release 1.2's metal-only stage in `flow/csf/`, and speed grade 2's own stages in `flow/sg2/` with each level's grade 2 settings in `flow/LEVEL/sg2.tcl` |
| `eco/` | release 1.2's change: the patch of the RTL and the patch of the model, its self-test, the bench and its case generator, and the targets from which the stage finds, in the 1.1 netlist, the nets that compute each input of the new logic |
| `tools/` | the tool layer: synthesis script, make macros, hooks, tool versions |
| `scripts/` | the floorplan check, flat timing, port latency, the requalified kit's derivation, the ECO target check, CI script and the pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, flow and checks |
| `runs/` | the run table, the sign-off record, the records of runs that decided something, and short excerpts of the reports of runs R025, R027 and R032 in `runs/excerpts/` (written by `scripts/report_excerpts.py`) |
