Results
=======

A read in ``mrc`` passes the same registers whichever bank it reads, from the
lane's address register through the bank's request and read registers and
the lane's gather register to its sample register (Lochinver-MRC
specification, Read latency). In idle, three root gates stop the clocks of
the banks, the lanes and the back end, while the control, the capture input
register, the synchronizers, the configuration shadow and the fabric keep
running (Lochinver-MRC specification, Clock gating and idle power). This
note gives the measured timing of every read step by bank and the make-up of
the idle power, both on the final layout.

Read latency, bank by bank
--------------------------

Cycle count
~~~~~~~~~~~

The specification fixes the read latency at six ``clk`` cycles for every
read, counting the lane's address register as cycle 1 and its sample register
as cycle 6. We measure it on the RTL with a monitor that runs the testbench
unchanged inside a wrapper top and reads the lanes' fetch registers by
hierarchical reference (``make latency``, report
``build/checks/latency/table.txt``).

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

All 1,080 reads took exactly six cycles. Each cell gives the least and most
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

The figures come from ``make bank-timing CHECKS_STAGE=final
CHECKS_DESIGN=build/signoff-final/layout/final.def
BANK_TIMING_SPEF=build/signoff-final/parasitics/%s.spef``, report
``build/checks/bank_timing.txt``. The layout and the parasitics (``SS.spef``
and ``FF.spef``) are those of the whole sign-off in ``build/signoff-final``
(run record Whole sign-off with record). Worst slack in ps, setup at SS /
hold at FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     232.4 / 94.1    512.7 / 5.9     516.6 / 219.6   184.4 / 87.3    239.2 / 21.3
1     233.7 / 95.4    536.8 / 12.0    491.8 / 200.9   274.8 / 91.9    239.2 / 21.3
2     194.5 / 86.4    535.6 / 13.7    435.8 / 205.1   309.8 / 80.5    239.2 / 21.3
3     203.2 / 104.7   538.2 / 14.0    505.0 / 200.5   282.5 / 82.6    239.2 / 21.3
4     245.6 / 93.4    589.3 / 8.7     566.1 / 190.4   296.4 / 87.7    239.2 / 21.3
5     217.5 / 91.0    523.3 / 12.0    528.8 / 188.3   350.8 / 91.8    239.2 / 21.3
6     259.9 / 82.0    610.3 / 12.9    540.1 / 194.3   285.3 / 87.0    239.2 / 21.3
7     241.0 / 89.3    602.9 / 14.7    536.6 / 192.5   187.7 / 83.6    239.2 / 21.3
8     272.9 / 70.7    530.4 / 15.6    558.4 / 181.6   263.8 / 76.4    239.2 / 21.3
9     273.4 / 69.5    579.2 / 14.0    552.4 / 188.0   244.7 / 73.5    239.2 / 21.3
10    283.0 / 64.5    598.8 / 15.6    532.5 / 196.6   167.0 / 73.1    239.2 / 21.3
11    264.8 / 68.0    589.9 / 12.8    532.0 / 197.2   166.9 / 73.0    239.2 / 21.3
12    275.3 / 64.9    579.2 / 15.1    514.9 / 203.2   165.8 / 70.7    239.2 / 21.3
13    238.0 / 64.9    589.5 / 15.9    541.4 / 198.9   209.4 / 69.6    239.2 / 21.3
14    273.1 / 64.7    544.5 / 11.9    523.2 / 213.8   236.5 / 66.1    239.2 / 21.3
15    274.0 / 71.6    569.2 / 8.8     465.8 / 208.5   262.0 / 73.0    239.2 / 21.3
16    271.7 / 66.6    506.7 / 11.2    480.7 / 217.7   234.0 / 58.9    239.2 / 21.3
17    282.4 / 61.3    481.4 / 19.8    442.9 / 235.0   215.6 / 73.4    239.2 / 21.3
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack,
165.8 ps, is from ``read_lane`` of bank 12 to the enable of a leaf gate of
the lane gather register. The least hold slack, 5.9 ps at FF, is from
``request_addr[4]`` of bank 0 to ``addr_in[4]`` of its SRAM, and it is also
the block's worst hold path in the whole sign-off (+6.0 ps).

Idle-power ratio
----------------

Method
~~~~~~

