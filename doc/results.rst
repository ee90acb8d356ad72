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
of each grade in release 2.2 (``make signoff-grade GRADE=... SIGNOFF_ARGS=--record``
on the layouts that commit ``fb516d9`` builds), where the project's checks run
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
were also run with the monitor, on the RTL of commit ``fb516d9`` and apart
from sign-off. Every read they made took six cycles, but they reach 3 to 24
pairs.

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
banks in the same way. Sign-off does not run the fault target, so these
three runs were made on their own, on the RTL of commit ``fb516d9``. The
count comes from the behavioural SRAM model in whole clock cycles, so the
SRAM's typical-only view does not enter it. The netlist was not run, and
only seed 2 of the rotation test was used.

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
0     258.8 / 53.2    510.4 / 19.8    520.5 / 220.2   237.7 / 89.5    209.2 / 26.8
1     265.4 / 51.7    528.9 / 17.3    449.5 / 247.4   277.5 / 86.3    209.2 / 26.8
2     240.0 / 52.3    522.7 / 21.6    487.0 / 216.2   322.5 / 83.1    209.2 / 26.8
3     268.7 / 54.6    525.0 / 22.1    513.9 / 210.5   233.4 / 97.2    209.2 / 26.8
4     198.7 / 51.6    582.5 / 19.9    546.3 / 189.4   215.3 / 90.6    209.2 / 26.8
5     262.4 / 65.3    567.7 / 16.3    540.3 / 189.6   327.9 / 97.4    209.2 / 26.8
6     287.9 / 54.6    562.7 / 21.1    517.4 / 201.0   184.6 / 67.8    209.2 / 26.8
7     296.1 / 56.2    601.7 / 19.5    586.6 / 183.0   171.9 / 67.4    209.2 / 26.8
8     259.1 / 73.7    564.0 / 22.3    574.2 / 178.5   249.7 / 58.9    209.2 / 26.8
9     250.9 / 66.6    586.1 / 19.8    552.2 / 177.5   253.9 / 74.1    209.2 / 26.8
10    253.1 / 61.0    571.2 / 18.6    533.9 / 186.0   104.3 / 86.2    209.2 / 26.8
11    259.6 / 61.8    583.3 / 20.4    537.7 / 187.0   102.2 / 82.3    209.2 / 26.8
12    205.9 / 58.7    579.2 / 23.3    527.3 / 202.4   89.7 / 62.0     209.2 / 26.8
13    251.0 / 68.0    559.1 / 15.6    500.5 / 217.5   187.2 / 68.0    209.2 / 26.8
14    260.1 / 59.6    513.7 / 21.9    490.5 / 210.3   217.8 / 70.1    209.2 / 26.8
15    196.3 / 50.8    519.8 / 15.3    479.6 / 237.9   240.8 / 75.0    209.2 / 26.8
16    164.2 / 53.6    532.8 / 19.6    462.7 / 248.5   207.2 / 66.8    209.2 / 26.8
17    229.1 / 57.2    509.8 / 19.0    458.8 / 199.6   192.1 / 72.9    209.2 / 26.8
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack,
+89.7 ps, is from ``read_lane[3]`` of bank 12 to lane 3's word-valid
register in the gather (step d). The least hold slack, +15.3 ps at FF, is
from ``request_addr[7]`` of bank 15 to ``addr_in[7]`` of its SRAM.

