R001: first synthesis and the choice of PATHS
=============================================

The slice was synthesized from the full RTL at the slow corner with 8.573 ns, once for each power of two in the accepted range of ``PATHS``. Only powers of two divide both the 512 buffer lines and the 64 descriptors evenly, so 2, 4 and 8 were tried. The runs used the project's synthesis script on copies of the RTL in which only the package constant differed.

.. list-table::
   :header-rows: 1

   * - ``PATHS``
     - Cells
     - Registers
     - Estimated slack
   * - 2
     - 12,010
     - 2,630
     - +0.004 ns
   * - 4
     - 15,653
     - 3,379
     - +0.008 ns
   * - 8
     - 23,020
     - 4,908
     - +0.03 ns

``PATHS`` = 4 comes nearest the plan's 16,000 cells, so it stays. The top's own logic synthesized to 12,944 cells (6,502 registers) against the plan's 14,000, which puts the whole block at 4 x 15,653 + 12,944 = 75,556 synthesized cells, against the plan's 78,000. The estimate in the specification stays, with these counts beside it.

At ``PATHS`` = 8 the slice holds 4,908 registers, which four chains of at most 1,500 carry (1,227 each), as R9 of the design review requires.

The slack figures are the synthesis tool's own estimate of the layout and are not sign-off figures.
