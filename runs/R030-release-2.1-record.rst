R030: release 2.1, record run
=============================

The build of a clean checkout of commit b9ce4ff, then ``make signoff SIGNOFF_FLAGS=--record``
over all ten configurations (over 2 h 20 min; the machine was shut down before make ended, so its exit status and the console log's last part were lost). Release 2.1's figures in the
README, the Specification and the Integration notes come from this run. runs/signoff.csv was
written by it and is committed as 47da873. Its report excerpts (``runs/excerpts/R030/``) were
never committed, and the reports they come from were lost with the machine; the excerpts of
release 2.1's next record run are in ``runs/excerpts/R032/``.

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
   SIGNOFF OPEN pgd_top_lp (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record


The eight earlier configurations repeated run R027's figures. ``pgd_top_lp`` is OPEN on its
``electrical`` check alone, the row that ``signoff/pending`` lists (run R029):

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 68 s
   fail slew/func/slow_1p08V_125C: 3 pins over; worst wire14211/A 1.217 ns (at most 1), _11756_/A_N 1.217 ns (at most 1)

With an item open, no release run of release 2.1 was made: the release bars allow nothing open.

Release 2.1's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pgd_slice_lp``
     - ``pgd_top_lp``
     - Release 2.0 (run R027)
   * - Setup at 7.968 ns, slow (ns)
     - +0.242
     - +0.297
     - +0.334 / +0.193
   * - Hold, fast (ns)
     - +0.061
     - +0.068
     - +0.065 / +0.084
   * - Power, whole run (mW); energy (nJ)
     - 8.721; 503.2
     - 43.449 (the block, each slice at its own run's 8.721 mW); 2,506.9
     - 17.096 / 79.752
   * - Groups: clock / sequential / combinational / macro (mW)
     - 2.63 / 3.42 / 2.24 / 0.43
     - 3.67 / 3.33 / 1.56 / 34.89
     - 3.78 / 7.67 / 5.03 / 0.62 (slice)
   * - Run length (cycles)
     - 7,241
     - 7,241
     - 7,241
   * - Cells synthesized
     - 19,362
     - 12,910
     - 19,779 / 13,252
   * - Static IR drop
     - 0.050%
     - 0.049%
     - 0.073% / 0.048%
   * - Port-register skew (ns)
     - 0.034
     - 0.096
     - 0.067 / 0.168
   * - Mutants caught, draw unchanged
     - 29 of 30, control 18 of 20
     - 27 of 30, control 18 of 20
     - 29 of 30 and 18 of 20 / 28 of 30 and 18 of 20

The power goals (15.3 and 71.8 mW) and the run length goal (exactly 7,241 cycles) pass in the
sign-off's ``goals`` check at both levels. The top's survivors are 0, 19, 21, 90 and 106; 21 is
new (Open items of the README).


The project's checks after the sign-off (``make LP=1 checks`` and release 2.1's targets):

Of these, the log that was kept shows the project's checks passing on the ECO, release 1.2 and
release 2.0 designs, and for release 2.1 the banned-cell count (0 in 16 files), the capture check
and ``make lp-arrival`` (all 18 port groups within 0.081 ns of release 2.0's). ``make LP=1
checks``' last steps and ``make lp-traffic`` were still running when the machine was shut down,
and their results were lost: they are not counted as passed here. The traffic-window figures
above come from the window configurations' power runs of run R029's working build.

Extra DRC rules
---------------

- Slice (``pgd_slice_lp``): PASS, 3 of 3, no marker, 662 s with 3 jobs. It ran beside the record
  run's last checks, not alone on the machine.
- Top (``pgd_top_lp``): started beside the same checks; its result was lost when the machine was
  shut down, so the top's extra rules on release 2.1 are not checked.

Not run or not checked
----------------------

- No release run of release 2.1 (see above).
- The top's extra DRC rules on release 2.1, and the slice's alone on the machine.
- The power picture of the slice (``make doc/images/pgd_slice_lp_power.png``) was not drawn.
- ``make lp-equiv``: the top's proof holds (Yosys and ABC, 337 s); the slice's did not end in
  about 37 minutes and its spoiled case found no difference in its budget. ``make lp-lockstep``
  passed 12 of 12 bench runs with every port equal at every cycle. Neither is part of
  ``make signoff``; both were run on the same patch in the working build.
- Glitch power; the typical corner and the shift mode in the slack comparison.
