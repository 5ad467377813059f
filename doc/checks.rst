Checks of our own
=================

Tremolite-PGD is signed off level by level: the slice alone, then the top, which times each
slice copy by the slice's Liberty views. Three checks of our own cover what that leaves open.
They shift every scan chain, simulate both resets from an unknown start, and time the top flat
with the slice's routed netlist and parasitics in all four copies. A fourth target, built on the
flat timing session, reports the clock arrival at the port registers for the Integration notes.
Each has a target that must fail on a spoiled input. The targets are in ``checks.mk``. They
read the layouts in ``build/`` as they stand and never run a layout stage, and they write to
``build/checks/``. With ``ECO=1`` they read the ECO's netlists and DEFs
(``build/LEVEL/eco/14_eco``), the requalified kit's cell Liberty, LEFs and extraction rules and
the ECO slice's abstract, and write to ``build/checks-eco/``. ``make signoff`` runs all four on
both designs.

A fifth check, the mutant proofs, reads only the RTL, release 1.2's patched copy included. It
proves that three survivors of the sign-off's mutant check cannot be told from the design at the
ports of the logic around them. It is not part of ``checks`` and writes to ``build/formal/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``scan-shift``
     - the slice's netlist, and the top's with the slice's netlist in every copy
     - every chain shifts the pattern with exactly its traced length and no unknown bit
   * - ``reset-sim``
     - the RTL, and the top's netlist with the slice's netlist in every copy
     - no control output is unknown from the second clock edge of reset on
   * - ``flat-timing``
     - both routed netlists and DEFs, the top's SDC of each mode
     - setup and hold slack are positive in both modes at both corners, and every loaded net
       has parasitics
   * - ``port-latency``
     - the same as ``flat-timing``, functional mode only
     - every port group reaches at least one flop, and every such flop has a rising clock
       arrival, at the slow, typical and fast corners
   * - ``checks``, ``checks-spoiled``
     -
     - all four checks pass, and all four spoiled cases fail as stated below, with
       ``scan-spare-spoiled`` as a fifth when ``ECO=1``
   * - ``mutant-proofs``
     - the RTL, and a copy with one mutant patched in
     - all four sequential equivalence proofs end with a proof
   * - ``mutant-proofs-spoiled``
     - the RTL, and a copy with an observable mutant of the same signal
     - all four runs end with a counterexample

The simulations read ``build/LEVEL/11_droute.v`` unless ``CHECK_STAGE`` names another stage
(``CHECK_STAGE=8_repair`` gives the repaired netlists). Flat timing always reads the routed
level, because it extracts the routed DEF. The simulator runs through the hook listed in the
Tools document of ``tools/``.

Scan shift
----------

``tests/scan/chains.py`` first traces every chain in the netlist, from ``scan_out[i]`` back
through buffers, delay cells, inverters, scan flops (by their ``SCD`` pin) and, at the top, into
each slice copy and out again, until it reaches ``scan_in[i]``. It fails on a chain that ends
anywhere else, and on a scan flop that no chain holds. A scan flop whose clock pin is driven by
a tie cell is counted apart as parked: the ECO's spare flops wait so, with every input tied low
(Specification, Spare cells). It can hold no state and no chain can shift through it. Once a
fix connects its clock it counts as any other flop. The lengths and the chains' polarity go to
the testbench as plusargs.

In the ECO of run R024 the slice holds 3,946 scan flops, 3,906 on its four chains and 40
parked, and the top 22,379, 22,181 on its 22 chains and 198 parked (four slices of 40 and 38 of
its own). Every chain passed, in 1,241 and 1,547 shift cycles.

The testbench (``tests/scan/scan_shift.sv``, with ``scan_slice_tb`` and ``scan_top_tb`` around
it) holds ``test_mode`` and ``scan_en`` high and both resets high, and clocks ``core_clk`` and
``hclk`` together at 25 MHz. It drives a random bit into every chain each cycle for the longest
chain's length plus 264 cycles, with every flop starting unknown. A chain passes only if its
output equals its input delayed by exactly the traced length, in every cycle from then on, with
no unknown bit, and if the delay at which the output follows the input, searched from one
cycle up, is that length too. A chain that loses a flop through a race in the zero-delay clock
tree would therefore fail as a shorter chain.

.. list-table:: Chain lengths (flops), routed netlists
   :header-rows: 1

   * - Chains
     - Clock
     - Lengths
   * - ``scan_in[4K]`` to ``scan_in[4K+3]`` (slice alone and each copy, K = 0 to 3)
     - ``core_clk``
     - 844, 845, 845, 845
   * - ``scan_in[16]`` to ``scan_in[20]``
     - ``core_clk``
     - 1271, 1271, 1272, 1271, 1272
   * - ``scan_in[21]``
     - ``hclk``
     - 145