The testbench's workload on the RTL gives two windows: the idle window from
770 to 3,369 ns, with clocks running, resets released and the configuration
written but no pass, capture or debug access, and the middle 2 us of the
combine pass, from 34,573.5 to 36,573.5 ns. The final netlist runs the same
workload in the four-state simulator with its cells at zero delay and dumps
its activity over each window. The router's timer then computes power at SS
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

The figures come from ``make idle-power CHECKS_STAGE=final
CHECKS_DESIGN=build/signoff-final/layout/final.def
CHECKS_SPEF=build/signoff-final/parasitics/SS.spef``, report
``build/checks/idle_power.txt``, on the same layout and parasitics as the
flat timing. The activity dumps (``build/checks/idle_power/idle.vcd`` and
``pass.vcd``) come from the netlist of that layout.

Figures
~~~~~~~

Power at SS in mW, dynamic being internal plus switching power:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.161    0.200    0.360    9.277    0.177    9.454
Combinational      0.097    0.521    0.617    10.113   0.611    10.724
Clock              0.692    0.140    0.832    7.914    0.121    8.035
Standard cells     0.949    0.860    1.810    27.304   0.909    28.213
Macros, apart      0.000    2.320    2.320    51.797   2.320    54.117
================== ======== ======== ======== ======== ======== ========

The ratio is 1.810 / 28.213 mW = 6.4%, against the specification's 15%.
Leakage is 48% of the idle standard-cell power, and clock gating cannot
reach it.

The clock network (the clock tree buffers and the clock gates) takes
0.832 mW in idle, which is 46% of the idle standard-cell power and 20% of
the idle total with the macros. Its dynamic part is 73% of all dynamic power
in idle. In the pass it is 28% of standard-cell power.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 1,031 cells switch, for 0.949 mW of dynamic power. The report gives
it by module. A cell of the RTL hierarchy counts for its module, and the
cells that synthesis and the layout added outside it (clock tree, leaf clock
gates, port and hold buffers, logic) are shared among the modules whose
cells they reach. Cells counts the module's own cells that switch. Dynamic
power in uW:

========================= ========= ======= ======== ======= =======
Module                    Cells     Own     Shared   Total   Share
========================= ========= ======= ======== ======= =======
``u_control``             126       108.2   137.6    245.8   25.9%
``u_capture``             48        18.6    224.2    242.8   25.6%
``u_cdc``                 20        6.8     212.3    219.1   23.1%
``u_ahb_slave``           304       24.5    165.5    190.1   20.0%
``u_reset_sync``          2         2.7     24.1     26.8    2.8%
root gates (3)            3         3.0     21.7     24.7    2.6%
========================= ========= ======= ======== ======= =======

No register changes its value in idle (sequential switching power is
0.000 mW). What switches is clocks and the port buffers:

- The ``clk`` tree runs from its root to the control, the capture input
  register, the synchronizers and the reset synchronizer, which are on the
  ungated clock by design, and to the clock pins of the three root gates and
  of the leaf gates behind it. The largest single cells are the tree's root
  buffer (21.7 uW) and its leaf buffers (16 to 19 uW each). The
  configuration shadow in ``u_cdc`` sits behind leaf gates, so only their
  clock pins and the tree to them switch, which is why ``u_cdc`` has 20
  registers switching but 212 uW shared.
- The ``hclk`` tree has no root gate, so 304 registers of the AHB slave are
  clocked in every ``hclk`` cycle.
- 87 input buffers switch, 38 of them on the capture port and 49 on the AHB
  port, with the hold buffers behind them, because the testbench drives
  noise on the capture marks and data while ``cap_valid`` is low and on the
  address, size and write data of idle AHB cycles (Verification, Testbench).
  The registers behind them do not load it. This is most of the 0.097 mW of
  combinational dynamic power, and a quiet bus in the SoC will not spend it.

A later release
~~~~~~~~~~~~~~~

The cheapest further cut is a root gate for the control's own clock. Its
enable would be a running pass, an armed or open capture, a pending debug
access or the synchronized command request, and the command's synchronizer
would stay on the free clock, so that the control wakes a cycle before it
acts. The figures put ``u_control`` at 0.246 mW of the idle dynamic power, so
the idle standard-cell power would fall by at most that, from 1.810 to about
1.56 mW, and the ratio from 6.4% to about 5.5%. The clock tree above the new
gate keeps running, so the real saving will be somewhat smaller. The change
costs one clock-gate cell and an enable term, and it changes the RTL, so it
is left for a later release.
