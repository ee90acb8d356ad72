Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL set ``LANES``. The architecture
accepts three to five lanes and asks for the count that comes nearest the
planned 52,000 cells. We synthesized the block at SS with LVT and SLVT cells,
registers kept under their RTL names and leaf clock gates inferred, once for
each count, on the RTL of commit ``fea8109``.

===== ======== ========== ============= ===============
Lanes Cells    Registers  Area (um2)    Clock gates
===== ======== ========== ============= ===============
3     47,552   8,687      67,439        1,280
4     53,696   9,691      68,320        1,428
5     59,225   10,695     69,188        1,578
===== ======== ========== ============= ===============

Four lanes give 53,696 cells, 1,696 above the plan, and three lanes 4,448
below it, so ``LANES`` stays at 4. Each lane costs about 5,800 cells. The
area includes the 18 banks (61,000 um2).

An earlier RTL, before the detector's reliability update was reworked, gave
57,421 cells at four lanes and 51,149 at three, which would have chosen
three. The rework ranked each state's four metric differences once instead
of taking a tree of minimums at every survivor position, and took the
detector from about 22,500 to 18,900 cells.

Synthesis estimated the 941 ps clock missed by 18 ps at four lanes. That
estimate counts the output port delays from the clock source, before any
tree; after placement the design met setup with +4 to +8 ps.

The log lines are kept in ``tools/logs/synthesis-lanes.log``.
