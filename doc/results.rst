Results
=======

A read passes the same registers whichever bank it reads, from the
lane's address register through the bank's request and read registers and
the lane's gather register to its sample register (Lochinver-MRC
specification, Read latency). In idle, three root gates stop the clocks of
the banks, the lanes and the back end, while the control, the capture input
register, the synchronizers, the configuration shadow and the fabric keep
running (Lochinver-MRC specification, Clock gating and idle power). This
note gives the measured timing of every read step by bank, the make-up of
the idle power, the clock tree's root and the accuracy of the timing models,
on the final layout of each speed grade: ``mrc`` at 941 ps and ``mrc_fast``
at 833 ps (Lochinver-MRC specification, Clocks and modes). Both grades build
the same RTL, so the cycle counts are common to both, and every timed figure
belongs to one grade's layout.

Unless a section says otherwise, the figures come from the recorded sign-off
of each grade in release 2.0 (``make signoff-grade GRADE=... SIGNOFF_ARGS=--record``
on the layouts that commit ``1bfeb8a`` builds), where the project's checks run
on the final layout after the sign-off command. Reports are under
``build/GRADE``.

Read latency, bank by bank
--------------------------

Cycle count
~~~~~~~~~~~

The specification fixes the read latency at six ``clk`` cycles for every
read, counting the lane's address register as cycle 1 and its sample register
as cycle 6. We measure it on the RTL with a monitor that runs the testbench
unchanged inside a wrapper top and reads the lanes' fetch registers by
hierarchical reference (``make latency``, report
``build/GRADE/checks/latency/table.txt``).

For every read the monitor records the clock edge that loads the lane's
address register, the bank and row, and the word that the SRAM holds at that
row. Each load of the lane's sample register is matched to the oldest read in
flight with the same sample bits, so a word that arrives late is caught even
where the valid flags arrive on time. The latency is the number of edges
between the two loads plus one. The check fails if a read's word never
arrives, if a sample matches no read, if a lane and bank pair has no read, if
any latency differs from six, or if no read is timed. Reads in flight at a
start, abort or reset are discarded, as the lane discards them.

We use the rotation test (``+test=rotation +seed=2``). Its six passes rotate
the slot map so that every lane reads every slot, and it is the only one of
the testbench's twelve runs that reaches all 72 pairs. The other eleven runs
were also run with the monitor. Every read they made took six cycles, but
they reach 3 to 24 pairs.

All 1,080 reads took exactly six cycles. The check runs the RTL with the
bench at its own period, so the sign-off of each grade runs the same
simulation and gives the same table. Each cell gives the least and most
cycles and the number of reads:

===== ========= ========= ========= =========
Bank  Lane 0    Lane 1    Lane 2    Lane 3
===== ========= ========= ========= =========
0     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
1     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
2     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
3     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
4     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
5     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
6     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
7     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
8     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
9     6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
10    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
11    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
12    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
13    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
14    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
15    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
16    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
17    6 / 6, 15 6 / 6, 15 6 / 6, 15 6 / 6, 15
===== ========= ========= ========= =========

::

   BENCH PASS
   LATENCY PASS 72 of 72 cells at exactly 6 cycles, 1080 reads timed

To see the check fail, ``make latency-fault`` holds the SRAM output of bank 7
back by one cycle at the crossbar's side of the macro. The bank read register
then loads an unknown word in place of each word read, so the word never
reaches the lane. The unknown data stalls the lanes and later pairs go
unread, so the check reports the earliest bad read first:

::

   LATENCY FAIL first bad read on bank 7 lane 2, issued at 1183.337 ns, word
   never reached the sample register, 53 of 72 cells not at exactly 6 cycles
   or without a read, 10 reads lost, 6 stray samples, 0 reads outside the banks

The target passes only on that line. Faults on banks 0 and 17 named those
banks in the same way. The count comes from the behavioural SRAM model in
whole clock cycles, so the SRAM's typical-only view does not enter it. The
netlist was not run, and only seed 2 of the rotation test was used.

Flat timing
~~~~~~~~~~~

We time each register step of the read on the flat layout, for each of the
18 banks:

===== ======================================== ========================================
Step  From                                     To
===== ======================================== ========================================
\(a)  lane address register                    bank request register
      (``lane[*].u_lane.u_fetch.rd_*``)        (``u_crossbar.bank[b].request_*``)
\(b)  bank request register                    SRAM pins ``addr_in``, ``wd_in``,
                                               ``we_in``, ``ce_in``
\(c)  SRAM output ``rd_out``                   bank read register
                                               (``u_crossbar.bank[b].read_*``)
