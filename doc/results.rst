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
of each grade in release 2.1 (``make signoff-grade GRADE=... SIGNOFF_ARGS=--record``
on the layouts that commit ``77c2e32`` builds), where the project's checks run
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
0     189.1 / 85.9    515.1 / 18.2    535.2 / 189.8   139.6 / 92.3    224.1 / 25.1
1     193.9 / 87.2    514.1 / 19.9    493.9 / 188.0   268.2 / 95.3    224.1 / 25.1
2     161.8 / 75.2    542.2 / 20.3    484.5 / 208.1   306.0 / 83.6    224.1 / 25.1
3     173.9 / 90.7    549.5 / 17.7    537.7 / 199.6   292.1 / 90.5    224.1 / 25.1
4     162.7 / 88.2    585.5 / 19.2    550.1 / 185.7   270.7 / 90.1    224.1 / 25.1
5     193.4 / 84.3    517.1 / 14.0    516.1 / 184.3   328.8 / 96.5    224.1 / 25.1
6     202.1 / 82.0    602.4 / 20.4    569.5 / 179.1   301.7 / 92.4    224.1 / 25.1
7     193.1 / 85.9    596.9 / 20.2    547.9 / 186.3   155.4 / 84.8    224.1 / 25.1
8     246.3 / 62.8    558.3 / 21.9    593.3 / 176.9   250.4 / 78.9    224.1 / 25.1
9     256.1 / 60.9    574.3 / 20.1    539.1 / 183.0   228.2 / 75.1    224.1 / 25.1
10    262.2 / 58.2    595.5 / 19.9    561.7 / 188.8   141.3 / 81.9    224.1 / 25.1
11    244.5 / 63.2    598.0 / 19.1    543.7 / 180.5   139.5 / 80.3    224.1 / 25.1
12    258.8 / 52.4    564.1 / 21.0    523.0 / 195.7   164.1 / 77.5    224.1 / 25.1
13    232.7 / 54.2    574.4 / 16.6    514.7 / 197.3   197.3 / 75.6    224.1 / 25.1
14    252.5 / 56.9    542.5 / 18.7    474.4 / 212.5   241.2 / 76.1    224.1 / 25.1
15    249.9 / 58.8    529.5 / 16.2    500.7 / 199.5   245.7 / 71.9    224.1 / 25.1
16    262.6 / 53.5    527.0 / 17.0    480.4 / 193.9   216.8 / 81.9    224.1 / 25.1
17    266.8 / 49.9    516.9 / 18.4    505.9 / 210.1   210.9 / 78.6    224.1 / 25.1
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack,
+139.5 ps, is from ``read_lane[2]`` of bank 11 to the enable of the leaf
clock gate of lane 2's word register in the gather (step d). The least hold
slack, +14.0 ps at FF, is from ``request_addr[9]`` of bank 5 to
``addr_in[9]`` of its SRAM. Release 2.0 had +113.4 ps and +16.6 ps on the
same steps.

