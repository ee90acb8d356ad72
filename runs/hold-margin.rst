Hold margin on extracted wires
==============================

The whole sign-off of commit ``93db90b`` passed with +6.0 ps of hold slack at
FF in both modes and +38.7 ps of setup slack at SS. We read the 20 worst hold
paths at FF and the 20 worst setup paths at SS of each mode in that run's own
timing (``timing/MODE/CORNER/sta.tsv``, on sign-off's extraction), then
changed the flow and judged each step with ``signoff run --only
slack,electrical`` on the rebuilt layout.

The worst paths
---------------

Both modes gave the same 20 worst hold paths, since mode ``func`` also
times the scan inputs of the flops:

========================================== ======= ===============
Class                                      Paths   Worst (ps)
========================================== ======= ===============
Request register to SRAM ``addr_in`` or    4       +6.0
``wd_in``
Flop to the next flop's scan input         16      +8.3
========================================== ======= ===============

The next classes were the AHB inputs (``hwdata[19]`` to ``dbg_wdata[19]``,
+12.4 ps) and register-to-register data (+18.2 ps). Every one of these paths
had been repaired by the flow to its 10 ps margin, on the estimates of global
routing. Sign-off's extraction reads them up to 4 ps worse, and the SRAM
pins, at the end of long wires in the bank channels, up to 8 ps worse.

The 20 worst setup paths in mode ``func`` run from the equalizer's
coefficient and history registers to its pair sums (12 paths, +38.7 ps) and
through the lanes' interpolator products (+64.4 ps), all inside the core
clock. In mode ``shift`` they are the lockup latch (+4.32 ns) and the AHB read
data (+5.59 ns). None is near its bound.

The fabric tree's delay chain
-----------------------------

The chain at the ``hclk`` port was sized on placement estimates (run record
Clock tree balance). On sign-off's extraction the mean arrivals of the two
trees, which the sign-off command uses as the reference of every port
budget, are:

====== ============ ============ ============
Corner ``clk``      ``hclk``     Difference
====== ============ ============ ============
SS     265.9 ps     267.3 ps     +1.4 ps
FF     158.9 ps     157.1 ps     -1.8 ps
====== ============ ============ ============

One more or one less buffer would move ``hclk`` by 15 to 26 ps, so the five
buffers are the best length on extracted wires too, and the chain was left
as it is.

Changes
-------

1. The hold margin of the tree and routing stages rose from 10 to 16 ps.
   The scan-input paths then left the worst 20, but the SRAM pins stayed at
   +8.1 ps, since global routing still misjudges their wires.
2. An ECO stage now runs between routing and the final database. It
   extracts the routed wires, repairs hold to the same 16 ps on them and
   routes the changed nets again. The repair reported 60 endpoints with hold
   violations and inserted 3,191 hold buffers, and detailed routing ended
   with no violation. The final
   stage now takes the ECO's database.

================================ ============ ============ ============
Figure                           Before       Margin 16    With ECO
================================ ============ ============ ============
Hold at FF, worst                +6.0 ps      +8.1 ps      +17.8 ps
Hold at FF, SRAM pins            +6.0 ps      +8.1 ps      +19.7 ps
Hold at FF, AHB inputs           +12.4 ps     +12.9 ps     +22.8 ps
Hold endpoints under 15 ps       435          36           0
Setup at SS, worst (``func``)    +38.7 ps     +39.0 ps     +38.9 ps
Setup at SS, 20th (``func``)     +74.7 ps     n/a          +63.5 ps
Cell area                        9,543 um2    n/a          9,834 um2
================================ ============ ============ ============

The worst setup path is unchanged, but the 20th worst fell by 11 ps: the
routed layout changed with the new margin, and some hold buffers sit on the
lanes' interpolator paths. The hold gain therefore costs setup margin below
the worst path and 3% of cell area. Electrical rules, placement and routing
passed on the new layout.
