Implementation flow
===================

The block is built in two levels. The slice (``pgd_slice``) is hardened once and placed four
times, and the top (``pgd_top``) places the four slices, the centre logic and the two counter
SRAMs. Each level runs the same sequence of stages, each stage a make target that reads the
previous stage's checkpoint and writes its own under ``build/LEVEL/``. The tools behind each
stage, and their versions, are listed in the Tools document of ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``LEVEL-synth``
     - ``tools/synth.tcl``
     - ``synth.v``
     - synthesis of the whole RTL at the slow corner, registers kept one for one
   * - ``LEVEL-floorplan``
     - ``flow/floorplan.tcl``
     - ``1_floorplan``
     - die, core, rows and routing tracks
   * - ``LEVEL-macros``
     - ``flow/LEVEL/macros.tcl``
     - ``2_macros``
     - SRAMs (and at the top, the slices), rows cut round them
   * - ``LEVEL-pins``
     - ``flow/LEVEL/pins.tcl``
     - ``3_pins``
     - pins on their edges, by port group
   * - ``LEVEL-grid``
     - ``flow/LEVEL/grid.tcl``
     - ``4_grid``
     - power grid
   * - ``LEVEL-scan``
     - ``flow/scan.tcl``
     - ``5_scan``
     - every flop replaced by its scan twin, scan enable joined
   * - ``LEVEL-place``
     - ``flow/place.tcl``
     - ``6_place``
     - timing- and routability-driven global placement
   * - ``LEVEL-stitch``
     - ``flow/stitch.tcl``
     - ``7_stitch``
     - scan chains joined by location
   * - ``LEVEL-repair``
     - ``flow/repair.tcl``
     - ``8_repair``
     - design-rule buffering, setup repair and legal placement
   * - ``LEVEL-cts``
     - ``flow/cts.tcl``
     - ``9_cts``
     - clock trees, the SRAMs' early clock, setup and hold repair in both modes
   * - ``LEVEL-groute``
     - ``flow/groute.tcl``
     - ``10_groute``
     - diodes at the slices' pins (top), global route, repair, antenna repair
   * - ``LEVEL-droute``
     - ``flow/droute.tcl``
     - ``11_droute``
     - fill, detailed route, antenna repair, the final database, DEF and netlist
   * - ``LEVEL-gds``
     - ``flow/gds.py``
     - ``LEVEL.gds``
     - the routed DEF merged with the cells' and SRAMs' layouts (and the slice's at the top)
   * - ``LEVEL-views``
     - ``flow/views.tcl``
     - ``views/``
     - the routed level's abstract, pin order and slow, typical and fast Liberty views
   * - ``LEVEL-handoff``
     - ``flow/handoff.tcl``
     - ``handoff/``
     - parasitics at each corner and the constraints of each mode, and the hand-off folder
   * - ``LEVEL-check``
     - ``scripts/check_floorplan.py``
     -
     - the placed level against its floorplan and scan targets

Every checkpoint is written twice: as the router's own database (``.odb``), which the next
stage reads, and as DEF for the open tools and the sign-off, which cannot read the router's
database. The sign-off therefore reads ``11_droute.def`` and ``LEVEL.gds``. ``make`` alone
builds both levels to GDS, the slice's views and the floorplan checks. The targets
``floorplan``, ``place`` and the other stage names build that stage for both levels, ``synth``
synthesizes both, ``gds`` streams both and ``handoff`` fills the hand-off folders.
The top is synthesized and placed against the views of the routed slice, so any change of the
slice rebuilds the top from synthesis.

A stage reruns when the content of one of its inputs changes: its script, the shared setup,
the level's settings, the functional constraints, the tool's version or the previous stage's
stamp. Each stage keeps a stamp file with the hash of these, and the stamp is rewritten only
when the hash changes, so a fresh checkout with new file dates rebuilds nothing. Logs are in
``build/LEVEL/logs/``.

The settings of a level are in ``flow/LEVEL/settings.tcl``, grouped by stage. The slice's
settings give the outline, the SRAM halo and channel, the pin layers, the strap sizes, the
placement density, the setup margin of repair, the scan chains, the clock tree, the routing
layers and their global-route adjustments, and the fill cells. The top's settings derive its
outline from the slice's size and the channels.

Constraints
-----------

Each level has one SDC for each mode, ``constraints/LEVEL/func.sdc`` and ``shift.sdc``, read
alike by synthesis, the router and the sign-off. The flow repairs against ``func.sdc``.
Every port has ``sg13g2_buf_4`` as its driver and 20 fF of load, and every port budget counts
from the mean clock arrival at the registers, through the sign-off's ``at_mean_arrival``.
Derates are 5% early and late on cells and nets. The two clocks cross only under a delay
bound of 8.5 ns without hold checks, and the asynchronous resets have the same bound with a
zero input delay. In ``shift``, both clocks run at 40 ns and every port has 10 ns each way.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's budgets follow from the top's and from the top's wiring between its pins and the
slice's.

* Lanes. The top receives a lane 3.4 ns after the clock. Its pins stand straight above the
  slice's lane pins, so the lane crosses only the 50 um north channel and the top's port
  buffer. We allow 0.3 ns for that, so the slice's lane inputs have 3.7 ns of input delay
  and 4.61 ns inside the slice, where the lane register takes the word with no logic ahead.
* Line stream and register port. Both are registered at the slice's pins and at the far end,
  and the longest run (slices 0 and 3 to the centre) is about 2.5 mm of buffered top wire.
  We give the slice 1.5 ns inside its pins, so its outputs have 6.8 ns of output delay and
  its inputs 6.8 ns of input delay (8.573 - 0.26 - 6.8 = 1.51 ns). The top is left 6.8 ns
  for the clock-to-output of the launching flop, the 2.5 mm of wire and the receiving side.
* Scan and test controls. They cross the north channel like the lanes: 3.7 ns in, and the
  scan outputs 3.9 + 0.3 = 4.2 ns out.

These figures assume that the top's clock tree brings the slice's registers to the same mean
arrival as its own, which the top's tree is balanced for.

Floorplan
---------

Slice
~~~~~

The four 512x32 SRAMs (685.49 x 219.77 um, pins on the bottom edge) are stacked in one column
on the slice's west edge, which lies away from the centre in every slice once slices 2 and 3
are mirrored. Each pair faces its pins into one channel, the lower
SRAM mirrored (MX) and the upper one R0. The macro script finds the SRAMs by their master and
places them in name order.

* Height. Four SRAMs, two 50 um pin channels and a 10 um gap between the pairs' backs make a
  column of 989.1 um. The core has 296 rows (1118.88 um), which leaves about 65 um of rows
  above and below the column, and the die is 298 rows (1126.44 um). It was 278 rows until
  the holding lines of the read-ahead came in (run R012).
* Width. The die is 2676 sites (1284.48 um): a 4.8 um core margin, the SRAM column with its
  halo, and a logic strip of about 579 um.
* Halo. Rows are cut 5 um round every SRAM, and the 10 um gap between the pairs keeps no row.
* Utilization. The core is 1274.88 x 1043.28 um (1,330,057 um2). Less the SRAMs with their
  halos (4 x 695.49 x 229.77 um), 690,846 um2 is free for cells. With every unit of the slice
  placed, 359,130 um2 of cells read 55.0% of the 1248 um outline's free area, so the die grew
  by 36.48 um to 1284.48 um, where the same cells read 52.0%. The check below holds the slice
  to 52% +/- 2 points.

Pins on the north edge (``lane_*``, ``core_clk``, ``core_rst_n``, ``reg_*``, ``scan_*``,
``test_mode``) stand over the logic strip, on Metal4, in that order from west to east. The
line stream and ``line_credit`` leave on the east edge, on Metal3, between 20 and 320 um from
the south corner.

Every pin reaches 1.44 um into the slice, twice the placer's default. The slice's own wire then
lands on the pin's inner half, and the abstract's obstruction stops 0.8 um short of the east
edge and at least 0.7 um short of the north edge. With 0.72 um pins the via sat at the pin's
middle, and the obstruction came within 0.34 um (east) and 0.28 um (north) of the edge, closer
than the top's wire could come to the pin and keep its spacing. The router then left one
Metal3 spacing fault between the top's wire and slice 3's abstract at ``line_valid``, from run
R012 to the first build of run R017. The merged GDS had no such fault, since the obstruction
there was the pin's own via.

The slice's grid has Metal1 rails joined straight to vertical TopMetal1 straps (3 um at a
60 um pitch), which are the slice's supply pins. Metal5 runs parallel to the rails, so it
cannot join them, and over the logic strip it is left to the write bus and gather wiring.
Horizontal Metal5 straps (2 um at 60.48 um) run over the SRAMs, where they cross the SRAMs'
Metal4 supply pins and join the TopMetal1 straps. ``VDDARRAY!`` is joined to ``VDD``.

