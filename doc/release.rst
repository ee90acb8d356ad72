Release note
============

Release 2.2
-----------

Release 2.2 is commit ``80b41f2``. It changes the RTL of release 1.0 in one
place: the lane's phase detector rounds its error to nearest, so that each
timing loop settles on the reference and a pass of several lanes detects a
sector at least as well as the reference lane alone (Lochinver-MRC
specification, Timing loop). ``scan_out[7]`` is now timed against ``hclk``
in functional mode, and the views hold each mode's constraints as applied to
the final layout, with every port budget's reference pin written out. Both
grades were synthesized, laid out and signed off afresh from commit
``fb516d9``, with the floorplan, pins and flow of release 2.1 (run record
Timing loop rounding and resolved hand-off constraints for release 2.2).
Release 2.1 stays commit ``8a0bc46``.

The recorded sign-off of each grade gives SIGNOFF PASS with the outline goal
met, and the project's checks, the equivalence of the final netlist and the
views pass in the same runs. ``make signoff`` on a fresh clone of
``80b41f2`` did so as well, with every recorded figure repeated and the
final layouts of both grades the same bit for bit (run record Release 2.2
rebuilt from a fresh clone). The utilization miss stays open and listed,
with one row for each grade. The targets of 2.0, on sign-off's extraction
in both modes:

========================================== ===================== ============= ============= ============= =============
Figure                                     Target of 2.0         ``mrc``, 2.1  ``mrc``, 2.2  fast, 2.1     fast, 2.2
========================================== ===================== ============= ============= ============= =============
SIGNOFF PASS with the outline goal         both grades           pass          pass          pass          pass
Setup at SS                                +20 ps (``mrc``),     +28.6 ps      +32.8 ps      +26.5 ps      +26.9 ps
                                           0 ps (``mrc_fast``)
Hold at FF                                 +10 ps (``mrc``),     +13.6 ps      +11.5 ps      +15.0 ps      +14.4 ps
                                           0 ps (``mrc_fast``)
Hold buffers (``mrc``)                     3,480 or fewer        1,198         1,724         1,647         1,538
Standard-cell leakage, pass (``mrc``)      0.668 mW or less      0.471 mW      0.418 mW      0.672 mW      0.646 mW
Idle-power ratio                           15% or less           5.1%          4.6%          5.5%          4.7%
SLVT share                                 35% or less           5.5%          4.2%          8.1%          7.5%
Read latency, every lane and bank pair     6 cycles              6             6             6             6
Crossbar steps of every bank               met                   met           met           met           met
Final netlist proved equal to the RTL      every point proved    1,012 of      1,012 of      1,012 of      1,012 of
                                                                 1,012         1,012         1,012         1,012
A spare of each type within reach          every register        26.2 um of    24.8 um of    24.8 um of    23.7 um of
                                                                 31.9 um       31.9 um       30.2 um       30.2 um
Bank clock pins' slew at TT                60 ps (sign-off's     22.2 ps       22.5 ps       22.4 ps       22.9 ps
                                           bar, not applied by
                                           it)
Static IR drop, worst rail                 2.5%                  0.41%         0.36%         0.35%         0.41%
========================================== ===================== ============= ============= ============= =============

Every target of 2.0 is met in both grades. Hold in ``mrc`` keeps 1.5 ps
over its bar of +10 ps, and its hold buffers rose by 526, nearly all in the
ECO on the extracted wires, under the bar of 3,480.

Changes from 2.1:

- The phase error is ``(y0r * y1 - y1r * y0 + 128) >>> 8`` before its clamp.
  The reference model and the top-level bench follow, and the timing loop
  run ends with four aligned rereads combined against the reference lane
  alone.
- ``make unit`` runs the nine unit benches and the reference model's
  self-check, in CI too.
- ``scan_out[7]`` counts from ``hclk`` in functional mode, since chain 7
  ends among the ``hclk`` registers, and the sign-off configurations no
  longer name the register that ends it.
- ``make views`` writes ``mrc_MODE_CORNER.sdc`` for ``func`` and ``shift``
  at SS and FF in place of the constraint files, which source the sign-off
  installation's helper, and reads each back without it (Integration notes,
  Views).
- The spare grid takes 53 sets in both grades, since the registers' box of
  the new placement divides into 14 x 6 cells.

What was not run or checked is as for 2.1 below, with these changes:

