Clock tree and spare grid for release 2.0
=========================================

Release 2.0 builds the block in two speed grades from the same RTL, ``mrc``
at 941 ps and ``mrc_fast`` at 833 ps. Two review findings on release 1.2
changed the layout of both grades: the root clock gates had no designed
place in the tree (Design review, G5), and the spare grid rested on a hand
estimate of a fix's reach (G6). The reading of the tree change added T1 to
T4. This record covers the runs that decided those changes and the recorded
sign-off of each grade.

Root gates
----------

In 1.2 the tree builder put the three root gates two buffer levels below the
root buffer, with their clock at 115 to 146 ps at SS. The clock script now
inserts one root buffer at the clock entry and connects the three gates and
a head buffer for the ungated branch to its net (``tree::trunk``). The four
cells are fixed and the two trunk nets are dont_touch, since the tree
builder otherwise moved the gates up to 146 um and buffered the trunk
again. The builder then builds the trees below. A first try that gave it
only the gated and ungated nets (``-clk_nets``) left the nets behind the
inferred leaf gates unbuffered, with 292 ps of slew at a register, and was
dropped. After the tree, a branch that ends early takes delay buffers at its
head while they lower its miss at both corners (``tree::level``).

The reading of that change (T1 to T4) found two faults that the runs
showed:

- Fixed cells keep their size, so the gates stayed ``ICGx1_ASAP7_75t_L``,
  with 9 ps more setup on their enables than the sizes the builder had
  picked before. They now take ``ICGx5_ASAP7_75t_SL`` before they are
  fixed.
- The shorter core tree let the fabric tree's delay chain take a sixth
  buffer, which left ``hclk`` 7 ps after the core tree at FF once routed and
  took the AHB inputs' shift-mode hold at 941 ps to +9.8 ps. The chain now
  takes no buffer that ends the fabric tree after the core tree at FF. It
  stops at 4 buffers at 941 ps (+2.4 / -2.2 ps at SS / FF at the tree stage)
  and at 3 at 833 ps (-14.0 / -13.6 ps).

Spare grid
----------

``make spare-reach`` measures the reach on each grade's routed layout
(Lochinver-MRC specification, Spare cells). A first model charged each leg
with the x1 cell's whole delay, about 30 ps at no wire, and gave 16.6 um at
941 ps and 14.4 um at 833 ps. That counts the spare's own delay, which the
fix needs at any distance, against the detour, and the grid it asks for
takes 5.7% and 7.9% of the logic area against the 1% limit. The reach is now
the length at which the rise of a leg's delay with its length uses the
leg's share of a tenth of the period: 31.9 um (941 ps, 1.2 layout) and
30.2 um (833 ps, trial layout), with a standard error of 0.5 um. With a set
on every node, a 26 um pitch needed 78 sets, 1.06% of the logic, so the sets
stand on every other node. Both grades take 49 sets on a 14 x 7 grid.

Port budgets in the ECO
-----------------------

The first recorded sign-off of ``mrc`` on the layout of ``df18a9f`` gave
SIGNOFF PASS, but hold at FF in mode ``shift`` was +9.4 ps, under the
+10 ps that the grade keeps from 1.2:

.. code-block:: text

   hold/shift/FF 0.009448 ns (at least 0), scan_in[3] to u_control.dbg_wdata[0]$_DFFE_PP_/SI

Sign-off counts a port's budget from the register whose clock arrival lies
nearest the mean of its clock's registers, chosen once the parasitics are
read. The ECO read the constraints when it opened the stage, before it read
its extracted wires, so its reference was chosen on no wires: a register
whose early clock arrives at 137.0 ps at FF, where sign-off's reference in
shift mode arrives at 127.2 ps. The ECO saw the path at +19.6 ps, above its
17 ps margin, and bought nothing. Read again after the wires (``1bfeb8a``),
the constraints give +6.5 ps on the same layout, and the repair buys it.
The final stage's timing report now counts from the same register.

The change touches only the ECO and the final report, so both grades were
rebuilt from the ECO on and signed off again:

==================================== =============== =============== =================== ===================
Figure                               ``mrc`` before  ``mrc`` after   ``mrc_fast`` before ``mrc_fast`` after
==================================== =============== =============== =================== ===================
``scan_in[3]`` hold, ECO's view, FF  +19.6 ps        +32.0 ps        not read            not read
Hold at FF, ``shift``                +9.4 ps         +13.0 ps        +13.0 ps            +13.0 ps
Hold at FF, ``func``                 +13.3 ps        +13.0 ps        +13.0 ps            +13.0 ps
Setup at SS                          +29.7 ps        +29.6 ps        +19.8 ps            +19.7 ps
Hold buffers, all stages             1,506           1,505           2,537               2,535
==================================== =============== =============== =================== ===================

Sign-off verdicts
-----------------

The last lines of the two recorded runs, ``make signoff-grade
SIGNOFF_ARGS=--record`` on the layouts of ``1bfeb8a``, a selection of the
sign-off command's summary (every other check passed as well):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 486 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       13 of 13 items passed, 1125 s
   PASS  rtl          7 of 7 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 2377 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 464 s
   PASS  slack        36 of 36 items passed, 506 s
   PASS  clocks       13 of 13 items passed, 967 s
   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 2236 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Runs
----

