R025: release 1.2, client signal fail as a metal-only change
============================================================

Release 1.2 adds the client signal fail bit, bit 3 of ``PSTATUS[p]``, to the ECO slice of release
1.1 in metal alone, on the spare cells that release 1.1 placed (Specification, Client signal
fail, a metal-only change). The figures of the sections Record run and Extra DRC rules are from
the build of a clean checkout of commit 9473fd0 and its whole sign-off with ``--record``. The trials before it ran
on the working build of the same session, each on the layout of the commit named with it, and
were judged by the sign-off's own checks, run with ``--only``.

The change
----------

The patch (``eco/csf_rtl.patch``) adds ten flops and the logic round them to the hunt stage and
the slice's register block. The gates and flops are laid onto the spares by the plan, as the
Specification describes, and the stage routes only the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * -
     - Slice
   * - Spares used, of those placed
     - 135 of 240: 10 of 40 ``sdfrbp_1``, 31 of 40 ``nand2_2``, 34 of 40 ``nor2_2``, 19 of 40
       ``inv_2``, 18 of 20 ``a21oi_2``, 13 of 20 ``o21ai_1``, 10 of 20 ``mux2_2``, 0 of 20 ``buf_2``
   * - Nets of the 1.1 logic read through a spare of their own (under 2.1 ns of slack)
     - 16, the two history bytes of stage 4: 12 through an inverter pair, 4 through a copy of
       their ``nand2`` driver, since they already drive 8 loads
   * - Nets touched: new, tie nets that lost spare pins, existing nets that gained a load,
       existing nets that passed a pin
     - 371: 135, 135, 90, 11
   * - Wires of touched nets cleared, kept and given new branches
     - 146, 90
   * - New flops' clock leaf, reset and scan-enable nets, distance from the flop
     - 6 to 44 um, 13 to 75 um, 13 to 457 um
   * - Nets of the new logic, half the bounding box of their pins
     - 254 um on average, at most 1,054 um
   * - Cells added, removed, moved or resized, fill included
     - none (the stage's own check, and the sign-off's frozen check)

Few scan-enable nets of the slice have room for one more load under the cells' fanout limit of
8, so four of the new flops take one 255 to 457 um away. Scan enable is constant in functional
mode and the shift clock is 25 MHz, and the sign-off's slew and capacitance checks pass on those
nets.

Trials
------