The slice holds 3,379 scan flops and the top 20,018 (its own 6,502 and four slices), every one
on a chain. No chain is inverted. All 4 slice chains and all 22 top chains passed, in 1,109 and
1,536 shift cycles.

Reset
-----

``tests/reset/reset_tb.sv`` starts with every input unknown and both clocks running
(``hclk`` a third of a period behind ``core_clk``). After four core cycles the controls take
their functional idle values (``test_mode``, ``scan_en``, the lane valids, ``hsel`` and
``htrans`` low, ``hready`` and ``pkt_ready`` high), while the lane data and path tags,
``haddr``, ``hwdata`` and ``scan_in`` stay unknown throughout. Each reset pin then falls between
clock edges, is held low for four cycles of its clock (the Integration notes ask for two), and
rises between edges. From the second edge after each pin falls until at least 400 cycles after
it rises, ``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_error``,
``pkt_bytes`` and ``pkt_path`` are sampled at every falling ``core_clk`` edge, and
``hreadyout`` and ``hresp`` at every falling ``hclk`` edge. Any unknown or floating bit fails. The run also fails if those outputs were all
known before the resets, since the check would then prove nothing.

The RTL's assertions are off until both domains have left reset, because their operands are
unknown before it by design. They are on for the rest of the run.

.. list-table:: Reset runs
   :header-rows: 1

   * - Design
     - Unknown before reset
     - Samples (core, fabric)
     - Result
   * - RTL
     - 16 of 16 bits
     - 469, 402
     - pass
   * - Routed netlists
     - 16 of 16 bits
     - 469, 402
     - pass

Flat timing
-----------

``scripts/extract_spef.tcl`` extracts each level's routed DEF in OpenROAD with the platform's
rules (``rcx_patterns.rules``). ``scripts/flat_timing.tcl`` then runs in OpenSTA, one session
for each mode and corner. It reads the cells' and both SRAMs' Liberty for the corner, the
slice's and the top's routed netlists, links ``pgd_top``, reads the top's SPEF and the slice's
SPEF once for each of ``u_slice0`` to ``u_slice3``, and reads ``constraints/pgd_top/MODE.sdc``
with the clocks propagated. Paths inside the slices, and across their pins, are so timed on the
top's own clock tree, and the port budgets count from the mean arrival of every register of
the block, slices included.

Each session also reports the longest path from each reset port, ``core_rst_n`` and
``hresetn``, against its ``set_max_delay`` bound, with its arrival, required time and slack
(``flat reset path`` lines), since each level passes its share of that bound on its own while
the flat path adds the two. It fails when no path from a reset port is reported.

It fails on a missing file, on fewer or other slice copies, on negative setup or hold slack,
and on any driver whose net has a load but no parasitics or only some of them. A driver
without a load has no wire to extract. There are 599 such drivers in every run: 512
``A_DOUT`` pins of the frame buffer SRAMs, 64 ``B_DOUT`` pins of the counter SRAMs, 22 buffers
whose outputs connect to nothing (four in each slice copy and six at the top), and
``htrans[0]``.

.. list-table:: Flat worst slack (ns), routed top with four routed slices
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.661
     - +0.256
   * - func
     - fast
     - +3.469
     - +0.081
   * - shift
     - slow
     - +0.298
     - +0.256
   * - shift
     - fast
     - +4.875
     - +0.081

The worst functional setup path at the slow corner runs inside each slice, from
``u_front.u_lane_in.path_q[1]`` to ``u_front.u_delineate.word_out[1]`` (+0.661 ns in every
copy). The worst hold paths are the write data into the frame buffer SRAMs (``A_DIN[12]``,
+0.256 ns, slow) and a FIFO entry to another at the top (``g_fifo[0]``, +0.081 ns, fast). In
shift mode the worst setup figure is the 8.5 ns bound of ``core_rst_n`` to a slice flop, which
test mode connects directly. The sessions took about a minute and 1.2 GB each, and the two
extractions 11 and 17 seconds.

Port latency
------------

``scripts/port_latency.tcl`` sets up the same session as flat timing (both scripts source
``scripts/flat_setup.tcl``), in functional mode, at one corner per run. The typical corner reads
``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' ``typ_1p20V_25C`` models. The ports are split
into lane inputs, packet outputs, AHB-Lite inputs, AHB-Lite outputs and the other ports
(``pkt_ready``, the resets, ``scan_en``, ``test_mode`` and the scan ports). The port registers
of a group are the edge-triggered flops that OpenSTA's ``get_fanout -flat -endpoints_only``
finds from its inputs and ``get_fanin -flat -startpoints_only`` from its outputs. SRAMs and clock
gates are not counted. A flop's arrival is the rising edge of each clock at its clock pin, read
from ``report_arrival``, midway between the early and late arrival under the 5% derates, as the
constraints' port budgets take it. The run reports the minimum, mean and maximum over the group
for each clock, with the earliest and latest flop, in ``build/checks/latency/CORNER.txt``, and
``summary.txt`` gathers the three corners.