The runs that decided the changes, each on the layouts of both grades:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it showed
   * - Spare reach, first model
     - ``02a28db``
     - 16.6 um at 941 ps and 14.4 um at 833 ps with the x1 cell's whole
       delay charged to the leg; a grid at that reach would take 5.7% and
       7.9% of the logic area
   * - Spare reach, rise of the leg's delay
     - ``b08646b``
     - 31.9 um (941 ps, 1.2 layout) and 30.2 um (833 ps, trial layout)
   * - Checkerboard grid
     - ``e87e4c0``
     - placement passes the spare report in both grades: 49 and 53 sets,
       the farthest spare 26.4 and 23.8 um away, 0.67% and 0.70% of the
       logic area
   * - Pins from the 1.2 layout
     - ``4b50238``
     - placement at 941 ps repeats the 1.2 placement bit for bit with the
       1.2 spare grid; -30.2 ps with the new grid, -66.9 ps at 833 ps
   * - Root gates at the clock entry, tree stage
     - ``1cdc872``
     - see the first table below
   * - Gate size and fabric chain (T1, T2)
     - ``df18a9f``
     - the enables gain about 25 ps at the tree stage; the fabric chain
       takes 4 buffers at 941 ps and 3 at 833 ps and ends 2.2 and 13.6 ps
       before the core tree at FF
   * - Recorded sign-off of ``mrc_fast``, first
     - ``df18a9f``
     - SIGNOFF PASS, setup +19.8 ps, hold +13.0 ps
   * - Recorded sign-off of ``mrc``, first
     - ``df18a9f``
     - SIGNOFF PASS, setup +29.7 ps, hold +9.4 ps in ``shift`` at FF, under
       the grade's +10 ps
   * - Constraints read on the ECO's wires
     - ``1bfeb8a``
     - see Port budgets in the ECO
   * - Recorded sign-off of ``mrc``
     - ``1bfeb8a``
     - SIGNOFF PASS, setup +29.6 ps, hold +13.0 ps
   * - Recorded sign-off of ``mrc_fast``
     - ``1bfeb8a``
     - SIGNOFF PASS, setup +19.7 ps, hold +13.0 ps

The tree change alone, at the tree stage on the flow's estimates, before
and after ``1cdc872`` (the figures of that commit's message, at SS):

========================================= =============== =============== =============== ===============
Figure                                    941 ps before   941 ps after
833 ps before   833 ps after
========================================= =============== =============== =============== ===============
Root gates' clock after the port          81 to 146 ps    25.5 ps         81 to 146 ps    25.5 ps
Mean ``clk`` arrival at the registers     304.6 ps        270.1 ps        296.6 ps        252.5 ps
Clock power, workload pass                7.60 mW         7.48 mW         8.99 mW         7.98 mW
Clock power, idle                         0.80 mW         0.80 mW         0.87 mW         0.71 mW
========================================= =============== =============== =============== ===============

The gated trees below the gates are deeper, so the enables lost up to
30 ps at that stage, and T2's larger gate won about 25 ps of it back.

Each grade's recorded sign-off on the layouts of ``1bfeb8a``, against the
layout it replaces: release 1.2 for ``mrc``, the trial (``b9c3980``) for
``mrc_fast``. Sign-off figures are the worst over both modes; the clock and
idle figures come from the project's checks in the same runs:

========================================= =============== =============== =============== =================
Figure                                    ``mrc``, 1.2    ``mrc``, 2.0    trial, 833 ps   ``mrc_fast``, 2.0
========================================= =============== =============== =============== =================
Setup at SS                               +27.8 ps        +29.6 ps        +24.9 ps        +19.7 ps
Hold at FF                                +11.0 ps        +13.0 ps        +12.2 ps        +13.0 ps
Mean ``clk`` arrival at SS (sign-off)     293 ps          228 ps          not read        238 ps
Root gates' clock at SS                   115 to 146 ps   24.8 to 25.0 ps not read        24.7 to 24.9 ps
Lanes' root-gate enable (sign-off)        +45.2 ps        +31.1 ps        over +60 ps     +39.0 ps
Clock power, workload pass (SS)           8.474 mW        6.671 mW        not read        8.824 mW
Clock power, idle (SS)                    0.753 mW        0.708 mW        not read        0.931 mW
Idle ratio                                5.0%            5.0%            5.2%            5.4%
Standard-cell leakage, pass               0.484 mW        0.424 mW        not read        0.677 mW
SLVT share                                5.5%            4.4%            8.2%            7.5%
Hold buffers                              1,644           1,505           not read        2,535
Spare sets, farthest spare                32, 40.5 um     49, 26.2 um     none            49, 24.8 um
Spare area of the logic                   0.42%           0.66%           none            0.62%
========================================= =============== =============== =============== =================

In ``mrc`` the mean ``clk`` arrival at SS fell from 293 to 228 ps. The clock
network draws 6.671 mW in the pass, against 8.474 mW in 1.2, and 0.708 mW in
idle, against 0.753 mW; at the tree stage the tree change alone saved 0.12
mW in the pass and nothing in idle (first table), and the rest of the fall
was not traced to a cause. The idle ratio stays at 5.0%. The enables lost
margin, because the gated trees below the gates are deeper: the lanes'
enable fell from +45.2 to +31.1 ps, and the banks' enable is now the grade's
worst setup path, at +29.6 ps. Leakage in the pass fell from 0.484 to 0.424
mW, the SLVT share from 5.5% to 4.4% and the hold buffers from 1,644 to
1,505.

In ``mrc_fast`` the mean ``clk`` arrival is 238 ps at sign-off; the trial's
was not read there, and at the tree stage the change took it from 296.6 to
252.5 ps. Against the trial, idle standard-cell power rose from 1.635 to
1.762 mW and pass power from 31.687 to 32.440 mW, so the idle ratio went
from 5.2% to 5.4%. The ungated branch now runs a trunk of its own from the
clock entry through idle, and the idle clock network draws 0.931 mW. The
three enables keep +36.8 to +39.4 ps at sign-off, and the grade's worst
setup path is the soft-output port ``so_ready`` into the control, at +19.7
ps.
