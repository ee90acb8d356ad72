Release 1.0 sign-off
====================

The layout of release 1.0 carries the hold ECO (run record Hold margin on
extracted wires). We ran ``make signoff SIGNOFF_ARGS=--record`` on it in the
working build, at commit ``24ada5f`` with the ``SIGNOFF_ARGS`` option and the
documents that the release commit adds. The flow stages were rebuilt from
their committed inputs first, and the final DEF came out bit for bit equal to
that of the ECO's first run. The whole sign-off ran with eight jobs, then
the SLVT share, the project's checks and the views. It took 56 minutes, wrote
``runs/signoff.csv`` and ended with ``signoff: pass``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 621 s
   PASS  gatesim      24 of 24 items passed, 1201 s
   PASS  routing      6 of 6 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 2149 s
   PASS  drc          3 of 3 items passed, 2503 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SLVT share 14.0% (limit 35%)
   SCAN PASS 8 chains, 2488 shift cycles
   SUMMARY core_cycles=363 fabric_cycles=86 pairs=12 unknowns=0 marks_unknown_without_valid=178
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.799 mW (leakage 0.850), pass 28.702 mW (leakage 0.891), ratio 6.3% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

============================== ======================== ========================
Figure                         Clean rebuild, 1b8da1e   Release run
============================== ======================== ========================
Setup slack at SS              +38.7 ps                 +38.9 ps
Hold slack at FF               +6.0 ps                  +17.8 ps
Clock slew at TT               37 ps                    37 ps
Port skew, worst               26 ps                    24 ps (shift)
IR drop, VDD and VSS           0.45%                    0.42% and 0.45% (2.8 mV)
Power, of which banks          127.4 mW, 112.6 mW       127.5 mW, 112.6 mW
Cell area                      9,543 um2                9,834 um2
Wire length                    629,316 um               633,428 um
Router and DRC violations      0 and 0                  0 and 0
SLVT share                     15.5%                    14.0%
Idle-power ratio               6.4%                     6.3%
Crossbar, worst setup / hold   +161.9 / +6.6 ps         +165.3 / +19.8 ps
Coverage, lines and branches   98.1% and 97.7%          98.1% and 97.7%
Mutants                        26 of 30, 20 of 20       26 of 30, 20 of 20
============================== ======================== ========================

The die is 138,472.6 um2, inside the goal of 138,473 um2. The crossbar
figures of the clean rebuild are from the older four-step report on the
flow's extraction; the release run times five steps on sign-off's own
extraction. The DRC deck ran on 284 of the die's 1,419 windows, the
command's sample. Figures through the SRAMs rest on their typical-only view.

Utilization, measured on the placed layout by ``make utilization``, which
``make signoff`` now runs as well (it ran here by hand, since the option was
added after the run), is unchanged:

.. code-block:: text

   core 135149 um2, banks 60966 um2, channels 9104 um2, halos 735 um2, free 64344 um2
   utilization 14.2% (9120 um2 of cells), target 53%

The project's checks passed in the same run: the scan shift through all
eight chains on the final netlist, no unknown control output after reset,
the crossbar steps of all 18 banks, the idle-power ratio, and the read
latency of all 72 lane and bank pairs. ``make views`` then wrote the views
with the IR-drop and power reports of this run and the two timing models,
which agree with flat timing within 1.8 ps (Results, Timing models).

Clean rebuild of the release commit
-----------------------------------

``make signoff`` then ran once from a fresh clone of the release commit
``5872f27``, with an empty build folder and the recorded figures above. It
rebuilt every stage, the hold ECO included, and its final DEF equals the
release run's bit for bit. It took 55 minutes and ended with
``signoff: pass``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 387 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 2315 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SLVT share 14.0% (limit 35%)
   utilization 14.2% (9120 um2 of cells), target 53%
   SCAN PASS 8 chains, 2488 shift cycles
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.799 mW (leakage 0.850), pass 28.702 mW (leakage 0.891), ratio 6.3% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

Every recorded figure came out equal to the release run's, and the
IR-drop report of the views is the same file.

The ECO's log counts 0 nets routed again, although it inserted 3,191 hold
buffers and the router connected them. The count was right for what it
counted: the hold repair had already taken the wires off the 3,178 nets
that it changed, so the ECO's own loop, which removed the wires of changed
nets, found none, and the router routed those nets again all the same. The
loop did no work. Release 1.1 replaces it with a count of the nets left
without wires (run record Hold buffers and leakage for release 1.1). The
router's violation count and sign-off's routing check (0 opens, 0 shorts,
0 violations) judge the routing.