In ``mrc_fast`` at 833 ps, all 90 steps have positive slack at both corners
as well, in the recorded sign-off of that grade. The least setup slack is
+49.9 ps, on the address step (a) of bank 16 (``rd_bank[3]`` of lane 2 to
the clock gate of the bank's request registers), and the gather step (d)
keeps at least +53.1 ps (bank 13). The least hold slack is +15.0 ps at FF,
on the request step (b) from ``request_addr[9]`` of bank 2 to its SRAM. By
bank, in ps, setup at SS / hold at FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     153.4 / 77.0    455.0 / 18.3    328.2 / 196.7   153.2 / 86.9    95.2 / 26.8
1     90.3 / 77.0     429.4 / 16.9    318.8 / 209.9   145.7 / 71.7    95.2 / 26.8
2     146.2 / 74.5    443.7 / 15.0    429.8 / 199.7   158.8 / 66.6    95.2 / 26.8
3     142.1 / 76.4    407.9 / 20.9    422.3 / 196.8   129.2 / 75.2    95.2 / 26.8
4     166.3 / 74.4    438.4 / 20.8    433.5 / 182.8   161.4 / 79.7    95.2 / 26.8
5     154.2 / 78.7    440.7 / 21.1    441.4 / 184.2   180.2 / 74.8    95.2 / 26.8
6     174.8 / 74.3    507.3 / 19.6    472.0 / 180.1   130.1 / 78.6    95.2 / 26.8
7     195.1 / 70.1    491.4 / 20.3    427.3 / 181.9   95.4 / 57.2     95.2 / 26.8
8     163.7 / 62.2    501.5 / 21.0    449.4 / 177.0   164.9 / 53.0    95.2 / 26.8
9     200.5 / 64.7    475.6 / 22.2    440.6 / 179.6   166.2 / 65.3    95.2 / 26.8
10    132.5 / 69.8    488.6 / 20.4    425.2 / 179.3   61.3 / 73.2     95.2 / 26.8
11    106.8 / 73.0    490.4 / 20.7    444.2 / 175.9   76.4 / 78.0     95.2 / 26.8
12    139.8 / 69.1    464.1 / 21.1    439.7 / 193.9   56.6 / 45.2     95.2 / 26.8
13    131.9 / 71.6    460.2 / 22.2    378.3 / 185.5   53.1 / 70.6     95.2 / 26.8
14    136.3 / 62.3    459.5 / 20.7    409.6 / 201.2   189.9 / 51.3    95.2 / 26.8
15    140.8 / 66.7    379.9 / 21.6    426.7 / 204.8   189.0 / 58.1    95.2 / 26.8
16    49.9 / 30.2     404.5 / 20.0    333.1 / 221.6   157.9 / 74.5    95.2 / 26.8
17    186.8 / 70.9    410.8 / 20.7    302.1 / 190.9   118.5 / 69.1    95.2 / 26.8
===== =============== =============== =============== =============== ===============

Steps (c) and (d) of the banks at the ends of the row keep less than those
of the middle banks in both grades, for one cause: the timing-driven placer
puts each bank's request and read registers on the way from its channel
mouth to the lanes under the centre of the row (Lochinver-MRC
specification, Floorplan), and toward the ends of the row that way is up
to 250 um long. Bank 1's worst step (c) in ``mrc_fast`` runs 233 um of
wire from ``rd_out`` through two repeaters to a read register 81 um from
the mouth (+318.8 ps), where bank 8's runs 160 um straight to a register
15 um from it (+449.4 ps). Step (d) of the end banks carries the rest of
the way and keeps +118.5 to +157.9 ps at banks 0, 1, 16 and 17.

In release 2.0, step (c) of ``mrc_fast`` kept +275.3 ps on bank 0 and
+133.7 ps on bank 1. Besides the read registers' place, the SRAM's clock
there came 55 to 57 ps late with 153 to 155 ps of slew at SS, from a
register leaf 49 to 55 um away that also clocked the next banks; and bank
1's worst read register stood 194 um from its mouth behind 300 um of wire
and three slow repeaters. Each bank's clock pin now has a buffer of its own
at the foot of its bank (22 ps of slew at TT, 28 to 30 ps at SS), which
took the end banks' step (c) to +302.1 ps and more (run record Trace of the
end banks' read step). The same placement explains the hold of step (a)
in bank 16 of ``mrc_fast`` (+30.2 ps, against +62.2 ps or more in the other
banks): its ``request_addr[2]`` stands 1.8 um from the lane address
register that feeds it, at the lane end of its way, so the path is two
gates long. The end banks' SRAM clock still arrives 21 to 30 ps
after bank 8's at SS, since the net above their leaf runs out to the end of
the row. The gather step keeps +53.1 ps at 833 ps, against the +2 ps that
the release 1.2 layout's slack less 108 ps had suggested (Design review,
G3), because the grade's layout is repaired for its own period from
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
Sequential         0.159    0.153    0.312    9.116    0.136    9.252
Combinational      0.086    0.202    0.288    9.370    0.226    9.596
Clock              0.586    0.123    0.709    6.668    0.109    6.777
Standard cells     0.831    0.477    1.308    25.154   0.471    25.625
Macros, apart      0.000    2.320    2.320    51.815   2.320    54.135
================== ======== ======== ======== ======== ======== ========

