Release 2.0 rebuilt from a fresh clone
======================================

Release 2.0 is commit ``a38a535``. Its layouts were built and signed off in
the working tree first (run record Clock tree and spare grid for release
2.0, the two recorded runs on the layouts of ``1bfeb8a``; the later commits
change only a comment in the ECO script and documents). To show that the
release rebuilds from its commit alone, a fresh clone of ``a38a535`` ran
``make signoff`` with an empty home folder and an empty build folder. It
synthesized and laid out both grades side by side, then signed off one grade
after the other, each with its project checks, the equivalence of the final
netlist and the views.

Result
------

``make signoff`` ended with ``signoff: pass in mrc mrc_fast``. It began at
16:28 and ended at 18:28 on the 15 cores of this machine: 12 minutes for both
layouts side by side, then about 50 minutes for each grade's sign-off,
checks and views.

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
Setup at SS, hold at FF (both modes)      +29.6 ps, +13.0 ps      +19.7 ps, +13.0 ps
SLVT share                                4.4%                    7.5%
Utilization                               14.3% (listed miss)     14.6% (listed miss)
Final netlist equal to the RTL            1,012 of 1,012 points   1,012 of 1,012 points
Scan shift                                8 chains pass           8 chains pass
Four-state check after reset              pass                    pass
Crossbar steps, bank by bank              pass                    pass
Read latency                              72 of 72 pairs at 6     72 of 72 pairs at 6
Idle-power ratio                          5.0%                    5.4%
Hold buffers                              1,505                   2,535
Views                                     written, models read    written, models read
                                          back                    back
========================================= ======================= =======================

Every figure equals that of the recorded run of its grade. The idle-power,
crossbar timing, read latency, IR-drop and timing-model reports of both
grades are the same, line for line apart from the folder names, as those of
the recorded runs.

What this run does not show
---------------------------

- It ran on the same machine as the recorded runs, with the tools at the
  versions listed in the README of ``tools/``; another machine or version
  was not tried.
- The sign-off figures that pass through an SRAM rest on its typical-only
  view, as in the recorded runs.
