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

The figures come from the project's checks in the sign-off run of release
1.2 (run record Final-netlist equivalence and spare cells for release 1.2),
where ``make signoff`` runs ``make bank-timing`` on the final layout with the
parasitics that the sign-off run had just extracted
(``build/signoff/mrc/parasitics/SS.spef`` and ``FF.spef``). The report is
``build/checks/bank_timing.txt``. Worst slack in ps, setup at SS / hold at
FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     195.5 / 87.3    524.5 / 18.5    474.1 / 219.2   168.2 / 92.0    196.5 / 27.8
1     200.9 / 87.2    530.8 / 18.6    479.3 / 199.6   256.1 / 103.9   196.5 / 27.8
2     162.6 / 74.5    542.9 / 17.2    502.3 / 209.8   308.4 / 84.6    196.5 / 27.8
3     177.0 / 86.5    546.3 / 19.1    540.4 / 197.7   274.7 / 90.1    196.5 / 27.8
4     168.0 / 89.8    582.5 / 21.6    550.7 / 190.4   265.9 / 91.3    196.5 / 27.8
5     206.8 / 86.7    525.0 / 19.6    526.4 / 188.9   323.1 / 96.3    196.5 / 27.8
6     206.4 / 81.8    600.5 / 21.1    568.2 / 193.1   230.1 / 88.4    196.5 / 27.8
7     204.8 / 83.0    591.9 / 20.4    537.5 / 187.7   140.6 / 87.9    196.5 / 27.8
8     263.5 / 62.0    539.7 / 21.0    567.9 / 180.2   213.9 / 77.9    196.5 / 27.8
9     259.4 / 62.8    588.3 / 20.9    538.5 / 184.1   196.5 / 75.5    196.5 / 27.8
10    266.0 / 63.0    595.6 / 19.8    549.4 / 188.1   106.5 / 74.7    196.5 / 27.8
11    239.8 / 61.8    577.3 / 21.5    538.0 / 191.1   111.2 / 79.0    196.5 / 27.8
12    259.2 / 57.7    583.5 / 20.2    532.7 / 201.8   166.3 / 59.2    196.5 / 27.8
13    223.8 / 58.6    558.6 / 19.9    528.1 / 201.4   203.0 / 71.2    196.5 / 27.8
14    254.5 / 58.2    547.4 / 23.5    562.2 / 198.3   226.6 / 69.2    196.5 / 27.8
15    257.1 / 59.6    565.0 / 17.6    457.6 / 215.0   249.7 / 77.1    196.5 / 27.8
16    266.8 / 54.4    496.3 / 18.2    455.3 / 217.0   226.5 / 58.8    196.5 / 27.8
17    270.7 / 53.1    467.4 / 19.0    432.6 / 239.6   217.5 / 69.1    196.5 / 27.8
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack,
106.5 ps, is from ``read_lane[1]`` of bank 10 to the data pin of
``word_valid`` in the gather register of lane 1. The least hold slack,
17.2 ps at FF, is from ``request_addr[0]`` of bank 2 to ``addr_in[0]`` of
its SRAM. Before the hold ECO (run record Hold margin on extracted wires) the
SRAM pins were the block's worst hold paths, at +5.9 ps.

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

The figures come from ``make idle-power`` in the same run of release 1.2, on
the final layout with the flow's extraction (``build/mrc/final/mrc.spef``),
report ``build/checks/idle_power.txt``. The activity dumps
(``build/checks/idle_power/idle.vcd`` and ``pass.vcd``) come from the final
netlist of that layout.

Figures
~~~~~~~

Power at SS in mW, dynamic being internal plus switching power:

================== ======== ======== ======== ======== ======== ========
Group              Idle                       Pass
------------------ -------------------------- --------------------------
\                  Dynamic  Leakage  Total    Dynamic  Leakage  Total
================== ======== ======== ======== ======== ======== ========
Sequential         0.159    0.158    0.317    9.165    0.141    9.306
Combinational      0.089    0.202    0.291    9.359    0.229    9.587
Clock              0.616    0.137    0.753    8.360    0.114    8.474
Standard cells     0.864    0.497    1.360    26.884   0.484    27.368
Macros, apart      0.000    2.320    2.320    51.812   2.320    54.133
================== ======== ======== ======== ======== ======== ========

The ratio is 1.360 / 27.368 mW = 5.0%, against the specification's 15%.
Leakage is 37% of the idle standard-cell power, and clock gating cannot
reach it.