Top
~~~

The top's outline is derived from the slice's: two 9.6 um edge margins, four slices of
1284.48 um, two 40.32 um channels between slices 0 and 1 and between 2 and 3, two 20.16 um
gaps beside the centre and a 900 um centre make 6178.08 um. The height is the slice's
1126.44 um and 13 rows (49.14 um) of channel to the north and south, 1224.72 um in all, so
the outline is 5.04:1. Every figure is a whole number of sites or rows, so the mirrored slices
stay on the row grid. Slices 0 and 1 are placed R0 and slices 2 and 3 MY, found by their
master and placed in name order. The two 256x32 SRAMs sit face to face at the centre's north
side, 5 um below the slices' top edge, with a 60.48 um pin channel that holds the counter
adders as well as the flops at the pins (run R012).

The 40 um channels between slices 0 and 1 and between 2 and 3, and the edge strips beside
slices 0 and 3, keep no rows. They carry only wires (the line streams of slices 0 and 3 down
to the south channel), and rows there would bring rails whose via stacks to the supply straps
close the upright tracks every few microns. With rows, the 40 um channels overflowed by up to
three tracks on most of their lower 250 um.

Each lane's pins, and the four chains of its slice, are placed on the north edge within 40 um
of the slice's own lane pins, which the pin script reads from the placed slice. The packet
output is centred on the south edge, ``core_clk`` and ``core_rst_n`` at the middle of the
north edge, and the AHB-Lite port, ``hclk``, ``hresetn``, the test controls and the top's own
chains on the east edge beside the north channel. The register block and the start of the
top's chains lie there, and no wire has to climb the 9.6 um strip east of slice 3. The 108
east pins do not fit those 49 um on Metal3 and Metal5 at two tracks apart, so the pins keep
one track apart.

