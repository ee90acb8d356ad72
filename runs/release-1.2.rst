Final-netlist equivalence and spare cells for release 1.2
==========================================================

Release 1.1 left two gaps before a hand-off: nothing proved the netlist of
the views equal to the RTL, and the layout had no spare cells for a fix in
metal alone. Release 1.2 closes both without an RTL change. On the way
the first layout with spares missed hold at FF by 0.1 ps and clock slew
at one leaf, and the review of 1.1 asked for two traces. Sign-off figures
below are the worst over both modes unless a line says otherwise.

Equivalence of the final netlist
--------------------------------

``make equiv-final`` runs the equivalence check on the final netlist, with
its clock trees, hold buffers, the ECO's flavor and size changes and the
spares, against the RTL, with ``scan_en`` held at 0. ``make signoff`` runs
it after the sign-off. The check takes the checker's verdict only with
every compare point compared and proved, no difference and no budget
spent, and writes ``summary.txt``, here from run 3 below (the whole
summary and the checker's verdict line are kept in ``tools/logs``):

.. code-block:: text

   compare points 1012 of 1012, among them 49 outputs and 954 bank pins, differences 0
   state elements 9758 in the RTL, 11155 in the netlist
   run time 29 s wall, 83 s CPU, 2001 MB

The nine further points are register inputs. The registers are free, not
paired one to one, so no register needs a partner. Before the spares went
in, the 1.1 final netlist proved equal in the same way (1,012 points, 37 s).
On a copy of that netlist with one ``NAND2x1`` turned into a ``NOR2x1`` the
checker found no proof within its 900 s budget and ended undecided (exit
2), and the check failed. A report with one compare point short also fails
the check. No point stayed undecided on a real netlist, so no entry went
to ``signoff/pending``.

Spare cells
-----------

The flow places 32 sets after global placement and scan stitching, one at
each node of an 8 x 4 grid over the registers' bounding box. The steps are
42.0 x 38.2 um, under the 43 um pitch that the specification derives from
the 48 um reach of a fix at 941 ps (Lochinver-MRC specification, Spare
cells). A set holds one ``TIELOx1`` and one cell of each type, all RVT,
with every input on the tie and the outputs open. The legalizer places
them, and from then on they are ``FIRM``. The combinational cells, ties
and tie nets are dont_touch, the flops are not. Each later stage compares
the spares with the stage before (``spares.txt``) and stops on a change.

============ ===== =================== ================================
Type         Count Cell                Area (um2, all 32)
============ ===== =================== ================================
nand2        32    ``NAND2x1_R``       2.80
nor2         32    ``NOR2x1_R``        2.80
inv          32    ``INVx1_R``         1.40
buf          32    ``BUFx2_R``         2.33
aoi21        32    ``AOI21x1_R``       3.73
oai21        32    ``OAI21x1_R``       3.73
ao22         32    ``AO22x1_R``        4.20
xor2         32    ``XOR2x1_R``        5.60
flop         32    ``SDFHx1_R``        11.66
tie          32    ``TIELOx1_R``       1.40
Total        320                       39.66
============ ===== =================== ================================

From the final stage's ``spares_reach.txt`` of the release layout:

.. code-block:: text

   registers 9692, farthest spare 40.5 um (u_crossbar.bank\[17\].read_data\[3\]$_DFFE_PP_ (tie)), reach 48.0 um
   spare area 39.66 um2, 0.42% of 9428.4 um2 of logic cells

The recorded run's report gave 38.26 um2, because it took only cells of
the plain core class and so left out the ties, whose class is a subclass
of it. The release commit counts them, on the same layout.

Each stage's log ends its spare check with ``spare: 320 spare cells held``.
The check was seen to fail on a scratch copy of the placed database in
which one spare was moved by one site and a spare flop removed (``spare:
spare_0_0_nand2 changed from ...``, ``spare: spare_1_0_flop removed``).
The floorplan and scan check now sets the spare flops apart from the
chains and fails where one of their inputs is not tied or an output
drives a net (seen failing on a DEF with one spare clock pin cut from its
tie).

The spares brought two warnings. The resizer reports each tie as holding
too many pins and leaves it, as dont_touch asks. The timer
lists the 32 spare flop clock pins as unclocked registers, so the placed
flow check, which failed on that warning, now passes it where it lists
spare flops alone. Sign-off's structure, crossings, equivalence, LVS and
DRC checks passed with the spares in place and need no entry for them.

Runs
----

================ ============================================== ========= ============== ======== =========
Run              Change                                         Commit    Setup SS /     Hold     SLVT
                                                                          hold FF (ps)   buffers  cells
================ ============================================== ========= ============== ======== =========
1.1 release      none                                           e6f8a26   +24.5 / +10.3  1,580    2,519
1                spares                                         5b7fc24   +29.7 / +9.9   not      not
                                                                                         counted  counted
2                strong leaf buffer at bank clock pins, ECO     f00eb9e   +27.5 / +11.1  1,645    3,561
                 hold margin 17 ps
3, the release   threshold recovery in up to three rounds       02561b4   +27.8 / +11.0  1,644    3,317
layout
================ ============================================== ========= ============== ======== =========

- Run 1 (``signoff run --only`` of timing, structure, crossings, equiv,
  size, placement, routing and LVS) passed all but ``clocks``. Sixteen
  clock pins at TT had up to 86.8 ps of slew against 60, all on one leaf:
  a ``BUFx4`` that the tree builder had sized for 17 registers, to which
  the flow then hung bank 10's clock pin (25 fF). The flow hangs the bank
  pins on the nearest leaf after the tree is built and had never checked
  that leaf's driver, since in 1.1 all 18 were ``BUFx12f``. The leaf now
  takes ``BUFx12f`` wherever a bank pin joins it.
- Run 1's hold at FF was +9.9 ps in ``shift``, at the capture inputs
  (``cap_data[14]`` to ``u_capture.word_data[14]``). On that path the ECO
  left 15.5 ps against its 16 ps margin, sign-off's extraction read 4.5 ps
  less and the shift mode's port budget 1.1 ps less. The ECO's margin went
  to 17 ps.
- Run 2 passed the whole sign-off (``make signoff SIGNOFF_ARGS=--record``,
  ``SIGNOFF PASS``, 28 checks, project checks passing) with 1,645 hold
  buffers and 0.497 mW of pass-window leakage. Its ECO left 3,561 SLVT
  cells against 1.1's 2,519, and the repair report put 417 of them on paths
  of 50 ps or more. The trace of 1.1's cells (below) showed that the
  recovery's give-back returns every swapped cell on a failing path and
  never tries those cells again, so run 3 sweeps again after the give-back.
  The second and third rounds gave 356 more cells a slower flavor (337 and
  19, of which 18 went back).

Run 3 is the release layout. ``make signoff SIGNOFF_ARGS=--record`` on
``02561b4`` took 60 minutes and ended with ``signoff: pass``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SLVT share 5.5% (limit 35%)
   utilization 14.2% (9159 um2 of cells), target 53%
   compare points 1012 of 1012, among them 49 outputs and 954 bank pins, differences 0
   run time 29 s wall, 83 s CPU, 2001 MB
   SCAN PASS 8 chains, 2488 shift cycles
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.360 mW (leakage 0.497), pass 27.368 mW (leakage 0.484), ratio 5.0% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

Its worst setup path is in the detector's exchange,
``u_sova.u_exchange.decision[1][9]`` to ``reliability[1][9][3]``, at
+27.8 ps, and its worst hold path a capture input in mode ``func`` at FF,
+11.0 ps. The repair report puts 30 SLVT cells on paths of 50 ps or more
(417 in run 2), 3,112 at 25 to 50 ps and 175 on untimed paths.

The clock arrives later than in 1.1. The mean arrival of ``clk`` at the
registers is 293 ps at SS, against 243 ps, because the tree builder put the
three root gates two buffer levels below the root buffer, where 1.1 had
them on the root buffer's own net. The port budgets count from the mean
arrival, so timing does not change with it, but the clock network takes
5.71 mW in the workload against 5.38 mW, and the figure that the
Integration notes give to the SoC has changed with it.

Clean rebuild of the release commit
-----------------------------------

``make signoff`` then ran once from a fresh clone of the release commit
``f741f75``, with an empty build folder. It rebuilt every stage, and its
final DEF equals that of run 3 bit for bit. It took 60 minutes and ended
with ``signoff: pass``. All 100 figures of the sign-off report equal run
3's, except the RTL simulation time, and the project's reports (idle power,
bank timing, repair report, timing models) are the same:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2245 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SLVT share 5.5% (limit 35%)
   utilization 14.2% (9159 um2 of cells), target 53%
   compare points 1012 of 1012, among them 49 outputs and 954 bank pins, differences 0
   run time 31 s wall, 87 s CPU, 2055 MB
   SCAN PASS 8 chains, 2488 shift cycles
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.360 mW (leakage 0.497), pass 27.368 mW (leakage 0.484), ratio 5.0% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

Its spare report gives the area with the ties, 39.66 um2 (0.42%).

Review notes on 1.1
-------------------

The worst setup path of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We reproduced sign-off's timing of 1.1 in OpenROAD from the final DEF, the
SS extraction and the functional constraints to within 0.01 ps (+24.45 ps)
and read the path stage by stage. It runs from
``u_crossbar.bank[17].request_ce`` to the enable of ``u_gate_lane.u_icg``,
the ``crossbar_busy`` term of the lanes' clock enable, an OR of all 18
banks' busy flags. Two things limit it:

- The clock. The register's clock arrives at 264.2 ps after four levels of
  the bank tree, the root gate's at 61.8 ps, right after the root buffer.
  Less 7.8 ps of common path, the enable loses 194.6 ps (21% of the period)
  against a path between two registers of the same tree.
- The wiring. The register stands at (248, 152) um and the gate at
  (174, 104) um, 123 um apart, but the path runs 294 um. Bank 17's flag
  joins banks 0 to 2 in an AND5 at x = 150 um, 87 um to the west, and
  returns east through a ``BUFx2`` and an ``INVx1`` on 18 and 13 fF.

The data path takes 651.8 ps, of which 138.1 ps is the register's
clock-to-output. The bank root gate's enable shares the path and stood at
+26.4 ps. Every other start into the gate was 18 ps better or more, and
behind the two enables the endpoints are dense: 26 under 35 ps and 337
under 40 ps. In-memory trials gave +42.6 ps with a stronger register or
stronger drivers on bank 17's two long nets, and at most 1.9 ps more from
useful skew on the lane gate alone, because the paths from the lanes into
the back end then limit it. The lasting remedy would be a later clock at
the gate with a shorter tree below it, which we did not build. The flow's
own extraction read this path 6.9 ps better than sign-off.

In the 1.2 layout the same path reads +45.2 ps, timed in the same way on
the release layout's sign-off extraction, and the bank gate's enable
+46.5 ps. The register is now an ``SDFHx2`` and the lane gate an
``ICGx5p33DC``, which the repair chose on the new placement, and the gate's
clock arrives 115.9 ps after the edge, three buffer levels down, against
311.0 ps at the register. The spares do not stand on the path. They moved
it only through the placement and repair that changed around them, and
its cause, the enable's short capture clock, remains.

The 54 SLVT cells of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The repair report's figure comes from the flow's view (its constraints and
extraction), binning each SLVT cell by the worst setup path through its
outputs. In that view we found exactly the record's 54 and tested each
reason in turn. No cell lacks a slower flavor, none is timed in shift mode
alone (the least shift slack of any SLVT cell is +6.29 ns), and none was
added after the recovery. The recovery does not read hold.

=========== ===== ======================================================= =========================================
Group       Count Where                                                   Why it stayed SLVT
=========== ===== ======================================================= =========================================
Registers   18    detector add-compare-select, lane 0 correction, three   the path into D is at 30 to 45 ps, so a
                  others                                                  slower register breaks the 30 ps margin.
                                                                          Their 50 ps or more is the launch side
Full adder  1     detector state 7                                        a slower flavor costs it 24 ps
Pass order  20    lane 2 gain adder, detector, branch metrics, lane 0     earlier swaps on a shared carry chain
                  interpolator                                            used up the path's slack
Give-back   15    lane 2 gain adder, detector, lane 0 gain and loop       pass alone today. They must have gone
                  integrator, equalizer                                   back in the give-back, which returns
                                                                          every swapped cell on a failing path
=========== ===== ======================================================= =========================================

The last two groups rest on a replay of the recovery on the final layout,
since the ECO keeps no decision per cell. Sign-off's own timing finds 126
SLVT cells at 50 ps or more. It reads these cells 15.6 ps higher on
average, 8.3 ps from extraction and 7.2 ps from the two timers' delays of
the complex AO and OA gates.

Before and after
----------------

Release 1.1 from its recorded run, release 1.2 from run 3:

======================================== ================== ==================
Figure                                   Release 1.1        Release 1.2
======================================== ================== ==================
Final netlist against the RTL            not proved         proved, 1,012 of
                                                            1,012 points, 29 s
Spare cells                              none               320 in 32 sets,
                                                            39.66 um2 (0.42%)
Farthest spare of a type from a          none               40.5 um (reach
register                                                    48 um)
Hold buffers, tree / routing / ECO       394 / 122 / 1,064  356 / 116 / 1,172
Hold buffers, total                      1,580              1,644
At scan / SRAM / AHB / other inputs      411 / 1,032 / 18 / 451 / 973 / 39 /
                                         96                 100
At register data                         23                 81
Standard-cell leakage, pass window (SS)  0.436 mW           0.484 mW
Standard-cell power, idle / pass (SS)    1.298 / 26.683 mW  1.360 / 27.368 mW
Idle-power ratio                         4.9%               5.0%
Power over the workload, banks included  126.3 mW           126.9 mW
Clock network power in the workload      5.38 mW            5.71 mW
Mean clock arrival of ``clk``, SS        243 ps             293 ps
Cell area                                9,360 um2          9,468 um2
Logic cells placed, spares included      59,752             60,067
RVT / LVT / SLVT cells                   49,260 / 7,973 /   51,228 / 5,522 /
                                         2,519              3,317
SLVT share                               4.2%               5.5%
SLVT cells on paths of 50 ps or more     54                 30
Setup at SS, ``func``                    +24.5 ps           +27.8 ps
Setup at SS, ``shift``                   +4.31 ns           +4.30 ns
Hold at FF, ``func`` / ``shift``         +11.6 / +10.3 ps   +11.0 / +12.0 ps
Wire length                              628,957 um         631,884 um
IR drop, worst rail                      0.43%              0.46%
Clock-pin slew at TT                     37 ps              39 ps
Port skew at the registers               20 ps              27 ps
Mutants caught, all / control            27 of 30, 20 of 20 27 of 30, 20 of 20
======================================== ================== ==================

Leakage rose by 0.048 mW, with 798 more SLVT cells, most of them on paths
of 25 to 50 ps in the detector, the lanes and the equalizer, where the
repair of this placement chose faster cells. It stays under the target of
0.668 mW.

Not checked
-----------

- No metal-only fix has been made with the spares, and the procedure in the
  Integration notes has not been run.
- The reach rests on a hand estimate of the detour's delay with the
  platform's wire estimate, not on a routed trial.
- The equivalence check holds ``scan_en`` at 0. The shift function rests on
  the scan shift simulation.
- The remedy for the lane gate's enable (a later gate clock with a shorter
  tree) was not built. The pass-order and give-back groups of the 1.1 trace
  rest on a replay, not on the ECO's own decisions.
- The kit's delay cells were not tried for hold.