It fails on a missing file, on constraints that cannot be read, on a group with no flop, on a
flop without a rising clock arrival and on an arrival line it does not understand. Three ports
reach no flop in functional mode and are listed in each report: ``scan_en`` and ``test_mode``,
which the constraints hold low, and ``htrans[0]``, which the design does not use. The figures
are in the Integration notes, Clocks and resets.

Mutant proofs
-------------

``tests/formal/mutate.sh`` copies ``rtl/``, or the folder given as its third argument, to
``build/formal/NAME/`` and applies one mutant from ``tests/formal/mutants/`` with ``patch``.
Each proof then compares a unit of the RTL with the same unit of the copy, from reset, at the
unit's ports. A unit wires the mutated module as ``pgd_top`` or ``pgd_slice`` does, and ties
``test_mode`` and ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Proof
     - Unit
     - Assumptions
   * - ``read_stage_event``: ``u_counters.read_stage_event`` has no reset
     - ``counters_unit``: the top's core reset synchronizer and ``pgd_counters``
     - ``core_rst_n`` low for two ``core_clk`` cycles, then free. Beats, merge events and
       register reads free
   * - ``start_idle``: ``state == IDLE`` stuck at 1 in ``u_core_regs.start``
     - ``register_unit``: both reset synchronizers, ``pgd_ahb_slave``, ``pgd_core_regs`` and
       ``pgd_counters``
     - each ``hclk`` period holds one or two rising ``core_clk`` edges, which 100 MHz against
       116.64 MHz does in any phase. Both resets start low, and each low pulse spans at least
       two rising ``hclk`` edges, as the Interface document requires for an access that meets a
       core reset. AHB-Lite inputs, beats, merge events and slice register data free
   * - ``first_path_gfp``: ``path_gfp`` stuck at 1 as the condition of ``word_out.first`` in
       ``pgd_delineate``
     - ``front_unit``: the slice's reset synchronizer and ``pgd_front`` (stages 1 to 4)
     - ``core_rst_n`` low for two ``core_clk`` cycles, then free. Lane and configuration
       inputs free, ``cfg_restart`` included
   * - ``first_path_gfp_csf``: the same mutant in release 1.2's patched RTL
     - ``front_csf_unit``: the same, with the client signal fail outputs ``csf_set`` and
       ``csf_clear`` as ports
     - as ``first_path_gfp``

The counter engine's and the front end's proofs run in the equivalence tool, through the hook
listed in the Tools document of ``tools/``: the RTL's unit is the golden, the copy's unit is
synthesized as the candidate, the SRAMs are compared at their pins, and registers need no
partner. The register path's proof needs its assumptions, which the tool cannot take. Without
them it found a difference at ``hrdata[0]`` after a core reset that spanned one rising ``hclk``
edge, with ``hclk`` running three cycles while ``core_clk`` stood still. That proof therefore
runs in Yosys and ABC.

``tests/formal/miter.tcl`` builds a miter of the two units. The SRAMs are cut out of both: their
read data become inputs that the two copies share, and every net into an SRAM becomes an output
that the miter compares along with the unit's ports. Sharing the read data is sound because the
proof also shows that both copies give the SRAMs the same inputs in every step.
``tests/formal/register_env.v`` drives the clocks and resets, holds the assumptions and asserts
that no output differs. Every flop and latch, clock gates included, is modelled on a global step
(``clk2fflogic``), so the asynchronous resets act between clock edges. Both copies start from
zero in every flop. ABC merges the flops that both copies share by induction (``scorr``) and
proves the rest with PDR. The counter engine is in the unit because ``pgd_core_regs`` waits in
``COUNTER`` for its answer. A first run with that answer left free ended with a counterexample
at global step 97, which was not traced. A free answer can hold the core side in ``COUNTER`` for
as long as it likes, which the counter engine never does. The slices' register data stay free,
since ``SLICE`` lasts a fixed three cycles.

