R013: capacitance just over the limit, and the repair margin
============================================================

The first sign-off after the second review (``make signoff`` from a clean checkout of 1c07820) failed the electrical check at both levels, and the top's level check with it:

::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _22377_/Y 307.8 fF (at most 300),
              u_back.u_gather.out_window[5]$_DFF_PP0_/Q 307.1 fF (at most 300)
   SIGNOFF FAIL pgd_slice (not signed off): 27 passed; failed: electrical
   SIGNOFF FAIL pgd_top (not signed off): 28 passed; failed: electrical, levels
         (top: 1 pin over, rebuffer5574/X 301.3 fF)

Everything else passed, the top's DRC included, and so did the project's own checks. The router's one spacing fault at slice 3's ``line_valid`` pin (run R012) is therefore against the slice's abstract only, and is not in the merged GDS.

The flow's own report after detailed routing had the gather output at 0.28 pF, already inside the 15% that the repairs keep in hand from the tree on (0.255 pF). Global route had estimated it lower, and the sign-off's slow extraction adds 12%. The gather output feeds the write data of all four SRAMs, so its net runs the height of the SRAM column. We did not find out why it grew from R011, where it passed. Both levels now keep 25% of every slew and capacitance limit in hand (commit fee4cea).

.. list-table::
   :header-rows: 1

   * - Figure
     - R013 (15%)
     - R014 (25%)
   * - Slice, worst capacitance at sign-off
     - 307.8 fF of 300
     - within the limit
   * - Top, worst capacitance at sign-off
     - 301.3 fF of 300
     - within the limit
   * - Slice setup / hold at sign-off
     - +0.261 / +0.073 ns
     - +0.274 / +0.064 ns
   * - Top setup / hold at sign-off
     - +1.066 / +0.108 ns
     - +0.750 / +0.098 ns
   * - Slice cell area
     - 425,880 um2
     - 424,390 um2

R014 (clean checkout of ab0395b) then passed whole at both levels, with the scan, reset and flat-timing checks after it (flat: func slow setup +0.420 ns, hold +0.059 ns at fast). Its mutant check passed but left survivors in the new logic, which the bench then covered (run R015).
