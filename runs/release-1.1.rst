Hold buffers and leakage for release 1.1
=========================================

Release 1.0 met timing with 6,961 hold buffers and 9,089 SLVT cells. We
counted both by cause before changing anything, then changed the flow's
repairs, not the RTL, and judged each step with ``signoff run --only
slack,electrical`` on the rebuilt layout.

The counts of 1.0 come from the flow of commit ``1cf98b0`` rebuilt in a
scratch build with the same thread count. It repeated 1.0 exactly (2,757,
1,013 and 3,191 hold buffers in the three stages). ``make repair-report``
classes every hold buffer by the worst hold path through it, and lists the
SLVT cells by the unit and slack of their worst setup path.

Hold buffers of 1.0
-------------------

========== ========== ========== ========== ========== ========== =========
Stage      Scan input SRAM input AHB input  Other      Register   Total
                                            inputs     data
========== ========== ========== ========== ========== ========== =========
Tree       1,739      662        12         74         270        2,757
Routing    431        219        24         34         305        1,013
ECO        2,590      417        40         6          138        3,191
Total      4,760      1,298      76         114        713        6,961
========== ========== ========== ========== ========== ========== =========

"Other inputs" are ends whose worst hold path starts at an input port
other than those of the AHB slave.

The 53 to 1 ratio of the ECO. The ECO's log reports 60 ends under the
16 ps margin, yet its 3,191 buffers stand on 3,174 different ends (2,565 of
them scan inputs). The router's hold repair also pads ends that meet the
margin narrowly, and does not count them. On the extracted wires of the
routed database, before the ECO, only 35 scan inputs were under 16 ps,
while 1,189 lay between 16 and 20 ps and 1,955 between 20 and 24 ps, where
the tree and routing stages had left them after padding them in turn on
their estimates. Every stage so bought the margin again, each time a little
beyond it.

Scan inputs. A chain was a serpentine by place through each clock domain,
with no regard to the clock gates. Of the 9,683 hops from a flop's ``QN``
to the next flop's ``SI``, 7,314 crossed from one gate's branch of the tree
to another's, and 18.2% of those fell under the margin on the extracted
wires, against 4.4% of the hops within one branch. The data path of a hop
is a clock-to-output delay and a short wire, so the skew between two
branches decides it.

SRAM inputs. The bank's typical-only view asks for 50 ps of hold at every
input, and the bank clock pins hang on the nearest leaf of the register
tree, up to 48 um from its buffer. Sign-off's extraction read that wire
about 5 ps later than the flow's, so the bank inputs were the worst hold
paths of 1.0 and of our first runs.

AHB inputs. Hold at the AHB inputs counts from the mean clock arrival of
``hclk`` in mode ``func`` and of the one tester clock in mode ``shift``,
which lies a few ps later, so shift mode gives these ends the least margin.

Register data. Short paths between registers under different branches.
Most of these buffers went in as padding.

Fixes, one for each cause
-------------------------

- The tree and routing stages repair hold only to 0 ps on their estimates,
  and the ECO buys the margin once, on extracted wires, at 16 ps. Every
  stage tells the repair to keep nothing in hand at ends that meet the
  margin (a tool option, set in the hooks).
- The chains visit the flops of one clock gate together, the group placed
  at its members' mean. After the tree stage, on the same estimates, scan
  inputs under 16 ps fell from 1,594 to 423, and under 20 ps from 3,173 to
  958.
- The ECO repairs the bank inputs with 13 ps of hold uncertainty on the
  bank clock pins, the clocks' 8 ps and the 5 ps that sign-off's extraction
  adds there. No other end gets more than the margin.
- The kit's delay cells (``HB*``) stay in the flow's dont_use list. After the
  fixes above the ECO placed 1.18 buffers for each end that it repaired, so
  a cell worth several buffers would save few. We did not try them.

Leakage
-------