The front end's mutant is reached inside the unit. A path's delineation state is written only
on its GFP words and on a restart, so a path turned from GFP to POS keeps the state of its last
GFP word until the restart that the CFG write raises a cycle later. A word of that path in the
cycle of the restart, after a GFP core header was accepted, carries a first mark in the mutant
and none in the design. The descrambler hands the mark on unchanged, and the hunt stage reads it
only for its GFP state and events, which it takes for a word marked GFP. In release 1.2 the
registered type-header end is read likewise only with a GFP hunt word. The stage register that
carries the mark carries that word's GFP bit too, so no port shows the mark. The configuration
is left free in the unit, which can only add behaviour. The same proof is run on release 1.2's
patched copy (``build/csf/src/rtl``, made by ``make csf-src``), against the patched RTL.

A proof passes only on the tool's equivalent verdict (exit 0) or on ABC's ``Property proved``.
A difference, a time-out (30 minutes) or any other end fails.

.. list-table:: Mutant proofs, commit of run R016
   :header-rows: 1

   * - Proof
     - Engine
     - Size
     - Result
   * - ``read_stage_event``
     - equivalence tool, mode reset, registers free
     - 961 registers in the candidate
     - equivalent, 157 s
   * - ``start_idle``
     - ``scorr`` and PDR
     - 3,371 flops, 1,910 after ``scorr``
     - proved, invariant of 8,643 clauses, 454 s

.. list-table:: Front end's mutant proofs, commit 7038e96
   :header-rows: 1

   * - Proof
     - Engine
     - Result
   * - ``first_path_gfp``
     - equivalence tool, mode reset, registers free
     - equivalent, 70 s
   * - ``first_path_gfp_csf``
     - the same
     - equivalent, 326 s

Spoiled inputs
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Spoiled input
     - Seen
   * - ``scan-shift-spoiled``
     - a copy of the slice's netlist made by ``tests/scan/cut_chain.py``, with the ``SCD`` pin
       of the middle flop of chain 2 (flop 423 of 845) left open, simulated against the
       lengths traced in the intact slice
     - chain 2 fails with no length measured and 265 unknown bits, chains 0, 1 and 3 pass
   * - ``scan-spare-spoiled`` (with ``ECO=1``)
     - a copy of the ECO slice's netlist made by ``tests/scan/clock_spare.py``, with the clock
       pin of the first parked spare flop (``spare_00_sdfrbp_0``) on the clock net of the flop
       that drives chain 0's scan output, and the spare still on no chain
     - the trace fails with 3,946 scan flops, 3,906 on chains and 39 parked (run R024)
   * - ``reset-sim-spoiled``
     - a copy of the RTL made by ``tests/reset/drop_reset.py``, whose output beat register in
       ``pgd_skid`` has lost its asynchronous reset
     - ``pkt_sop``, ``pkt_eop``, ``pkt_error``, ``pkt_bytes`` and ``pkt_path`` unknown in all
       469 samples, ``pkt_valid`` and the AHB-Lite outputs known
   * - ``flat-timing-spoiled``
     - ``func.sdc`` with ``core_clk`` at 7.573 ns, then a folder without the slice's SPEF,
       then a slice SPEF made by ``scripts/spoil_spef.py`` without one internal net and without
       the net of ``core_rst_n``
     - setup WNS -0.339 ns, then ``missing ... pgd_slice.spef``, then 4 nets without
       parasitics and 4 with parts missing (one of each in every slice copy)
   * - ``port-latency-spoiled``
     - ``func.sdc`` with ``core_clk`` created on a port named ``core_clock``, then ``func.sdc``
       with ``core_clk`` held low at its port, then a folder without the slice's SPEF
     - the constraints are not read (``core_clk is a virtual clock``), then 340 port registers
       without a rising clock arrival, then ``missing ... pgd_slice.spef``
   * - ``mutant-proofs-spoiled``
     - ``read_stage_event`` stuck at 1 outside reset, ``state == IDLE`` stuck at 0 in
       ``start``, and ``path_gfp`` stuck at 1 as the condition of ``word_out.advance`` in
       ``pgd_delineate`` on both releases, each in the unit and engine of its proof
     - a difference at ``read_valid``, a counterexample at global step 53 (about 26
       ``core_clk`` cycles), and a difference at ``hunt_word[24]`` on both releases in 3 to
       4 s

Not checked
-----------

- The scan check shifts only. No capture cycle, fault coverage or pattern set is simulated,
  and the chains' limit of 1,500 flops is the floorplan check's.
- Cells switch in zero time in both simulations, so hold along the chains and reset release
  timing are left to the timing checks.
- The reset run applies both resets together. Each reset alone, in mid-traffic, and an access
  in the first cycle after it are tested by the top-level testbench. Data outputs
  (``pkt_data``, ``hrdata``, ``scan_out``) are not watched.
- Flat timing uses one extraction, with the platform's nominal rules, at both corners, and no
  crosstalk. It reports worst slack only: slew, capacitance and fanout are judged level by level
  by the sign-off. The typical corner is not timed, and the port latency reads only clock
  arrivals there.