The top's grid has TopMetal2 straps (4 um at 60 um) over the whole block as its supply pins,
joined to the slices' TopMetal1 pins by vias alone. Its own rows get Metal1 rails and
TopMetal1 straps, which stop at the slices, and the counter SRAMs get Metal5 straps as in
the slice.

Clock tree
----------

The tree builder takes every clock at once. Its leaves drive at most eight pins, the cells'
fanout limit, and skew is bounded at 0.15 ns. No distance between buffers is given: the
router's builder made deeper and later trees with one (Tools document of ``tools/``). At the top the
builder balances ``core_clk`` at the slices' clock pins against the insertion delay in the
slice's Liberty views, and ``hclk`` reaches only the register block.

Held ports
~~~~~~~~~~

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no repair of the
router sees their nets: timing repair once put an ``sg13g2_buf_1`` on nine scan enables across
1 mm of the top, whose slew of 3.48 ns broke the 2.507 ns limit at sign-off. Their nets are
kept from the placer's buffering, and the repair stage builds each a tree by location.

* Leaves drive at most eight loads within 150 um (half-perimeter) through ``sg13g2_buf_2``.
* Trunks drive at most four branches through ``sg13g2_buf_4``, with a repeater every 500 um
  of a longer branch, and one buffer takes the port.
* Every net and buffer of the tree is ``dont_touch``, so later repairs leave it as built. The
  diodes at the slices' pins are the one exception.

SRAM clock
~~~~~~~~~~

The SRAMs' clock pins leave the clock net before the tree is built. The DIN hold time of the
512x32 SRAM is about 1 ns at the slow corner, while the write flops' clock-to-output is about
0.35 ns, so an SRAM clocked with its flops needs about 0.7 ns of delay on every write pin.
Instead each pin channel's SRAMs get one buffer of their own (``sram_clock_buffer``), placed
at the middle of their clock pins, and are aimed ``sram_clock_advance`` (0.9 ns) ahead of the
mean latency of their clock's registers. The buffer is fed from the nearest tree net that
arrives no later than the aim less ``sram_buffer_delay``. A net that arrives later counts
100 um of distance for every 0.1 ns, and an earlier one 100 um for every nanosecond. Where
that net is early, ``sg13g2_buf_2`` buffers go in ahead of the SRAMs' buffer until the SRAMs'
clock is within half a buffer's delay of the aim. A tap more than ``sram_tap_reach`` (200 um)
from the SRAMs gets a buffer of its own beside it, so that the long wire to the SRAMs loads
the tree no more than one buffer input does. Without it, the slice's 1.4 mm branch from the
clock port to the lower channel made every register 0.29 ns later. The registers' mean is
taken once, before any SRAM is hung on the tree, and no SRAM's own nets are offered as taps.

* Slice. Only the clock port's net is early enough, so both channels are fed from it through
  a tap buffer at the port, and the SRAMs are clocked about 0.85 ns ahead of the registers.
  The read path gains that time.