- The timing models' largest difference is now the setup of ``hready`` at
  SS, 4.0 ps (``mrc``) and 5.0 ps (``mrc_fast``) pessimistic, and the cause
  was not traced.
- The resolved constraints were read back in the router only, not in
  another timer.

Release 2.1
-----------

Release 2.1 is commit ``8a0bc46``. It keeps the RTL of release 1.0
(frozen at commit ``1918169``), the constraints, the floorplan, the pins and
the placement of release 2.0, and changes the clock of the banks in both
grades (run record Trace of the end banks' read step). Release 2.0 stays
commit ``a38a535``, release 1.2 ``f741f75``, release 1.1 ``e6f8a26`` and
release 1.0 ``5872f27``.

The recorded sign-off of each grade gives SIGNOFF PASS with the outline
goal met, and the project's checks, the equivalence of the final netlist and
the views pass in the same runs. ``make signoff`` on a fresh clone of
``8a0bc46`` did so as well, with every recorded figure repeated and the
final layouts of both grades the same bit for bit (run record Release 2.1
rebuilt from a fresh clone). The utilization miss
stays open and listed, with one row for each grade. The targets of 2.0, on
sign-off's extraction in both modes:

========================================== ===================== ============= ============= ============= =============
Figure                                     Target of 2.0         ``mrc``, 2.0  ``mrc``, 2.1  fast, 2.0     fast, 2.1
========================================== ===================== ============= ============= ============= =============
SIGNOFF PASS with the outline goal         both grades           pass          pass          pass          pass
Setup at SS                                +20 ps (``mrc``),     +29.6 ps      +28.6 ps      +19.7 ps      +26.5 ps
                                           0 ps (``mrc_fast``)
Hold at FF                                 +10 ps (``mrc``),     +13.0 ps      +13.6 ps      +13.0 ps      +15.0 ps
                                           0 ps (``mrc_fast``)
Hold buffers (``mrc``)                     3,480 or fewer        1,505         1,198         2,535         1,647
Standard-cell leakage, pass (``mrc``)      0.668 mW or less      0.424 mW      0.471 mW      0.677 mW      0.672 mW
Idle-power ratio                           15% or less           5.0%          5.1%          5.4%          5.5%
SLVT share                                 35% or less           4.4%          5.5%          7.5%          8.1%
Read latency, every lane and bank pair     6 cycles              6             6             6             6
Crossbar steps of every bank               met                   met           met           met           met
Final netlist proved equal to the RTL      every point proved    1,012 of      1,012 of      1,012 of      1,012 of
                                                                 1,012         1,012         1,012         1,012
A spare of each type within reach          every register        26.2 um of    26.2 um of    24.8 um of    24.8 um of
                                                                 31.9 um       31.9 um       30.2 um       30.2 um
Bank clock pins' slew at TT                60 ps (sign-off's     86.4 ps       22.2 ps       132.5 ps      22.4 ps
                                           bar, not applied by
                                           it)
Static IR drop, worst rail                 2.5%                  0.47%         0.41%         0.69%         0.35%
========================================== ===================== ============= ============= ============= =============

Every target of 2.0 is met in both grades. The bank clock pins were over
the 60 ps bar in both 2.0 layouts, which sign-off's clock slew check did not
show, since it leaves the macros' clock pins out; ``make bank-clock`` now
holds them to it, and the gap stays in ``signoff/pending`` with a reason
that starts with 'tool:'.

Changes from 2.0:

- Each bank's clock pin has a buffer of its own
  (``BUFx12f_ASAP7_75t_L``) at the foot of its bank, right below the pin,
  fed from the net above its nearest register leaf. In 2.0 the pins joined
  the nearest register leaf itself, and at the ends of the row one leaf took
  up to three bank pins and 55 um of wire. Step (c) of the end banks in
  ``mrc_fast`` went from +133.7 ps (bank 1) to +302.1 ps or more.
- ``make bank-clock`` holds every bank clock pin's slew at TT to 60 ps, in
  ``make checks`` on the final layout and in CI on the tree stage.
- The floorplan check in CI holds each bank's request and read registers
  to a distance from the channel mouth no larger than that of the farthest
  lane register of their step, as the specification derives it.
- ``make bank-trace`` reports, for each grade's sign-off, where the crossbar
  registers and the bank clock drivers stand and the read steps of the end
  banks leg by leg.