\(d)  bank read register, through the gather   lane gather register
                                               (``u_crossbar.gather[*].word*``)
\(e)  lane gather register                     sample register
                                               (``lane[*].u_lane.u_fetch.sample*``)
===== ======================================== ========================================

A step ends at the data pins of its registers and at the enable of the leaf
clock gate that synthesis put on their clock, since the load enable is part
of the step. Setup is timed at SS and hold at FF, each corner in a session of
its own. The check fails on a negative slack and on a step that matches no
register or no path.

In the sign-off of each grade, ``make signoff-grade`` runs ``make
bank-timing`` on the final layout with the parasitics that the sign-off run
had just extracted (``build/signoff/GRADE/parasitics/SS.spef`` and
``FF.spef``), at the grade's own period. The report is
``build/GRADE/checks/bank_timing.txt``. Worst slack in ps, setup at SS /
hold at FF, in ``mrc`` at 941 ps:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     192.2 / 92.2    495.6 / 23.0    515.7 / 219.6   139.7 / 90.3    210.9 / 25.0
1     198.6 / 87.2    491.0 / 19.8    487.6 / 201.3   250.1 / 103.7   210.9 / 25.0
2     166.6 / 77.7    543.0 / 20.7    492.1 / 219.2   304.3 / 80.2    210.9 / 25.0
3     180.8 / 86.3    549.9 / 20.6    506.9 / 205.7   289.1 / 88.1    210.9 / 25.0
4     129.5 / 95.1    580.3 / 18.6    536.0 / 193.7   293.3 / 84.4    210.9 / 25.0
5     209.7 / 85.7    514.1 / 19.7    519.9 / 190.5   333.6 / 95.8    210.9 / 25.0
6     216.8 / 84.0    596.2 / 19.6    581.3 / 181.2   240.9 / 96.6    210.9 / 25.0
7     194.1 / 89.7    599.8 / 19.9    510.1 / 193.6   175.2 / 82.8    210.9 / 25.0
8     246.7 / 68.2    547.9 / 20.3    577.2 / 190.5   221.5 / 77.1    210.9 / 25.0
9     259.2 / 60.8    564.0 / 19.8    537.0 / 189.1   196.8 / 76.9    210.9 / 25.0
10    259.2 / 62.3    575.6 / 20.4    525.4 / 191.1   129.1 / 80.2    210.9 / 25.0
11    237.3 / 61.0    593.9 / 21.3    505.2 / 191.3   115.6 / 82.8    210.9 / 25.0
12    265.9 / 49.6    564.0 / 20.0    539.3 / 193.0   113.4 / 75.2    210.9 / 25.0
13    242.9 / 52.0    561.2 / 17.5    541.6 / 202.0   203.7 / 73.9    210.9 / 25.0
14    260.1 / 55.3    507.0 / 18.0    474.2 / 220.5   227.9 / 74.5    210.9 / 25.0
15    256.0 / 56.4    539.4 / 16.6    497.2 / 208.2   241.7 / 75.9    210.9 / 25.0
16    280.0 / 50.7    521.3 / 19.0    466.7 / 210.9   206.3 / 81.5    210.9 / 25.0
17    283.3 / 52.6    512.1 / 19.4    454.6 / 213.3   217.0 / 78.6    210.9 / 25.0
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack, +113.4 ps, is from ``read_lane[1]`` of bank 12 to the enable of the leaf clock gate of lane 1's word register in the gather (step d). The least hold slack, +16.6 ps at FF, is from ``request_addr[6]`` of bank 15 to ``addr_in[6]`` of its SRAM. Release 1.2 had +106.5 ps and +17.2 ps on the same steps.

