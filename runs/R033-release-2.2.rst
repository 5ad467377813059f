R033: release 2.2, three RTL faults mended
==========================================

Release 2.1 had three faults of the RTL, which every earlier release shares: the frame right
behind a POS frame of 2,033 or 2,034 bytes was discarded as ``REGION``, counter reads made the
merge hold output beats (0.935 beats a cycle with counters read back to back, and frames lost as
``QUEUE`` at 0.94 beats a cycle offered), and ``STATUS`` read "core ready" for two edges after a
fabric reset while the core was held in reset. This run mended all three in one RTL change
(``eco/mend_rtl.patch``, commit d62be57), added a bench test of each, laid both levels out again
with release 2.1's flow, and signed release 2.2 off. Every figure below comes from the working
build of the commits named, or from the record run's build of a clean checkout of 67d9f79, whose
routed DEFs of both levels equal the working build's byte for byte.

Causes and mends
----------------

- Read-ahead. The buffer manager raised the read-ahead of a frame's first line from the
  registered length of the open frame, at 127 or 128 lines. A frame whose closing word completes
  its 127th line closes before that length is registered, so its first line was never read
  ahead, and the next frame's first stripe, due in that line one word later, found it unread.
  The read-ahead now starts at 126 lines, at least three words ahead of any such close.
- Counter reads. Every EOP beat needed a port A slot of its own, and a register read took the
  slot ahead of the four-entry event queue, so with an EOP in almost every cycle the queue stayed
  full and the merge held an EOP beat for each read. A read that waited instead broke the
  bench's bound of 4 to 12 wait states on core accesses (25 to 127 were seen), so the slots had
  to come from the events: the engine now gathers each counter's frames and bytes in flops (32
  counters, 7 and 16 bits) and adds them by one read-modify-write a visit. A register read is a
  visit of its own counter, ahead of the others, and returns the sum that it writes back. The
  merge's hold went with the queue. A first version returned the sum a cycle later from the
  write stage, which made the locked workload run 7,242 cycles against its 7,241; the sum now
  goes out from the add stage in the cycle of the old read data.
- Core reset seen by the fabric. The fabric's two-flop synchronizer of ``core_rst_n`` was
  cleared by the fabric reset to "out of reset" and first sampled the core reset at the third
  edge. It now has no reset.

The bench's four tests (commit e289cf1) fail on release 2.1's RTL and pass on release 2.2's, at
7.968 ns, 8.573 ns and 7.5 ns:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.1
     - Release 2.2
   * - ``region_fill``
     - 15 failures: 8 of 32 pairs lose the short frame, ``REGION`` counts 1 or 2
     - pass
   * - ``counter_rate``
     - 93 beats in the worst 100 cycles, 0.934 over the window
     - pass, 1.000
   * - ``counter_load``
     - frames lost as ``QUEUE`` from cycle 13,309 on
     - pass, every frame and counter exact
   * - ``reset_held``
     - ``STATUS`` 0x00000042 at the third edge, a core access waits before its ERROR
     - pass

Every earlier bench run of release 2.1's designs passes on release 2.2 with the same figures
(workload 7,241 cycles, 1.000 beats a cycle, first beat 14 cycles), and the four-state reset
check passes on its RTL.

Layout
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Result
   * - 1
     - release 2.1's, on the mended RTL (d62be57)
     - the top's budget of 4.0 ns from ``core_rst_n`` to the slices' pins missed by 0.729 ns
       at the ECO: the new slice's Liberty view gives the pin 1.43 ns of setup, where release
       2.1's gave -0.47 ns. The placer had put the slice's synchronizer flop
       ``u_reset_sync.meta`` 490 um from the pin, behind 17 buffers (2.56 ns from the pin).
   * - 2
     - the synchronizer's flops fixed beside the pin after global placement
     - the slice's pin setup back under the budget; the top's ECO stage stopped on its limit
       check: ``scan_en_tree_0_1059/X`` with 9 loads against the fanout limit of 8, a leaf of
       eight whose slice pin gained its antenna diode at global route
   * - 3
     - a slice pin counted twice on a held tree's leaf (4eb9e12)
     - every limit met at sign-off: setup +0.298 ns in the slice and +0.182 ns at the top, hold
       +0.063 and +0.072 ns. The first record run (below) was made on this flow.
   * - 4
     - trial 3 with the slice's clock tree built of inverters alone
     - the slice's window power 20.273 mW, over release 1.2's 19.259 mW; setup +0.052 ns in the
       flow. Dropped.
   * - 5
     - trial 3 with the slice's tree leaves of ``buf_2`` and ``buf_4`` (bbee7d1)
     - the slice's window power 18.959 mW, the block's 88.341 mW; setup +0.344 ns and hold
       +0.079 ns in the slice, +0.308 ns and +0.073 ns at the top, SIGNOFF PASS at both in a
       second record run; but ``make lp-arrival`` failed 12 of 18 port groups, the ``core_clk``
       groups up to +0.447 ns at slow and the ``hclk`` groups up to -0.146 ns. Dropped, and its
       record reverted (f5b8aa3).

The first record run on trial 3 gave SIGNOFF PASS at both of release 2.2's configurations, but
``make lp-traffic`` failed: the slice drew 19.286 mW over the traffic window against release
1.2's 19.259 mW (the block 89.797 mW against 91.168 mW). The power report put the difference in
the clock group, 4.011 mW against release 2.1's 3.58 mW, while the sequential, combinational and
SRAM groups matched release 2.1's within 0.03 mW. Release 2.1's tree held 817 inverters and 216
buffers; trial 3's held 846 buffers, 335 of them ``buf_8`` leaves, which took 1.97 mW of the
tree's 3.64 mW. Trial 4 drew more. Trial 5 met the window, but its weaker leaves put the slice's
lane flops 0.45 ns later at the slow corner, and the top's tree, balanced to the slices, moved the
port registers with them, which breaks the chip's clock balance that the 0.1 ns bound keeps. A
power miss of 0.14% at the slice, with the block within its budget, weighs less, so release 2.2
is trial 3, and the slice's window power stays open in ``signoff/pending``.