In ``mrc_fast`` at 833 ps, all 90 steps have positive slack at both corners
as well, in the recorded sign-off of that grade. The least setup slack is
+46.8 ps, on the gather step (d) of bank 9, from ``read_lane[3]`` of the bank
to the enable of the leaf clock gate of lane 3's word register in the
gather. The least hold slack is +18.0 ps at FF, on the request step (b) from
``request_addr[6]`` of bank 2 to its SRAM. By bank, in ps, setup at SS /
hold at FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     179.5 / 71.1    418.5 / 20.5    368.9 / 212.9   79.1 / 79.5     154.1 / 31.4
1     158.7 / 63.2    422.6 / 18.3    379.8 / 213.9   103.9 / 100.5   154.1 / 31.4
2     169.8 / 67.7    428.9 / 18.0    381.2 / 206.0   172.2 / 86.9    154.1 / 31.4
3     159.5 / 66.9    425.6 / 22.0    393.3 / 201.5   176.5 / 85.0    154.1 / 31.4
4     156.9 / 69.5    450.3 / 21.2    404.2 / 187.6   146.5 / 83.4    154.1 / 31.4
5     150.8 / 72.1    469.5 / 20.3    449.7 / 186.2   171.8 / 84.0    154.1 / 31.4
6     168.6 / 61.2    504.9 / 20.6    447.5 / 183.7   132.7 / 92.4    154.1 / 31.4
7     179.9 / 57.7    487.6 / 20.3    438.8 / 178.6   127.2 / 90.0    154.1 / 31.4
8     175.1 / 37.3    437.2 / 20.0    478.1 / 184.6   157.9 / 85.8    154.1 / 31.4
9     196.1 / 55.1    503.3 / 21.0    455.6 / 177.8   46.8 / 82.5     154.1 / 31.4
10    148.8 / 69.0    486.3 / 19.8    454.2 / 183.7   67.7 / 75.9     154.1 / 31.4
11    159.3 / 70.4    499.1 / 19.4    438.6 / 180.9   139.0 / 87.3    154.1 / 31.4
12    142.4 / 67.8    477.5 / 19.5    426.1 / 178.7   63.4 / 73.6     154.1 / 31.4
13    142.5 / 65.4    468.9 / 19.3    427.5 / 200.7   183.7 / 57.2    154.1 / 31.4
14    174.8 / 63.9    442.7 / 22.2    384.0 / 211.1   192.3 / 65.2    154.1 / 31.4
15    160.2 / 64.0    367.3 / 22.5    405.9 / 214.4   122.7 / 72.3    154.1 / 31.4
16    131.5 / 18.5    399.6 / 18.7    394.1 / 219.3   143.7 / 62.4    154.1 / 31.4
17    140.8 / 66.1    362.4 / 18.2    325.6 / 225.4   168.0 / 56.1    154.1 / 31.4
===== =============== =============== =============== =============== ===============

Step (c) keeps least in the banks at the ends of the row in both grades
(banks 1, 16 and 17 in ``mrc``, banks 17, 0 and 1 in ``mrc_fast``), because
the timing-driven placer puts each bank's request and read registers on the way
from its channel mouth to the lanes under the centre of the row
(Lochinver-MRC specification, Floorplan), and toward the ends of the row
that way is up to 250 um long. Bank 17's worst step (c) in ``mrc_fast`` runs
253 um of wire from ``rd_out`` through two inverters to a read register
110 um from the mouth (+325.6 ps), where bank 8's runs 176 um straight to a
register 14 um from it (+478.1 ps). These figures come from ``make
bank-trace``, which sign-off runs after the checks (report
``build/GRADE/checks/bank_trace.txt``).

Each bank's clock pin has a buffer of its own at the foot of its bank, with
21 to 23 ps of slew at TT and 28 to 30 ps at SS. The end banks' SRAM clock
arrives 18 to 23 ps after bank 8's at SS in ``mrc_fast`` and 34 to 45 ps
after it in ``mrc``. In release 2.0, step (c) of ``mrc_fast`` kept +275.3 ps
on bank 0 and +133.7 ps on bank 1. Besides the read registers' place, the
SRAM's clock there came 55 to 57 ps late with 153 to 155 ps of slew at SS,
from a register leaf 49 to 55 um away that also clocked the next banks, and
bank 1's worst read register stood 194 um from its mouth behind 300 um of
wire and three slow repeaters (run record Trace of the end banks' read
step).

Step (d) is not least at the ends of the row. It keeps least in bank 12 of
``mrc`` (+89.7 ps) and in bank 9 of ``mrc_fast`` (+46.8 ps), both from the
bank's ``read_lane[3]``, while banks 0, 1, 16 and 17 keep +79.1 to +168.0 ps
in ``mrc_fast``. The trace covers banks 0, 1, 8, 16 and 17 only, so the
paths of banks 9 and 12 were not traced. The hold of step (a) in bank 16 of
``mrc_fast`` (+18.5 ps, against +37.3 ps or more in the other banks) was not
traced either. The gather step keeps +46.8 ps at 833 ps, against the +2 ps
that the release 1.2 layout's slack less 108 ps had suggested (Design
review, G3), because the grade's layout is repaired for its own period from
placement on.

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
Sequential         0.161    0.137    0.298    9.066    0.124    9.191
Combinational      0.091    0.166    0.257    9.038    0.190    9.228
Clock              0.486    0.121    0.606    6.870    0.104    6.974
Standard cells     0.738    0.423    1.161    24.975   0.418    25.393
Macros, apart      0.000    2.320    2.320    51.822   2.320    54.142
================== ======== ======== ======== ======== ======== ========

``mrc_fast`` at 833 ps:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.183    0.252    0.435    11.468   0.217    11.685
Combinational      0.091    0.282    0.373    11.331   0.325    11.657
Clock              0.581    0.122    0.703    8.862    0.103    8.965
Standard cells     0.855    0.656    1.511    31.661   0.646    32.306
Macros, apart      0.000    2.320    2.320    58.532   2.320    60.852
================== ======== ======== ======== ======== ======== ========