``mrc_fast`` at 833 ps:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.178    0.243    0.421    11.090   0.211    11.301
Combinational      0.101    0.286    0.387    11.422   0.335    11.756
Clock              0.791    0.143    0.934    8.777    0.127    8.903
Standard cells     1.071    0.671    1.742    31.288   0.672    31.961
Macros, apart      0.000    2.320    2.320    58.540   2.320    60.860
================== ======== ======== ======== ======== ======== ========

The ratio is 1.308 / 25.625 mW = 5.1% in ``mrc`` and 1.742 / 31.961 mW = 5.5% in
``mrc_fast``, against the specification's 15%. Leakage is 36%
and 39% of the idle standard-cell power, and clock gating cannot reach it.
Leakage is nearly the same in both windows, so the idle figure of each grade
follows its leakage and its clock network, and the pass figure its clock
rate.

The clock network (the clock tree buffers and the clock gates) takes
0.709 mW in ``mrc`` and 0.934 mW in ``mrc_fast`` in idle, which is
54% of the idle standard-cell power in both grades. In the pass it
is 26% and 28% of standard-cell power.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 979 cells switch in ``mrc``, for 0.831 mW of dynamic power, and
984 cells in ``mrc_fast``, for 1.071 mW. The report gives it by module. A
cell of the RTL hierarchy counts for its module, and the cells that
synthesis and the layout added outside it (clock tree, leaf clock gates,
port and hold buffers, logic) are shared among the modules whose cells they
reach. Cells counts the module's own cells that switch. Dynamic power in
uW:

================== ====== ============ ======= ================= =======
Module             Cells  ``mrc``, uW  Share   ``mrc_fast``, uW  Share
================== ====== ============ ======= ================= =======
``u_control``      126    262.3        31.6%   282.3             26.4%
``u_capture``      48     223.5        26.9%   317.1             29.6%
``u_cdc``          20     170.2        20.5%   285.2             26.6%
``u_ahb_slave``    304    156.4        18.8%   161.6             15.1%
``u_reset_sync``   2      9.8          1.2%    14.4              1.3%
root gates (3)     3      9.0          1.1%    10.2              1.0%
================== ====== ============ ======= ================= =======

No register changes its value in idle (sequential switching power is
0.000 mW in both grades). What switches is clocks and the port buffers:

- The ``clk`` tree runs from the root buffer at the clock entry to the three
  root gates' clock pins and, through the ungated branch, to the control,
  the capture input register, the synchronizers and the reset synchronizer,
  which are on the ungated clock by design, and to the leaf gates behind
  that branch. The largest single cells are buffers of the ungated branch:
  its first buffer and its leaf buffers take 14 to 21 uW each in both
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
Root gates' insertion delay, SS      24.7 to 25.0   24.7 to 24.9
Root gates' insertion delay, FF      14.6 to 14.9   14.6 to 14.9
``clk`` at the registers, mean       226.0          234.9
``clk`` at the registers, spread     53.0           41.6
``clk`` at the banks, mean           223.1          224.3
``hclk`` at the registers, mean      231.2          228.4
Bank gate enable: slack, budget      +37.0, 663.9   +34.8, 547.2
Lane gate enable: slack, budget      +32.8, 662.9   +33.1, 547.5
Back-end gate enable: slack, budget  +67.2, 676.2   +30.1, 569.9
==================================== ============== ==============

