R025: release 1.2, client signal fail as a metal-only change
============================================================

Release 1.2 adds the client signal fail bit, bit 3 of ``PSTATUS[p]``, to the ECO slice of release
1.1 in metal alone, on the spare cells that release 1.1 placed (Specification, Client signal
fail, a metal-only change). The figures of the last section are from the build of a clean
checkout of commit e1a265d and its whole sign-off with ``--record``. The trials before it ran
on the working build of the same session, each on the layout of the commit named with it, and
were judged by the sign-off's own checks, run with ``--only``.

The change
----------

The patch (``eco/csf_rtl.patch``) adds ten flops and the logic round them to the hunt stage and
the slice's register block. The gates and flops are laid onto the spares by the plan, as the
Specification describes, and the stage routes only the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * -
     - Slice
   * - Spares used, of those placed
     - 135 of 240: 10 of 40 ``sdfrbp_1``, 31 of 40 ``nand2_2``, 34 of 40 ``nor2_2``, 19 of 40
       ``inv_2``, 18 of 20 ``a21oi_2``, 13 of 20 ``o21ai_1``, 10 of 20 ``mux2_2``, 0 of 20 ``buf_2``
   * - Nets of the 1.1 logic read through a spare of their own (under 2.1 ns of slack)
     - 16, the two history bytes of stage 4: 12 through an inverter pair, 4 through a copy of
       their ``nand2`` driver, since they already drive 8 loads
   * - Nets touched: new, tie nets that lost spare pins, existing nets that gained a load,
       existing nets that passed a pin
     - 371: 135, 135, 90, 11
   * - Wires of touched nets cleared, kept and given new branches
     - 146, 90
   * - New flops' clock leaf, reset and scan-enable nets, distance from the flop
     - 6 to 44 um, 13 to 75 um, 13 to 457 um
   * - Nets of the new logic, half the bounding box of their pins
     - 254 um on average, at most 1,054 um
   * - Cells added, removed, moved or resized, fill included
     - none (the stage's own check, and the sign-off's frozen check)

Few scan-enable nets of the slice have room for one more load under the cells' fanout limit of
8, so four of the new flops take one 255 to 457 um away. Scan enable is constant in functional
mode and the shift clock is 25 MHz, and the sign-off's slew and capacitance checks pass on those
nets.

Trials
------

Each trial below changed what the one before it showed to be wrong. All slack figures are the
sign-off's worst functional setup slack at the slow corner and worst hold slack at the fast
corner of the slice, against +0.158 ns and +0.077 ns for release 1.1 (run R024).

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Layout
     - Sign-off finding
     - Change that followed
   * - First plan (981d0cf): twelve flops, UPI of each of the four positions registered in
       stage 4 from the descrambler's output, each gate on the nearest spare
     - setup -0.078 ns through ``_17282_`` (a history byte, 106 fF after the new wire),
       13 pins over the fanout limit of 8 (descrambler flops, history bytes, a clock leaf,
       reset and scan-enable nets)
     - UPI of the word's own bytes tested a cycle later on the hunt word (ten flops, RTL
       patch changed); nets under 2.1 ns read through a spare of their own; every net within
       the fanout limit; each new flop on nets with room (6d1eebe)
   * - Second plan, routed in place
     - setup +0.101 ns, hold +0.082 ns; but the router moved 52 nets that the change did not
       touch, and ``set_dont_touch`` on them changed nothing
     - touched nets routed in a session of their own with every other net held as special
       wiring (31c86b0)
   * - Held routing
     - every untouched net kept its wiring; setup -0.290 ns on the new logic's own path, from
       ``hunt_word[53]`` through ten spares to ``csf_3``, with wires of 90 to 170 fF driven by
       ``o21ai_1`` and ``nand2_2`` spares
     - wires weigh eight times only on nets with under 2.1 ns of slack, so that long wires go
       to registers with slack and the decision logic draws together; the decision path weighs
       three times; the plan's DEF reader took in the cells that timing repair placed, which
       it had missed (d8e6565)
   * - Third plan
     - setup +0.126 ns; one 1.1 net (``_22293_/Y``, an ``inv_1``) at 300.7 fF against its
       300 fF limit in shift mode, from the new wires' coupling
     - new nets routed at twice the layers' spacing (d8e6565, with the weights above)
   * - Fourth plan, first trial of the top
     - slice setup +0.113 ns; the top's routing check found 10 shorts of the top's own wires
       against the new slice abstract (Metal2 at slice 3's west edge, Metal5 over slice 2) and
       its LVS one wire touching the slice's Metal5
     - the top's wires over every slice instance block the new wires, first 0.6 um off, which
       left the Metal2 shorts since the abstract grows the slice's shapes by about 2 um, then
       3 um off (f8a0e83)
   * - Final layout
     - slice setup +0.146 ns, hold +0.073 ns; the top's routing check passes
     - the record run below

The stage's own timing check reads the kit's nominal extraction, and the sign-off scales the
capacitance by 1.12 at the slow corner. On the new logic's long wires the two differed by up to
0.8 ns (+0.530 ns in the stage against -0.290 ns in the sign-off on one path), so the stage's
check is a floor and the sign-off decides.

Record run
----------

The whole sign-off of the six configurations with ``--record`` was started on the build of a clean checkout of e1a265d. Its figures stand here once it has ended.

What was not checked, or is open
--------------------------------

- The top's frozen check of release 1.2 does not run. The sign-off stops with "frozen.start is
  the final layout itself", because the 1.2 top's DEF equals the 1.1 top's DEF by design. It is
  listed in ``signoff/pending`` as a tool item, and ``make csf-top-layout`` compares the two
  DEFs byte for byte in its stead, with ``make csf-masks`` comparing the two GDS layer by layer.
- The router leaves a loop of wire on three touched nets, each where one net enters two pins
  of a spare that stands in for a gate of fewer inputs (``u_front.u_hunt.g_bank[2].held[42]``,
  ``u_front.u_hunt.hunt_word[51]``, ``u_regs.request_addr[5]``). A loop joins two points of the
  same net twice; it is no open and no short, and the sign-off's routing, DRC and LVS checks
  pass. The stage lists loops and stops on any other wiring fault.
- In the routing session the router reports the slice's own held wires beside the blocked top
  wires, where a top wire ends on a slice pin (4,833 such reports). They are release 1.1's
  shapes, which the top already routed to, and the session counts only violations that involve
  a touched net, of which there are none.
- The release run (``--release``) has not been made.
