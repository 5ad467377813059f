R011: the top's share of the reset bound
========================================

Flat timing of R010 failed shift mode at the slow corner by 0.213 ns, on the reset bound from ``core_rst_n`` to a frame buffer write register of slice 3. The path report split the 8.488 ns arrival into 2.197 ns of reference (the mean clock arrival that the port delays count from), 2.32 ns of the top's wire to the slice's reset pin, and 3.97 ns of the slice's own reset tree. The top's part ran through a ``sg13g2_buf_1`` driving 0.103 pF at 0.65 ns of slew and two inverters. Nothing at the top timed that part: the slice's views carry no check on its reset pin, so the top's repair had no target there.

The top's constraints now bound the core reset from its pin to the slices' reset pins by 4.0 ns, in both modes, beside the 8.5 ns bound of the whole path (commit b2f8313). The slice is unchanged.

::

   FLAT PASS flat func  slow setup WNS   0.636 ns  hold WNS   0.101 ns
   FLAT PASS flat func  fast setup WNS   3.045 ns  hold WNS   0.059 ns
   FLAT PASS flat shift slow setup WNS   0.995 ns  hold WNS   0.101 ns
   FLAT PASS flat shift fast setup WNS   5.212 ns  hold WNS   0.059 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - R010
     - R011
   * - Flat, shift, slow, setup
     - -0.213 ns
     - +0.995 ns
   * - Flat, func, slow, setup
     - +0.636 ns
     - +0.636 ns

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b2f8313 then passed whole, in 27 minutes on 12 cores, with the project's own checks after it:

::

   SIGNOFF PASS pgd_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN PASS: 22 chains, 1536 shift cycles
   RESET PASS: pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout and hresp known in every sample

.. list-table::
   :header-rows: 1

   * - Top figure
     - R010
     - R011
   * - Setup slack (func, slow)
     - +1.141 ns
     - +0.819 ns
   * - Hold slack (fast)
     - +0.102 ns
     - +0.087 ns
   * - Clock skew, port registers' skew
     - 0.331 ns, 0.051 ns
     - 0.223 ns, 0.098 ns
   * - Power on the workload
     - 53.07 mW
     - 53.25 mW
   * - Static IR drop
     - 0.05%
     - 0.07%
   * - Cell area
     - 575,054 um2
     - 579,020 um2

The top's worst setup slack fell by 0.32 ns as the placement moved with the new repair, and stays far from the limit. ``runs/signoff.csv`` holds this run's figures.
