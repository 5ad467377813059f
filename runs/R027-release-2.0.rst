R027: release 2.0, speed grade 2, record and release runs
=========================================================

Release 2.0 is speed grade 2: release 1.2's function laid out anew at 125.50 MHz (7.968 ns) on
the requalified kit, in release 1.1's outline with its pins (Specification, Speed grade 2; run
R026 for the trials). The figures below come from the build of a clean checkout of commit
d0e7a3f and its whole sign-off, ``make signoff SIGNOFF_FLAGS=--record`` (99 minutes on 15 cores, with make exiting 0),
and from the release run of release 2.0 on the same build at the commit that holds that record.
Short excerpts of the reports are in ``runs/excerpts/R027/``, written by
``scripts/report_excerpts.py`` from the record run's sign-off reports and console log, and from
the release run's checks.

Record run
----------

The sign-off's verdict lines, in the order of the run:

- ``SIGNOFF PASS pgd_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``
- ``SIGNOFF PASS pgd_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record``
- ``SIGNOFF PASS pgd_slice_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record``
- ``SIGNOFF PASS pgd_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record``
- ``SIGNOFF PASS pgd_slice_csf: 29 passed; not applicable: lock, rebuilt, levels, faults, record``
- ``SIGNOFF OPEN pgd_top_csf (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, faults, record``
- ``SIGNOFF PASS pgd_slice_sg2: 29 passed; not applicable: lock, rebuilt, levels, faults, record``
- ``SIGNOFF PASS pgd_top_sg2: 30 passed; not applicable: lock, rebuilt, faults, record``

The lock check reads N/A in a clean checkout, which has no locked limits beside it; ``signoff
lock`` in the working checkout passed. The six earlier configurations repeated every figure
that run R025 recorded, so ``runs/signoff.csv`` gained only the rows of ``pgd_slice_sg2`` and
``pgd_top_sg2`` (commit f8e9e67). After the sign-off, every project check passed on the four
designs (scan shift, four-state reset, flat timing and port latency with ``ECO=1``, ``CSF=1`` and
``SG2=1`` and without), as did the ECO's targets, release 1.2's targets, mask comparison and top
layout comparison, and grade 2's banned-cell count.

In this run the project checks of the three earlier designs passed ``SG2=build/sg2`` to their
extraction, because ``sg2.mk`` named grade 2's build folder ``SG2``, the checks' own grade 2
flag: the top's SPEF of those checks was extracted with grade 2's slice abstract, and the port
latency of the ECO and of release 1.2 was labelled ``sg2``. Their figures equal run R025's, since
the two slice abstracts have the same outline and pins. Commit 5a52d52 renamed the folder's
variable, and the release run below ran those checks again from scratch.

Release run
-----------

``make signoff SIGNOFF_CONFIGS="pgd_slice_sg2 pgd_top_sg2" SIGNOFF_FLAGS=--release`` on the same build,
at commit f8e9e67 (which holds the record) and with the checks of the three earlier designs made
again from scratch after commit 5a52d52:

- ``SIGNOFF PASS pgd_slice_sg2: 30 passed; not applicable: lock, rebuilt, levels, faults``
- ``SIGNOFF PASS pgd_top_sg2: 31 passed; not applicable: lock, rebuilt, faults``

Both configurations pass the release bars, the comparison with the record included. After them every project check passed again on the four
designs, the three earlier ones made anew with the right slice abstracts and labels (their
figures equal run R025's), and so did the ECO's targets, release 1.2's targets and mask
comparison, the top's layout comparison and grade 2's banned-cell count; make exited 0 after
39 minutes.
The other configurations were not run again: release 2.0 is judged at its own two (Design review,
G4), and they repeated their recorded results in the record run. ``pgd_top_csf`` fails every
release run on its tool item, which belongs to release 1.2 (run R025).


Grade 2's figures
-----------------

.. list-table::
   :header-rows: 1

   * -
     - Slice (``pgd_slice_sg2``)
     - Top (``pgd_top_sg2``)
   * - Setup, slow, 5% OCV
     - +0.334 ns, the CRC check ``u_back.u_compact.out_path[0]`` to ``u_back.u_gather.out_fcs_ok``
     - +0.193 ns, ``u_counters.add_stage_event`` to ``u_core_regs.response[3]``
   * - Hold, fast
     - +0.065 ns, ``u_back.u_fbm.ram_write_data[3][3]`` to ``u_stripe3.u_ram/A_DIN[3]``
     - +0.084 ns, ``g_fifo[0]...g_entry[6].stored[138]`` to ``g_entry[3].stored[138]/SCD`` (shift chain)
   * - Worst slew against the constraints' 1.0 ns, slow
     - 0.825 ns (``_31122_/B``), 0 pins over
     - 0.862 ns (``held_repeater_72/A``), 0 pins over
   * - Cells synthesized, cell area after layout
     - 19,779, 461,690 um2
     - 13,252, 625,658 um2
   * - Utilization (floorplan check, cells over the free core)
     - 56.5%, against grade 1's 52.1%
     - centre 55.5%
   * - Spares, reach of the logic cells to the nearest cluster
     - 240 in 20 clusters; median 94.0 um, at most 444.2 um
     - 204 in 17 clusters; median 134.0 um, at most 1,960.8 um
   * - Capture flops beside their SRAM read-data pins
     - 128 read-data pins, one flop each with no cell between, median 10.8 um, at most 76.3 um
     - 64 read-data pins, median 8.1 um, at most 16.0 um
   * - Power at 125.50 MHz, typical corner
     - 17.1 mW
     - 79.8 mW for the block
   * - Static IR drop
     - 0.073%
     - 0.048%
   * - Mutants
     - 29 of 30 (one proved equivalent, one set aside) and 18 of 20; survivors ``path_gfp`` stuck at 1 (as in release 1.2, proved equivalent by ``make mutant-proofs``), 99 and 103
     - 28 of 30 and 18 of 20 (two proved equivalent); survivors 0 and 19, and 90 and 107 (control)
   * - Frozen check against release 1.1's final DEF
     - ports, pins, pin order and outline: 0 changes
     - ports, pins, pin order and outline: 0 changes

The project's checks on grade 2, after the record run (``make SG2=1 checks``):

- Scan shift: 4 slice chains of 979 flops; at the top 22 chains (the slices' 16 and the
  top's 1,282 to 1,283 on ``scan_in[16]`` to ``scan_in[20]`` and 143 on ``scan_in[21]``) shift
  in simulation with exactly their traced lengths.
- Four-state reset: every watched output known in every sample, on the RTL and the netlists.
- Flat timing across the hierarchy at 7.968 ns: func +0.635 ns setup at slow, hold +0.076 ns at
  fast; shift +1.254 ns at slow. The longest paths from ``core_rst_n``: 4.366 ns in func mode at
  slow (to ``u_slice3/u_reset_sync.held/RESET_B``, +3.946 ns against 8.5 ns) and 6.549 ns in
  shift mode (to ``g_fifo[0].u_fifo.in_line[0]/RESET_B``, +1.746 ns); from ``hresetn``, 2.100 and
  3.282 ns.
- Port latency: every group's clock arrival found at slow, typical and fast (Integration notes,
  Release 2.0); the sign-off's port-register skew is 0.067 ns in the slice and 0.168 ns at the
  top, against 0.5 ns.

Banned cells: ``make sg2-banned`` found none in the 16 files (both levels' synthesized and final netlists, final DEFs, LEF, pin order and three Liberty views); ``make sg2-banned-spoiled`` and ``make sg2-capture-spoiled`` failed their spoiled inputs as they must, on the working build of the same layout.

Extra DRC rules
---------------

The kit's extra rules were run on grade 2's GDS from copies of the two configurations with
``extra_rules = true`` and ``--only drc``, kept outside the repository (the sign-off leaves them
out over 10,000 cells), on the working build, whose grade 2 DEFs are byte for byte those of this
record's build and whose GDS differ from them only in the GDS date records:

- Slice: PASS, 862 rules, no marker, in 615 s with 3 jobs.
- Top: ERROR after 7,407 s with 4 jobs beside the record run: the machine's memory limit killed
  one deck's process (14 GB), so the check could not run and the top's extra rules are not
  checked. A second run, with 3 jobs and nothing else beside it at first, had not ended when this
  record was written. Release 2.0's sign-off does not rest on it: every sign-off run checks the
  main rules, and both grade 2 levels pass them.
- Top, run again during release 2.1's work with nothing else on the machine and 3 jobs (three
  decks at once fit the memory; the largest took about 14 GB in the first attempt): PASS, 3 of 3
  items, in 1,581 s, on the same record build (its DEFs and GDS unchanged since the release run).
  The slice is read as a black box whose own run passed. The deck logs list two ``M2.d``
  (minimum area) markers, both inside slice outlines where a top wire ends on a slice pin, at
  (4001.18, 1170.02) in slice 2 and (2612.54, 76.72) in slice 1. Merged with the slice's own
  Metal2 in the full GDS each shape is 0.1449 um2 against the rule's 0.144 um2, as for the six
  such markers of release 1.2, so nothing needs a fix in release 2.1.

Worst paths, first trial and release
------------------------------------

.. list-table::
   :header-rows: 1

   * -
     - Trial T1 (run R026)
     - Release 2.0
   * - Slice setup
     - +0.258 ns, an SRAM read into ``capture_data[39]`` through a buffer on 0.19 pF
     - +0.334 ns, the CRC check ``u_back.u_compact.out_path[0]`` to ``u_back.u_gather.out_fcs_ok``
   * - Slice hold, fast
     - +0.059 ns, ``ram_write_data[0][3]`` to ``A_DIN[3]``
     - +0.065 ns, ``u_back.u_fbm.ram_write_data[3][3]`` to ``u_stripe3.u_ram/A_DIN[3]``
   * - Top setup
     - +0.504 ns, ``u_counters.add_stage_event`` to ``u_core_regs.response[11]``
     - +0.193 ns, ``u_counters.add_stage_event`` to ``u_core_regs.response[3]``
   * - Worst data-net slew, routed slice
     - 1.66 ns (``o21ai_1`` on 111 fF)
     - 0.825 ns (``_31122_/B``), 0 pins over
   * - Flat reset path in shift mode, slow
     - 6.874 ns (+1.312 ns)
     - 6.549 ns (+1.746 ns)
