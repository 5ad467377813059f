R023: the kit's extra DRC rules on the four GDS of release 1.0.1
================================================================

Every sign-off run leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), as
the release bar does above 10,000 cells. Run R020 ran them on the layout of run R015. The
frozen design changed after it (run R017), and the ECO's layouts had never been run under
them. We ran them on the four GDS of the build of run R022 (a clean checkout of df8d5e5): the
frozen slice, the frozen top, the ECO slice and the ECO top. Each ran as ``signoff run ...
--only drc`` with an output folder of its own, from a copy of its configuration that differs
only in ``extra_rules = true``, kept outside the repository. The four ran in the background
beside the record run of R022, the slices first and each top once its slice's record run had
finished, because a top's run takes its slices as black boxes passed by the slice's own run.

.. list-table::
   :header-rows: 1

   * - GDS
     - Run time
     - Result
     - Markers in the deck logs
   * - frozen slice
     - 16 minutes
     - PASS, 3 of 3 items
     - none
   * - ECO slice
     - 16 minutes
     - PASS, 3 of 3 items
     - none
   * - frozen top
     - 33 minutes
     - PASS, 3 of 3 items
     - three minimum-area markers (M3.d, M4.d, M5.d)
   * - ECO top
     - 32 minutes
     - PASS, 3 of 3 items
     - four minimum-area markers (M3.d, M4.d, two M5.d)

The sign-off splits the extra rules over six deck runs now, so the slices took 16 minutes
against 34 in run R020. As in every run here, the SRAMs are black boxes and density is not
checked.

Markers at the top
------------------

The deck's own log of the frozen top lists three minimum-area markers, which the sign-off does
not count, and that of the ECO top the same three and a fourth:

::

   Rule M3.d: 1 error(s)       (2587.245, 85.16) to (2587.765, 85.36)       both tops
   Rule M4.d: 1 error(s)       (4895.415, 107.375) to (4895.625, 107.665)   both tops
   Rule M5.d: 1 error(s)       (3567.215, 127.58) to (3567.505, 127.78)     both tops
   Rule M5.d:                  (1284.815, 110.36) to (1285.105, 110.56)     ECO top only

They lie inside slices 1, 3, 2 and 0. We read each place in the merged GDS of the build and in
the GDS that the deck checked, with a short KLayout script that merges the layer's shapes round
the marker:

.. list-table::
   :header-rows: 1

   * - Marker
     - Merged shape in the top's GDS (um2)
     - Shape in the checked GDS (um2)
   * - M3.d in slice 1
     - 0.1449
     - 0.104
   * - M4.d in slice 3
     - 0.1449
     - 0.061
   * - M5.d in slice 2
     - 78.0
     - 0.058
   * - M5.d in slice 0, ECO top
     - 24.7
     - 0.058

The rule's limit is 0.144 um2. The checked GDS holds the slices as black boxes, and the deck
sees only clipped pieces of the slices' own shapes there. The whole shapes are over the limit at
both tops, and the slices' own runs find nothing. As in run R020, the markers come from reading the slices
as black boxes, and no shape breaks the rule, so nothing needed a fix.

Not run: metal density at either level, and the extra rules inside the SRAMs.
