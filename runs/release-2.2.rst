Release 2.2 rebuilt from a fresh clone
======================================

Release 2.2 is commit ``80b41f2``. Its layouts were built and signed off in
the working tree first (run record Timing loop rounding and resolved
hand-off constraints for release 2.2, the two recorded runs on the layouts
of ``fb516d9``; the later commits up to the release change only documents
and records). To show that the release rebuilds from its commit alone, a
fresh clone of ``80b41f2`` ran ``make signoff`` with an empty home folder
and an empty build folder. It synthesized and laid out both grades side by
side, then signed off one grade after the other, each with its project
checks, the equivalence of the final netlist, the repair report, the
crossbar trace and the views.

Result
------

``make signoff`` ended with ``signoff: pass in mrc mrc_fast``. It began at
07:24 and ended at 08:35 on the 15 cores of this machine.

The layouts of both grades came out the same bit for bit as those of the
recorded runs: the final DEF, the final netlist, the GDS and the synthesized
netlist of each grade have the same MD5 sums in the working tree and in the
clone. The sign-off command compared each grade's figures with
``runs/signoff.csv`` (its ``record`` check, 20 of 20 items in each grade),
and every figure repeated exactly.

.. code-block:: text

   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff mrc: pass
   SIGNOFF PASS mrc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff mrc_fast: pass
   signoff: pass in mrc mrc_fast

Figures
-------

The run's figures, sign-off's and the project's checks', for each grade:

========================================= ======================= =======================
Check                                     ``mrc``                 ``mrc_fast``
========================================= ======================= =======================
Setup at SS, hold at FF (both modes)      +32.8 ps, +11.5 ps      +26.9 ps, +14.4 ps
SLVT share                                4.2%                    7.5%
Utilization                               14.3% (listed miss)     14.7% (listed miss)
Final netlist equal to the RTL            1,012 of 1,012 points   1,012 of 1,012 points
Scan shift                                8 chains pass           8 chains pass
Four-state check after reset              pass                    pass
Crossbar steps, bank by bank              pass                    pass
Bank clock pins' slew at TT               22.5 ps, pass           22.9 ps, pass
Read latency                              72 of 72 pairs at 6     72 of 72 pairs at 6
Idle-power ratio                          4.6%                    4.7%
Hold buffers                              1,724                   1,538
Resolved constraints read back            4 of 4, 0 figures       4 of 4, 0 figures
                                          differ                  differ
========================================= ======================= =======================

Every figure equals that of the recorded run of its grade. The crossbar
timing, bank clock, crossbar trace, idle-power, read latency, IR-drop,
power, spare reach and timing-model reports, and the four resolved
constraint files, are the same in both grades, line for line apart from the
folder names, as those of the recorded runs. The repair report's log differs
only in the memory and run time that the router prints. The other reports
were not compared line by line.

What this run does not show
---------------------------

- It ran on the same machine as the recorded runs, with the tools at the
  versions listed in the README of ``tools/``; another machine or version
  was not tried.
- The sign-off figures that pass through an SRAM rest on its typical-only
  view, as in the recorded runs.
- The bank clock pins' slew comes from the project's ``make bank-clock``,
  since sign-off's own clock slew check leaves the macro pins out.
