Trace of the end banks' read step
=================================

In the recorded sign-off of ``mrc_fast`` in release 2.0, step (c) of the
read, from the SRAM's ``rd_out`` to the bank read register, kept +275.3 ps on
bank 0 and +133.7 ps on bank 1, where every other bank kept +298.8 ps or more
and ``mrc`` kept +454.6 ps or more on every bank. The results said that the
cause had not been traced. This record traces it on the release 2.0 layouts,
states the cause, and covers the change that it led to and the sign-off of
release 2.1.

Method
------

The layouts traced are those of release 2.0 (commit ``a38a535``; the build
folder held the layouts of its recorded runs, which the fresh-clone rebuild
had repeated bit for bit), with the parasitics that the 2.0 sign-off of each
grade had extracted. ``make bank-trace`` (``scripts/bank_trace.tcl``) reads
the final database in the router's timer at SS and reports, for every bank:
where its request and read registers stand, measured as the Manhattan
distance from the channel mouth (the middle of the pair's channel at the
foot of the banks) to the cell's centre; the farthest driver of an SRAM
input; the leaf clock gates of the bank's registers; the driver of the
SRAM's clock pin, its distance, the routed length of that net and the pin's
slew and arrival; and the worst setup slack of steps (c) and (d). For banks
0, 1, 8, 16 and 17 it prints the worst path of each of the two steps leg by
leg and as the timer reports it, with the routed length, load and slew of
the start's net. ``make bank-clock`` (``scripts/bank_clock.tcl``) reads the
slew at each bank's clock pin at TT.

Release 2.0, bank by bank
-------------------------

``mrc_fast`` at 833 ps. Distances in um, slew and arrival of the SRAM's
clock pin at SS in ps, slack in ps:

===== =============== =============== ============ ======= ======= ======= =======
Bank  Request regs    Read regs       Clock driver Slew    Arrival \(c)    \(d)
      median / max    median / max    distance
===== =============== =============== ============ ======= ======= ======= =======
0     50.2 / 182.2    89.0 / 183.7    55.3         154.9   310.2   275.3   161.2
1     49.2 / 174.9    105.3 / 195.9   49.3         152.7   308.6   133.7   154.9
2     10.2 / 129.1    109.9 / 152.8   8.7          110.4   271.0   405.2   174.9
8     12.8 / 31.8     17.2 / 29.8     8.8          56.7    253.4   457.6   155.1
12    13.6 / 98.1     73.6 / 100.5    17.9         87.6    270.2   398.3   40.6
13    10.1 / 120.6    45.2 / 117.9    23.9         89.4    271.8   430.7   62.3
16    62.3 / 235.5    135.8 / 228.4   49.3         113.5   286.3   363.7   175.6
17    62.6 / 196.1    107.3 / 193.8   55.3         115.7   287.8   308.8   175.4
===== =============== =============== ============ ======= ======= ======= =======

The other banks' clock pins had 56 to 82 ps of slew and their clock at 252
to 259 ps. Banks 0 to 2 hung on one leaf net (``clknet_leaf_0``, 17 pins,
119 fF), banks 15 to 17 on another (``clknet_leaf_20``), banks 12 and 13 on
a third.

``mrc`` at 941 ps, the same columns:

===== =============== =============== ============ ======= ======= ======= =======
Bank  Request regs    Read regs       Clock driver Slew    Arrival \(c)    \(d)
      median / max    median / max    distance
===== =============== =============== ============ ======= ======= ======= =======
0     34.3 / 168.4    107.2 / 174.8   34.9         102.7   282.7   515.7   139.7
1     33.2 / 168.1    114.7 / 173.7   28.8         100.6   281.1   487.6   250.1
8     11.2 / 29.6     17.5 / 34.2     13.8         58.8    246.4   577.2   221.5
16    48.1 / 188.5    152.1 / 193.8   30.8         73.7    259.0   466.7   206.3
17    48.8 / 188.4    153.6 / 193.5   36.9         75.9    260.6   454.6   217.0
===== =============== =============== ============ ======= ======= ======= =======

Paths
-----

The worst step (c) and step (d) paths of banks 0, 1, 8, 16 and 17, leg by
leg at SS: the register's distance from its bank's mouth (for step (d) the
read register that starts the path), the start's net (for step (c) the
SRAM's ``rd_out``), the routed length of all the path's nets, the cells
after the start, the launch clock's late arrival at the start's clock pin,
the start's own delay (the SRAM's access, or the register's clock to
output), the wires and cells to the end, and the capture clock's early
arrival at the end's register or clock gate. In ps, lengths in um.

