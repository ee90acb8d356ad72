Whole sign-off with record
==========================

The whole sign-off on the final layout of commit ``93db90b``, with the
configuration of commit ``012912c`` (crossings, the lockup latch, the unread
``htrans[0]`` and the retimed registers), run with ten jobs and ``--record``
in 42 minutes beside other work. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 80 s
   PASS  crossings    8 of 8 items passed, 406 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 1974 s
   PASS  drc          3 of 3 items passed, 2490 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the first whole run, the four failed checks now pass: structure and
crossings by their entries, rtl by the retimed registers, whose equality the
equivalence check proves, and record by the recorded figures. The layout is
the same, so every figure of the first run stands:

============================== ====================
Figure                         Value
============================== ====================
Setup slack, SS                +38.7 ps (func), +4,323 ps (shift)
Hold slack, FF                 +6.0 ps (both modes)
Clock slew (TT)                37 ps
Clock skew, port skew          51 ps, 26 ps
IR drop                        0.45% (2.8 mV)
Power                          127.4 mW, of which banks 112.6 mW
Cells after synthesis          53,653
Placed cells                   60,706 (9,543 um2)
Router and DRC violations      0 and 0
Coverage                       98.1% of lines, 97.7% of branches
Mutants                        26 of 30, and 20 of 20 in control logic
============================== ====================

The rtl check proved all but 999 of 30,422 compare points and ran 20,000
random cycles on those. The DRC deck ran on 284 of the die's 1,419 windows.
The figures that involve the SRAMs rest on their typical-only views.

Project checks
--------------

The project's own checks ran on the same layout:

.. code-block:: text

   SCAN PASS 8 chains, 2488 shift cycles
   SUMMARY core_cycles=363 fabric_cycles=86 pairs=12 unknowns=0 marks_unknown_without_valid=178
   bank timing: 72 path groups at 2 corners, 0 faults
   standard cells: idle 1.811 mW (leakage 0.860), pass 28.484 mW (leakage 0.909), ratio 6.4% against 15%
   SLVT share 15.5% (limit 35%)
   utilization 14.2% (9120 um2 of cells), target 53%

The bank timing uses the flow's own extraction. Its worst setup slack is
+161.9 ps at SS (bank 12, read register to gather) and its worst hold slack
+6.6 ps at FF (bank 0, request register to the SRAM pins).

Each of these checks was seen to fail on a bad input: the scan shift on a
netlist with one scan input cut ("chain 1 broken after 592 flops") and on a
wrong chain length, the four-state check on RTL without the output FIFO's
reset (an unknown ``so_valid``), the bank timing on the placed design before
hold repair (ten request-to-SRAM hold misses at FF), the idle-power check
with the idle window given for both windows (a ratio of 100%), the SLVT share
with its limit set to 4%, the floorplan check with one bank turned ``R0``,
the placed-flow check on a constraint that matches nothing, on missing
``scan_out`` delays, on an overlapping macro and on an unconnected supply
pin, the equivalence check on a netlist with one gate changed, and the feed
points on a DEF without a grid.

Clean rebuild
-------------

``make signoff`` then ran from a fresh clone of commit ``b7fea12`` with an
empty build folder: synthesis, floorplan, placement, clock tree, routing, the
final database and the GDS, then the whole sign-off with eight jobs in 47
minutes. It gave the same verdict, with every recorded figure within the 2%
of the record check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2805 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own-checks step then stopped on a missing scan-shift folder, which only an
empty build folder shows. With the folder made first, ``make checks`` on that
clone passed every check, with the same figures as above (the scan shift of
all eight chains, no unknown after reset, 72 bank path groups at two corners
with no fault, and an idle-power ratio of 6.4%).
