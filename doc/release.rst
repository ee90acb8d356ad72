Release 1.0
===========

Release 1.0 of ``mrc`` is commit ``5872f27``, which adds this note. It holds the RTL
frozen at commit ``1918169``, the layout with the hold ECO, the hand-off
views and the results. ``make signoff`` builds all of it from a clean clone, and did so once on
that commit with the recorded figures reproduced exactly (run record Release
1.0 sign-off).

What is signed off
------------------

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
-------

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
-----------

Utilization is 14.2% of the area left by the banks, their halos and the
blocked pin channels, 9,120 um2 of placed cells in 64,344 um2. The 53%
target cannot be met with this memory: the smallest 1.3:1 outline that
holds the row of 18 upright banks leaves that much free area, and two rows
need more (Lochinver-MRC specification, Sizes, and the run record Floorplan
attempts at the utilization target). The logic is not padded to fill it.

Not run or not checked
----------------------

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