In ``mrc_fast`` at 833 ps, all 90 steps have positive slack at both corners
as well, in the recorded sign-off of that grade. The least setup slack is
+40.6 ps, on the gather step (d) of bank 12 (``read_lane[1]`` to the clock
gate of the lane word), and the address step (a) keeps at least +65.1 ps.
The least hold slack is +14.8 ps at FF, on the request step (b) from a bank's
request register to its SRAM. By bank, in ps, setup at SS / hold at FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     149.0 / 76.6    318.3 / 14.8    275.3 / 230.8   161.2 / 86.7    81.7 / 27.4
1     84.6 / 72.7     348.5 / 17.8    133.7 / 232.6   154.9 / 72.4    81.7 / 27.4
2     127.8 / 73.6    442.0 / 21.4    405.2 / 204.3   174.9 / 63.4    81.7 / 27.4
3     113.2 / 75.9    445.2 / 20.6    391.6 / 202.1   121.6 / 75.7    81.7 / 27.4
4     92.9 / 75.0     458.7 / 20.7    429.5 / 185.9   153.1 / 79.7    81.7 / 27.4
5     115.2 / 72.7    444.7 / 21.4    433.9 / 194.3   182.8 / 75.3    81.7 / 27.4
6     164.5 / 66.4    498.2 / 20.8    421.6 / 192.9   107.5 / 79.8    81.7 / 27.4
7     177.0 / 65.3    491.4 / 19.5    433.5 / 183.3   124.9 / 65.3    81.7 / 27.4
8     134.1 / 62.0    476.1 / 20.8    457.6 / 183.3   155.1 / 53.0    81.7 / 27.4
9     185.3 / 62.8    453.6 / 21.3    428.7 / 188.3   203.6 / 73.7    81.7 / 27.4
10    116.8 / 69.8    491.6 / 20.1    434.5 / 189.1   54.3 / 74.8     81.7 / 27.4
11    81.1 / 72.4     483.5 / 21.3    423.5 / 184.1   69.4 / 78.7     81.7 / 27.4
12    109.7 / 69.6    475.8 / 21.5    398.3 / 201.0   40.6 / 49.3     81.7 / 27.4
13    98.5 / 71.6     456.6 / 22.6    430.7 / 200.0   62.3 / 78.0     81.7 / 27.4
14    119.3 / 61.1    454.1 / 18.3    400.9 / 200.2   178.5 / 53.7    81.7 / 27.4
15    132.5 / 67.7    432.6 / 19.4    385.0 / 202.5   180.2 / 61.3    81.7 / 27.4
16    65.1 / 29.1     311.5 / 22.6    363.7 / 233.9   175.6 / 59.0    81.7 / 27.4
17    180.7 / 70.6    298.8 / 42.6    308.8 / 189.4   175.4 / 71.1    81.7 / 27.4
===== =============== =============== =============== =============== ===============

Step (c) of banks 0 and 1 keeps 275.3 and 133.7 ps, where the other banks
keep 300 ps or more, and ``mrc`` keeps 454.6 ps or more on every bank. The
cause was not traced. The gather step keeps +40.6 ps at 833 ps, against the +2 ps that the
release 1.2 layout's slack less 108 ps had suggested (Design review, G3),
because the grade's layout is repaired for its own period from placement
on.

Idle-power ratio
----------------

Method
~~~~~~

The testbench's workload on the RTL gives two windows: the idle window,
with clocks running, resets released and the configuration written but no
pass, capture or debug access, and the middle 2 us of the combine pass. Each
grade runs the workload at its own period (``+period_ns``), so the windows
start and end at different times: idle from 770 to 3,369 ns and the pass
window from 34,573.5 to 36,573.5 ns at 941 ps, and from 782 to 3,381 ns and
30,910 to 32,910 ns at 833 ps. The final netlist runs the same workload in
the four-state simulator with its cells at zero delay and dumps its
activity over each window. The router's timer then computes power at SS
from that activity, with the propagated clock tree and the extracted
parasitics. Standard-cell power is the sum of the sequential, combinational
and clock groups, leakage included, and the ratio is idle over pass.

The figures leave out:

- Glitches. Zero-delay activity has none, so both windows miss their glitch
  power, the pass more than the idle window.
- The SRAMs' real idle power. Their view is typical only and gives a flat
  leakage of 0.129 mW per bank, with no clock power while ``ce_in`` is low.
  The macros stay outside the ratio.
- The quiet ports of a real system. The testbench drives noise on idle
  ports, as described below.

The figures come from ``make idle-power`` on each grade's final layout with
the flow's extraction (``build/GRADE/final/mrc.spef``), report
``build/GRADE/checks/idle_power.txt``. The activity dumps
(``build/GRADE/checks/idle_power/idle.vcd`` and ``pass.vcd``) come from the
final netlist of that layout.

Figures
~~~~~~~

Power at SS in mW, dynamic being internal plus switching power:

``mrc`` at 941 ps:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.160    0.136    0.296    8.966    0.123    9.090
Combinational      0.088    0.166    0.254    9.135    0.193    9.327
Clock              0.587    0.121    0.708    6.562    0.108    6.671
Standard cells     0.834    0.423    1.258    24.663   0.424    25.088
Macros, apart      0.000    2.320    2.320    51.814   2.320    54.134
================== ======== ======== ======== ======== ======== ========