- The SRAMs are timed by their Liberty models and simulated by the kit's behavioural models.
- The mutant proofs hold only under their assumptions, and only for the three mutants. The
  SRAMs' contents are not modelled. In the register path's proof the power-up state is zero
  in both copies, and the AHB-Lite inputs are not held to the protocol, which can only add
  behaviour. The proofs in the equivalence tool rest on the synthesis of the mutated copy,
  whose own proof of each step passed. The other survivors are listed in run R016.
- The front end's spoiled case mutates the advance mark, whose difference shows within a few
  words of a scrambled POS path. ``path_gfp`` stuck at 0 in the first mark's own condition
  also ends with a difference in the release 1.1 unit (at ``hunt_word[18]``), but only after
  1,249 s, because the trace needs a GFP path that has accepted a core header. It is not part
  of the target.

The figures above come from the checks as of commit ``82ba0b1``, run on the routed slice and
top then in ``build/``.

ECO target check
----------------

The late kit update bans ``sg13g2_mux2_1``, ``sg13g2_mux4_1``, ``sg13g2_xor2_1``,
``sg13g2_xnor2_1`` and ``sg13g2_dlygate4sd3_1``. The specification's target for the ECO is that
no banned cell remains, and that at least 95% of the frozen instances that use no banned cell
stay unchanged in place, at each level and over the whole block. ``scripts/eco_targets.py``
checks both from the files alone. Its targets are in the ``Makefile``. The files that they read
are variables at the top of their block (``FROZEN_*`` under ``ECO_FROZEN``, and ``ECO_*`` in
``build/LEVEL/eco/``), and they never run a layout stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``eco-count``
     - the frozen routed DEF and netlist of both levels, the cells' and SRAMs' LEF
     - the DEF and the netlist list the same banned instances. The counts by cell and unit
       go to ``build/eco/banned_counts.txt`` and ``.csv``
   * - ``eco-targets``
     - the frozen and ECO DEF of each level, the ECO netlists and the slice's ECO views
     - no banned cell is in any of them, and the unchanged share is at least 95% for the
       slice, the top and the block
   * - ``eco-targets-spoiled``
     - a spoiled copy of the slice's ECO DEF, the frozen slice netlist
     - the check fails as stated below

A frozen instance is unchanged when the ECO DEF holds its name with the same cell, location
and orientation. Otherwise it is moved, resized (another cell, wherever it is) or removed (its
name is gone). Fill (``sg13g2_fill_*``), decap (``sg13g2_decap_*``) and antenna diodes
(``sg13g2_antennanp``) are left out, because they carry no logic and follow the placement and
routing around them, and so are the frozen banned instances. The check prints how many of each it left out,
and how many instances of the ECO DEF are new. The spare cells and their tie cells (``spare_*``)
are new instances, so they count as added and never in the unchanged share, and the check
prints how many of the new instances they are. The SRAMs, and at the top the slice copies, are
counted. The block's share is four times the slice's unchanged instances plus the top's, over
four times the slice's counted instances plus the top's.

The sign-off's frozen check reports the same change as four figures, and the check prints its
own counts in those terms, so that the two can be compared line by line:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - What the sign-off counts
     - The ECO target check's count
   * - ``cells_removed``
     - start cells, fill left out, whose name is gone
     - the frozen banned instances plus those counted as removed
   * - ``cells_resized``
     - start cells, fill left out, whose name stands with another cell
     - resized
   * - ``cells_moved``
     - start cells, fill and antenna diodes left out, whose name stands at another location
       or orientation, resized ones included
     - moved, plus the resized instances that also moved
   * - ``cells_added``
     - cells of the final layout, fill left out, whose name the start does not hold
     - the instances of the ECO DEF that are not in the frozen DEF, fill, decap and antenna
       diodes left out

Run R022 read the sign-off's figures and the check's counts equal at both levels: at the slice
25 moved (20 moved and 5 resized and moved), 46 resized, 2,013 removed and 4,155 added, at the
top 307 (304 and 3), 3, 363 and 729. What the sign-off counts in each figure was read off its
start and final cell lists, not from its documentation. A resized cell that moved is one
instance in the unchanged share but stands in two of the sign-off's figures, so the share
cannot be computed from the figures by subtraction. It lies between the counted instances less
the sum of ``cells_moved`` and ``cells_resized`` and that plus the resized cells that moved. Banned cells are found among the
instances of the DEF and of each netlist, and in a LEF or Liberty view by the cell's name as a
word.

In release 1.1 (run R024) the spares and their ties add 480 instances to the slice's
cells_added and 456 to the top's, which the check prints as spare and tie cells among the new
instances, and the other three figures are those of release 1.0.1.

