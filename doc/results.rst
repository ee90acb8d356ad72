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

The figures come from the project's checks in the release run (run record
Release 1.0 sign-off), where ``make signoff`` runs ``make bank-timing`` on the
final layout with the parasitics that the sign-off run had just extracted
(``build/signoff/mrc/parasitics/SS.spef`` and ``FF.spef``). The report is
``build/checks/bank_timing.txt``. Worst slack in ps, setup at SS / hold at
FF:

===== =============== =============== =============== =============== ===============
Bank  \(a) address    \(b) request    \(c) SRAM       \(d) read       \(e) gather
      to request      to SRAM         to read         to gather       to sample
===== =============== =============== =============== =============== ===============
0     239.1 / 99.1    524.1 / 26.2    505.7 / 219.2   179.7 / 87.0    236.7 / 27.0
1     227.5 / 100.0   518.6 / 22.6    514.6 / 200.4   270.9 / 89.8    236.7 / 27.0
2     186.2 / 86.3    533.4 / 21.2    491.6 / 208.6   324.2 / 81.8    236.7 / 27.0
3     201.5 / 104.2   538.5 / 19.8    501.6 / 199.9   285.2 / 83.2    236.7 / 27.0
4     238.9 / 100.9   549.2 / 22.8    563.4 / 186.6   299.0 / 88.9    236.7 / 27.0
5     209.0 / 97.7    514.4 / 22.5    521.8 / 183.8   309.1 / 90.7    236.7 / 27.0
6     255.3 / 84.3    585.6 / 23.4    559.9 / 191.7   280.2 / 85.2    236.7 / 27.0
7     239.3 / 96.3    593.8 / 22.6    550.2 / 187.8   175.0 / 85.9    236.7 / 27.0
8     265.5 / 73.9    544.2 / 23.7    573.3 / 182.8   257.1 / 75.9    236.7 / 27.0
9     269.0 / 69.3    582.1 / 22.0    530.1 / 185.4   236.7 / 73.9    236.7 / 27.0
10    277.9 / 64.3    584.9 / 22.3    537.4 / 196.3   165.3 / 72.8    236.7 / 27.0
11    255.4 / 67.4    551.8 / 22.1    535.9 / 196.7   165.4 / 74.2    236.7 / 27.0
12    272.6 / 65.0    574.0 / 25.7    526.7 / 202.5   165.7 / 70.2    236.7 / 27.0
13    233.4 / 64.2    569.7 / 22.3    497.9 / 198.2   207.9 / 71.5    236.7 / 27.0
14    267.0 / 63.7    531.5 / 23.3    515.4 / 217.0   240.7 / 66.8    236.7 / 27.0
15    268.2 / 71.7    528.6 / 22.7    473.5 / 205.0   267.5 / 75.3    236.7 / 27.0
16    261.3 / 66.6    495.6 / 29.3    449.6 / 217.9   221.4 / 59.9    236.7 / 27.0
17    277.6 / 61.7    471.2 / 30.5    456.0 / 232.9   220.7 / 73.9    236.7 / 27.0
===== =============== =============== =============== =============== ===============

Steps (b) and (c) time the SRAM through its typical-only view, with the 10%
derate of the constraints, so their figures are estimates. Every bank feeds
the same lane gather registers, so (e) is the same in every row.

All 90 steps have positive slack at both corners. The least setup slack,
165.3 ps, is from ``read_lane`` of bank 10 to the enable of a leaf gate of
the lane gather register. The least hold slack, 19.8 ps at FF, is from
``request_wdata[0]`` of bank 3 to ``wd_in[0]`` of its SRAM. Before the hold
ECO (run record Hold margin on extracted wires) the SRAM pins were the
block's worst hold paths, at +5.9 ps.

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

The figures come from ``make idle-power`` in the release run, on the final
layout with the flow's extraction (``build/mrc/final/mrc.spef``), report
``build/checks/idle_power.txt``. The activity dumps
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
Sequential         0.161    0.190    0.351    9.300    0.169    9.469
Combinational      0.097    0.519    0.616    10.527   0.601    11.129
Clock              0.692    0.140    0.832    7.983    0.121    8.104
Standard cells     0.950    0.850    1.799    27.810   0.891    28.702
Macros, apart      0.000    2.320    2.320    51.816   2.320    54.136
================== ======== ======== ======== ======== ======== ========