* Top. No tree net near the counter SRAMs arrives between 0.45 and 1.7 ns, so before the
  delay buffers the SRAMs took the port net and were clocked 1.8 ns ahead of the registers.
  With the buffers the lead is 0.9 ns.

Write address and data lose the same amount, which their short paths from flops in the
channel can spare.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

From the tree on, every stage reads both modes: ``func.sdc`` and ``shift.sdc``, each at the
slow and fast corners (four scenes in one session), so that the chains get hold repair in
the shift mode. The constraints are read again once the tree exists, with
``::clock_tree_built`` set, so that the port budgets count from the registers' mean clock
arrival. Hold is repaired to a margin of 0.1 ns, which the SRAMs' write pins need. The
design-rule repairs from the tree on keep 25% of every slew and capacitance limit in hand,
because the sign-off extracts its slow corner with 12% more wire capacitance than the
nominal rules that the flow's estimates follow, and routed wires come out up to 10% longer
than global route's estimate. Without a margin a counter SRAM's write data pin read 0.736 ns
of slew at sign-off against its limit of 0.595 ns, and with 15% three slice nets and one top
net still read 301 to 308 fF against 300 fF (run R013).

Routing
-------

Global routing lowers the capacity of Metal2 and Metal4 to keep room for the cells' pins and
crowding off the lower layers, where detailed routing is slowest. In the slice, Metal5 keeps
its whole capacity, because over the SRAMs it is the only layer by which the wires of the pin
channels can leave, and so does Metal3, the only other horizontal layer where they leave the
channels. Metal2 is cut by half and Metal4 by 15%, but only from a halo inside the SRAM
column's west edge eastward. The 10 um strip west of the column has no rows, and the wires
between the two pin channels pass up it. With the cuts applied there too, that strip took 870
of the 881 tracks by which the slice's global route exceeded its adjusted capacity, and the
global router fell back to routing Metal4 off its tracks. Without them the strip stays within
its tracks, and the global route ends one track over, at the upper channel's mouth (run
R017). With Metal3
cut by 15% and Metal2 by 65% over the whole slice, it had overflowed by 13 to 19 tracks,
horizontally at the lower channel's exit and upright beside the SRAM column.

Every pin channel's wires also leave at its east end, where they met the XOR logic of the CRC
and descrambler, so a partial placement blockage of 50% density covers 100 um either side of
each channel's mouth and 20 um above and below it. At the top, Metal3 to TopMetal1 keep their
whole capacity, for the east-west buses of the north and south channels and for the line
streams of slices 0 and 3 down the 40 um channels, and Metal2 is cut by 30% over the whole
top. The north and south pins keep 4 um clear of the TopMetal1 straps, whose via stacks reach
Metal4 at the edge. With the east pins beside the north channel and no rows in the wiring
channels, the top's overflow fell from 328 tracks to none or to a single net of slice 0's line
stream, which some runs lead across slice 1 for want of one track in the south channel.
Detailed routing finds that net a legal path.

.. figure:: images/pgd_slice_congestion.png

   The slice's global route in run R017, each gcell by the share of its capacity in use in its
   fuller direction: blue under 50%, green to 80%, yellow to 100%, red over the adjusted
   capacity. The SRAMs are outlined in white, and over them only Metal5 counts.

``make images`` draws the map from ``10_groute.odb``: ``scripts/congestion_map.tcl`` writes
each gcell's usage and capacity by direction, as the global router keeps them (the tracks that
an adjustment holds back count as used), and ``scripts/congestion_map.py`` draws them.

The congestion report is ``build/LEVEL/reports/congestion.rpt``. It is written only where
global routing ends with congestion, so the stage removes an old one first. Antennas are repaired with
``sg13g2_antennanp`` diodes after global routing, and again after detailed routing where
faults remain. At the top, the slice's abstract has no antenna values, so before global
routing a diode is placed beside each slice input and each gate that a slice drives.

Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, placed before detailed routing: the
kit's decap cells break a Metal1 rule. The database, DEF, netlist and SDC are written before
extraction, which would drop the router's patches, and the stage then reports setup and hold
of every scene on extracted parasitics (nominal extraction rules).

GDS and views
-------------

``flow/gds.py`` reads the routed DEF by the kit's layer map, so pin shapes land on the pin
datatype (2) beside the drawing and their names on the text datatype (25), which the kit's
DRC and LVS read. It then takes every placed cell's layout from the kit's standard-cell and
SRAM GDS files, and at the top the slice's own GDS, and fails on any placed cell left empty.