Every entry of a COMPONENTS section must match the check's pattern, and their number must equal
the section's count. A missing file, an unparsed line, an empty section or a pin without a
direction stops the check with ``FAIL read``, and the target fails.

``count`` places each banned cell in a unit by its connectivity. It searches the cell's fan-out
level by level through combinational cells and buffers, and takes the unit that holds most of
the nearest registers, clock gates or macros. A cell whose fan-out reaches only output ports
takes the nearest ones of its fan-in, and a cell that reaches none either way counts under
``ports``. A unit is a register's instance path without its generate scopes, split below a
wrapper that holds no register of its own (``u_front.u_hunt``) and never deeper than two levels.

The outline and the pins were compared by this check until release 1.0, while the sign-off's
frozen check could not read the frozen DEF. Since the banned cells' abstracts are given to the
sign-off (Specification, Requalified kit), its frozen check compares them and the clock tree
itself (run R022).

The spoiled case is written by ``scripts/spoil_eco.py``. It puts the first banned instance of
the frozen DEF back as it was and moves 6% of the unchanged placed cells by one site. The check
must fail it for the banned instance and the unchanged share, and must fail the frozen slice
netlist given as the ECO's netlist and as a view. A copy with one garbled COMPONENTS line, a copy
with an empty section and a missing DEF must each stop it with ``FAIL read``.

Before the ECO's outputs existed, both targets were tried on a synthetic ECO made by
``scripts/synthetic_eco.py``, in which every banned instance is replaced by two allowed cells
with new names at its place, not legalized or routed (run R018). The ECO's own figures are in
run R019 and the release record.

Not checked by the ECO target check:

- Wires and a change between ``PLACED`` and ``FIXED`` are not compared, and the
  legality of the new cells is left to the sign-off.
- A LEF or Liberty view is searched by name, so a banned cell's name in a comment would fail it.

Release 1.2 checks
------------------

Release 1.2 changes the ECO slice in metal alone (Specification, Client signal fail, a
metal-only change). Four checks of our own hold it to that and to its targets. They read the
files of ``build/`` as they stand and never run a layout stage. ``make signoff`` runs
``csf-targets``, ``csf-masks`` and ``csf-top-layout`` after the sign-off, and ``make csf`` runs
the stage check with the stage. ``make CSF=1 checks`` runs the four checks above on release
1.2 (the slice's ``15_csf`` netlist and DEF, the top's ECO netlist and DEF, the patched RTL)
into ``build/checks-csf/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``pgd_slice-csf-check`` (``scripts/csf_check.py``)
     - the 1.1 and 1.2 slice DEFs, the plan's touched nets
     - COMPONENTS, PINS, BLOCKAGES and SPECIALNETS are unchanged, no net is gone, no net is
       added that the plan does not name, and no net that the plan did not touch changed
   * - ``csf-targets`` (``scripts/csf_targets.py``)
     - the plan, the 1.1 spares list, both slice DEFs, the sign-off's report of
       ``pgd_slice_csf``, the flat-timing and port-latency logs of 1.1 and 1.2
     - every cell that the plan uses is a 1.1 spare, used once; every net whose wiring
       differs between the DEFs has a reason (a new net, a tie net that lost spare pins, an
       existing net that gained the change's load or passed a pin to it) and their count
       equals the sign-off's ``nets_rerouted``; every flat-timing and port-latency run of 1.2
       passed. It prints the spares used against those placed by cell, with each one's
       farthest pin, and the timing of 1.2 beside 1.1's
   * - ``csf-masks`` (``scripts/compare_masks.py``)
     - each level's 1.1 and 1.2 GDS, the kit's layer list
     - no base layer differs. The layers of the kit's metal stack (Metal1 to Metal5,
       TopMetal1 and TopMetal2, and the vias between them, in every datatype) may differ;
       every other layer is a base layer. The comparison is a flat XOR of each layer in tiles,
       written to ``build/csf/masks_LEVEL.csv``
   * - ``csf-top-layout``
     - the top's 1.1 and 1.2 DEFs
     - the two are equal byte for byte. It stands in for the sign-off's frozen check of the
       top, which stops on a final layout equal to its start (``signoff/pending``)

Each has a spoiled target that must fail: the stage check a DEF with one untouched net's wire
moved by a track and one cell moved by a site; the targets a plan that lays a gate on a chained
flop, a DEF with one more untouched net rerouted, a report without its figure, and a flat log
with a FAIL line, each failing only its own target, and a missing checks folder, which stops
the run; the mask comparison a slice GDS with a GatPoly box, a Metal2 box and a Metal1 text
added, which must fail on GatPoly alone and list the other two, and a missing GDS and a layer
that the kit does not list, which stop it; the top's check a DEF that lacks one Metal3 segment.