- The specification says where the crossbar registers stand: on the way
  from the channel mouth to the lanes, wherever the timing-driven placer
  shares the slack of the two steps that meet at each, not at the mouths.

What was not run or checked is as for 2.0 below, with these changes:

- The end banks' read steps still keep less slack than the middle banks',
  since their registers stand out on the way to the lanes; a fence at the
  mouths was not tried. Their SRAM clocks arrive 21 to 30 ps after bank 8's
  at SS.
- The spare grid was kept at the 2.0 pitches; ``make spare-reach`` measured
  32.1 um and 30.5 um on the 2.1 layouts, above the grids' 31.9 and 30.2 um.

Release 2.0
-----------

Release 2.0 is commit ``a38a535``. It builds the
block in two speed grades from the RTL of release 1.0, frozen at commit
``1918169``: ``mrc`` at 941 ps (1.0625 GHz) and ``mrc_fast`` at 833 ps
(1.2 GHz), each with its own layout, sign-off configuration and views, and
with the same outline, floorplan and pins (Integration notes, Speed grades).
The RTL closes at 833 ps on cells and placement alone, so no RTL change was
made (run record Trial of the 1.2 GHz grade). The root clock gates now stand
beside the root buffer at the clock entry, and each grade's spare grid
follows a reach measured on its own routed layout (run record Clock tree and
spare grid for release 2.0). Release 1.2 stays commit ``f741f75``, release
1.1 ``e6f8a26`` and release 1.0 ``5872f27``. Each was rebuilt from a fresh
clone of its own commit when it was released; none of them was rebuilt again
for 2.0.

The recorded sign-off of each grade gives SIGNOFF PASS with the outline goal
met, and the project's checks, the equivalence of the final netlist and the
views pass in the same runs. ``make signoff`` on a fresh clone of
``a38a535`` did so as well, with every recorded figure repeated and the
final layouts of both grades the same bit for bit (run record Release 2.0
rebuilt from a fresh clone). The utilization miss stays open and
listed, with one row for each grade. The targets of 2.0, on sign-off's
extraction in both modes:

========================================== ===================== ============= ============= =============
Figure                                     Target of 2.0         ``mrc``, 1.2  ``mrc``, 2.0  ``mrc_fast``
========================================== ===================== ============= ============= =============
SIGNOFF PASS with the outline goal         both grades           pass          pass          pass
Setup at SS                                +20 ps (``mrc``),     +27.8 ps      +29.6 ps      +19.7 ps
                                           0 ps (``mrc_fast``)
Hold at FF                                 +10 ps (``mrc``),     +11.0 ps      +13.0 ps      +13.0 ps
                                           0 ps (``mrc_fast``)
Hold buffers (``mrc``)                     3,480 or fewer        1,644         1,505         2,535
Standard-cell leakage, pass (``mrc``)      0.668 mW or less      0.484 mW      0.424 mW      0.677 mW
Idle-power ratio                           15% or less           5.0%          5.0%          5.4%
SLVT share                                 35% or less           5.5%          4.4%          7.5%
Static IR drop, worst rail                 2.5%                  0.46%         0.47%         0.69%
Read latency, every lane and bank pair     6 cycles              6             6             6
Final netlist proved equal to the RTL      every point proved    1,012 of      1,012 of      1,012 of
                                                                 1,012         1,012         1,012
A spare of each type within reach          every register        40.5 um of    26.2 um of    24.8 um of
                                                                 48 um         31.9 um       30.2 um
Spare cells' area                          1% of the logic       0.42%         0.66%         0.62%
========================================== ===================== ============= ============= =============

Every target of 2.0 is met in both grades. Leakage and hold buffers bind
only ``mrc``: at 833 ps the grade's leakage (0.677 mW) is above the 0.668 mW
that ``mrc`` keeps, as the 1.2 reading expected of a faster grade (Design
review, G4). ``signoff/pending`` lists the utilization of each grade and
the placed slack of ``mrc_fast`` at the first floorplan, a bar of the plan
rather than of 2.0.

Changes from 1.2:

- A second speed grade, ``mrc_fast``, from the same constraint files and
  flow scripts: make's ``GRADE`` picks the grade, the constraints take the
  period and setup uncertainty from ``MRC_GRADE``, and each grade builds in
  ``build/GRADE`` and has its own sign-off configuration with its locked
  limits. CI runs both grades through placement, their equivalence and the
  early sign-off.