The ratio is 1.799 / 28.702 mW = 6.3%, against the specification's 15%.
Leakage is 47% of the idle standard-cell power, and clock gating cannot
reach it.

The clock network (the clock tree buffers and the clock gates) takes
0.832 mW in idle, which is 46% of the idle standard-cell power and 20% of
the idle total with the macros. Its dynamic part is 73% of all dynamic power
in idle. In the pass it is 28% of standard-cell power.

What keeps switching in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle 1,062 cells switch, for 0.950 mW of dynamic power. The report gives
it by module. A cell of the RTL hierarchy counts for its module, and the
cells that synthesis and the layout added outside it (clock tree, leaf clock
gates, port and hold buffers, logic) are shared among the modules whose
cells they reach. Cells counts the module's own cells that switch. Dynamic
power in uW:

========================= ========= ======= ======== ======= =======
Module                    Cells     Own     Shared   Total   Share
========================= ========= ======= ======== ======= =======
``u_control``             126       108.2   139.0    247.1   26.0%
``u_capture``             48        18.6    222.2    240.8   25.4%
``u_cdc``                 20        6.8     211.8    218.6   23.0%
``u_ahb_slave``           304       24.6    168.0    192.5   20.3%
``u_reset_sync``          2         2.7     23.7     26.4    2.8%
root gates (3)            3         2.9     21.3     24.1    2.5%
========================= ========= ======= ======== ======= =======

No register changes its value in idle (sequential switching power is
0.000 mW). What switches is clocks and the port buffers:

- The ``clk`` tree runs from its root to the control, the capture input
  register, the synchronizers and the reset synchronizer, which are on the
  ungated clock by design, and to the clock pins of the three root gates and
  of the leaf gates behind it. The largest single cells are the tree's root
  buffer (20.8 uW) and its leaf buffers (16 to 19 uW each). The
  configuration shadow in ``u_cdc`` sits behind leaf gates, so only their
  clock pins and the tree to them switch, which is why ``u_cdc`` has 20
  registers switching but 212 uW shared.
- The ``hclk`` tree has no root gate, so 304 registers of the AHB slave are
  clocked in every ``hclk`` cycle.
- The input buffers of the capture and AHB ports switch, with the hold
  buffers behind them, because the testbench drives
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
acts. The figures put ``u_control`` at 0.247 mW of the idle dynamic power, so
the idle standard-cell power would fall by at most that, from 1.799 to about
1.55 mW, and the ratio from 6.3% to about 5.4%. The clock tree above the new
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
the release run). Figures are in ps from the clock edge at the block's port,
with no input slew and the 5 fF load of the constraints. The largest
difference of each group, model less flat:

======================= ====== ========= ========= =========
Group                   Ports  Check     SS        FF
======================= ====== ========= ========= =========
Capture inputs          39     setup     +0.01     +0.01
Capture inputs          39     hold      -0.01     +0.01
Soft outputs            15     late      +0.43     +0.21
Soft outputs            15     early     -0.51     -0.26
AHB inputs              52     setup     +1.79     +0.44
AHB inputs              52     hold      -0.01     -0.01
AHB read data           32     late      +0.56     +0.75
AHB read data           32     early     -0.80     -0.27
AHB response            2      late      +0.39     +0.39
Scan outputs            8      late      +0.74     +0.37
======================= ====== ========= ========= =========

Every difference lies within 1.8 ps, and all but the AHB inputs' setup at
SS within 0.8 ps. That one is the setup of ``hsel``, ``hready`` and
``htrans[1]``, which meet in one gate ahead of the AHB phase registers; its
cause was not traced further. The output differences are of the size of the
interpolation between the model's load points. ``scan_en``, held in each
mode, and ``htrans[0]``, which is not read, have no arc on either side. The
comparison covers only the zero-slew point and the 5 fF load.