The ratio is 1.161 / 25.393 mW = 4.6% in ``mrc`` and 1.511 / 32.306 mW = 4.7% in
``mrc_fast``, against the specification's 15%. Leakage is 36%
and 43% of the idle standard-cell power, and clock gating cannot reach it.
Leakage is nearly the same in both windows, so the idle figure of each grade
follows its leakage and its clock network, and the pass figure its clock
rate.

The clock network (the clock tree buffers and the clock gates) takes
0.606 mW in ``mrc`` and 0.703 mW in ``mrc_fast`` in idle, which is
52% and 47% of the idle standard-cell power. In the pass it
is 27% and 28% of standard-cell power.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 964 cells switch in ``mrc``, for 0.738 mW of dynamic power, and
963 cells in ``mrc_fast``, for 0.855 mW. The report gives it by module. A
cell of the RTL hierarchy counts for its module, and the cells that
synthesis and the layout added outside it (clock tree, leaf clock gates,
port and hold buffers, logic) are shared among the modules whose cells they
reach. Cells counts the module's own cells that switch. Dynamic power in
uW:

================== ====== ============ ======= ================= =======
Module             Cells  ``mrc``, uW  Share   ``mrc_fast``, uW  Share
================== ====== ============ ======= ================= =======
``u_control``      126    226.5        30.7%   255.7             29.9%
``u_capture``      48     221.7        30.0%   255.8             29.9%
``u_cdc``          20     148.9        20.2%   207.3             24.2%
``u_ahb_slave``    304    126.5        17.1%   105.5             12.3%
``u_reset_sync``   2      5.3          0.7%    20.6              2.4%
root gates (3)     3      9.0          1.2%    10.2              1.2%
================== ====== ============ ======= ================= =======

No register changes its value in idle (sequential switching power is
0.000 mW in both grades). What switches is clocks and the port buffers:

- The ``clk`` tree runs from the root buffer at the clock entry to the three
  root gates' clock pins and, through the ungated branch, to the control,
  the capture input register, the synchronizers and the reset synchronizer,
  which are on the ungated clock by design, and to the leaf gates behind
  that branch. The ten largest switching cells are buffers of the ungated
  branch, at 13 to 18 uW each in ``mrc`` (its head buffer among them) and
  17 to 21 uW in ``mrc_fast``. The configuration shadow in ``u_cdc`` sits
  behind leaf gates, so only their clock pins and the tree to them switch,
  which is why ``u_cdc`` has 20 registers switching but most of its power
  shared.
- The ``hclk`` tree has no root gate, so 304 registers of the AHB slave are
  clocked in every ``hclk`` cycle.
- The input buffers of the capture and AHB ports switch, with the hold
  buffers behind them, because the testbench drives
  noise on the capture marks and data while ``cap_valid`` is low and on the
  address, size and write data of idle AHB cycles (Verification, Testbench).
  The registers behind them do not load it. This switching is part of the
  combinational dynamic power in idle (0.091 mW in both grades), and a
  quiet bus in the SoC will not spend it.

A later release
~~~~~~~~~~~~~~~

The cheapest further cut is a root gate for the control's own clock. Its
enable would be a running pass, an armed or open capture, a pending debug
access or the synchronized command request, and the command's synchronizer
would stay on the free clock, so that the control wakes a cycle before it
acts. The figures put ``u_control`` at 0.227 mW of the idle dynamic
power in ``mrc``, so the idle standard-cell power would fall by at most
that. The clock tree above the new gate keeps running, so the real saving
will be smaller. The change costs one clock-gate cell and an enable term,
and it changes the RTL, so it is left for a later release.

Clock tree
----------

The three root gates stand on the root buffer's net at the clock entry
(Lochinver-MRC specification, Clock gating and idle power). ``make
clock-report`` reads each grade's final layout with the flow's extraction
(report ``build/GRADE/checks/clock_report.txt``). Sign-off does not run
it, so the figures below come from a run of it on each grade's layout after
that grade's 2.2 sign-off had ended, with ``CHECKS_STAGE=final`` and
``CHECKS_SPEF=build/GRADE/final/mrc.spef``. In release 1.2 the tree builder
had put the gates two buffer levels below the root buffer, with their clock
at 115 to 146 ps at SS. Figures at SS unless stated, in ps:

==================================== ============== ==============
Figure                               ``mrc``        ``mrc_fast``
==================================== ============== ==============
Root gates' insertion delay, SS      24.8 to 25.0   24.8 to 25.0
Root gates' insertion delay, FF      14.7 to 14.9   14.6 to 14.9
``clk`` at the registers, mean       220.5          235.2
``clk`` at the registers, spread     63.1           54.3
``clk`` at the banks, mean           225.9          238.0
``hclk`` at the registers, mean      222.5          231.3
Bank gate enable: slack, budget      +35.0, 674.0   +31.4, 546.9
Lane gate enable: slack, budget      +30.2, 673.3   +30.4, 545.8
Back-end gate enable: slack, budget  +153.6, 674.4  +88.0, 562.7
==================================== ============== ==============