The clock network (the clock tree buffers and the clock gates) takes
0.753 mW in idle, which is 55% of the idle standard-cell power and 20% of
the idle total with the macros. Its dynamic part is 71% of all dynamic power
in idle. In the pass it is 31% of standard-cell power.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 1,015 cells switch, for 0.864 mW of dynamic power. The report gives
it by module. A cell of the RTL hierarchy counts for its module, and the
cells that synthesis and the layout added outside it (clock tree, leaf clock
gates, port and hold buffers, logic) are shared among the modules whose
cells they reach. Cells counts the module's own cells that switch. Dynamic
power in uW:

========================= ========= ======= ======== ======= =======
Module                    Cells     Own     Shared   Total   Share
========================= ========= ======= ======== ======= =======
``u_control``             126       108.1   127.6    235.7   27.3%
``u_capture``             48        18.2    200.2    218.3   25.3%
``u_cdc``                 20        6.4     190.3    196.7   22.8%
``u_ahb_slave``           304       24.3    138.5    162.8   18.8%
root gates (3)            3         2.3     39.2     41.5    4.8%
``u_reset_sync``          2         2.1     6.5      8.5     1.0%
========================= ========= ======= ======== ======= =======

No register changes its value in idle (sequential switching power is
0.000 mW). What switches is clocks and the port buffers:

- The ``clk`` tree runs from its root to the control, the capture input
  register, the synchronizers and the reset synchronizer, which are on the
  ungated clock by design, and to the clock pins of the three root gates and
  of the leaf gates behind it. The largest single cells are buffers of
  this tree, ``clkbuf_leaf_3_clk`` (25.2 uW), eight more leaf buffers of
  16.4 to 18.6 uW each and ``clkbuf_3_2__f_clk`` (16.2 uW). The
  configuration shadow in ``u_cdc`` sits behind leaf gates, so only their
  clock pins and the tree to them switch, which is why ``u_cdc`` has 20
  registers switching but 190 uW shared.
- The ``hclk`` tree has no root gate, so 304 registers of the AHB slave are
  clocked in every ``hclk`` cycle.
- The input buffers of the capture and AHB ports switch, with the hold
  buffers behind them, because the testbench drives
  noise on the capture marks and data while ``cap_valid`` is low and on the
  address, size and write data of idle AHB cycles (Verification, Testbench).
  The registers behind them do not load it. This is most of the 0.089 mW of
  combinational dynamic power, and a quiet bus in the SoC will not spend it.

A later release
~~~~~~~~~~~~~~~

The cheapest further cut is a root gate for the control's own clock. Its
enable would be a running pass, an armed or open capture, a pending debug
access or the synchronized command request, and the command's synchronizer
would stay on the free clock, so that the control wakes a cycle before it
acts. The figures put ``u_control`` at 0.236 mW of the idle dynamic power, so
the idle standard-cell power would fall by at most that, from 1.360 to about
1.12 mW, and the ratio from 5.0% to about 4.1%. The clock tree above the new
gate keeps running, so the real saving will be somewhat smaller. The change
costs one clock-gate cell and an enable term, and it changes the RTL, so it
is left for a later release.

Timing models
-------------

Each timing model of the hand-off views is read back in a session of its
own, as the only cell of an empty top with the block's abstract, and its
port arcs are timed against flat timing of the same ports on the final
database with the flow's extraction. Both sides take the same copies of the
functional constraints without ``set_driving_cell`` (``make views``, reports
``build/mrc/views/model_compare_SS.txt`` and ``model_compare_FF.txt``, from
the run of release 1.2). Figures are in ps from the clock edge at the block's
port, with no input slew and the 5 fF load of the constraints. The largest
difference of each group, model less flat:

======================= ====== ========= ========= =========
Group                   Ports  Check     SS        FF
======================= ====== ========= ========= =========
Capture inputs          39     setup     -0.01     +0.01
Capture inputs          39     hold      -0.01     +0.01
Soft outputs            15     late      -0.69     +0.33
Soft outputs            15     early     -0.80     -0.38
AHB inputs              52     setup     +2.20     +0.50
AHB inputs              52     hold      +0.01     -0.01
AHB read data           32     late      +0.86     +0.75
AHB read data           32     early     -0.78     -0.28
AHB response            2      late      +0.51     +0.42
Scan outputs            8      late      +0.63     +0.54
======================= ====== ========= ========= =========

Every difference lies within 2.2 ps, and all but the AHB inputs' setup at
SS within 0.9 ps. The report names ``htrans[1]`` for that one, and again for
the AHB inputs' setup at FF (+0.50 ps). It meets ``hready`` in one gate ahead
of the AHB phase registers. The cause was not traced further. The largest
difference at FF is that of the AHB read data (``hrdata[16]``, +0.75 ps).
The output differences are of the size of the interpolation between the
model's load points. ``scan_en``, held in each mode, and ``htrans[0]``,
which is not read, have no arc on either side. The comparison covers only
the zero-slew point and the 5 fF load.