- The clock script puts one root buffer at the clock entry, whose net drives
  the three root gates, now ``ICGx5_ASAP7_75t_SL``, and the head buffer of
  the ungated branch. The gates' insertion delay is about 25 ps at SS, and
  the specification derives the enables' budget from it. The fabric tree's
  delay chain ends no later than the core tree at FF.
- ``make spare-reach`` measures a fix's reach on the grade's routed layout,
  and the spare grid takes 49 sets in a checkerboard at a pitch of 26 um
  (941 ps) or 25 um (833 ps).
- Both grades take their pins from the 1.2 layout's places, scan ports
  included, so they share every pin.
- Scan chain 7 ends on a different synchronizer in each grade, and each
  grade's sign-off configuration names its own crossing entry.
- The ECO reads the constraints again once it has its extracted wires, so
  that the port budgets count from the same register as at sign-off. Before
  that, ``scan_in[3]`` kept +9.4 ps of hold in mode ``shift`` at FF in the
  1.0625 GHz grade (run record Clock tree and spare grid for release 2.0).
- ``make clock-report`` gives the root gates' insertion delay and their
  enables' budget, and ``make path-classes`` sorts the worst paths of a stage
  or of a sign-off run by cause.

What was not run or checked is as for 1.2 below, with these changes:

- The reach of a fix is now measured on the routed layouts, but still on
  the flow's extraction, and the spare report measures the distance between
  cell origins, not a routed detour. No metal-only fix has been made.
- The mean clock arrival at SS fell from 293 ps to 228 ps (``mrc``) and
  238 ps (``mrc_fast``). The ungated branch is levelled on placement
  estimates and ends 12 to 20 ps before the gated branches once routed
  (Design review, T3).
- The restructures that the 1.2 reading proposed for 833 ps (a registered
  root-gate enable, parallel metric compares, an exchange update per
  possible winner, a merged gather) were not built, because the trial closed
  those paths without them.
- ``mrc_fast`` keeps +19.7 ps of setup at SS, and its placed slack at the
  first floorplan (-66.9 ps) misses the plan's 5% bar (41.7 ps). The grade
  closes at the tree stage and at sign-off.
- Grade ``mrc_fast``'s timing models were read back against flat timing in
  its own views; the two grades' models were not compared with each other.

Release 1.2
-----------

Release 1.2 of ``mrc`` is commit ``f741f75``. It is the RTL
of release 1.0, frozen at commit ``1918169``, with a layout that carries 32
sets of spare cells for a metal-only fix, and ``make signoff`` now proves
the final netlist, the one handed over, equal to the RTL (run record
Final-netlist equivalence and spare cells for release 1.2). Release 1.1
stays commit ``e6f8a26`` and release 1.0 commit ``5872f27``, and each builds
from its own commit.

The whole sign-off of the 1.2 layout gives SIGNOFF PASS at ``mrc`` with the
outline goal met, and the project's checks, the equivalence of the final
netlist and the views pass in the same run. ``make signoff`` on a fresh
clone of ``f741f75`` did so as well, with every recorded figure repeated
and the final DEF the same bit for bit. The utilization miss stays
open and listed. The targets of 1.2 are the release's own, on sign-off's
extraction in both modes:

========================================== ===================== =========== ===========
Figure                                     Target of 1.2         Release 1.1 Release 1.2
========================================== ===================== =========== ===========
Final netlist proved equal to the RTL      every point proved    not run     1,012 of 1,012
A spare of each type within 48 um of       every register        no spares   40.5 um at
every register                                                               most
Spare cells' area                          1% of the logic or    none        0.42%
                                           less
Spares removed, moved or resized           none                  none        none
Hold buffers                               3,480 or fewer        1,580       1,644
Standard-cell leakage, pass (SS)           0.668 mW or less      0.436 mW    0.484 mW
Setup at SS                                +20 ps or more        +24.5 ps    +27.8 ps
Hold at FF                                 +10 ps or more        +10.3 ps    +11.0 ps
Idle-power ratio                           15% or less           4.9%        5.0%
SLVT share                                 35% or less           4.2%        5.5%
Static IR drop, worst rail                 2.5%                  0.43%       0.46%
========================================== ===================== =========== ===========

