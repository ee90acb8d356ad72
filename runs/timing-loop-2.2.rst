Timing loop rounding and resolved hand-off constraints for release 2.2
======================================================================

Release 2.2 changes the RTL for the first time since release 1.0, so both
grades were synthesized, laid out and signed off afresh. This record covers
the fault in the timing loop, the two layout runs that followed, and what
changed in the hand-off constraints.

The phase error's floor
-----------------------

The lane's phase detector took ``(y0r * y1 - y1r * y0) >>> 8``, which
rounds toward minus infinity and makes the error about half an LSB low on
average. The integrator only holds still where the mean error is 0, so the
loop settled where the true detector output averages +1/2 LSB, at a phase
offset from the reference lane that grows as the signal falls, and where no
phase gives that much the integrator ran away. The lanes were then summed
out of step, and combining rereads detected worse than one.

The top-level bench's timing loop run now ends with four aligned rereads of
one sector at half scale, each with its own noise of 2 LSB rms, the gains
preset where the gain loop holds them. The lane now adds 128 before the
shift (specification, Timing loop), and the reference model does the same.
The run's last step, seed 3:

=========================== ======================= =======================
Lane                        Reference lane alone    Four lanes combined
=========================== ======================= =======================
Floored phase error         8,936 of 9,000 agree    6,736 of 9,000 agree
Rounded phase error         8,936 of 9,000 agree    9,000 of 9,000 agree
=========================== ======================= =======================

With the floored lane the run failed 31 checks, among them 4,175 of 4,500
pairs of the combined pass against the model. With the rounded lane all
twelve bench runs passed in sign-off's bench check, in a run of CI's
sign-off items on commit ``6e247a1`` and in both sign-off runs below.

The unit benches had no runner. ``make unit`` now runs all nine and the
model's self-check, and CI runs it. The lane bench failed 20 checks against
the new model with the floored lane, and the model's self-check failed 3 of
40 with the old model (the hand-worked step, whose error is now -3, and the
ties at -128 and +128).

First layout run
----------------

Commit ``6e247a1`` laid out both grades. Placement came out at -23.8 ps
(``mrc``) and -45.8 ps (``mrc_fast``) at SS, against -30.2 ps and -66.9 ps
in release 2.1, and the final stage's flow timing at +28.8 ps and +25.3 ps
of setup. The sign-off of ``mrc`` was stopped after its crossings check
failed:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 159 s
         fail qualified/u_ahb_slave.command: scan_out[7] takes u_ahb_slave.dbg_wdata with no select, enable or clock gate that follows from a listed synchroniser out of hclk
         fail other/u_cdc.u_sync_open.sync: u_cdc.u_sync_open.sync, scan_out: matches no crossing that an earlier entry has not taken

The chains take the ``clk`` registers first and the ``hclk`` registers
last, so chain 7 ends on whichever ``hclk`` register placement puts last.
``scan_out[7]`` was timed against ``clk``, so that register's path to the
port was a crossing, and each grade's sign-off configuration had named its
register with an entry of its own. The new placement ended the chain on
``u_ahb_slave.dbg_wdata[27]``, which the AHB payload's entry took and
failed. Commit ``fb516d9`` times ``scan_out[7]`` against ``hclk`` in
functional mode and drops both per-layout entries. On the first layout the
crossings check then passed 7 of 7 items, and ``mrc_fast``'s chain, which
now ended on ``u_cdc.u_sync_core_reset.sync``, needs no entry either.

Second layout run and sign-off
------------------------------

Commit ``fb516d9`` laid out both grades again, since the constraints enter
every stage. Each grade was then signed off with ``make signoff-grade
GRADE=... SIGNOFF_ARGS=--record``, one after the other, 06:13 to 06:44
(``mrc``) and 06:44 to 07:16 (``mrc_fast``):

.. code-block:: text

   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff mrc: pass
   SIGNOFF PASS mrc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff mrc_fast: pass

The record check wrote the figures to ``runs/signoff.csv`` and compared
none, as a recording run does.