The top's unit bench of the slice register block (``tests/unit/top/tb_slice_regs.sv``, run by
Verilator) compares every read with a cycle model of the slice registers as the Interface
document gives them (Registers; GFP paths, Client signal fail). For ``PSTATUS`` bit 3 it checks
that the bit reads zero after a core reset, is set only while the path is in ``SYNC``, is
cleared by a client data header, by a loss at the edge at which ``LOSS`` counts it, by a ``CFG``
write and by the reset, that a clear wins over a set at the same edge, and that a write leaves
the bit as it is. ``make unit-regs`` runs it on release 1.2's RTL and on release 2.1's, and CI
runs it after ``lp-src``. ``unit-regs-spoiled`` must fail on a copy of release 1.2's RTL whose
bit resets to 1, at the first read of ``PSTATUS[0]`` after the reset, and on a folder without
the RTL.

Speed grade 2 checks
--------------------

Speed grade 2 (Specification, Speed grade 2) is held to the checks above with ``SG2=1``, which
read grade 2's final netlists and DEFs (``build/sg2/LEVEL/12_eco``), its RTL copy and its
constraints (``constraints/pgd_top_sg2``) on the requalified kit, into ``build/checks-sg2/``; the
flat timing's spoiled clock is 6.968 ns there. Three checks of its own follow. They read the
files of ``build/sg2/`` as they stand; the capture check needs the final database.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``sg2-banned`` (``scripts/sg2_banned.py``, with ``scripts/eco_targets.py``'s readers)
     - grade 2's synthesized and final netlists, final DEFs and views of both levels
     - no DEF component, netlist instance or view names a banned cell; a file that is
       missing or that has no COMPONENTS section stops it
   * - ``sg2-capture`` (``scripts/capture_check.tcl``, run by the router)
     - each level's ``12_eco.odb``
     - every SRAM read-data pin with a load drives exactly one flop, with no cell between,
       within ``CAPTURE_LIMIT`` (100 um, Manhattan, pin centre to cell centre); it prints the
       median and the farthest distance
   * - ``pgd_slice-sg2-check``, ``pgd_top-sg2-check`` (``scripts/check_floorplan.py --grade 2``)
     - each level's ``8_spares.def`` with grade 2's slice abstract at the top
     - the floorplan check's items, with two changes for grade 2: the slice's utilization is
       reported beside grade 1's 52% target instead of held to it, since grade 2 keeps grade
       1's outline, and the spare flops (``spare_*``) are counted apart from the chains, where
       they must not be

Their spoiled targets must fail: ``sg2-banned-spoiled`` on a copy of the slice's final netlist
with one ``sg13g2_nand2_1`` turned into ``sg13g2_xor2_1`` and of its DEF with one turned into
``sg13g2_mux2_1``, each named in the failure, and on a missing DEF; ``sg2-capture-spoiled`` at a
limit of 1 um, and on a missing database. The floorplan check's own spoiled case is grade 1's.


Release 2.1 checks
------------------

Release 2.1 (Specification, Power recovery) is held to the checks above with ``LP=1``, which
read ``build/lp`` as ``SG2=1`` reads ``build/sg2``, into ``build/checks-lp/``, and read both
levels' extractions with the fitted factors of each corner (``FIT=1`` does the same for another
design, into a folder of its own). Grade 2's own checks run on it as ``lp-banned``,
``lp-capture-spoiled`` and so on. The checks below are release 2.1's own.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``lp-arrival`` (``scripts/arrival_compare.py``)
     - the port latency summaries of release 2.0 (``SG2=1 FIT=1``) and release 2.1
     - every port group of the reference is in the release, and its mean clock arrival at every
       corner lies within 0.1 ns of the reference's
   * - ``lp-traffic`` (``scripts/traffic_compare.py``)
     - the sign-off's power runs of the four window configurations of releases 1.2 and 2.1
     - the slice's and the block's power over the window are at most release 1.2's, each top
       run counts its slices with four times its slice run's figure, and both windows are one
       length
   * - ``slack-compare`` (``scripts/compare_slack.tcl`` and ``.py``)
     - release 2.0's routed levels and the sign-off's timing tables of run R027
     - the flow's slack on each level's 200 worst endpoints at slow setup and fast hold, with
       the fitted parasitics, lies within ``SLACK_COMPARE_BOUND`` (0.15 ns) of the sign-off's; it
       also prints the nominal case and the held-port and reset trees' edges
   * - ``power-report`` (``scripts/power_report.py``)
     - the sign-off's ``power/instances.tsv``, ``activity/activity.tcl`` and report of a run
     - every file and figure it needs is there and every line is read; it writes the groups,
       units, clock gates, ungated flops, clock tree, repeaters and SRAM reads
   * - ``traffic-window-check`` (``scripts/traffic_window.py``)
     - a simulation of the locked bench's workload with a monitor bound into the top
     - the window configurations' ``from_ns`` and ``to_ns`` are the first and last lane word of
       the simulation, and its clock is the bench's period
   * - ``lp-lockstep``
     - every run of the locked bench with release 1.2's top and release 2.1's side by side
     - every run passes, and every port of both tops and of all eight slices is equal at every
       cycle, four-state
   * - ``lp-equiv`` (``tests/formal/lp_prove.sh``, Yosys and ABC)
     - release 1.2's and release 2.1's RTL at each level, the SRAMs replaced by a stand-in
       whose read data change only after a read and whose inputs are compared under their enables
     - the miter's property is proved; a run that ends without a proof fails as undecided
   * - ``lp-equiv-units`` (``tests/formal/lp_units.sh``, Yosys, ABC and sby)
     - release 1.2's and release 2.1's RTL of the eight slice units that release 2.1 changes,
       one cycle a step with each clock gate taken as its enable
     - every unit is proved equivalent at its ports; an undecided unit fails the target
   * - the ECO stage's limit check (``flow/lp/eco.tcl``)
     - the routed level after the ECO, extracted by OpenROAD with the fitted factors of each
       corner, and the constraints' transition limit
     - no pin is over its slew, capacitance or fanout limit at any corner; otherwise the stage
       deletes its outputs and stops