Synthesis maps nearly everything to LVT. The tree stage's setup repair then
sizes all cells together for slack and area, and left 9,089 SLVT cells, of
which 8,805 lay on paths with 50 ps of setup slack or more. At SS an SLVT
cell leaks about six times its LVT twin and forty times its RVT twin, and
the SLVT cells gave 0.566 of the 0.806 mW of standard-cell leakage (SS, the
flow's own report on the final database).

The router's power recovery changed no cell here, on placement estimates
or on extracted wires. The ECO therefore gives each logic cell and register
the slowest flavor, RVT and then LVT, that keeps every path through it at
30 ps of setup slack, widest slack first, and gives back the swaps on any
path that the swaps of its neighbours pushed under that margin. Flavors
share a footprint and pin shapes, so nothing is routed again. Cells that
drive the clock network, the tree buffers and the clock gates, stay as the
tree builder left them.

After the ECO, 2,519 SLVT cells remain, against 9,089:

- 2,206 stand on paths with 25 to 50 ps of setup slack at SS, where a
  slower flavor took a path through them under the 30 ps margin. They are in
  the detector (690), the lanes (1,027), the equalizer (471) and the
  combiner (54), on the paths that bound the clock.
- 259 are leaf clock gates, which drive the clock network and keep the
  flavor that the tree stage gave them.
- 54 stand on paths with 50 ps or more. We did not trace why the pass kept
  them.

Standard-cell leakage at SS in the pass window fell from 0.891 to 0.436 mW
(``make idle-power``), 51% less.

The ECO's net accounting
------------------------

The hold repair itself removes the wires of the nets that it changes, so
the ECO's loop that removed the wires of changed nets found none and
printed ``eco: 0 nets routed again``. The release 1.0 record called that
count wrong. It was right for the loop, and the loop did nothing. The ECO
now counts the nets left without wires, which the router then routes again,
and still strips any changed net that kept its wires (none so far):
``eco: 1986 nets left without wires by the repair, 0 more changed nets
stripped here``.

Runs
----

Each run below rebuilt the tree, routing, ECO and final stages of the flow
in a scratch build, and was judged by ``signoff run --only slack`` (with
``electrical`` or ``clocks``) on its layout. Sign-off figures are the worst
over both modes.

================ ============================================ =============== ============= ======== =======
Run              Change                                       Hold buffers    Setup SS /    SLVT     Commit
                                                              tree, routing,  hold FF (ps)
                                                              ECO
================ ============================================ =============== ============= ======== =======
1.0 rebuilt      none (1.0's flow)                            2,757, 1,013,   +38.9 /       9,089    1cf98b0
                                                              3,191           +17.8
                                                                              (release run)
A                tree and routing stages to 0 ps, ECO to      469, 171,       +21.5 / +9.7  3,547    working
                 13 ps, no padding; ECO gives logic cells a   1,130                                  tree
                 slower flavor at 25 ps
B                ECO hold margin 16 ps, flavor margin 30 ps,  469, 171,       +31.7 / +11.4 3,548    working
                 registers swapped too                        1,522                                  tree
C, the release   chains by clock gate, bank pins repaired     394, 122,       +24.5 / +10.3 2,519    8370219
layout           with 13 ps of clock uncertainty              1,064
================ ============================================ =============== ============= ======== =======

- Run A missed the hold target by 0.3 ps on a scan hop,
  ``u_capture.cap_wr_data[5]`` to the ``SI`` of ``cap_wr_data[2]``, whose
  capture clock came 30 ps later through another clock gate's branch. Its
  setup, +21.5 ps, was 2 ps below the flow's own figure.
- Run B's worst hold paths were the bank inputs of banks 3 and 16, 4 to
  5 ps below the flow's figure. The clock of bank 16 reaches its pin through
  34 ps of wire from its leaf buffer.
- Before run C we tried the chain order alone, through the tree stage,
  against run B's tree stage on the same estimates: scan inputs under 16 ps
  fell from 1,594 to 423.
- The new chain order changes the scan wiring at placement, and the placed
  slack that CI reports at the first floorplan fell from +7.9 to -30.2 ps,
  inside its -47 ps target. The tree stage's repair closes it, to +25.6 ps
  on its estimates against +22.2 ps with the old order.
- Run C's worst hold path is an AHB input in mode ``shift``, ``hwdata[21]``
  to ``u_ahb_slave.h2[5]``, +10.3 ps, and its worst setup path the enable
  of the lanes' root gate from ``u_crossbar.bank[17].request_ce``, +24.5 ps.

Commit ``35bca00`` rebuilt run C's layout bit for bit (the same final DEF)
and ran the whole sign-off with ``make signoff SIGNOFF_ARGS=--record``. It
took 59 minutes and ended with ``signoff: pass``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2267 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SLVT share 4.2% (limit 35%)
   utilization 14.2% (9121 um2 of cells), target 53%
   SCAN PASS 8 chains, 2488 shift cycles
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.298 mW (leakage 0.451), pass 26.683 mW (leakage 0.436), ratio 4.9% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

Clean rebuild of the release commit
-----------------------------------

``make signoff`` then ran once from a fresh clone of the release commit
``e6f8a26``, with an empty build folder. It rebuilt every stage, and its
final DEF equals that of the recorded run bit for bit. It took 60 minutes
and ended with ``signoff: pass``. All 100 figures of the sign-off report
equal the recorded run's, except the RTL simulation time, and the
project's reports (idle power, bank timing, repair report, timing models)
are the same:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2364 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SLVT share 4.2% (limit 35%)
   utilization 14.2% (9121 um2 of cells), target 53%
   SCAN PASS 8 chains, 2488 shift cycles
   bank timing: 18 banks x 5 steps, setup at SS and hold at FF, 0 faults
   idle power: standard cells: idle 1.298 mW (leakage 0.451), pass 26.683 mW (leakage 0.436), ratio 4.9% against 15%
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed
   signoff: pass

Before and after
----------------

Release 1.0 from its release run, release 1.1 from the run of ``35bca00``,
which the clean rebuild of ``e6f8a26`` repeated:

======================================== ================== ==================
Figure                                   Release 1.0        Release 1.1
======================================== ================== ==================
Hold buffers, tree / routing / ECO       2,757 / 1,013 /    394 / 122 / 1,064
                                         3,191
Hold buffers, total                      6,961              1,580
At scan inputs                           4,760              411
At SRAM inputs                           1,298              1,032
At AHB inputs                            76                 18
At other inputs                          114                96
At register data                         713                23
Standard-cell leakage, pass window (SS)  0.891 mW           0.436 mW
Standard-cell power, idle / pass (SS)    1.799 / 28.702 mW  1.298 / 26.683 mW
Idle-power ratio                         6.3%               4.9%
Power over the workload, banks included  127.5 mW           126.3 mW
Cell area                                9,834 um2          9,360 um2
Logic cells placed                       64,695             59,752
RVT / LVT / SLVT cells                   41,429 / 14,177 /  49,260 / 7,973 /
                                         9,089              2,519
SLVT share                               14.0%              4.2%
Setup at SS, ``func``                    +38.9 ps           +24.5 ps
Setup at SS, ``shift``                   not recorded       +4.31 ns
Hold at FF, ``func`` / ``shift``         +17.8 / +17.8 ps   +11.6 / +10.3 ps
Wire length                              633,428 um         628,957 um
IR drop, worst rail                      0.45%              0.43%
Clock-pin slew at TT                     37 ps              37 ps
Mutants caught, all / control            26 of 30, 20 of 20 27 of 30, 20 of 20
======================================== ================== ==================

The placed cells are counted without fillers, decaps and taps. The cell
counts of 1.0 are from its final database, those of 1.1 from the repair
report's database of the same run. Setup slack fell by 14 ps, as the flavor
margin meant it to. Mutants rise to 27 because the clock gate bench
(Verification) catches mutant 3.

Not checked
-----------

- The delay cells of the kit were not tried.
- The flow's figures and sign-off's differed by up to 6 ps on the worst
  paths of these runs. The margins of the flow assume that offset and have
  not been checked on other layouts.
- The repair report classes a buffer by the one worst hold path through it,
  in the flow's constraints, where ``scan_en`` is free and both modes' paths
  are timed together.
- 54 SLVT cells on paths with 50 ps or more were not traced.
- The floorplan paragraph of the specification described the logic band in
  data-flow order from west to east. The new picture shows that the placer,
  which has no fences, gathers the logic under the centre of the bank row,
  and the paragraph now says so.