``mrc_fast``:

===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======
Bank  Step  Register  Start net: length    Path's  Cells  Launch  Start   Wires   Capture Slack
            from      (um) / load (fF)     nets    after  clock           and     clock
            mouth     / slew (ps)          (um)    start                  cells
===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======
0     c     72.2      150.4 / 16.6 / 14.2  225.2   2      310.2   239.8   185.8   235.3   275.3
1     c     193.9     108.9 / 17.4 / 14.6  300.6   3      308.6   239.8   299.7   222.7   133.7
8     c     14.8      167.3 / 26.6 / 18.6  167.3   0      253.4   239.8   79.2    240.1   457.6
16    c     43.7      160.8 / 25.1 / 17.9  199.8   2      286.3   239.8   132.3   237.7   363.7
17    c     46.9      165.1 / 23.7 / 17.3  214.1   2      287.8   239.8   176.6   237.3   308.8
0     d     183.7     17.1 / 5.0 / 97.5    159.2   6      266.0   123.0   416.4   214.3   161.2
1     d     172.5     4.8 / 2.2 / 57.7     135.8   6      267.1   103.3   463.1   214.3   154.9
8     d     28.3      1.9 / 1.0 / 36.8     141.3   7      264.9   88.7    412.3   193.2   155.1
16    d     42.8      33.7 / 8.6 / 151.0   197.0   6      282.1   142.6   393.1   215.7   175.6
17    d     191.1     29.0 / 7.5 / 48.5    161.1   6      267.7   94.0    383.8   193.2   175.4
===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======

``mrc``:

===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======
Bank  Step  Register  Start net: length    Path's  Cells  Launch  Start   Wires   Capture Slack
            from      (um) / load (fF)     nets    after  clock           and     clock
            mouth     / slew (ps)          (um)    start                  cells
===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======
0     c     104.2     243.4 / 28.6 / 19.4  243.4   0      282.7   239.8   91.0    226.8   515.7
1     c     134.6     273.9 / 40.3 / 24.6  273.9   0      281.1   239.8   113.8   220.0   487.6
8     c     8.4       159.9 / 21.0 / 16.1  159.9   0      246.4   239.8   57.4    218.0   577.2
16    c     151.7     292.9 / 48.7 / 28.3  292.9   0      259.0   239.8   144.3   217.0   466.7
17    c     153.1     310.7 / 42.0 / 25.3  310.7   0      260.6   239.8   154.6   216.1   454.6
0     d     170.5     54.5 / 12.6 / 208.3  165.3   7      255.2   171.0   533.2   203.0   139.7
1     d     17.2      22.5 / 9.5 / 183.8   214.5   6      296.4   163.2   389.0   203.1   250.1
8     d     27.4      32.2 / 12.1 / 125.4  146.9   6      260.1   142.0   418.2   180.6   221.5
16    d     110.6     68.5 / 12.9 / 123.6  182.1   6      275.4   146.8   456.8   204.9   206.3
17    d     107.5     71.9 / 16.5 / 149.7  186.6   6      275.1   151.9   455.5   204.9   217.0
===== ===== ========= ==================== ======= ====== ======= ======= ======= ======= =======

Bank 1's path runs from ``rd_out[34]``, 106 um up the channel, on 108.9 um
of wire (17.4 fF) to a repeater at the mouth and then 188 um east along
the foot of the banks through the three repeaters to
``read_data[34]``, which stands under bank 9, 193.9 um from its mouth. The
path's nets are 300.6 um long, and the slew at the register's ``D`` is
189.5 ps, which raises its setup time from 35.0 ps (bank 8) to 65.8 ps.
Against bank 8, bank 1 loses 323.9 ps: 55.2 ps of launch clock, 220.5 ps of
wires and cells, 17.4 ps of earlier capture clock and 30.8 ps of setup time.
Bank 0's worst register stands 72.2 um from the mouth with 225.2 um of nets,
and banks 16 and 17 lose 33 and 34 ps of launch clock and 53 to 97 ps of
wire.

The repeaters were inserted by the timing repair and are of the slow flavor
(RVT) in the final layout; the ECO's threshold recovery gives that flavor to
cells on paths that keep more than 30 ps of setup slack. In ``mrc`` the same steps carry no
repeater: the read registers stand as far out (banks 16 and 17 at a median
of 152 um), but the unbuffered wire costs 91 to 155 ps within a period 108 ps
longer, and the end banks' clocks arrive 35 to 36 ps later than bank 8's,
not 55 to 57 ps.