``mrc_fast`` at 833 ps:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.181    0.256    0.437    11.532   0.221    11.753
Combinational      0.109    0.284    0.393    11.533   0.330    11.863
Clock              0.790    0.141    0.931    8.698    0.126    8.824
Standard cells     1.081    0.681    1.762    31.763   0.677    32.440
Macros, apart      0.000    2.320    2.320    58.534   2.320    60.854
================== ======== ======== ======== ======== ======== ========

The ratio is 1.258 / 25.088 mW = 5.0% in ``mrc`` and 1.762 / 32.440 mW = 5.4% in
``mrc_fast``, against the specification's 15%. Leakage is 34%
and 39% of the idle standard-cell power, and clock gating cannot reach it.
Leakage is nearly the same in both windows, so the idle figure of each grade
follows its leakage and its clock network, and the pass figure its clock
rate.

The clock network (the clock tree buffers and the clock gates) takes
0.708 mW in ``mrc`` and 0.931 mW in ``mrc_fast`` in idle, which is
56% and 53% of the idle standard-cell power. In the pass it
is 27% of standard-cell power in both grades.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 989 cells switch in ``mrc``, for 0.835 mW of dynamic power, and
1,007 cells in ``mrc_fast``, for 1.081 mW. The report gives it by module. A
cell of the RTL hierarchy counts for its module, and the cells that
synthesis and the layout added outside it (clock tree, leaf clock gates,
port and hold buffers, logic) are shared among the modules whose cells they
reach. Cells counts the module's own cells that switch. Dynamic power in
uW:

================== ====== ============ ======= ================= =======
Module             Cells  ``mrc``, uW  Share   ``mrc_fast``, uW  Share
================== ====== ============ ======= ================= =======
``u_control``      126    262.4        31.4%   284.5             26.3%
``u_capture``      48     225.8        27.1%   325.7             30.1%
``u_cdc``          20     170.7        20.5%   284.2             26.3%
``u_ahb_slave``    304    157.0        18.8%   161.7             15.0%
``u_reset_sync``   2      9.7          1.2%    14.5              1.3%
root gates (3)     3      9.0          1.2%    10.2              0.9%
================== ====== ============ ======= ================= =======

No register changes its value in idle (sequential switching power is
0.000 mW in both grades). What switches is clocks and the port buffers:

- The ``clk`` tree runs from the root buffer at the clock entry to the three
  root gates' clock pins and, through the ungated branch, to the control,
  the capture input register, the synchronizers and the reset synchronizer,
  which are on the ungated clock by design, and to the leaf gates behind
  that branch. The largest single cells are buffers of the ungated branch:
  its first buffer and its leaf buffers take 14 to 20 uW each in both
  grades. The configuration shadow in ``u_cdc`` sits behind leaf gates, so
  only their clock pins and the tree to them switch, which is why ``u_cdc``
  has 20 registers switching but most of its power shared.
- The ``hclk`` tree has no root gate, so 304 registers of the AHB slave are
  clocked in every ``hclk`` cycle.
- The input buffers of the capture and AHB ports switch, with the hold
  buffers behind them, because the testbench drives
  noise on the capture marks and data while ``cap_valid`` is low and on the
  address, size and write data of idle AHB cycles (Verification, Testbench).
  The registers behind them do not load it. This is most of the
  combinational dynamic power in idle, and a quiet bus in the SoC will not
  spend it.

A later release
~~~~~~~~~~~~~~~

The cheapest further cut is a root gate for the control's own clock. Its
enable would be a running pass, an armed or open capture, a pending debug
access or the synchronized command request, and the command's synchronizer
would stay on the free clock, so that the control wakes a cycle before it
acts. The figures put ``u_control`` at 0.262 mW of the idle dynamic
power in ``mrc``, so the idle standard-cell power would fall by at most
that. The clock tree above the new gate keeps running, so the real saving
will be smaller. The change costs one clock-gate cell and an enable term,
and it changes the RTL, so it is left for a later release.

Clock tree
----------

The three root gates stand on the root buffer's net at the clock entry
(Lochinver-MRC specification, Clock gating and idle power). ``make
clock-report`` reads each grade's final layout with the flow's extraction
(report ``build/GRADE/checks/clock_report.txt``). In release 1.2 the tree
builder had put the gates two buffer levels below the root buffer, with
their clock at 115 to 146 ps at SS. Figures at SS unless stated, in ps:

==================================== ============== ==============
Figure                               ``mrc``        ``mrc_fast``
==================================== ============== ==============
Root gates' insertion delay, SS      24.8 to 25.0   24.7 to 24.9
Root gates' insertion delay, FF      14.6 to 14.9   14.6 to 14.9
``clk`` at the registers, mean       225.8          235.9
``clk`` at the registers, spread     61.5           84.6
``clk`` at the banks, mean           230.2          243.6
``hclk`` at the registers, mean      233.2          228.9
Bank gate enable: slack, budget      +30.9, 669.3   +32.5, 555.6
Lane gate enable: slack, budget      +31.0, 669.2   +32.8, 555.3
Back-end gate enable: slack, budget  +51.8, 675.0   +31.5, 570.4
==================================== ============== ==============

The gates' insertion delay is the root buffer and its short net, and it is
the same in both grades. The enable budget is the period less the launch
register's clock arrival minus the gate's, less the gate's setup and the
setup uncertainty, as the specification derives it. The enable paths keep
more than 30 ps in both grades. Sign-off, with its own extraction and the
whole of OCV, reads +29.6 ps (banks, the grade's worst setup path), +31.1 ps (lanes) and +42.6 ps (back end) in ``mrc`` and +39.0 ps (lanes),
+39.4 ps (banks) and +36.8 ps (back end) in ``mrc_fast``.

The mean ``clk`` arrival at the registers fell from 293 ps in release 1.2
to 228 ps in ``mrc`` and 238 ps in ``mrc_fast`` at SS (sign-off's
figures, which count from the port). The clock network's power in the
workload's pass, at SS, is 6.671 mW in ``mrc`` against 8.474 mW in
release 1.2, and 8.824 mW in ``mrc_fast``. In idle it is 0.708 mW
against 0.753 mW in 1.2, and 0.931 mW in ``mrc_fast``. The ungated branch
now starts from a head buffer of its own at the clock entry and runs
through idle, where in 1.2 the idle clock shared the buffers above the
gates.

Timing models
-------------

Each timing model of the hand-off views is read back in a session of its
own, as the only cell of an empty top with the block's abstract, and its
port arcs are timed against flat timing of the same ports on the final
database with the flow's extraction. Both sides take the same copies of the
functional constraints without ``set_driving_cell`` (``make views``, reports
``build/GRADE/views/model_compare_SS.txt`` and ``model_compare_FF.txt``).
The ``mrc_fast`` figures come from ``make`` of those two reports on the
layout of its recorded sign-off. Figures are in ps from the clock edge at
the block's port, with no input slew and the 5 fF load of the constraints.
The largest difference of each group, model less flat:

================= ===== ===== ========== ========== =============== ===============
Group             Ports Check ``mrc`` SS ``mrc`` FF ``mrc_fast`` SS ``mrc_fast`` FF
================= ===== ===== ========== ========== =============== ===============
Capture inputs    39    setup +0.01      +0.01      +0.01           +0.01
Capture inputs    39    hold  +0.01      +0.01      0.00            0.00
Soft-output ready 1     setup 0.00       0.00       0.00            0.00
Soft-output ready 1     hold  0.00       +0.07      0.00            0.00
Soft outputs      15    late  -0.53      +0.36      +0.67           +0.24
Soft outputs      15    early -0.67      -0.23      -0.01           -0.17
AHB inputs        52    setup +2.21      +0.50      +0.43           +0.20
AHB inputs        52    hold  -0.01      +0.01      -0.01           +0.01
AHB read data     32    late  +0.86      +0.69      +0.77           +0.52
AHB read data     32    early -0.59      -0.20      -0.61           -0.24
AHB response      2     late  +0.16      +0.20      +0.31           +0.20
AHB response      2     early -0.74      -0.34      -0.47           0.00
Core reset        1     setup -0.01      0.00       0.00            0.00
Scan inputs       8     setup 0.00       -0.01      0.00            0.00
Scan outputs      8     late  +0.63      +0.40      +0.59           +0.36
Scan outputs      8     early -0.46      -0.23      -0.31           -0.25
================= ===== ===== ========== ========== =============== ===============

Every difference lies within 2.21 ps in ``mrc`` and 0.77 ps in ``mrc_fast``. The largest, in ``mrc`` at SS, is the setup of ``htrans[1]``, as in release 1.2: it meets ``hready`` in one gate ahead of the AHB phase registers, and the cause was not traced further. Apart from it, the differences stay within 0.9 ps, of the size of the interpolation between the model's load points; the largest at FF are the AHB read data's late arcs (``hrdata[2]``, +0.69 ps, and ``hrdata[31]``, +0.52 ps). ``scan_en``, held in each mode, and ``htrans[0]``, which is not
read, have no arc on either side. The comparison covers only the zero-slew
point and the 5 fF load.