========================================= ============= ============= ============= =============
Figure                                    ``mrc``, 2.1  ``mrc``, 2.2  fast, 2.1     fast, 2.2
========================================= ============= ============= ============= =============
Setup at SS                               +28.6 ps      +32.8 ps      +26.5 ps      +26.9 ps
Hold at FF                                +13.6 ps      +11.5 ps      +15.0 ps      +14.4 ps
Cells after synthesis                     53,653        54,220        55,571        55,597
Cell area                                 9,311 um2     9,335 um2     9,722 um2     9,796 um2
Hold buffers, all stages                  1,198         1,724         1,647         1,538
Standard-cell leakage in the pass, SS     0.471 mW      0.418 mW      0.672 mW      0.646 mW
Idle-power ratio                          5.1%          4.6%          5.5%          4.7%
SLVT share                                5.5%          4.2%          8.1%          7.5%
Register clock pins' slew at TT           38 ps         39.4 ps       35 ps         36.8 ps
Bank clock pins' slew at TT               22.2 ps       22.5 ps       22.4 ps       22.9 ps
Mean ``clk`` arrival at SS                229 ps        222 ps        238 ps        237 ps
Static IR drop, worst rail                0.41%         0.36%         0.35%         0.41%
Workload power, SS                        125.7 mW      125.6 mW      143.4 mW      143.5 mW
Spare sets, farthest spare                49, 26.2 um   53, 24.8 um   49, 24.8 um   53, 23.7 um
Timing models against flat, SS / FF       2.49 / 0.69   4.02 / 0.82   0.75 / 0.51   4.99 / 1.22
========================================= ============= ============= ============= =============

Every project check of both grades passed in the same runs: scan shift,
the four-state check, the crossbar steps of every bank, the bank clock
pins, the read latency (72 of 72 pairs at 6 cycles), the idle-power ratio,
the final netlist's equivalence (1,012 of 1,012 points), the repair report,
the crossbar trace and the views. The hold buffers of ``mrc`` rose by 526,
nearly all in the ECO on the extracted wires (1,346 of 1,724), and stay
under the grade's bar of 3,480. The timing models' largest difference is
now the setup of ``hready`` at SS, where the model is pessimistic by 4.0 ps
(``mrc``) and 5.0 ps (``mrc_fast``); the cause was not traced.

Resolved constraints
--------------------

The views now hold ``mrc_func_SS.sdc`` and its siblings, written from the
final database with every port budget's reference pin picked on the sign-off
run's parasitics, and read back without the sign-off installation's helper.
Picked on the flow's own extraction, the ``clk`` budgets of ``mrc`` in
``func`` at SS had counted from a register 0.84 ps from the one in sign-off's
constraints as read; the views step now holds that offset to 1 ps. In the
2.2 runs:

============ =================== =================== ========================= =========================
Mode, corner Figures, ``mrc``    Figures, fast       Offset from sign-off,     Offset from sign-off,
                                                     ``mrc``                   ``mrc_fast``
============ =================== =================== ========================= =========================
func, SS     328, 0 differ       328, 0 differ       0.388 ps (clk), 0 (hclk)  0.489 ps (clk), 0.061 ps
func, FF     328, 0 differ       328, 0 differ       0.037 ps, 0.365 ps        0.021 ps, 0 (hclk)
shift, SS    326, 0 differ       326, 0 differ       0.075 ps                  0.614 ps
shift, FF    326, 0 differ       326, 0 differ       0.159 ps                  0.050 ps
============ =================== =================== ========================= =========================

Given the raw functional constraint file in place of a resolved one, the
read-back failed because the file sources another; with the reference pins
stripped, port and group slacks moved by up to 240 ps and it failed; with a
copy of sign-off's constraints whose ``clk`` pin was a synchronizer, the
offset came to 1.78 ps and it failed.

What was not run or checked
---------------------------

- The top-level bench's combining step runs one seed with one signal level
  and noise; other levels, interpolated delays and drift between rereads
  are not in it.
- Sign-off's clock slew check still leaves the 18 bank clock pins out with
  sign-off 1.6d, so ``make bank-clock`` stands in as before.
- The resolved constraints were read back in the router only, not in
  another timer.
