R028: where release 2.0's power goes, and flow timing against the sign-off
========================================================================

This run sets release 2.1's plan (Specification, Power recovery). It measures the sign-off's
power of releases 1.2 and 2.0 over the whole workload run and over its traffic window, breaks
it down, fits the flow's parasitics to the sign-off's, and compares the flow's slack with the
sign-off's before and after. The release layouts are those of the record run R027 (releases
1.2 and 2.0), read as they were built; nothing in them was changed.

Traffic window
--------------

``make traffic-window`` runs the locked bench's workload (``+test=workload``) in the project's
simulator with a monitor of our own bound into the top (``tests/power/traffic_monitor.sv``). It
prints the first rise and the last fall of every lane's ``lane_valid`` and the clock and reset
as the sign-off's activity run prints them. All four lanes carry words on the same 2,648 cycles,
at both levels.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Window
     - Cycles
   * - 1.2
     - 8.574 ns (the bench's 8.573 ns at 1 ps resolution, as in the sign-off's runs)
     - 347.247 to 23,051.199 ns
     - 2,648
   * - 2.0
     - 7.968 ns
     - 330.672 to 21,429.936 ns
     - 2,648

The simulation ends at the sign-off's own run length to the picosecond (60,438.217 and
57,698.217 ns), with the same reset release. The window configurations
(``signoff/pgd_*_csf_traffic.toml``, ``pgd_*_sg2_traffic.toml``, ``pgd_*_lp_traffic.toml``)
include their release's files and set ``[power] from_ns`` and ``to_ns``; release 2.1's include
grade 2's limits, so that no locked power goal judges a window. ``make traffic-window-check``
holds the configurations to a fresh simulation, and its spoiled case fails on a window one
cycle late. At the top the sign-off counts a slice with its whole run's power, or with none
where no run of it lies under ``build/signoff``, never with a window's, so the top's window
configurations give each slice the slice window run's figure in ``power.macro_mw``.

Groups
------

.. list-table::
   :header-rows: 1

   * - mW (nJ)
     - 1.2 slice
     - 2.0 slice
     - 1.2 top
     - 2.0 top
   * - Whole run: total
     - 15.339 (927.1)
     - 17.096 (986.4)
     - 71.863 (4,343.3)
     - 79.752 (4,601.5)
   * - clock / sequential / combinational / macro
     - 3.19 / 7.36 / 4.19 / 0.60
     - 3.78 / 7.67 / 5.03 / 0.62
     - 3.66 / 5.70 / 1.14 / 61.36
     - 3.99 / 5.95 / 1.42 / 68.39
   * - Window: total
     - 19.259 (437.2)
     - 21.395 (451.4)
     - 91.168 (2,069.9)
     - 101.175 (2,134.7)
   * - clock / sequential / combinational / macro
     - 3.46 / 8.51 / 5.05 / 2.25
     - 4.06 / 8.84 / 6.09 / 2.41
     - 3.99 / 8.15 / 1.99 / 77.04
     - 4.60 / 8.59 / 2.40 / 85.59

The top's macro group holds its four slices and the two counter SRAMs. Its own cells draw
10.51 mW (1.2) and 11.37 mW (2.0) over the whole run, and 14.13 and 15.59 mW in the window.
Leakage is under 0.01 mW everywhere.

Breakdown
---------

``make power-report`` (``scripts/power_report.py``) sums the sign-off's per-instance list by
unit, tracing each cell without an RTL name forward to the registers that it drives, and lists
the clock gates, the flops on the full clock, the clock tree by cell and level and the
repeaters. The script's clock tree and gates equal the sign-off's clock group to 0.001 mW in
all eight runs. The lines that set the plan, in release 2.0's slice over the whole run:

- 925 of 3,956 flops take the clock on every cycle and draw 6.0 mW, 6.5 uW each; the 3,031
  gated ones draw 1.7 mW. The largest groups on the full clock: the write data and address
  (164 flops, 1.03 mW), the capture data and line data (256, 1.29 mW), and the lane pipeline's
  stage registers (312, 2.6 mW), which load random lane data in the 63% of the run without
  words.
