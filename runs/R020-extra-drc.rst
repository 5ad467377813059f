R020: the kit's extra DRC rules
===============================

Every sign-off run leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), as
the release bar does above 10,000 cells. We ran them once on the GDS of run R015 (the design of
commit a5f50d2; its layout scripts were changed after it only in run R017), with a copy of each
level's configuration that differs only in ``extra_rules = true``, as
``signoff run ... --only drc`` with an output folder of its own, in the background.

Slice
-----

The run took 34 minutes, 32 of them in the extra rules, which run on one core:

::

   PASS  drc          3 of 3 items passed, 2043 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

All 292 rules of the extra set report 0 errors, so there was no marker to fix. The SRAMs are
taken as black boxes, and density is not checked, as in every run here.

Top
---

The slice finished well inside 90 minutes, so the top's GDS was run next. It took 82 minutes,
76 of them in the extra rules. The top's run takes the slices as black boxes, passed by the
slice's own run:

::

   PASS  drc          3 of 3 items passed, 4901 s
           note: black boxes, not checked inside: pgd_slice (passed in build/signoff/pgd_slice/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 6

The deck's own log lists six minimum-area markers (four M2.d, one M3.d, one M5.d, each against
0.144 um2), which the sign-off does not count. We read each one in the merged GDS with a short
KLayout script: every marker lies inside a slice copy, on a Metal2, Metal3 or Metal5 shape of
the slice's own layout and its vias, and the merged shape there has 0.145 um2 (4.01 um2 for the
Metal5 one), over the limit. The slice's own run above finds nothing at the same places. So the
six markers come from reading the slices as black boxes, and no shape breaks the rule. Nothing
needed a fix at either level.

Not run: the extra rules on the GDS of runs R017 and later, and on the ECO's GDS. R017 changed
the slice's pin length and global-route capacity, and the ECO adds cells and reroutes nets, so
the result above stands for the layout of R015 only.
