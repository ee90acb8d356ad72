Clean rebuild with the outline goal
===================================

``make signoff`` ran once, in one go, from a fresh clone of commit
``1b8da1e`` with an empty build folder. That commit carries the locked
limits with the outline of RTL freeze as a goal (a die of at most
138,473 um2) and the layout of commit ``93db90b``. The run rebuilt synthesis,
floorplan, placement, clock trees, routing, the final database and the GDS,
then ran the whole sign-off with eight jobs, the SLVT share, the project's
checks and the views. It took 57 minutes and ended with ``signoff: pass``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 663 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  mutants      2 of 2 items passed, 2132 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SLVT share 15.5% (limit 35%)
   SCAN PASS 8 chains, 2488 shift cycles
   SUMMARY core_cycles=363 fabric_cycles=86 pairs=12 unknowns=0 marks_unknown_without_valid=178
   bank timing: 72 path groups at 2 corners, 0 faults
   idle power: standard cells: idle 1.811 mW (leakage 0.860), pass 28.484 mW (leakage 0.909), ratio 6.4% against 15%
   signoff: pass

The die is 138,472.6 um2, inside the goal. Every recorded figure came out
within 2% of the record of the run Whole sign-off with record, and equal to
it where printed: setup +38.7 ps at SS, hold +6.0 ps at FF, 9,543 um2 of
cells, 127.4 mW. The last rebuild, of commit ``b7fea12``, had stopped in its
own-checks step on a missing folder; this one ran every step.

Nothing failed, so there was nothing to burn down. The hold margin of +6.0 ps
was then raised (run record Hold margin on extracted wires), which changed
the layout, and the release run records the new figures.
