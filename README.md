# Tremolite-PGD

Tremolite-PGD is the POS/GFP receive delineator of an OC-192 multi-service framer. It takes four 32-bit payload lanes from the deframer, one STS-48 each, finds POS (RFC 1662/2615) and GFP-F (G.7041) frames in every path, checks their FCS, holds each frame until it is confirmed, and merges the four lanes into one 128-bit valid/ready packet stream with path tag, SOP, EOP, byte count and error flag. Counters and configuration are reached over AHB-Lite. It is implemented on IHP SG13G2 for 116.64 MHz at the slow corner, as four hardened slices (`pgd_slice`, each with four 512x32 SRAMs) in a top level (`pgd_top`, with two 256x32 SRAMs).

![Routed top: four slices with their SRAM columns facing outward, the centre with the counter SRAMs between slices 1 and 2](doc/images/pgd_top_routed.png)

*The routed top of run R017, supply grid hidden, slices drawn as their abstracts.*

## Status

**Release 1.1** is commit 613bc1b. Both designs are signed off on their kits: the frozen design on the installed IHP SG13G2 kit, and the ECO, now with spare cells, on the requalified kit that the late kit update brings (Specification, Late kit update and Spare cells). A whole sign-off of the build of a clean checkout of bd9eb8f (run R024) gave SIGNOFF PASS at all four configurations, `pgd_slice`, `pgd_top`, `pgd_slice_eco` and `pgd_top_eco`, and wrote `runs/signoff.csv` with `--record`. The release run, `make signoff SIGNOFF_FLAGS=--release` at 613bc1b, then passed everywhere against that record, with the project's own checks (scan shift, four-state reset simulation, flat timing, port latency) on both designs and the ECO's own targets after it. The sign-off command refuses `--release` and `--record` in one run, so the two were run one after the other.

What changed from release 1.0.1 (commit 3771403), and why:

- The design on the requalified kit, the one that goes into the chip, held no spare cell, so no change of function could be made in metal alone once its base layers are made. The ECO now adds spare cells as its last base-layer step, after the repair and before the fill: 240 in each slice and 228 at the top (1,188 in the block, about 1% of each level's cells), in clusters of twelve at the SRAM pin channels, in the busiest units and spread over the logic, each with a tie cell of its own. The spare flops are scan flops on no chain, with their clocks tied, so they wait off the clock tree (Specification, Spare cells; run R024).
- Nothing that the ECO placed before moved: the sign-off's cells_removed, cells_resized and cells_moved are release 1.0.1's at both levels, and cells_added grew by the spares and their ties alone. The top's swap and repair time the slices by their views from before the spares, so that the top's ECO repeats release 1.0.1's.
- The hand-off set of the ECO lists the spares of each level (`LEVEL_spares.csv`), and the Integration notes say how a metal-only change uses them.
- The kit's extra DRC rules ran on the ECO slice and ECO top of this build and passed, with no fault to fix (run R024). The top's deck log lists six minimum-area markers, each inside a slice, where the merged shape is over the limit; two of them are new, on Metal2 at a slice's south edge by its spares' tie wires.

Release 1.0.1 (commit 3771403, runs R022 and R023) locked the clock tree through the ECO, let the sign-off's frozen check start from the frozen layout, and ran the extra DRC rules on all four GDS. Release 1.0 is commit 80a70e5.

| Target (specification) | Frozen design, installed kit | ECO, requalified kit | Run |
|---|---|---|---|
| Core clock 8.573 ns, setup at slow with 5% OCV | slice +0.267 ns, top +0.603 ns | slice +0.158 ns, top +0.264 ns | R024 |
| Hold with 50 ps uncertainty, slow and fast | slice +0.077 ns, top +0.100 ns | slice +0.077 ns, top +0.069 ns | R024 |
| Fabric clock 10 ns, asynchronous | met; crossings bounded at 8.5 ns and listed | met | R024 |
| Scan shift at 25 MHz through every chain | timed at both levels; 22 chains shift in simulation | the same, with the spare flops parked off the chains | R024 |
| Port budgets (lanes 3.4 ns, packet 3.9 ns, AHB 5.0 ns), skew at port registers | met; port-register skew 0.044 ns (slice), 0.216 ns (top) | met; 0.041 ns, 0.252 ns | R024 |
| Flat timing across the hierarchy | setup +0.437 ns (func) and +1.069 ns (shift) at slow, hold +0.070 ns at fast | +0.366 ns and +0.842 ns, hold +0.074 ns | R024 |
| Throughput: one word a cycle per lane, 0.99 beats a cycle out | 1.000 beats a cycle on the bench's workload | the same RTL | R024 |
| Commit within 9 cycles of a frame's last byte | 7 cycles by construction, asserted in every run | the same RTL | bench |
| About 78,000 cells and 18 SRAMs | 82,549 synthesized (4 x 17,363 + 13,097), 18 SRAMs | the same netlists, with 4,026 cells for 2,013 in each slice and 726 for 363 at the top, and 480 spare and tie cells in each slice and 456 at the top | R024 |
| Slice utilization 52% | 52.1% after scan, repair and the scan-enable tree | about 53.6%, with 11,815 um2 of cells added, 6,713 um2 of them spares and ties | R024 |
| Outline about 5:1, slices in a row, centre between slices 1 and 2 | 6,178.08 x 1,224.72 um, 5.0:1, the die-area goals of both levels met | the same outline and pins | R024 |
| Plain channels no wider than 50 um | 40.3 um between slices, 49.1 um north and south | the same | R021 |
| Pin edges, routing layers, macro orientation | pass the floorplan check at both levels | ports, pins, pin order, outline and clock tree with its places equal the frozen DEF's (sign-off's frozen check) | R024 |
| Static IR drop 3% per rail (2.0% slice, 1.0% top) | 0.042% slice, 0.045% top, ideal supplies at each level's pins | 0.062% slice, 0.049% top | R024 |
| Power at the workload (typical corner) | slice 14.4 mW, block 67.9 mW | slice 15.2 mW, block 71.1 mW | R024 |
| Bench, coverage (90%), mutants (85% and 70%) | 12 runs pass in 21 to 27 s of simulation (guidance 40 s); 100% of lines and branches; 30 of 30 and 18 of 20 mutants caught at the slice, 28 of 30 and 18 of 20 at the top | the same | R021 |
| ECO: no banned cell remains | | 0 at both levels, in the netlists, DEFs and the slice's views | R024 |
| ECO: 95% of frozen instances without a banned cell unchanged in place | | slice 99.67%, top 98.61%, block 99.44%; the spares count as added | R024 |
| Spare cells for a metal-only fix (about 1% of each level's cells) | | 240 a slice and 228 at the top, 1,188 in the block, each with its own tie cell; listed in the hand-off set | R024 |

The figures come from the build of a clean checkout of commit bd9eb8f (run R024). Rows marked R021 hold figures of release 1.0 that the later releases leave as they were (the channel widths, the bench's run times). All are recorded in `runs/`: the table `runs/runs.csv`, a record for each run that decided something, and the sign-off's own `runs/signoff.csv`.

Settled for the hand-off since run R015:

- The router's spacing fault against slice 3's abstract at its `line_valid` pin: the slice's pins are 1.44 um long, so the slice's own via no longer blocks the top's wire, and the router's report at the top is clean (run R017).
- The 22 unloaded buffers: the scan stitching now removes each old scan-out driver with its net, and no cell without a load is left (run R017).
- The slice's global-route overflow: the Metal2 and Metal4 cuts stop at the SRAM column, which ended the 870 tracks in the strip west of it; 1 track over remains, at the upper pin channel's mouth, with free tracks on every edge. The congestion maps are in `doc/images/` and `runs/images/` (run R017).
- Mutant survivors: one more caught by a new bench part, two proved equivalent, two open (run R016, below).
- Bench time: 21 to 27 s of simulation against the 40 s guidance, down from 43 to 46 s, with no check or part dropped (run R016).
- Pictures of the routed slice and its congestion map, in the Specification's floorplan section.
- Integration notes: clock insertion delay to the port registers at each corner, power, fill and density, the extra rules, the IR budget left for the chip, and the two hand-off sets.

Open items (none is a sign-off miss, so there is no `signoff/pending`):

- The kit's extra DRC rules are left out of every sign-off run, as the release bar does over 10,000 cells. They were run on the four GDS of release 1.0.1 (run R023) and on the ECO's two GDS of release 1.1 (run R024), and found nothing to fix. Metal density is not checked at either level.
- The IR figures feed each level at all its supply pins, so they show the grid and not the chip's bumps.
- A frame longer than its 2 KB region is delivered with its error flag. With one path on its lane and `pkt_ready` high it arrives whole. Under backpressure, or when other paths of its lane keep the slice's read side busy, it can be truncated, and the frame right behind it can be discarded as `REGION`. The Interface document allows both (Lengths, hold space and cut-through).
- Four mutant survivors remain: two at the top from run R008, and at the slice the GFP form of the early cut-through mark and the reset synchronizer's second flop without reset, for which neither a test from the specification nor a proof was found (run R016). Two others are proved equivalent at the ports of the logic around them, one of them under assumptions on the clocks and reset pulses (`make mutant-proofs`). Release 1.2's slice draw left one more, `path_gfp` stuck at 1 as the condition of the delineator's first mark, which the same target proves equivalent at the front end's ports on both releases (Checks of our own, Mutant proofs).
- The slice has no setting that holds the SRAM read-data capture flops near their SRAM. A placement that put one in the far pin channel was seen in run R017.
- The spare clusters are loose where the logic is dense, because a spare may not sit under a Metal1 or Metal2 wire: spares lie 58 um from their cluster's centre on average in the slice and up to 443 um away (62 and 370 um at the top). The spares list gives every spare's place.
- The spares stage compares each existing net's wire length before and after. It read one slice net and two top nets fewer than the routing comparison of run R024 found, since the router moved them at the same length.
- The frozen check of the ECO lets every `spare_*` cell pass its clock-tree item. A later fix that puts a spare flop on the tree must narrow that list to the spares still unused, or the check does not report the change (Integration notes, Spare cells and metal-only changes).

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, KLayout, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that [tools/](tools/README.rst) lists with their versions. Nothing else is downloaded.

- Test command (what CI runs): `scripts/ci.sh`. It runs the model's self-test, the requalified kit's check and its failing case, the sign-off command's lock, design, bench, coverage and mutant checks at the top and the lock, design and bench checks at the slice, the slice flow through placement repair with the floorplan check and its failing case, the equivalence check of the placed slice, the top's synthesis, and the early sign-off check of both levels. Its last line counts passed and failed steps. It takes about 14 minutes.
- `make`: both levels of the frozen design to GDS, the slice's views, and the floorplan checks, in about 4 minutes. Every stage is a target (`LEVEL-synth`, `-floorplan`, `-macros`, `-pins`, `-grid`, `-scan`, `-place`, `-stitch`, `-repair`, `-cts`, `-groute`, `-droute`, `-gds`, `-views`) and reruns only when the content of its inputs changes.
- `make kit`: the requalified kit in `build/kit/`, derived from the installed one. `make kit-check` and `make kit-check-spoiled` compare it with the installed kit.
- `make eco`: the ECO of both levels on the requalified kit, from the frozen routed databases (`LEVEL-eco-swap`, `-eco-repair`, `-eco-spares`, `-eco-finish`, `-eco-gds`, `-eco-views`), and the frozen design's timing on that kit (`LEVEL-eco-frozen`), in about 3 minutes.
- `make handoff`: GDS, LEF, Liberty (slow, typical, fast), pin order, netlist, SPEF and SDC of each level, for the frozen design in `build/handoff/frozen/` and for the ECO in `build/handoff/eco/`, which also lists the ECO's spare cells.
- `make signoff`: everything above, the whole sign-off of `pgd_slice`, `pgd_top`, `pgd_slice_eco` and `pgd_top_eco`, the project's own checks on both designs, and the ECO's own targets. About 75 minutes on 15 cores. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs the release bars against it.
- `make checks`, `make checks-spoiled` (with `ECO=1` for the ECO): the project's own checks, and the spoiled inputs on which each must fail. `make eco-count`, `make eco-targets` and `make eco-targets-spoiled`: the banned cells of the frozen design, and the ECO's targets. `make mutant-proofs` and `make mutant-proofs-spoiled`: the four equivalence proofs of mutant survivors, about 20 minutes.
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
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one for each stage, each level's settings, and the ECO's stages in `flow/eco/` |
| `tools/` | the tool layer: synthesis script, make macros, hooks, tool versions |
| `scripts/` | the floorplan check, flat timing, port latency, the requalified kit's derivation, the ECO target check, CI script and the pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, flow and checks |
| `runs/` | the run table, the sign-off record and the records of runs that decided something |