Every target of 1.2 is met, so no row of 1.2 is listed in
``signoff/pending``.

Changes from 1.1:

- ``make equiv-final`` proves the final netlist equal to the RTL with
  ``scan_en`` at 0, and ``make signoff`` runs it. The check passes only with
  every compare point compared and proved (Verification, Equivalence).
- 320 spare cells (nine types and a tie in each of 32 sets) stand on a
  grid over the registers, placed after global placement and held by every
  later stage (Integration notes, Spare cells). The synthesized netlist and
  its cell count do not change.
- A leaf of the clock tree that takes a bank's clock pin gets the
  strongest tree buffer, and the ECO's hold margin is 17 ps.
- The ECO's flavor recovery sweeps again after its give-back, in up to
  three rounds.

What was not run or checked is as for 1.1 and 1.0 below, with these
changes:

- The final netlist is now proved equal to the RTL in functional mode.
  Sign-off's own comparison of RTL and netlist still leaves 999 of its
  30,422 compare points to 20,000 random cycles (its note in the 1.2 run),
  and no check compares shift mode beyond the scan shift simulation.
- No metal-only fix has been made with the spares. The reach of a fix rests
  on a hand estimate of the wire's delay, not on a routed trial.
- The mean clock arrival at the registers rose from 243 to 293 ps at SS,
  because the tree builder placed the root gates deeper.

Release 1.1
-----------

Release 1.1 of ``mrc`` is commit ``e6f8a26``. It is the same RTL as release
1.0, frozen at commit ``1918169``,
with a new layout. The flow now buys the hold margin once, on the extracted
wires of the ECO, orders the scan chains by clock gate, and gives cells back
a slower threshold flavor where their paths have slack (run record Hold
buffers and leakage for release 1.1). A second testbench counts the edges of
the three root clock gates. ``make signoff`` builds all of it from a clean
clone. Release 1.0 stays commit ``5872f27`` and builds from it: its flow,
rebuilt from commit ``1cf98b0`` in a scratch build for this release,
repeated its hold buffers stage by stage.

The whole sign-off of the 1.1 layout gives SIGNOFF PASS at ``mrc`` with the
outline goal met, and the project's checks, the SLVT share and the views
pass in the same run (run record Hold buffers and leakage for release 1.1).
``make signoff`` on a fresh clone of ``e6f8a26`` did so as well, with every
recorded figure repeated.
The utilization miss of 1.0 stays open and listed. The targets of 1.1 are
the release's own, measured on sign-off's extraction in both modes:

================================== ===================== =========== ===========
Figure                             Target of 1.1         Release 1.0 Release 1.1
================================== ===================== =========== ===========
Hold buffers                       3,480 or fewer        6,961       1,580
Standard-cell leakage, pass (SS)   0.668 mW or less      0.891 mW    0.436 mW
Setup at SS                        +20 ps or more        +38.9 ps    +24.5 ps
Hold at FF                         +10 ps or more        +17.8 ps    +10.3 ps
Idle-power ratio                   15% or less           6.3%        4.9%
SLVT share                         35% or less           14.0%       4.2%
Static IR drop, worst rail         2.5%                  0.45%       0.43%
Cell area                          none                  9,834 um2   9,360 um2
Mutants caught                     26 of 30, 14 of 20    26 of 30    27 of 30
================================== ===================== =========== ===========

Every target of 1.1 is met, so no row of 1.1 is listed in
``signoff/pending``. Setup and hold are closer to their bounds than in 1.0.
The worst hold path is an AHB input in mode ``shift`` and the worst setup
path the enable of the lanes' root clock gate, both timed on sign-off's
extraction. The other 1.0 figures that the run repeats (clock slew, port
skew, coverage, pass cycles, read latency, crossbar timing bank by bank,
DRC, LVS) are in the Results and the run record.

Changes from 1.0:

- The flow buys the hold margin once, in the ECO on extracted wires, and no
  stage pads ends that meet their margin. Scan chains visit the flops of one
  clock gate together. The bank inputs get 5 ps more hold uncertainty in the
  ECO.
- The ECO gives every logic cell and register the slowest flavor that keeps
  30 ps of setup slack, without new routing.
- The ECO's log counts the nets that the repair left without wires, in
  place of a loop that found none.
