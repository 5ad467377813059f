R032: release 2.1, record run and release run
=============================================

The build of a clean checkout of commit 5ded5de (run R031's trial T8 in the flow), then
``make signoff SIGNOFF_FLAGS=--record`` over all ten configurations: 1 h 50 min with make's
``-j3``, make exit 0, every step of the console log kept. runs/signoff.csv was written by it and
is committed as bce1443. Short excerpts of the reports are in ``runs/excerpts/R032/``, written by
``scripts/report_excerpts.py`` from the release run below and its build.

Verdicts
--------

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

Of the recorded figures only ``pgd_top_lp``'s changed; the nine other configurations repeated
run R030's, which repeated run R027's for the eight earlier ones. ``pgd_top_csf`` stays OPEN on
its frozen tool item alone.

Release 2.1's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pgd_slice_lp``
     - ``pgd_top_lp``
     - Run R030
   * - Setup at 7.968 ns, slow (ns)
     - +0.242
     - +0.034
     - +0.242 / +0.297
   * - Hold (ns)
     - +0.061
     - +0.075
     - +0.061 / +0.068
   * - Transition, worst pin at slow
     - within 1.0 ns
     - within 1.0 ns (``electrical`` 19 of 19)
     - slice within; top 1.217 ns at three pins
   * - Power, whole run (mW)
     - 8.721
     - 43.480 for the block
     - 8.721 / 43.449
   * - Power, traffic window (mW, ``make lp-traffic``)
     - 18.823 (release 1.2: 19.259)
     - 88.347 for the block (release 1.2: 91.168)
     - 18.823 / 88.33
   * - Cell area (um2)
     - 461,210
     - 646,039
     - 461,210 / 646,445

The top's setup margin is small. Its worst paths are the counter engine's byte count and
``scan_out[18]``, 0.02 to 0.03 ns in hand in the flow, after the held buffers of trial T8 and the
diodes changed the centre's routes (run R031). It meets the specification's limit, and no
figure of the release rests on more than that.

The project's checks
--------------------

All ran in the same ``make signoff`` and passed:

- ``make LP=1 checks``: reset simulation on the RTL and the netlist, scan shift through 4 chains
  of the slice (1,244 shift cycles) and 22 of the top (1,547), flat timing (func: slow setup
  +0.034 ns, fast hold +0.061 ns; shift: slow setup +0.642 ns), and port latency at all three
  corners. The other four designs' checks passed too.
- ``make lp-banned``: 0 of 16 files hold a banned cell. ``make lp-capture``: every read-data pin
  drives one flop, at most 77.5 um away in the slice and 28.1 um at the top.
- ``make lp-arrival``: all 18 port groups within 0.060 ns of release 2.0's (the lanes at fast and
  the AHB inputs at slow).
- ``make lp-traffic``: release 2.1 draws less than release 1.2 over the window, slice and block.
- The ECO's, release 1.2's and grade 2's own targets, as in run R030.

Outside ``make signoff``, on the working build of the same commits: ``make lp-equiv-units`` and
``make lp-equiv-units-spoiled`` (all eight units proved in about 2 minutes, and a counterexample
at stage 7 for the spoiled gate), ``make unit-regs`` and ``make unit-regs-spoiled``. The ECO
stage's limit check failed on run R030's flow as it must (run R031). ``make lp-equiv`` and
``make lp-lockstep`` were not run again: release 2.1's RTL has not changed since run R030.

Extra DRC rules
---------------

The kit's extra rules were run on both GDS of this record's build from copies of the two
configurations with ``extra_rules = true`` and ``--only drc``, kept in the build folder (the
sign-off leaves them out over 10,000 cells), each alone on the machine with 3 jobs, after the
record run and before the release run:

- Slice (``pgd_slice_lp``): PASS, 3 of 3 items, no marker in any deck, 592 s.
- Top (``pgd_top_lp``): PASS, 3 of 3 items, 1,464 s, the slice read as a black box whose own run
  passed. The last extra deck's log lists three minimum-area markers, all inside slice outlines
  at the slices' north pins, where a top wire ends on a slice pin: ``M2.d`` at (5096.6, 1169.5)
  in slice 3 and at (4344.5, 1170.4) in slice 2, and ``M4.d`` at (2406.2, 1169.1) in slice 1.
  Releases 1.2 and 2.0 showed the same kind, whose shapes merged with the slice's own metal
  measured 0.1449 um2 against the rule's 0.144 um2; the merged area of these three was not
  measured.

Release run
-----------

``make signoff SIGNOFF_CONFIGS="pgd_slice_lp pgd_top_lp" SIGNOFF_FLAGS=--release`` on the same
build at commit bce1443, which holds this record, after the extra DRC runs: 27 min, make exit 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pgd_slice_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pgd_top_lp: 31 passed; not applicable: lock, rebuilt, faults

The project's own checks then passed on all five designs, with release 2.1's banned-cell count,
capture check, port arrival and window power, the ECO's and release 1.2's targets and mask
comparison, and grade 2's banned-cell count. Make reran only the checks whose inputs had
changed; flat timing and port latency were read from the record run's results, as their inputs
had not. The release run emptied the two configurations' sign-off folders, so the report
excerpts in ``runs/excerpts/R032/`` are the release run's, with the extra DRC runs' output
(``extra_drc.txt``).

CI
--

``.ci/run`` in a clean clone of 5ded5de with an empty HOME: 33 passed, 0 failed, with the slice
register bench in it. It ran beside the record run at the lowest priority.