Step (d) of the same banks starts at a read register and runs to a gather
register or its clock gate under the centre of the row, through the gather's
AND-OR: 383.8 to 463.1 ps of wires and cells in ``mrc_fast``, and +154.9 to
+175.6 ps of slack at banks 0, 1, 16 and 17.

Other end-bank figures
~~~~~~~~~~~~~~~~~~~~~~

Two hold figures of the end banks in ``mrc_fast`` stood apart in 2.0 as
well, and were read at FF on the same layouts:

- Step (a) hold of bank 16, +29.1 ps (+30.2 ps in 2.1) against +60 ps or
  more in the other banks: ``request_addr[2]`` of bank 16 stands 1.8 um
  from the lane address register that feeds it (``rd_row[2]`` of lane 3,
  under the centre of the row, 235 um from bank 16's mouth), so the path is
  that register's clock to output and two gates, 68.6 ps from its clock pin
  to the ``D`` pin, where the worst paths of banks 0 and 8 take 99 to
  117 ps. It is the far end of the same placement: the request register
  stands at the lane end of its way.
- Step (b) hold of bank 17, +42.6 ps against about +20 ps: its worst path,
  ``request_wdata[27]`` to ``wd_in[27]``, carried three hold buffers of the
  ECO (47 ps), set against the SRAM's clock, which reached the pin over
  55 um of wire from a register leaf (38.5 ps of the wire at FF). In 2.1
  the bank's pin has a 5 um wire, and the step keeps +20.7 ps like the
  other banks. Why the ECO put three buffers on that path, and not two, was
  not traced further.

Cause
-----

Two causes add up.

1. **The read registers stand on the way to the lanes.** The placer is
   timing-driven and has no fence for the crossbar. A read register sits on
   a chain from the SRAM's pin in the channel to the gather under the
   centre of the row, and any place on that way gives the chain the same
   length; the placer takes one where the two steps share the slack. Near
   the centre of the row the way is short and the read registers stand
   within 35 um of the mouth. Toward the ends of the row it is up to 250 um
   long: in ``mrc_fast`` the read registers of banks 0, 1, 16 and 17 stand
   a median of 89 to 136 um from their mouth, and the worst one of bank 1
   194 um. Step (d) of those banks keeps +155 to +176 ps, step (c) keeps
   what is left. The request registers spread the same way between the
   lane address registers and the SRAM inputs (up to 236 um in bank 16).
   This is not a fault: every step of every bank is met, with the least
   slack on step (d) (+40.6 ps, bank 12). The specification, however, had
   placed these registers at the channel mouths, together with the
   per-bank clock gates and the hold buffers of the SRAM inputs; the leaf
   gates stand with their registers (a median of 73 to 89 um from the
   mouth at banks 0, 1 and 16), and the farthest driver of an SRAM input
   130 to 162 um from the mouth at the end banks.
2. **The end banks' clock pins hung on distant register leaves.** The bank
   pins leave the tree while the builder builds it and then join the
   register leaf whose driver is nearest (``tree::attach``). At the ends of
   the row no register leaf stands near the mouth, because the registers
   stand out along the way to the lanes. Bank 0's pin joined a leaf 55 um
   away that also took banks 1 and 2 and 14 registers, 119 fF in all: 155
   ps of slew at SS and 132.5 ps at TT, and the SRAM's clock 57 ps later
   than in bank 8. Step (c) launches at that clock. In ``mrc`` the same
   attachment gave 86.4 ps at TT. This is a fault of the flow: the plan
   holds the SRAM's clock pin to sign-off's 60 ps for ASAP7 clock pins,
   which was the reason for the banks' orientation, and the distance of the
   attachment had no bound. Sign-off's clock slew check did not see it,
   because it holds the 9,692 register clock pins of a grade to the bar and
   leaves the 18 macro clock pins out (its tree item counts 9,710).

Change
------

- The bank clock pins (commit ``77c2e32``): each bank pin takes a buffer of
  its own (``BUFx12f_ASAP7_75t_L``) at the foot of its bank, right below the
  pin, fed from the net above its nearest register leaf, so that the buffer
  stands at a leaf's depth and its wire is about 5 um long.
- Checks (commits ``3ad8851`` and ``c741d75``): ``make bank-clock`` holds every bank clock
  pin to 60 ps at TT, in ``make checks`` on the final layout with sign-off's
  extraction and in CI on the tree stage with the placement's estimate.
  The floorplan check in CI holds every request and read register to its
  bound: no farther from its channel mouth than the farthest lane register
  of its step (the lane address registers for the request registers, the
  gather registers for the read registers), as the specification derives
  it. ``make bank-trace`` writes the report above for each grade's
  sign-off.
- The specification says where the crossbar registers stand, and the
  bound; the sign-off gap of the bank clock pins stays open in the pending
  list with a reason that starts with 'tool:'.

The placement is unchanged: the request and read registers stand where the
2.0 layouts had them, and the floorplan check passes both grades' placed
designs with at least 7.1 um to spare (bank 16, request registers, in
``mrc_fast``).

Checks seen to fail
-------------------

``make bank-clock`` on the 2.0 layouts with their sign-off extraction fails
both grades:

.. code-block:: text

   mrc_fast:
   FAIL u_crossbar.bank[0].u_bank.u_ram/clk: slew 132.5 ps at TT, over 60 ps
   FAIL u_crossbar.bank[1].u_bank.u_ram/clk: slew 130.0 ps at TT, over 60 ps
   FAIL u_crossbar.bank[2].u_bank.u_ram/clk: slew 77.5 ps at TT, over 60 ps
   FAIL u_crossbar.bank[12].u_bank.u_ram/clk: slew 69.1 ps at TT, over 60 ps
   FAIL u_crossbar.bank[13].u_bank.u_ram/clk: slew 71.2 ps at TT, over 60 ps
   FAIL u_crossbar.bank[16].u_bank.u_ram/clk: slew 96.3 ps at TT, over 60 ps
   FAIL u_crossbar.bank[17].u_bank.u_ram/clk: slew 98.8 ps at TT, over 60 ps
   bank clock: 18 bank clock pins, worst slew 132.5 ps at TT against 60 ps, 7 over
   mrc:
   FAIL u_crossbar.bank[0].u_bank.u_ram/clk: slew 86.4 ps at TT, over 60 ps
   FAIL u_crossbar.bank[1].u_bank.u_ram/clk: slew 84.0 ps at TT, over 60 ps
   FAIL u_crossbar.bank[3].u_bank.u_ram/clk: slew 61.1 ps at TT, over 60 ps
   FAIL u_crossbar.bank[16].u_bank.u_ram/clk: slew 61.6 ps at TT, over 60 ps
   FAIL u_crossbar.bank[17].u_bank.u_ram/clk: slew 64.0 ps at TT, over 60 ps
   bank clock: 18 bank clock pins, worst slew 86.4 ps at TT against 60 ps, 5 over

With the placement's estimate, as CI runs it, the 2.0 ``mrc_fast`` layout
fails on 8 pins with 195.8 ps at worst. The floorplan check fails on a copy
of the ``mrc_fast`` placed design in which one read register of bank 8 was
moved to the south-west corner:

.. code-block:: text

   FAIL crossbar: u_crossbar.bank[8].read_data[3]$_DFFE_PP_ stands 338.7 um from its channel mouth, beyond the farthest lane register at 50.6 um
   FAIL check_floorplan: 1 faults

Release 2.1 sign-off
--------------------

Both grades were laid out again from the tree stage with the change (the
placement's inputs did not change, so the flow kept its placed databases),
and each was signed off with ``make signoff-grade SIGNOFF_ARGS=--record``
on the layouts that commit ``77c2e32`` builds. Laying them out twice gave
the same final DEF bit for bit. Both gave SIGNOFF PASS (28 passed, goals 2
of 2) with every project check, the final netlist's proof (1,012 of 1,012
points) and the views passing:

========================================= ============ ============ ============ ============
Figure                                    ``mrc`` 2.0  ``mrc`` 2.1  fast 2.0     fast 2.1
========================================= ============ ============ ============ ============
Setup at SS (sign-off)                    +29.6 ps     +28.6 ps     +19.7 ps     +26.5 ps
Hold at FF, both modes (sign-off)         +13.0 ps     +13.6 ps     +13.0 ps     +15.0 ps
Bank clock pin slew at TT, worst          86.4 ps      22.2 ps      132.5 ps     22.4 ps
Register clock pin slew at TT (sign-off)  39 ps        38 ps        35 ps        35 ps
Step (c), least of banks 0, 1, 16, 17     +454.6 ps    +480.4 ps    +133.7 ps    +302.1 ps
Step (c), least of all banks              +454.6 ps    +474.4 ps    +133.7 ps    +302.1 ps
Step (d), least of all banks              +113.4 ps    +139.5 ps    +40.6 ps     +53.1 ps
Step (b) hold at FF, least                +16.6 ps     +14.0 ps     +14.8 ps     +15.0 ps
Hold buffers                              1,505        1,198        2,535        1,647
Standard-cell leakage in the pass         0.424 mW     0.471 mW     0.677 mW     0.672 mW
Idle-power ratio                          5.0%         5.1%         5.4%         5.5%
SLVT share                                4.4%         5.5%         7.5%         8.1%
Static IR drop, worst rail                0.47%        0.41%        0.69%        0.35%
Spare reach measured, farthest spare      31.9, 26.2   32.1, 26.2   30.2, 24.8   30.5, 24.8
                                          um           um           um           um
========================================= ============ ============ ============ ============

Every 2.0 target holds in both grades. The worst setup path is no longer a
gate enable (``mrc``) or the soft-output link (``mrc_fast``): in both grades
it now starts in the detector's exchange (``u_sova.u_exchange``) and ends in
its reliabilities (``mrc``) or in the equalizer's tentative decisions
(``mrc_fast``). The SRAM clocks of banks 0, 1, 16 and 17 now arrive 21 to
23 ps (``mrc_fast``) and 24 to 30 ps (``mrc``) after bank 8's at SS, where
in 2.0 they arrived 33 to 57 ps and 13 to 36 ps after it; the net above
their leaf still runs out to the end of the row. The layouts take fewer
hold buffers, 580 and 463 of them at the SRAM inputs; the 2.0 repair
reports by class were not kept, so the change was not traced by class.
More cells stay in SLVT. ``make spare-reach`` measured the reach on the new
layouts at 32.1 um (941 ps) and 30.5 um (833 ps), above the grid's 31.9 and
30.2 um, so the grid is kept.

``make bank-trace`` on the 2.1 layouts (``build/GRADE/checks/bank_trace.txt``)
gives, for ``mrc_fast``:

.. code-block:: text

   bank  mouth  request med/max  read med/max   inputs  gates      clock driver      dist routed   slew arrive  slack_c slack_d
   0      25.5    50.2/182.2     88.9/183.7    127.8  14/72.5    u_crossbar_bank_   4.7    5.2   28.5  257.7    328.2   153.2
   1      25.5    49.2/174.9    105.3/195.9    134.4  14/88.7    u_crossbar_bank_   5.2    5.8   29.2  257.8    318.8   145.7
   8     212.1    12.8/31.8      17.2/29.8      23.6  14/14.4    u_crossbar_bank_   4.9    5.5   28.7  234.6    449.4   164.9
   16    398.8    62.3/235.5    135.8/228.6    189.7  14/81.5    u_crossbar_bank_   5.3    5.1   28.6  255.3    333.1   157.9
   17    398.8    62.6/196.1    107.3/193.9    142.3  13/68.4    u_crossbar_bank_   5.3    6.0   28.9  255.7    302.1   118.5

   Bank 1 step (c): u_crossbar.bank[1].u_bank.u_ram/rd_out[7] -> u_crossbar.bank[1].read_data[7]$_DFFE_PP_/D
     read register u_crossbar.bank[1].read_data[7]$_DFFE_PP_, 80.9 um from the mouth
     start net _009737_: routed 157.2 um, load 27.1 fF, slew 18.8 ps at the start pin; the path's nets routed 233.1 um
     cells after the start: INVx1_ASAP7_75t_R, INVx1_ASAP7_75t_R
     legs: launch clock 257.8 (late), start 239.8, wires and cells 198.6, arrival 696.3; capture clock 234.2 (early); slack 318.8

Bank 1's worst step (c) is now another bit, with 233 um of nets, and the
launch clock is 51 ps earlier than in 2.0. The registers stand where they
stood, so the end banks keep less than the middle ones: that share of the
way is the placer's trade between steps (c) and (d), which the
specification now describes.

What this does not show
-----------------------

- The SRAM figures rest on its typical-only view, at every corner.
- Steps (c) and (d) of banks 0, 1, 16 and 17 still keep less than those of
  the middle banks, since their registers still stand out on the way to the
  lanes; a fence at the mouths would move that length into steps (a) and
  (d), and was not tried.
- Sign-off's own clock slew check still leaves the macro pins out; ``make
  bank-clock`` stands in for it.