The gates' insertion delay is the root buffer and its short net, and it is
the same in both grades to within 0.1 ps. The enable budget is the period
less the launch register's clock arrival minus the gate's, less the gate's
setup and the setup uncertainty, as the specification derives it. The
enable paths keep more than 30 ps in both grades in this report. Sign-off,
with its own extraction and the whole of OCV, reads +43.8 ps (banks),
+39.1 ps (lanes) and +157.0 ps (back end) in ``mrc`` and +29.4 ps (banks),
+26.9 ps (lanes) and +87.1 ps (back end) in ``mrc_fast`` (slack table of
its functional SS session, ``build/signoff/GRADE/timing/func/SS/sta.tsv``).
The lane gate's enable is sign-off's worst setup path in ``mrc_fast``. In
``mrc`` the worst setup path (+32.8 ps) lies in the detector's exchange, and
the gate enables keep more.

The bank clock pins are the tree's macro sinks, each behind a buffer of its
own at the foot of its bank (Lochinver-MRC specification, Clock gating and
idle power). ``make bank-clock`` reads their slew at TT on sign-off's
extraction: at most 22.5 ps in ``mrc`` and 22.9 ps in ``mrc_fast``, against
the 60 ps bar (report ``build/GRADE/checks/bank_clock_final.txt``). In
release 2.0 they had up to 86.4 ps and 132.5 ps.

The mean ``clk`` arrival at the registers fell from 293 ps in release 1.2
to 222 ps in ``mrc`` and 237 ps in ``mrc_fast`` at SS (sign-off's
figures, which count from the port). The clock network's power in the
workload's pass, at SS, is 6.974 mW in ``mrc`` against 8.474 mW in
release 1.2, and 8.965 mW in ``mrc_fast``. In idle it is 0.606 mW
against 0.753 mW in 1.2, and 0.703 mW in ``mrc_fast``. The ungated branch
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
The figures of both grades come from ``make views`` in their recorded
sign-off of release 2.2. Figures are in ps from the clock edge at
the block's port, with no input slew and the 5 fF load of the constraints.
The largest difference of each group, model less flat:

================= ===== ===== ========== ========== =============== ===============
Group             Ports Check ``mrc`` SS ``mrc`` FF ``mrc_fast`` SS ``mrc_fast`` FF
================= ===== ===== ========== ========== =============== ===============
Capture inputs    39    setup +0.01      0.00       +0.01           +0.01
Capture inputs    39    hold  +0.01      -0.01      -0.01           0.00
Soft-output ready 1     setup 0.00       0.00       -0.01           0.00
Soft-output ready 1     hold  0.00       0.00       0.00            0.00
Soft outputs      15    late  +0.58      +0.55      +0.47           +0.11
Soft outputs      15    early -0.43      -0.23      -0.36           -0.18
AHB inputs        52    setup +4.02      +0.82      +4.99           +1.22
AHB inputs        52    hold  +0.01      +0.01      -0.01           +0.01
AHB read data     32    late  +0.82      +0.54      +0.75           +0.51
AHB read data     32    early -0.81      -0.23      -0.72           -0.26
AHB response      2     late  +0.35      +0.26      -0.40           +0.20
AHB response      2     early -0.64      -0.31      -0.78           -0.44
Core reset        1     setup 0.00       0.00       0.00            0.00
Scan inputs       8     setup 0.00       0.00       -0.01           +0.01
Scan outputs      8     late  +0.66      +0.39      +0.67           +0.34
Scan outputs      8     early -0.46      -0.18      -0.31           -0.16
================= ===== ===== ========== ========== =============== ===============

Every difference lies within 4.02 ps in ``mrc`` and 4.99 ps in
``mrc_fast``. The largest in each grade and at each corner is the setup of
the AHB inputs, at ``hready`` at SS (+4.02 ps and +4.99 ps), and at ``hsel``
(+0.82 ps, ``mrc``) and ``htrans[1]`` (+1.22 ps, ``mrc_fast``) at FF. In
release 2.0 the largest in ``mrc`` at SS was 2.21 ps at ``htrans[1]``, which
meets ``hready`` in one gate ahead of the AHB phase registers, and the cause
was not traced further. Apart from that group, the differences stay within
0.82 ps, of the size of the interpolation between the model's load points.
``scan_en``, held in each mode, and ``htrans[0]``, which is not read, have
no arc on either side. The comparison covers only the zero-slew point and
the 5 fF load.
