R009: first whole sign-off of both levels
=========================================

``make signoff`` was run from clean checkouts twice (commits ce73bfa and 128cd27), and each failure was traced before the next run.

First run (ce73bfa):

::

   FAIL  coverage     lines: 85.056 % (at least 90) ... branches: 72.603 % (at least 90)
   FAIL  mutants      all: 33.333 % (at least 85), 10 of 30 caught
   FAIL  drc          rule/M1.e: 3 ... at (220.32, 799.44) in pgd_slice, (676.03, 799.44), (569.65, 799.44)
   ERROR record       runs/signoff.csv has no row for pgd_slice
   SIGNOFF FAIL pgd_slice (not signed off): 25 passed
   FAIL  lvs          gds/cells: u_slice2 (pgd_slice) is not at (4201.44, 574.56) in the GDS ...

- The slice's coverage and mutant checks had run the workload alone, because the slice's description listed only that run. It now lists all eleven, and both checks pass at the slice.
- The three M1.e markers lay 0.21 um below the upper SRAM's bottom edge: Metal1 wires of its DOUT nets ran at the router's spacing to the SRAM's Metal1 obstruction, short of the deck's 0.22 um to a wide line. Every macro now has a Metal1 keep-out 0.3 um wide.
- The GDS merge placed slices 2 and 3 (MY) one slice width west of their database positions.

Second run (128cd27), with the kit's extra DRC rules left out at both levels as the release bar does over 10,000 cells:

::

   SIGNOFF PASS pgd_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  electrical   port_buffers: 5 ports meet logic with no buffer or pad between: hwdata[26], ...
   FAIL  lvs          gds/cells: u_slice2 (pgd_slice) is not at (4201.44, 574.56) in the GDS ...

- Stating the abstract's symmetry had not cured the top's GDS. The merge's DEF reader does not take the slice's abstract ("Macro not found in LEF file: pgd_slice - creating dummy macro") and mirrors the empty stand-in about its origin. The merge now places every macro again from the DEF's corner and orientation and the LEF's size. The SRAMs land exactly where they did before, and the slices where the database has them.
- Timing repair had taken out the buffers of five AHB write-data ports after the Metal1 keep-outs moved the placement. The net between each port and its buffer is now kept, and the buffer can still be resized.

Slice figures of the passing run: setup slack +0.297 ns (func, slow), hold +0.057 ns (fast), 10.90 mW on the workload, 15,674 synthesized cells, 0.04% static drop with ideal supplies at its TopMetal1 pins, clock skew 0.183 ns and port skew 0.079 ns.

The top's DRC of the first run, with the extra rules, was stopped after 33 minutes of four single-core rule groups, once the second run had started.
