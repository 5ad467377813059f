R021: release 1.0, the frozen design and the ECO signed off
============================================================

We cloned commit e7da99e into an empty folder and ran ``make signoff
SIGNOFF_FLAGS='--release --record'``. The build went through to the end: both levels of the
frozen design, the requalified kit, the ECO of both levels, both hand-off sets, the project's
own checks on both designs and the ECO's targets all passed. The four sign-off runs stopped at
once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record and the release are two runs of the same build. The commits after e7da99e and up
to 80a70e5 change the bench, the mutant proofs, documents and the record, and no input of a
layout stage, so make rebuilt nothing in that folder after pulling them (the stamps hash
content).

- Record: the four configurations with ``signoff run -j 12 --record``, at commit 0452d9b,
  05:02 after a start at 04:28. ``runs/signoff.csv`` was written by it and committed as
  80a70e5.
- Release: ``make signoff SIGNOFF_FLAGS=--release`` at commit 80a70e5, which runs the four
  configurations against that record, the project's own checks and the ECO's targets.

::

   record run, 04:28 to 05:02
   SIGNOFF PASS pgd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_eco: 31 passed; not applicable: rebuilt, faults, record

   release run, make signoff SIGNOFF_FLAGS=--release at 80a70e5, 40 minutes
   SIGNOFF PASS pgd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pgd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pgd_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pgd_top_eco: 32 passed; not applicable: rebuilt, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

In the release run the record check passed at every configuration (18 of 18 figures within
2% of the record at the ECO top), and make ended with exit status 0 after the project's own
checks and the ECO's targets, which printed the same lines as below.

Figures
-------

.. list-table:: Sign-off figures of the record run
   :header-rows: 1

   * -
     - ``pgd_slice``
     - ``pgd_top``
     - ``pgd_slice_eco``
     - ``pgd_top_eco``
   * - Setup slack (ns)
     - 0.267
     - 0.603
     - 0.157
     - 0.235
   * - Hold slack (ns)
     - 0.077
     - 0.100
     - 0.078
     - 0.068
   * - Port-register skew (ns)
     - 0.044
     - 0.216
     - 0.040
     - 0.246
   * - Power at the workload (mW)
     - 14.4
     - 67.9
     - 15.2
     - 71.1
   * - IR drop, worst rail
     - 0.042%
     - 0.045%
     - 0.062%
     - 0.049%
   * - Cell area (um2)
     - 423,151
     - 578,863
     - 428,289
     - 582,279
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Die area (um2), goal
     - 1,446,890, met
     - 7,566,418, met
     - 1,446,890, met
     - 7,566,418, met

The project's own checks, as ``make signoff`` printed them:

::

   SCAN PASS: 4 chains, 1241 shift cycles          (slice, both designs)
   SCAN PASS: 22 chains, 1547 shift cycles         (top, both designs)
   RESET PASS: pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout and hresp known in every sample
   FLAT PASS flat func  slow setup WNS   0.437 ns  hold WNS   0.137 ns  unloaded drivers 577   (frozen)
   FLAT PASS flat func  fast setup WNS   3.316 ns  hold WNS   0.070 ns  unloaded drivers 577   (frozen)
   FLAT PASS flat func  slow setup WNS   0.437 ns  hold WNS   0.173 ns  unloaded drivers 577   (ECO)
   FLAT PASS flat func  fast setup WNS   3.263 ns  hold WNS   0.074 ns  unloaded drivers 577   (ECO)
   PASS unchanged: 99.63% of 20015 frozen instances unchanged in place, limit 95%   (slice)
   PASS unchanged: 98.53% of 22145 frozen instances unchanged in place, limit 95%   (top)
   PASS unchanged: 99.39% of 102205 frozen instances of the block unchanged in place (4 x 19941 + 21820), limit 95%

The ECO's frozen check passed with no change to ports or clock tree at either level (it started
from the frozen netlist and compared the tree's cells and sinks, not their places; run R022
found that the ECO had moved clock-tree cells and fixed it), and the
ECO target check found no banned cell and the frozen outline and pins at both levels. The
die-area goals that the locked limits now carry are met at all four configurations. The
bench's RTL simulation took 27.1 s in the slice's run and 20.9 s in the top's.

Not run: the kit's extra DRC rules on this layout (run R020 ran them on the layout of R015),
metal density, and IR drop from the chip's bumps.