- Repair buffers (``rebuffer*``) draw 1.36 mW, against 0.49 mW in release 1.2; the largest are
  ``buf_4`` cells on the gather window's bits, which toggle on half the cycles.
- The clock tree's leaves (level 8) are ``buf_4`` where release 1.2 had ``buf_2``: +20 nJ in the
  window.
- Read cycles equal lines delivered (656 in the whole run, 492 in the window), so no SRAM read
  is wasted.
- Top: the counter engine's 511 flops on the full clock draw 2.6 mW and almost never change;
  the line FIFOs' 4,448 storage flops sit behind gates of 1% duty.

Window energy of release 2.0 against 1.2, by unit: frame buffer +10.2 nJ, clock tree +7.2 nJ,
gather -3.2 nJ, the rest within 1.5 nJ. By cell kind the repair buffers grew from 15.9 to
38.6 nJ.

Flow timing against the sign-off
--------------------------------

The sign-off's SPEFs of run R027 carry one extraction with its capacitance scaled: ``*C_UNIT``
1.12 pF at the slow corner, 1 at the typical and 0.88 at the fast, resistance unscaled.
``make lp-fit`` fits the flow's extraction to them net by net (``scripts/fit_parasitics.py``):

.. list-table::
   :header-rows: 1

   * - Flow extraction
     - Capacitance slow / typ / fast
     - Resistance
   * - The router's, platform's via values (grade 2's flow)
     - x1.109 / 0.990 / 0.871, per-net sd 0.06
     - x2.75, per-net median 5.5
   * - The router's, the LEF's cut resistances
     - long nets x1.114 / 0.995 / 0.875, sd 0.02; a twentieth of all nets 23% or more above the sign-off's
     - x1.004, sd 0.005
   * - OpenROAD's on the routed DEF, the LEF's cut resistances (release 2.1)
     - x1.12 / 1.0 / 0.88, sd 0
     - x1.0, sd 0

The platform's layer values give Via1 to Via4 2 ohm where the technology LEF gives 20, and the
router's extraction reads the database's value, so grade 2's flow saw a fifth of the sign-off's
via resistance. The router's own extraction engine gives short nets more capacitance than
OpenROAD's on the same DEF, and none of its versions matches (tools/README.rst). Release 2.1's
flow therefore extracts the routed DEF with OpenROAD and reads it per corner with the fitted
factors.

``make slack-compare`` reads the flow's slack on each level's 200 worst endpoints of the
sign-off, setup at slow and hold at fast, one corner a session, on release 2.0's layouts. A
positive disagreement is the flow optimistic.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Grade 2's flow: worst / mean / over 0.1 ns
     - Router's extraction, fitted: worst / mean
     - Release 2.1's flow: worst / mean
   * - Slice, setup at slow
     - +0.272 / +0.079 / 56 (the CRC check)
     - -0.134 / -0.064
     - 0.000 / 0.000
   * - Slice, hold at fast
     - +0.036 / +0.011 / 0
     - +0.012 / +0.003
     - 0.000 / 0.000
   * - Top, setup at slow
     - +0.536 / +0.217 / 195 (the register port)
     - -0.138 / -0.076
     - 0.000 / 0.000
   * - Top, hold at fast
     - +0.034 / +0.015 / 0
     - +0.007 / +0.002
     - 0.000 / 0.000

The held-port and reset trees are timed with their edges in the same sessions: the worst
transition read by the sign-off on a tree (``held_repeater_72/A`` on the top's test-mode tree,
0.862 ns at slow) reads 0.603 ns in grade 2's flow and 0.868 ns in release 2.1's, and the
reset trees' worst recovery slack 4.670 ns against the sign-off's 4.677 ns (slice). The flow
times these trees with the ports free or held alike. ``make slack-compare-spoiled`` fails on an
endpoint missing from the design, on a 1 ps bound and on a missing table.

What was not measured
---------------------

Glitch power (the activity comes from a zero-delay simulation). The typical corner and the
shift mode in the slack comparison. Slices 1 to 3 at the top count with slice 0's power, the
only slice that the sign-off simulates at gate level.
