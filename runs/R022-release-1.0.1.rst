R022: release 1.0.1, the clock tree kept in place and the ECO's frozen checks
==============================================================================

A reading of release 1.0 found that the ECO moved clock-tree cells. Tried on a build of
commit 4429964, the ECO configurations' frozen check, started from the frozen routed DEF with
the banned cells' abstracts added to the platform LEF and keeping ports, clock tree, pins, pin
order and outline, failed clock_tree at both levels:

::

   slice: 1 change, clkbuf_2_0__f__00539_ (sg13g2_inv_4) moved from (770.88, 903.42) to (771.84, 903.42)
   top:   9 changes, among them clkbuf_0_core_clk (sg13g2_buf_16), moved by one site, and
          clkbuf_leaf_44_core_clk, _46_, _77_ and _78_, each by one or two sites

The released configurations had started from the frozen netlist, whose clock_tree item compares
the tree's cells and sinks and not their places, so release 1.0 said that the ECO changed
nothing in the clock tree, which did not hold for places.

Cause and fix
-------------

The swap's second legalization pass lets the frozen standard cells within 15 um of a far new
cell move to make room, and the repair's legalization of new buffers can shift neighbours.
Neither told clock-tree cells from others. Both stages now lock every cell of both clock trees
before anything can move (``flow/eco/clock_tree.tcl``): a walk from each clock's source port
through every cell that is not a register, latch or macro finds 1,076 cells in the slice and
1,410 at the top (buffers, inverters, the clock gates and, at the top, six antenna diodes on
tree nets). Each stage compares their cells and places at its end with its start and stops on
any change:

::

   clock-tree cells locked: 1076 (sg13g2_buf_8 76, sg13g2_buf_2 143, sg13g2_buf_16 15, sg13g2_slgcp_1 143, ...)
   clock-tree cells unchanged in place: 1076
   clock-tree cells locked: 1410 (sg13g2_buf_4 53, sg13g2_antennanp 6, sg13g2_buf_16 74, sg13g2_slgcp_1 75, ...)
   clock-tree cells unchanged in place: 1410

The new cells found their room among the other frozen cells:

.. list-table::
   :header-rows: 1

   * -
     - Slice, 1.0
     - Slice, 1.0.1
     - Top, 1.0
     - Top, 1.0.1
   * - Frozen cells that made room
     - 15
     - 14
     - 329
     - 307
   * - Frozen instances moved, resized, unchanged in place
     - 21, 53, 19,941
     - 20, 46, 19,949
     - 324, 1, 21,820
     - 304, 3, 21,838
   * - Unchanged in place
     - 99.63%
     - 99.67%
     - 98.53%
     - 98.61%
   * - Setup slack at slow, flow's extraction (ns)
     - 0.218
     - 0.218
     - 0.312
     - 0.337

Over the block 99.44% of the frozen instances that use no banned cell are unchanged in place
(99.39% in 1.0). The repair's call to the router's own command moved into a hook in
``tools/``, so that the layout scripts keep to OpenROAD's commands.

The sign-off judges what the ECO keeps
--------------------------------------

The requalified kit now has the banned cells' installed abstracts in a LEF of their own
(``build/kit/sg13g2_banned_cells.lef``), and ``signoff/requalified_kit.toml`` lists it after the
derived technology and cell LEFs. The flow's ECO stages do not read it (Specification,
Requalified kit). ``make kit-check`` compares it with the installed cells and fails a copy that
lacks the delay cell. Both ECO configurations now start their frozen check from the frozen
routed DEF and keep ports, clock tree, pins, pin order and outline. ``signoff run ... --only
frozen`` on the build of commit df8d5e5:

::

   PASS  frozen       5 of 5 items passed, 40 s     (pgd_slice_eco)
   PASS  frozen       5 of 5 items passed, 47 s     (pgd_top_eco)

The ECO target check no longer compares outline and pins, and prints its counts in the
sign-off's terms. They equal the sign-off's figures at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, slice
     - Target check, slice
     - Sign-off, top
     - Target check, top
   * - cells_removed
     - 2,013
     - 2,013 banned, 0 removed
     - 363
     - 363 banned, 0 removed
   * - cells_resized
     - 46
     - 46
     - 3
     - 3
   * - cells_moved
     - 25
     - 20 moved, 5 resized and moved
     - 307
     - 304 moved, 3 resized and moved
   * - cells_added
     - 4,155
     - 4,155
     - 729
     - 729