Each level's views are written from the routed level in three sessions, one corner each,
because a session with several corners gives the fast view the slow clock-to-output delays.
They read the functional constraints without the ``set_driving_cell`` lines, which would
otherwise be counted into every arc, and extracted parasitics. The slow session also writes
the abstract (``LEVEL.lef``) and the pin order (``LEVEL.pins``: each signal pin with its edge,
layer and centre, in order along each edge). The top is placed and timed against the slice's
views, and the top's own views go into the hand-off.

ECO
---

``make eco`` runs the ECO on the requalified kit (``make kit``, ``build/kit/``) from each
level's frozen routed database, the slice first: ``swap``, ``repair``, ``spares`` and ``finish``
in ``flow/eco/``, with their settings in ``flow/eco/settings.tcl``, as the Specification
describes.
Each reads the previous checkpoint under ``build/LEVEL/eco/`` and writes its own, and each has a
stamp like the frozen stages, which also hashes the kit's stamp and, at the top, the ECO
slice's views. The setup script reads the requalified kit's Liberty, layer RC and extraction
rules, and a hardened block's ECO views, when ``ECO`` is set. The ECO's GDS is merged with the
requalified kit's LEFs, and its views and hand-off files are written by the frozen design's
scripts from ``14_eco.odb`` into ``build/LEVEL/eco/views`` and ``build/LEVEL/eco/handoff``.

The swap and the repair lock every clock-tree cell first (``flow/eco/clock_tree.tcl``) and stop
with an error if one has moved or changed its cell by their end. The repair on extracted wires
is the router's own command and stands in a hook in ``tools/``.

The ``spares`` stage reads ``13_repair.odb`` and writes ``13_spares.odb``, which ``finish``
reads. It derives the cluster centres, holds every placed cell locked while the legalizer
places the spares and then their tie cells, and keeps the new cells off existing Metal1 and
Metal2 wires with placement blockages that it removes again. Only the tie nets are new, and the
router is run incrementally for them. The stage prints its counts, each cluster's centre and
how far the spares and ties landed from it, and how many nets routed before have a wire of
another length. It stops with an error if a cell placed before moved or changed its cell, if a
tie net is left unrouted, if a net lost its wire, or if a clock net's wire length changed. In
run R024 it read no changed wire in the slice and two rerouted signal nets at the top
(``u_counters.g_length[24].stored[11]`` and ``u_skid.spare_beat[61]``). A comparison of the
final DEFs with release 1.0.1 found one slice net and two more top nets that the router moved
at the same length, which a length comparison cannot see.

The top's swap and repair run with ``BEFORE_SPARES`` set, which makes the setup script time the
slices by ``build/pgd_slice/eco/views_repair``, the slice's views written from its
``13_repair.odb``. The top's spares stage gives the slices their final abstract
(``flow/eco/blocks.tcl``) before it adds its own spares, and the router's run at its end checks
the top's wires against it.

Metal-only change (release 1.2)
-------------------------------

``make csf`` makes release 1.2's change of the ECO slice (Specification, Client signal fail, a
metal-only change). ``make csf-src`` copies the RTL, model, bench and case generator to
``build/csf/src``, applies the two patches of ``eco/`` with no fuzz, runs the model's self-test
and generates the cases there. The patched slice is synthesized in that folder into
``build/csf/pgd_slice/synth.v``, as the sign-off's reference. The stage's files are in
``flow/csf/`` and its outputs in ``build/pgd_slice/csf/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - points
     - ``scripts/csf_points.py``, targets in ``eco/csf_points.toml``
     - ``points.json``, the nets that compute each input of the new logic
   * - nets read
     - ``scripts/csf_plan.py --reads``
     - ``reads.txt``
   * - slack of the nets read
     - ``flow/csf/slacks.tcl``, on ``14_eco.odb``
     - ``slacks.csv``
   * - plan
     - ``scripts/csf_plan.py``, settings in ``flow/csf/settings.tcl``
     - ``plan.tcl`` (the edits), ``plan.csv`` (spares used), ``touched.txt``
   * - edits
     - ``flow/csf/metal.tcl``, on ``14_eco.odb``
     - ``15_edit.def``, with the touched nets' old wires cleared where they lost a pin
   * - top wires over the slice
     - ``flow/csf/over_slice.tcl``, on the top's ``14_eco.odb``
     - ``build/pgd_top/csf/over_slice.txt``
   * - routing
     - ``flow/csf/route.tcl``, on ``15_edit.def``, with the hooks ``csf_route.tcl`` and ``csf_wiring.tcl`` of ``tools/``
     - ``15_route.def``, the touched nets' wiring
   * - splice
     - ``scripts/csf_splice.py``
     - ``15_csf.def``
   * - database and timing
     - ``flow/csf/timing.tcl``
     - ``15_csf.odb``, ``.v``, ``.sdc``