Record run
----------

The build of a clean checkout of commit 67d9f79 (trial 3's flow), then ``make signoff
SIGNOFF_FLAGS=--record`` over all ten configurations with make's ``-j3``: 1 h 45 min. runs/signoff.csv
was written by it and is committed as d8d1a62.

.. code-block:: text

   SIGNOFF PASS pgd_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_csf: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN pgd_top_csf (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_sg2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_sg2: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_lp: 30 passed; not applicable: lock, rebuilt, faults, record

Only release 2.2's rows of the record changed; the eight earlier configurations repeated their
figures. The routed DEFs of the grade 1, ECO and grade 2 levels in that build equal those of the
working build of the earlier flow byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pgd_slice_lp``
     - ``pgd_top_lp``
     - Release 2.1 (run R032)
   * - Setup at 7.968 ns, slow (ns)
     - +0.298
     - +0.182
     - +0.242 / +0.034
   * - Hold (ns)
     - +0.063
     - +0.072
     - +0.061 / +0.075
   * - Transition
     - within 1.0 ns (``electrical`` 19 of 19)
     - within 1.0 ns (``electrical`` 19 of 19)
     - within 1.0 ns
   * - Power, whole run (mW)
     - 8.999
     - 44.245 for the block
     - 8.721 / 43.480
   * - Power, traffic window (mW, ``make lp-traffic``)
     - 19.286 (release 1.2: 19.259)
     - 89.797 for the block (release 1.2: 91.168)
     - 18.823 / 88.347
   * - Cells synthesized
     - 19,488
     - 16,704
     - 19,362 / 12,910
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20 / 27 of 30, 18 of 20

The top's mutant survivors are 0 (bit 22 of the forwarded frame count, which no run from a
reset reaches), 19, 21 and 106, as in release 2.1, whose draw also left 90, a flag of the event
queue that release 2.2 no longer has. The slice's are release 2.1's.

The project's checks ran in the same ``make signoff``: every check of the five designs passed,
with release 2.2's scan shift (4 chains of the slice, 1,244 shift cycles; 22 of the top, 1,686),
reset simulation, flat timing (func: slow setup +0.182 ns, fast hold +0.063 ns; shift: slow
setup +1.359 ns, the longest reset path 6.876 ns), port latency, ``lp-banned`` (0 of 16 files),
``lp-capture`` (128 and 64 read-data pins) and ``lp-arrival`` (18 groups within 0.084 ns of
release 2.0's), but ``make lp-traffic`` failed. It first refused the top's window configuration,
which counted each slice at release 2.1's 18.8233 mW; with release 2.2's 19.2862 mW (fefb4a0) it
found the block within (89.797 against 91.168 mW) and the slice 0.027 mW over (19.286 against
19.259 mW). Trials 4 and 5 followed from that.

Trial 5 was recorded in a second run (``SIGNOFF_CONFIGS="pgd_slice_lp pgd_top_lp"`` with
``--record`` on the same build brought to bbee7d1, SIGNOFF PASS at both) and dropped on its port
arrival; its record was reverted and the build brought back to trial 3's flow (f5b8aa3), whose
routed levels it rebuilt with the first record's clock tree, cell for cell.

Outside ``make signoff``, on the working build: ``make lp-equiv-units`` proves release 2.1's eight
changed units against release 1.2 (``build/lp/src21``), and ``make pgd_slice-lp-check`` passes
(utilization 56.8%).

Extra DRC rules
---------------

The kit's extra rules on release 2.2's GDS, from copies of the two configurations with
``extra_rules = true`` and ``--only drc``, with 3 jobs:

- Slice (``pgd_slice_lp``): PASS, 3 of 3 items, 862 rules, no marker in any deck, 645 s. It ran
  beside the project's checks of the record run.
- Top (``pgd_top_lp``): run with 3 jobs beside the release run and CI, and stopped unfinished
  after about an hour to land the work: two of its six extra decks had ended, with no marker;
  the others had not. The top's extra rules are not checked on release 2.2.

Release run
-----------

The build of the record run, after trial 5's second record, was brought back to trial 3's flow by
make at commit f5b8aa3, which holds the first record (``make -j3 lp``, which redid every stage
from the clock tree on at every level that release 2.2 builds on). The two configurations were
then signed off with ``--release``, as ``make signoff`` runs them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pgd_slice_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pgd_top_lp: 31 passed; not applicable: lock, rebuilt, faults

Every figure equals the first record's (setup 0.29843 and 0.1817 ns, hold 0.063406 and 0.072063
ns, 8.9992 and 44.245 mW), so the layouts are trial 3's. The project's checks were not run again
through make after the release run: those of the first record ran on the same layouts, and
``make LP=1 flat-timing`` rerun on the rebuilt netlists gave the same figures. The report
excerpts in ``runs/excerpts/R033/`` were written by ``scripts/report_excerpts.py`` from the release
run's reports and its console log, with the release 2.2 targets' lines of the record run and the
``lp-traffic`` rerun appended to it; that rerun named release 2.2 ``release-2.1``, as
``lp.mk`` did until 187703d.

CI
--

``.ci/run`` in a clean clone of 67d9f79 with an empty HOME: 33 passed, 0 failed, beside the record
run at the lowest priority, in a clean clone of f5b8aa3, the last commit that changes code or
flow, beside the release run, and in a clean clone of 65e9809: 33 passed, 0 failed each time.