- A second testbench counts the root clock gates' edges through idle,
  capture, a pass and an abort, and catches mutant 3 (Verification). The
  sign-off counts it for coverage and mutants, not at a release run.
- The README picture shows the banks in outline and the cells by unit.

What was not run or checked is as for 1.0 below, with these additions:

- The sign-off's comparison of RTL and netlist compares with ``scan_en`` at
  0 only, and leaves 1,000 of its 30,422 compare points to 20,000 random
  cycles (its notes in the 1.1 run), so it is not a full proof there.
- The kit's delay cells were not tried for hold.
- The flow's margins assume the offsets to sign-off seen on this layout, up
  to 6 ps.

Release 1.0
-----------

Release 1.0 of ``mrc`` is commit ``5872f27``, which added this section. It holds the RTL
frozen at commit ``1918169``, the layout with the hold ECO, the hand-off
views and the results. ``make signoff`` builds all of it from a clean clone, and did so once on
that commit with the recorded figures reproduced exactly (run record Release
1.0 sign-off).

What is signed off
~~~~~~~~~~~~~~~~~~

The whole sign-off of the release layout gives SIGNOFF PASS at ``mrc``, with
the outline goal met, and the project's own checks pass in the same run (run
record Release 1.0 sign-off):

- function: the testbench's twelve runs on the RTL and on both netlists,
  coverage, mutants and equivalence;
- timing in modes ``func`` and ``shift`` at SS, TT and FF with extracted
  parasitics and 5% OCV, port budgets, clocks and electrical rules;
- placement, routing, the power grid, static IR drop, DRC and LVS;
- the project's checks: the scan shift through all eight chains, no unknown
  control output after reset, the crossbar timing bank by bank, the read
  latency of every lane and bank, the idle-power ratio and the SLVT share.

The command ran without ``--release``, since that bar allows no open item,
and the utilization miss below stays open.

Figures
~~~~~~~

=============================== ===================== ===================================
Target                          Specification         Release
=============================== ===================== ===================================
Core clock, setup at SS         941 ps                +38.9 ps slack
Hold at FF, both modes          0 ps or more          +17.8 ps
Clock-pin slew at TT            60 ps                 37 ps
Static IR drop per rail at SS   2.5%                  0.45% (2.8 mV, VSS)
Combine pass                    18,500 cycles         18,458 cycles
Read latency, lane by bank      6 cycles              6 in all 72 pairs, 1,080 reads
Idle power ratio at SS          15% or less           6.3% (1.80 / 28.70 mW)
SLVT share of cells             35% or less           14.0%
Cells                           about 52,000          53,653 after synthesis
Die                             138,473 um2 or less   138,472.6 um2
Utilization of the free area    53%                   14.2% (miss)
Line and branch coverage        90%                   98.1% and 97.7%
Mutants caught                  26 of 30, 14 of 20    26 of 30, 20 of 20
=============================== ===================== ===================================

Every figure is from the release run, except the pass cycles and coverage,
which the sign-off run measures on the RTL and which the clean rebuild gave
alike. The results are in the Results note and the run records.

Listed miss
~~~~~~~~~~~

Utilization is 14.2% of the area left by the banks, their halos and the
blocked pin channels, 9,120 um2 of placed cells in 64,344 um2. The 53%
target cannot be met with this memory: the smallest 1.3:1 outline that
holds the row of 18 upright banks leaves that much free area, and two rows
need more (Lochinver-MRC specification, Sizes, and the run record Floorplan
attempts at the utilization target). The logic is not padded to fill it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have a typical-only timing view, so every path through a bank
  is an estimate at SS and FF. Their power is the limits' allowance of
  3.5 mW a bank, not a figure of the view.
- The DRC deck ran on 284 of the die's 1,419 windows, the sign-off command's
  sample. The banks are black boxes in the GDS and in LVS.
- The kit has no antenna rules, so no antenna check ran.
- No ATPG patterns were generated, and no fault coverage is claimed. The
  scan chains were shifted in simulation only.
- The idle-power figures come from zero-delay activity and leave glitches
  out.
- The read-latency monitor ran on the RTL with one seed of the rotation
  test, not on a netlist.
- The timing models were compared with flat timing at one input slew and
  one load, and have not been used at a real top. The IR drop assumes the
  SoC's M8 feed of the Integration notes.
- The mutation check catches exactly its bar, 26 of 30. The four survivors
  change no specified output (Verification).