Each step has a stamp that hashes its scripts and the stamp before it. The slice's views and
hand-off files of release 1.2 are written by the frozen design's scripts, run in
``build/csf/run``, a folder of links in which ``15_csf.odb`` stands in the place of the ECO's
database, so that the scripts and their stamps stay as they are. The top's views are written
there too, from the 1.1 top's database with the 1.2 slice views. The top's GDS merges the 1.1
top's DEF with the 1.2 slice's GDS, and its 1.2 DEF is a copy of the 1.1 DEF.

Speed grade 2 (release 2.0)
---------------------------

``make sg2`` lays out grade 2 (Specification, Speed grade 2) in ``build/sg2``, from synthesis to
GDS and views at both levels, with the stages of grade 1 run with ``GRADE=sg2`` (``sg2.mk``).
That setting makes ``flow/setup.tcl`` read the requalified kit's LEFs, Liberty and extraction
rules from ``build/kit``, grade 2's constraints from ``constraints/LEVEL_sg2``, the slice's grade 2
views at the top, and ``flow/LEVEL/sg2.tcl`` over the level's settings. A script of ``flow/sg2``
takes the place of a stage's own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What grade 2 does there
   * - sources
     - ``sg2.mk``
     - copies release 1.2's patched RTL (``build/csf/src``) to ``build/sg2/src`` and applies
       ``eco/sg2_rtl.patch`` where there is one (there is none)
   * - synthesis
     - the synthesis script with ``SYNTH_KIT``, ``SYNTH_SDC`` and ``SLICE_VIEW``
     - the requalified kit's Liberty with its banned cells ``dont_use``, grade 2's constraints
   * - pins
     - ``flow/sg2/pins.tcl``
     - copies every signal pin from release 1.1's final DEF of the level; a port missing on
       either side stops the stage
   * - place
     - ``flow/place.tcl``
     - keeps the DOUT nets, the tie cells' nets and the reset nets behind the test-mode bypass
       from the placer's buffering, and fixes each capture flop beside its pin after global
       placement (``capture_at_pins``, ``keep_tie_nets``)
   * - repair
     - ``flow/repair.tcl``
     - moves each kept port buffer onto its pin (``port_buffers_at_pins``), gives every tied pin a
       tie cell of its own, builds the held ports' trees with a repeater every 350 um and each
       reset net behind a test-mode bypass a fast tree of its own (``reset_trees``: ``buf_16``
       trunks with six branches, ``buf_4`` leaves, a repeater every 800 um), and repairs setup
       to 0.3 ns in hand
   * - spares
     - ``flow/sg2/spares.tcl``
     - puts about 1% of the cells in spare clusters with their ties, by the cluster centres of
       ``flow/eco/clusters.tcl``, legalizes, and reports each logic cell's distance to its
       nearest cluster; writes ``8_spares.odb``, which the tree reads
   * - cts
     - ``flow/cts.tcl``
     - keeps the clock gates in place while the tree is built (``keep_clock_gates``)
   * - eco
     - ``flow/sg2/eco.tcl``
     - the routed level's last repair on extracted wires, with the ECO's repair hook
       (``tools/eco_repair.tcl``) and the clock tree locked, then fill: setup to 0.25 ns in hand
       (0.45 ns in the slice), hold to 0.06 ns, every net to a 0.85 ns transition, and at the top
       the crossings between the two clocks to 7.8 ns; writes ``12_eco.odb``, grade 2's final
       database
   * - views, GDS, hand-off
     - ``flow/views.tcl``, ``flow/gds.py``, ``flow/handoff.tcl``, ``flow/eco/spares_list.tcl``
     - as in grade 1, from ``12_eco``

Every stage is a target, ``LEVEL-sg2-STAGE`` (``pgd_slice-sg2-place`` and so on), and reruns
when the content of its inputs changes. ``make sg2-banned`` counts banned cells in grade 2's
netlists, DEFs and views and must find none (``sg2-banned-spoiled`` must fail on a slice with
one in its netlist and one in its DEF). ``make sg2-capture`` holds every SRAM read-data pin of the
final layout to one flop within 100 um with no cell between (``sg2-capture-spoiled`` must fail
at 1 um and on a missing database). ``make pgd_slice-sg2-check pgd_top-sg2-check`` runs the
floorplan check on the placed levels with their spares; it reports grade 2's slice utilization
beside grade 1's target instead of holding it to it, and counts the parked spare flops apart
from the chains. ``make SG2=1 checks`` runs the project's scan, reset, flat timing and port
latency checks on grade 2, and ``scripts/unit_timing.tcl`` writes the slack of every endpoint
by unit with a histogram, the worst path into each unit and the data nets with the worst slew
and load.