The first comparison, before the check printed a resized cell that also moved, read 20 moved
cells against the sign-off's 25 at the slice, and 304 against 307 at the top. The start and
final cell lists that the sign-off writes in its frozen folder showed the difference: it counts
a cell that was resized and moved under both figures, leaves fill out of all four and antenna
diodes out of cells_moved (eight diodes moved at the top). The Checks document gives the rule.

Record and release
------------------

We cloned commit df8d5e5 into an empty folder, ran ``make all eco handoff`` (5 minutes), and
then the four configurations with ``signoff run -j 12 --record``, 08:11 to 08:57:

::

   SIGNOFF PASS pgd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pgd_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pgd_top_eco: 31 passed; not applicable: rebuilt, faults, record

``runs/signoff.csv`` was committed as 3771403, and ``make signoff SIGNOFF_FLAGS=--release`` ran
at that commit in the same folder:

::

   release run, make signoff SIGNOFF_FLAGS=--release at 3771403, 08:58 to 09:55
   SIGNOFF PASS pgd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pgd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pgd_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pgd_top_eco: 32 passed; not applicable: rebuilt, faults
   SCAN PASS: 4 chains, 1241 shift cycles          (slice, both designs)
   SCAN PASS: 22 chains, 1547 shift cycles         (top, both designs)
   RESET PASS: pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout and hresp known in every sample
   FLAT PASS flat func  slow setup WNS   0.437 ns  hold WNS   0.137 ns  unloaded drivers 577   (frozen)
   FLAT PASS flat func  fast setup WNS   3.316 ns  hold WNS   0.070 ns  unloaded drivers 577   (frozen)
   FLAT PASS flat func  slow setup WNS   0.370 ns  hold WNS   0.171 ns  unloaded drivers 577   (ECO)
   FLAT PASS flat func  fast setup WNS   3.238 ns  hold WNS   0.074 ns  unloaded drivers 577   (ECO)
   PASS unchanged: 99.67% of 20015 frozen instances unchanged in place, limit 95%   (slice)
   PASS unchanged: 98.61% of 22145 frozen instances unchanged in place, limit 95%   (top)
   PASS unchanged: 99.44% of 102205 frozen instances of the block unchanged in place (4 x 19949 + 21838), limit 95%

The record check passed with 18 of 18 figures at every configuration, and make ended with exit
status 0. The make stamps hash content, and the commits from df8d5e5 to 3771403 change
documents and the record only, so nothing was rebuilt in that folder. The port-latency check
gave the ECO's arrivals of the Integration notes. Flat timing of the ECO reads 0.370 ns of
functional setup at slow (1.0: 0.437 ns, the frozen design's worst path). Its worst path is now
the slice's own, from ``u_back.u_gather.out_path[1]`` into ``gen_bank[2].bank_wr[4]``, the path
that the slice's sign-off also names, and shift mode reads 0.854 ns (1.0: 0.817 ns).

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
     - 0.162 (1.0: 0.157)
     - 0.264 (1.0: 0.235)
   * - Hold slack (ns)
     - 0.077
     - 0.100
     - 0.077 (0.078)
     - 0.069 (0.068)
   * - Port-register skew (ns)
     - 0.044
     - 0.216
     - 0.041 (0.040)
     - 0.252 (0.246)
   * - Power at the workload (mW)
     - 14.4
     - 67.9
     - 15.1 (15.2)
     - 71.1 (71.1)
   * - IR drop, worst rail
     - 0.042%
     - 0.045%
     - 0.062% (0.062%)
     - 0.049% (0.049%)
   * - Cell area (um2)
     - 423,151
     - 578,863
     - 428,253 (428,289)
     - 582,288 (582,279)
   * - cells_added, removed, resized, moved
     -
     -
     - 4,155, 2,013, 46, 25
     - 729, 363, 3, 307

The frozen design's figures equal release 1.0's, since none of its inputs changed. The ECO's
changed a little with the places that the locked tree left to the new cells. The top's worst
path still ends at the byte counter's ``u_counters.write_bytes[31]`` and gained 0.029 ns, the
slice's now runs from the gather unit's ``out_path[1]`` into a bank write register of the frame
buffer manager (1.0: ``out_path[0]`` into ``ram_write[3]``), and the top's port-register skew
grew by 0.006 ns.

Not run: metal density and IR drop from the chip's bumps. The kit's extra DRC rules were run on
this build's four GDS in run R023.