The gates' insertion delay is the root buffer and its short net, and it is
the same in both grades. The enable budget is the period less the launch
register's clock arrival minus the gate's, less the gate's setup and the
setup uncertainty, as the specification derives it. The enable paths keep
more than 30 ps in both grades. Sign-off, with its own extraction and the
whole of OCV, reads +42.6 ps (banks), +34.9 ps (lanes) and +62.6 ps (back
end) in ``mrc`` and +35.8 ps (banks), +33.5 ps (lanes) and +33.3 ps (back
end) in ``mrc_fast``; neither grade's worst setup path is now a gate
enable.

The bank clock pins are the tree's macro sinks, each behind a buffer of its
own at the foot of its bank (Lochinver-MRC specification, Clock gating and
idle power). ``make bank-clock`` reads their slew at TT on sign-off's
extraction: at most 22.2 ps in ``mrc`` and 22.4 ps in ``mrc_fast``, against
the 60 ps bar (report ``build/GRADE/checks/bank_clock_final.txt``). In
release 2.0 they had up to 86.4 ps and 132.5 ps.

The mean ``clk`` arrival at the registers fell from 293 ps in release 1.2
to 229 ps in ``mrc`` and 238 ps in ``mrc_fast`` at SS (sign-off's
figures, which count from the port). The clock network's power in the
workload's pass, at SS, is 6.777 mW in ``mrc`` against 8.474 mW in
release 1.2, and 8.903 mW in ``mrc_fast``. In idle it is 0.709 mW
against 0.753 mW in 1.2, and 0.934 mW in ``mrc_fast``. The ungated branch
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
sign-off of release 2.1. Figures are in ps from the clock edge at
the block's port, with no input slew and the 5 fF load of the constraints.
The largest difference of each group, model less flat:

================= ===== ===== ========== ========== =============== ===============
Group             Ports Check ``mrc`` SS ``mrc`` FF ``mrc_fast`` SS ``mrc_fast`` FF
================= ===== ===== ========== ========== =============== ===============
Capture inputs    39    setup +0.01      +0.01      +0.01           +0.01
Capture inputs    39    hold  0.00       +0.01      0.00            0.00
Soft-output ready 1     setup 0.00       0.00       0.00            0.00
Soft-output ready 1     hold  +0.01      +0.05      0.00            0.00
Soft outputs      15    late  -0.61      +0.35      +0.52           +0.27
Soft outputs      15    early -0.57      -0.27      -0.03           -0.11
AHB inputs        52    setup +2.49      +0.53      +0.46           +0.20
AHB inputs        52    hold  -0.01      -0.01      +0.01           0.00
AHB read data     32    late  +0.86      +0.69      +0.75           +0.51
AHB read data     32    early -0.80      -0.27      -0.73           -0.19
AHB response      2     late  +0.16      +0.28      +0.31           +0.20
AHB response      2     early -0.74      -0.35      -0.47           0.00
Core reset        1     setup 0.00       0.00       0.00            0.00
Scan inputs       8     setup 0.00       -0.01      +0.01           -0.01
Scan outputs      8     late  +0.63      +0.37      +0.58           +0.24
Scan outputs      8     early -0.46      -0.23      -0.30           -0.23
================= ===== ===== ========== ========== =============== ===============

Every difference lies within 2.49 ps in ``mrc`` and 0.75 ps in ``mrc_fast``. The largest, in ``mrc`` at SS, is the setup of the AHB inputs, at ``hready``; in release 2.0 it was 2.21 ps at ``htrans[1]``, which meets ``hready`` in one gate ahead of the AHB phase registers, and the cause was not traced further. Apart from it, the differences stay within 0.9 ps, of the size of the interpolation between the model's load points; the largest at FF are the AHB read data's late arcs (+0.69 ps in ``mrc`` and +0.51 ps in ``mrc_fast``). ``scan_en``, held in each mode, and ``htrans[0]``, which is not
read, have no arc on either side. The comparison covers only the zero-slew
point and the 5 fF load.