Release 2.1
-----------

``make lp`` lays out release 2.1 (Specification, Power recovery) in ``build/lp`` with grade 2's
stages (``grade2.mk``, which ``sg2.mk`` and ``lp.mk`` both call). ``GRADE=lp`` reads everything
that ``GRADE=sg2`` reads and then ``flow/LEVEL/lp.tcl`` and ``flow/corner_parasitics.tcl``.
``make lp-src`` copies release 1.2's patched RTL to ``build/lp/src`` and applies
``eco/lp_rtl.patch``.

- Parasitics. Estimates take the slow corner's fitted layer values at every corner
  (``flow/lp/layer_rc.tcl``, from ``scripts/corner_rc.py``: capacitance x1.12, the technology
  LEF's cut resistances), since a session of two corners mixes values given with ``-corner``.
  The routed stages (detailed route, ECO, views, hand-off) write the DEF, extract it with
  OpenROAD (``flow/extract.tcl``) and read the SPEF back for each scene with its corner's factors
  (``extract_timing_parasitics`` in ``flow/setup.tcl``). ``make lp-fit`` fits the factors to a
  sign-off run and writes ``flow/corner_rc.json`` and ``flow/corner_rc.tcl``.
- Margins. Setup 0.1 ns at every stage, limits 15%, the ECO's transition target 0.9 ns and the
  top's crossings 8.3 ns.
- Top diodes. The slices' antenna diodes are legalized at global route with every other cell
  held in place (``diodes_in_free_sites``). With the other cells free, the legalizer pushed 25
  cells out of the full pin channel between the counter SRAMs and round the SRAMs, one of which
  left an ``o21ai_1`` driving 300 um over an SRAM with a 1.22 ns edge (run R031). In the same
  step each held-port buffer whose placed net spans more than 1,000 um becomes a ``buf_16``
  (``held_wide_span``, ``held_wide_buffer``): the tree builder groups a trunk's loads with no
  bound on their extent, and a scan-enable trunk that fed both channels across slice 2 from a
  ``buf_4`` read 1.017 ns at sign-off. Both come after the clock tree, which stays as it was.
- ECO. The router's repair extracts inside itself, so it runs twice: setup and limits on rules
  scaled for the slow corner, with the cells free to swap pins, be copied, lose buffers and move,
  then hold on rules scaled for the fast corner with the cells held (``flow/sg2/eco.tcl``; the
  options are the hook's, ``tools/eco_repair.tcl``). The stage then reports on OpenROAD's
  extraction and fails, with its outputs deleted, on any pin over the constraints' slew,
  capacitance or fanout limits at any corner, the held ports' trees included
  (``flow/lp/eco.tcl``), since the repair can end
  short of its target without an error (run R031). ``make lp-extraction-compare`` compares the
  router's extraction of both routed levels with OpenROAD's net by net.

A full build of release 2.1 from its sources takes about 12 minutes on four threads, once
release 1.1 and the kit are built.

Release 2.2
-----------

``make lp`` lays out release 2.2 (Specification, Three RTL faults mended) with release 2.1's
stages and settings: ``make lp-src`` applies ``eco/mend_rtl.patch`` after ``eco/lp_rtl.patch``
in ``build/lp/src``, and writes release 2.1's own sources to ``build/lp/src21``. Two settings are
release 2.2's own.

- Slice reset synchronizer. The two flops of ``u_reset_sync`` are fixed beside the
  ``core_rst_n`` pin after global placement (``reset_syncs_at_pins``). The top's budget of 4.0 ns
  from its ``core_rst_n`` port to each slice's pin holds the slice's own path from that pin,
  which its Liberty view gives as setup. In release 2.2's first layout the placer had left one
  flop 490 um from the pin behind 17 buffers, 1.43 ns of setup, where release 2.1's view gave
  -0.47 ns, and the top missed the budget by 0.73 ns (run R033).
- Top held trees. A slice pin counts as two loads when a held port's tree groups its leaves
  (``held_block_diodes``), since the slice's antenna diode joins the leaf at global route. A
  scan-enable leaf of eight loads with a slice pin had ended with nine, over the fanout limit of
  eight, and the ECO stage failed on it (run R033).

A build of release 2.2 from its sources takes about 6 minutes on four threads, once release 1.1
and the kit are built (run R033).

Hand-off
--------

``make handoff`` fills ``build/handoff/frozen/LEVEL/`` with the frozen design on the installed
kit, ``build/handoff/eco/LEVEL/`` with the ECO on the requalified kit, and
``build/handoff/csf/LEVEL/`` with release 1.2 on the requalified kit, and
``build/handoff/sg2/LEVEL/`` with speed grade 2 on the requalified kit, for both levels. The 1.2
spares list adds a column ``used_by`` (``scripts/csf_spares.py``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the merged layout
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the Liberty views
   * - ``LEVEL.pins``
     - the pin order
   * - ``LEVEL.v``
     - the final netlist, fill and diodes included
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``LEVEL_spares.csv``
     - the spare cells, written by ``flow/eco/spares_list.tcl`` from ``14_eco.odb`` (ECO and 1.2
       sets) or from grade 2's ``12_eco.odb`` (grade 2 set)

The parasitics are extracted in one session for each corner with the kit's extraction rules,
the requalified ones for the ECO. Those rules hold a single, nominal model, so the three files carry the same values:
the corners differ only in the cells, and a reader who wants the RC spread must derate the
wires. Each mode's constraints are read as the routed level reads them, with propagated
clocks and the port budgets counted from the registers' mean clock arrival, and written out
with the reference pins that this resolves to. They therefore stand without the sign-off's
helper, which the project's own constraints source.

Sign-off
--------

``make signoff`` builds everything, the ECO and release 1.2 included, fills the three hand-off
sets, and runs the sign-off of six configurations whole, twelve jobs each, into
``build/signoff/NAME``: ``pgd_slice`` and ``pgd_top`` for the frozen design on the installed
kit, ``pgd_slice_eco`` and ``pgd_top_eco`` for the ECO on the requalified kit, and
``pgd_slice_csf`` and ``pgd_top_csf`` for release 1.2 on the same kit. A slice comes ahead
of its top because the top takes the slice's drc and lvs from that run. The ECO's
configurations include the same locked limits and the design's part of the configuration,
``signoff/requalified_kit.toml`` for the kit, with the banned cells' own LEF, and a ``[frozen]``
table that starts from the level's frozen routed DEF. Where the checks' make
fragment is present, its scan shift, reset simulation and flat timing follow on both designs
(``ECO=1`` for the ECO, ``CSF=1`` for release 1.2), then the ECO's own targets, and last the
change's targets, the mask comparison and the top's layout check of release 1.2 (``csf_checks.mk``).
Every step runs, and the target fails if any one of them did.

Scan
----

Every flop is replaced by its scan twin after the grid, with ``scan_en`` on its enable.
After global placement the flops of each clock domain are ordered in a serpentine of 20 um
bands from the north edge down, and the order is cut into the domain's chains: four on
``core_clk`` in each slice, and at the top five on ``core_clk`` (``scan_in[16]`` to
``scan_in[20]``) and one on ``hclk`` (``scan_in[21]``). A chain never ends on the first stage
of a synchronizer; such a flop changes place with the last flop of another kind. Each chain's
last flop drives its ``scan_out`` through a buffer of its own. Synthesis drives each scan
output from a tie cell through a buffer, so the old net is removed with its driver, and so on
back through every buffer, inverter or tie cell that this leaves without a load (run R017).

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the repaired DEF, the level's settings and the LEF views,
and fails on any of these:

* slice utilization (placed cell area, without fill and decap, over the core less the SRAMs
  and their halos) outside 52% +/- 2 points; the centre's utilization at the top is printed;
* a cell inside a macro's halo or outside the core, or an unplaced instance;
* a pin off its edge or outside its span;
* SRAMs not in one west column as MX, R0, MX, R0 with pin channels of 45 to 55 um, slices not
  R0, R0, MY, MY, or counter SRAMs not face to face at the centre's north side;
* a channel at the top wider than 50 um;
* a flop without scan, a chain that does not run from its ``scan_in`` to its ``scan_out``, a
  chain over 1,500 flops or on two clocks, a chain whose flops lie over 60 um apart on
  average, a chain ending on a synchronizer's first stage, a
  scan flop on no chain, or a chain count other than four per slice and five plus one at the
  top;
* signal routing layers other than Metal1 to Metal5 (slice) or Metal1 to TopMetal1 (top), a
  signal pin or wire above them, or a supply wire above TopMetal1 (slice) or TopMetal2 (top).

``make pgd_slice-check-spoiled`` writes a copy of the repaired slice with its lowest SRAM
turned R0, ``lane_data[0]`` on the south edge and one cell on an SRAM, and passes only if the
check fails on each of the three.