Each has a spoiled target that must fail: ``lp-arrival-spoiled`` a summary with one group moved
by 0.2 ns and a missing summary, ``lp-traffic-spoiled`` the two releases swapped and a missing
run, ``slack-compare-spoiled`` an endpoint missing from the design, a 1 ps bound and a missing
table, ``power-report-spoiled`` an ``instances.tsv`` cut inside a line and at a line's end and a
report without ``workload_ns``, ``traffic-window-check-spoiled`` a window one cycle late and a log
without the monitor's lines, ``lp-lockstep-spoiled`` a line-data gate on valid lines alone, which
the bench passes, and ``lp-equiv-spoiled`` a gate opened a cycle early. ``lp-equiv`` proves the
top and leaves the slice undecided, and its spoiled case finds no difference at the slice within
its budget (run R030), so neither target passes as committed. The equivalence tool's own run,
``lp-equiv-tool``, fails at the slice on the read data that its SRAM boxes leave free and gives no
answer at the top.

From release 2.2 on, ``build/lp/src`` holds release 2.2's RTL, which the checks above with
``LP=1`` read, and ``lp-lockstep``, ``lp-equiv``, ``lp-equiv-units`` and ``lp-equiv-tool`` read
release 2.1's own RTL in ``build/lp/src21``: they check its clock gates against release 1.2,
and release 2.2's mend changes what the ports do. The mend is checked by the bench's four tests
of its faults (``region_fill``, ``counter_rate``, ``counter_load`` and ``reset_held``, in
release 2.2's runs of ``pgd_top_lp`` and ``pgd_slice_lp``), each seen to fail on release 2.1's
RTL (run R033). On release 2.2 ``lp-traffic`` fails at the slice, 19.286 mW over the window
against release 1.2's 19.259 mW, and passes at the block (run R033); the item stands in
``signoff/pending``.

``lp-equiv-units`` compares each unit at its ports. An input that a unit reads only with a
valid bit is shared between the copies only while that bit is set, and an output that the next
unit reads only with a valid bit is compared only then. Each proof is ABC's signal
correspondence or k-induction with yices over the registers that both copies hold alike; stage 6
is two proofs, since its CRC trees leave a single one undecided. All eight units are proved
(run R032, about 2 minutes), and ``lp-equiv-units-spoiled`` ends with a counterexample at stage 7
for the write data loaded a cycle late. The unit proofs give the slice's ports only through a
hand argument that joins them (no condition crosses a unit boundary in a combinational loop, so
each holds in every cycle by induction), with ``lp-equiv``'s SRAM stand-in, the clock gates taken
as enables, registers starting from reset and functional mode; none of these is checked by the
target, so the slice's equivalence stays short of a machine proof. The glue modules are checked
to differ only in their ``scan_en`` lines.

The ECO stage's limit check failed on run R030's flow, rebuilt in run R031: three pins at
1.22 ns against 1.0 ns, the stage's outputs deleted and make stopped. ``make
lp-extraction-compare`` is a report, not a check: it lists the nets that the router's extraction
and OpenROAD's read more than 20% apart on both routed levels, and fails only when a file is
missing or a routed net has no OpenROAD extraction.
