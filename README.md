# Tremolite-PGD

Tremolite-PGD is the POS/GFP receive delineator of an OC-192 multi-service framer. It takes four 32-bit payload lanes from the deframer, one STS-48 each, finds POS (RFC 1662/2615) and GFP-F (G.7041) frames in every path, checks their FCS, holds each frame until it is confirmed, and merges the four lanes into one 128-bit valid/ready packet stream with path tag, SOP, EOP, byte count and error flag. Counters and configuration are reached over AHB-Lite. It is implemented on IHP SG13G2 for 116.64 MHz at the slow corner, as four hardened slices (`pgd_slice`, each with four 512x32 SRAMs) in a top level (`pgd_top`, with two 256x32 SRAMs).

![Routed top: four slices with their SRAM columns facing outward, the centre with the counter SRAMs between slices 1 and 2](doc/images/pgd_top_routed.png)

*The routed top of run R015, supply grid hidden, slices drawn as their abstracts.*

## Status

The design is **signed off** after the second review of its plan: one `make signoff` run from a clean checkout of commit a5f50d2 (run R015) gave SIGNOFF PASS at both levels, and the project's own checks (scan shift, four-state reset simulation, flat timing) passed after it. The review's five cases are in the design review table (R11 to R15); three of them changed the RTL, which was frozen again with a re-derived outline. The late kit update and its ECO have not been started.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 8.573 ns, setup at slow with 5% OCV | slice +0.274 ns, top +0.750 ns worst slack, extracted | R015 |
| Hold with 50 ps uncertainty, slow and fast | slice +0.064 ns, top +0.098 ns | R015 |
| Fabric clock 10 ns, asynchronous | met; crossings bounded at 8.5 ns and listed | R015 |
| Scan shift at 25 MHz through every chain | timed at both levels; 22 chains shift in simulation | R015 |
| Port budgets (lanes 3.4 ns, packet 3.9 ns, AHB 5.0 ns), skew at port registers | met; port-register skew 0.051 ns (slice), 0.255 ns (top) | R015 |
| Flat timing across the hierarchy | setup +0.420 ns (func) and +1.338 ns (shift) at slow, hold +0.059 ns at fast | R015 |
| Throughput: one word a cycle per lane, 0.99 beats a cycle out | 1.000 beats a cycle on the bench's workload | R015 |
| Commit within 9 cycles of a frame's last byte | 7 cycles by construction, asserted in every run | bench |
| About 78,000 cells and 18 SRAMs | 82,532 synthesized (4 x 17,363 + 13,080), 18 SRAMs | R015 |
| Slice utilization 52% | 52.1% after scan, repair and the scan-enable tree | R015 |
| Outline about 5:1, slices in a row, centre between slices 1 and 2 | 6,178.08 x 1,224.72 um, 5.0:1 | R012 |
| Plain channels no wider than 50 um | 40.3 um between slices, 49.1 um north and south | R015 |
| Pin edges, routing layers, macro orientation | pass the floorplan check at both levels | R015 |
| Static IR drop 3% per rail (2.0% slice, 1.0% top) | 0.057% slice, 0.039% top, with ideal supplies at each level's pins | R015 |
| Bench, coverage (90%), mutants (85% and 70%) | 12 runs (21 parts) pass; coverage passes; 30 of 30 and 18 of 20 mutants caught at the slice, 28 of 30 and 17 of 20 at the top | R015 |
| ECO on the late kit update | not started | |

The figures come from commit a5f50d2 and are recorded in `runs/` (the table `runs/runs.csv`, a record for each run that decided something, and the sign-off's own `runs/signoff.csv`).

Open items (none is a sign-off miss, so there is no `signoff/pending`):

- The kit's extra DRC rules are left out at both levels, as the release bar does over 10,000 cells, and metal density is not checked.
- The IR figures feed each level at all its supply pins, so they show the grid and not the chip's bumps.
- A frame longer than its 2 KB region is delivered with its error flag. With one path on its lane and `pkt_ready` high it arrives whole. Under backpressure, or when other paths of its lane keep the slice's read side busy, it can be truncated, and the frame right behind it can be discarded as `REGION` (seen with two GFP paths on one lane and frames of 2,049 to 2,053 bytes). The Interface document allows both (Lengths, hold space and cut-through).
- The bench's runs take 43 to 46 s together, over the sign-off's guidance of 40 s, which slows its gate-level and mutant checks.
- Seven mutant survivors remain that, by the reasons given in run R015, no port can show within a run: two at the top from run R008, and five in control logic, two of them the GFP form of the early cut-through mark.
- The late kit update and the ECO.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, KLayout, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that [tools/](tools/README.rst) lists with their versions. Nothing else is downloaded.

- Test command (what CI runs): `scripts/ci.sh`. It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant checks at the top and the lock, design and bench checks at the slice, the slice flow through placement repair with the floorplan check and its failing case, the equivalence check of the placed slice, the top's synthesis, and the early sign-off check of both levels. Its last line counts passed and failed steps. It takes about 15 minutes.
- `make`: both levels to GDS, the slice's views, and the floorplan checks, in about 3 minutes. Every stage is a target (`LEVEL-synth`, `-floorplan`, `-macros`, `-pins`, `-grid`, `-scan`, `-place`, `-stitch`, `-repair`, `-cts`, `-groute`, `-droute`, `-gds`, `-views`) and reruns only when the content of its inputs changes.
- `make signoff`: everything above, the hand-off views, the whole sign-off of the slice and then the top, and the project's own checks (scan shift, four-state reset simulation, flat timing). About 30 minutes.
- `make handoff`: GDS, LEF, Liberty (slow, typical, fast), pin order, netlist, SPEF and SDC of each level in `build/handoff/`.
- `make checks`, `make checks-spoiled`: the project's own checks, and the spoiled inputs on which each must fail.
- `make images`: the picture above.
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
| `tests/scan/`, `tests/reset/` | the scan shift and four-state reset checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one for each stage, and each level's settings |
| `tools/` | the tool layer: synthesis script, make macros, hooks, tool versions |
| `scripts/` | the floorplan check, flat timing, CI script and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, flow and checks |
| `runs/` | the run table, the sign-off record and the records of runs that decided something |