Each trial below changed what the one before it showed to be wrong. All slack figures are the
sign-off's worst functional setup slack at the slow corner and worst hold slack at the fast
corner of the slice, against +0.158 ns and +0.077 ns for release 1.1 (run R024).

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Layout
     - Sign-off finding
     - Change that followed
   * - First plan (981d0cf): twelve flops, UPI of each of the four positions registered in
       stage 4 from the descrambler's output, each gate on the nearest spare
     - setup -0.078 ns through ``_17282_`` (a history byte, 106 fF after the new wire),
       13 pins over the fanout limit of 8 (descrambler flops, history bytes, a clock leaf,
       reset and scan-enable nets)
     - UPI of the word's own bytes tested a cycle later on the hunt word (ten flops, RTL
       patch changed); nets under 2.1 ns read through a spare of their own; every net within
       the fanout limit; each new flop on nets with room (6d1eebe)
   * - Second plan, routed in place
     - setup +0.101 ns, hold +0.082 ns; but the router moved 52 nets that the change did not
       touch, and ``set_dont_touch`` on them changed nothing
     - touched nets routed in a session of their own with every other net held as special
       wiring (31c86b0)
   * - Held routing
     - every untouched net kept its wiring; setup -0.290 ns on the new logic's own path, from
       ``hunt_word[53]`` through ten spares to ``csf_3``, with wires of 90 to 170 fF driven by
       ``o21ai_1`` and ``nand2_2`` spares
     - wires weigh eight times only on nets with under 2.1 ns of slack, so that long wires go
       to registers with slack and the decision logic draws together; the decision path weighs
       three times; the plan's DEF reader took in the cells that timing repair placed, which
       it had missed (d8e6565)
   * - Third plan
     - setup +0.126 ns; one 1.1 net (``_22293_/Y``, an ``inv_1``) at 300.7 fF against its
       300 fF limit in shift mode, from the new wires' coupling
     - new nets routed at twice the layers' spacing (d8e6565, with the weights above)
   * - Fourth plan, first trial of the top
     - slice setup +0.113 ns; the top's routing check found 10 shorts of the top's own wires
       against the new slice abstract (Metal2 at slice 3's west edge, Metal5 over slice 2) and
       its LVS one wire touching the slice's Metal5
     - the top's wires over every slice instance block the new wires, first 0.6 um off, which
       left the Metal2 shorts since the abstract grows the slice's shapes by about 2 um, then
       3 um off (f8a0e83)
   * - Final layout
     - slice setup +0.146 ns, hold +0.073 ns; the top's routing check passes
     - the record run below

The stage's own timing check reads the kit's nominal extraction, and the sign-off scales the
capacitance by 1.12 at the slow corner. On the new logic's long wires the two differed by up to
0.8 ns (+0.530 ns in the stage against -0.290 ns in the sign-off on one path), so the stage's
check is a floor and the sign-off decides.

Record run
----------

The build of a clean checkout of commit 9473fd0 (the flow and the checks as at e1a265d; the commits
after it change documents, the pictures' script and target, and the pending list's wording) took about two minutes, and ``make signoff
SIGNOFF_FLAGS=--record`` then ran in 91 minutes on 15 cores, with 12 sign-off jobs. Make exited
0. The sign-off wrote ``runs/signoff.csv``, committed as e6b79dd.

The sign-off's lock check read N/A in every configuration, since the clean checkout had no copy
of the locked limits beside it; ``signoff lock`` run in the working checkout the same day found
none of the locked files missing or changed. Short excerpts of the reports are in
``runs/excerpts/R025/``, written by ``scripts/report_excerpts.py`` from the run's log and
reports.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - IR drop
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - ``pgd_slice``
     - PASS, 28 checks
     - +0.267
     - +0.077
     - 14.40
     - 0.042%
     -
     -
   * - ``pgd_top``
     - PASS, 29 checks
     - +0.603
     - +0.100
     - 67.86
     - 0.045%
     -
     -
   * - ``pgd_slice_eco``
     - PASS, 29 checks
     - +0.158
     - +0.077
     - 15.15
     - 0.061%
     - 4,635, 2,013, 46, 25
     - 7,027
   * - ``pgd_top_eco``
     - PASS, 30 checks
     - +0.264
     - +0.069
     - 71.11
     - 0.049%
     - 1,185, 363, 3, 307
     - 2,926
   * - ``pgd_slice_csf``
     - PASS, 29 checks
     - +0.146
     - +0.073
     - 15.34
     - 0.063%
     - 0, 0, 0, 0
     - 371
   * - ``pgd_top_csf``
     - OPEN, 29 checks passed; open: frozen (tool item)
     - +0.264
     - +0.069
     - 71.86
     - 0.049%
     - not read: the frozen check stops
     -

The four configurations of releases 1.0 to 1.1 repeat run R024's figures. The patched bench
passed its twelve runs at both 1.2 levels, the client signal fail part among them, in 34.1 s
of simulation at the slice and 35.4 s at the top; mutants 29 of 30 and 18 of 20 at the slice
(survivor 28, proved equivalent by ``make mutant-proofs``), 28 of 30 and 18 of 20 at the top;
lines and branches 100%. The equivalence checks of the 1.2 slice passed against the synthesis of
the patched RTL (equiv, every point proved) and the patched RTL itself (rtl): 3,919 of 3,933
registers' next states proved and 14 CRC bits of the back end left to the check's random runs,
as release 1.1 left 17; every flop of the change is proved. LVS, DRC (main rules), antenna,
routing and the four-state gate simulation passed at both levels.

Worst paths, slice, 1.1 (``pgd_slice_eco``) against 1.2 (``pgd_slice_csf``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - setup, func, slow
     - +0.158 ns, ``u_back.u_gather.out_path[1]`` to ``u_back.u_fbm.gen_bank[2].bank_wr[4]``
     - +0.146 ns, ``u_back.u_gather.out_path[0]`` to ``u_back.u_fbm.ram_write[3]``
   * - hold, func and shift, fast
     - +0.077 ns, ``u_back.u_fbm.ram_write_data[3][6]`` to the SRAM's ``A_DIN[6]``
     - +0.073 ns, ``u_back.u_gather.gen_bank[2].bank_hold[10]`` to ``spare_11_sdfrbp_1/SCD``, a
       new flop's scan input on its chain
   * - setup, shift, slow
     - +2.531 ns
     - +2.511 ns

Neither setup path runs through a spare that the change uses; where the 12 ps of the worst path
came from was not traced. The top's own worst paths and slacks are release 1.1's at every
corner and mode.

The project's checks after the sign-off (``make CSF=1 checks`` and the 1.2 targets), on this
build:

- Scan shift: all 22 chains shift, the slice's four at 976, 980, 982 and 978 flops.
- Four-state reset simulation of the patched RTL and of the 1.2 netlists: pass.
- Flat timing of the 1.2 slices inside the top: setup +0.355 ns (func) and +0.822 ns (shift)
  at slow, hold +0.066 ns (func) and +0.067 ns (shift) at fast, against +0.366, +0.842 and
  +0.074 ns for release 1.1.
- Port latency: every port group within 0.016 ns of release 1.1 (the slow lane inputs' largest
  arrival, 2.366 to 2.382 ns), all pass.
- Targets (``make csf-targets``): 135 of 240 spares used, the farthest pin of each used spare
  404 um away at the median, 419 um on average and 1,053.5 um at most (``spare_01_sdfrbp_1``,
  whose output crosses to the multiplexer ``spare_11_mux2_0``); 36 spares have a pin over
  500 um away, the ten flops 293 to 1,054 um. 371 nets rerouted, each with its reason, and the
  sign-off's nets_rerouted is 371.
- Masks (``make csf-masks``): the slice's GDS differs from release 1.1 on 9 of 33 layers and the
  top's merged GDS on 9 of 40, in both Metal1 to Metal5 and Via1 to Via4 alone; no text changed,
  no base layer differs. Metal4 changed most: 5,364 um2 of XOR in a slice, 21,457 um2 in the
  top.
- Top layout (``make csf-top-layout``): the top's 1.2 DEF equals release 1.1's byte for byte.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran on the same build at commit e6b79dd, the commit
that holds the record (the code equal to 9473fd0's). It gave SIGNOFF PASS at ``pgd_slice``,
``pgd_top``, ``pgd_slice_eco``, ``pgd_top_eco`` and ``pgd_slice_csf``, with the release bars and
the comparison with the record (``record``) passing at each, and SIGNOFF FAIL at
``pgd_top_csf``: 30 checks passed, the record's comparison among them, and the frozen check
failed, since a release run allows no open item and the frozen check stops as it did in the
record run. The project's checks after it passed as in the record run: the scan shift and
four-state reset simulations of the three designs, the ECO's targets, and release 1.2's
targets, mask comparison and top layout comparison ran again; flat timing and port latency,
whose inputs had not changed, were read from the record run's results. Make exited 2 with
"sign-off failed: pgd_top_csf", after 77 minutes.

Release 1.2 is therefore not released. The five configurations of releases 1.0 to 1.1 and the
1.2 slice meet the release bars; the 1.2 top meets every bar but the frozen check, which cannot
run on it.

Extra DRC rules
---------------

The kit's extra rules were run once on each 1.2 GDS of this build, from copies of the two
configurations with ``extra_rules = true`` and ``--only drc`` (the sign-off leaves them out
over 10,000 cells):

- Slice: PASS, 862 rules, no marker, in 894 s with 3 jobs beside the record run.
- Top, with the 1.2 slices as black boxes that passed in the record run's ``pgd_slice_csf``:
  PASS, 862 rules, in 1,705 s with 6 jobs. Its deck log lists six minimum-area markers (two
  M2.d, one each of M3.d, M4.d and M5.d, and one more M5.d), every one inside a slice's
  outline within 80 um of its south edge, as release 1.1's top run listed six (run R024); the
  sign-off counts none of them. The slice's own run above, which reads the whole slice, has
  no marker.

What was not checked, or is open
--------------------------------

- The top's frozen check of release 1.2 does not run. The sign-off stops with "frozen.start is
  the final layout itself", because the 1.2 top's DEF equals the 1.1 top's DEF by design. It is
  listed in ``signoff/pending`` as a tool item, and ``make csf-top-layout`` compares the two
  DEFs byte for byte in its stead, with ``make csf-masks`` comparing the two GDS layer by layer.
- The router leaves a loop of wire on three touched nets, each where one net enters two pins
  of a spare that stands in for a gate of fewer inputs (``u_front.u_hunt.g_bank[2].held[42]``,
  ``u_front.u_hunt.hunt_word[51]``, ``u_regs.request_addr[5]``). A loop joins two points of the
  same net twice; it is no open and no short, and the sign-off's routing, DRC and LVS checks
  pass. The stage lists loops and stops on any other wiring fault.
- In the routing session the router reports the slice's own held wires beside the blocked top
  wires, where a top wire ends on a slice pin (4,833 such reports). They are release 1.1's
  shapes, which the top already routed to, and the session counts only violations that involve
  a touched net, of which there are none.
- The release run (``--release``) fails at ``pgd_top_csf`` on the frozen check alone, as above, so
  release 1.2 is not released.
