Integration notes
=================

``mrc`` is a hard macro of one flat level with 18 ``fakeram7_2048x39``
banks inside. The SoC places one per read channel. These notes give what the
SoC must provide and what it can rely on. Ports and registers are in the
interface note (Lochinver-MRC interface), and the measured results in the
Results note.

Speed grades
------------

The macro comes in two speed grades with the same RTL, outline, pins, power
grid and port budgets. Each grade has its own layout and its own views, and
the two are not interchangeable: a grade's timing models, netlist and SPEF
belong to its own GDS and LEF only.

========================== ============================ ============================
Item                       ``mrc``                      ``mrc_fast``
========================== ============================ ============================
``clk``                    941 ps (1.0625 GHz)          833 ps (1.2 GHz)
``clk`` setup uncertainty  28.3 ps                      25.0 ps
Views                      ``build/mrc/views``          ``build/mrc_fast/views``
Constraints                ``MRC_GRADE=mrc``            ``MRC_GRADE=mrc_fast``
Sign-off configuration     ``signoff/mrc.toml``         ``signoff/mrc_fast.toml``
Bank power for IR          3.5 mW a bank                4.0 mW a bank
Spare grid                 53 sets, reach 31.9 um       53 sets, reach 30.2 um
Cells after synthesis      54,220                       55,597
Mean ``clk`` arrival, SS   222 ps                       237 ps
Workload power, SS         125.6 mW                     143.5 mW
========================== ============================ ============================

The LEFs of the two grades have the same outline, pins and power straps;
their obstructions follow each layout's own routing. The timing models
differ in their arcs' values and in the clock latency inside them, and the
netlists differ in every cell below the ports: synthesis maps each grade for
its own period, and each layout has its own clock tree, repair, hold buffers
and spare places.

The constraint files are the same for both grades and take the grade from
the environment variable ``MRC_GRADE``, which must be set before they are
read. The figures below are given for each grade where they differ.

Views
-----

``make views GRADE=mrc`` (or ``GRADE=mrc_fast``) writes a grade's hand-off
views into ``build/GRADE/views`` from its final database, the routed layout
that the grade's last sign-off judged. ``make signoff`` runs it for each
grade after that grade's sign-off and project checks.

=============================== ==============================================================
View                            How it is made
=============================== ==============================================================
``mrc.gds``                     the final DEF streamed by KLayout with the standard cells'
                                layouts merged in. The banks stay black boxes, because the
                                kit has no layout for them.
``mrc.lef``                     the router's abstract of the final database: outline, pins,
                                and obstructions on M1 to M7
``mrc_SS.lib``, ``mrc_FF.lib``  timing models written by the router from the final database
                                and its SPEF, one corner in a session of its own, with copies
                                of the functional constraints that leave out
                                ``set_driving_cell``, so that no input arc carries a driver
``mrc.v``                       the final netlist, with scan, clock trees, hold buffers and
                                spare cells, proved equal to the RTL with ``scan_en`` at 0
``mrc.spef``                    the flow's extraction of the final layout
``mrc_MODE_CORNER.sdc``         the constraints of each mode (``func``, ``shift``) at SS and
                                FF as the timer applied them to the final layout, written
                                from the final database with every port budget's reference
                                pin written out, picked on the sign-off run's parasitics;
                                they source nothing and need no helper. Each is read back
                                from ``mrc.v`` and ``mrc.spef`` alone, and must read without
                                a warning, give the same worst setup and hold slack at every
                                port and in every path group as the mode's own constraint
                                files, and count each clock's budgets from a pin within 1 ps
                                of the one that the sign-off run picked
                                (``read_MODE_CORNER.log``)
``ir_drop.rpt``                 the static IR drop of both rails at SS, as the sign-off run
                                computed it, with the macro power and the feed points used
``power.rpt``                   power at SS: the sign-off run's workload figure, and the
                                idle and sustained-pass windows of the idle-power check, with
                                standard cells by group and the banks apart
``model_compare_{SS,FF}.txt``   each timing model read back into an empty top with the
                                abstract, against flat timing of the same ports
=============================== ==============================================================

Both IR and power reports refuse a sign-off run of another layout. Timing
figures that pass through an SRAM rest on its typical-only view and are
estimates.

Timing models
~~~~~~~~~~~~~

Read back against flat timing of the same ports and constraints, the models
of ``mrc`` agree within 4.02 ps at SS and 0.82 ps at FF, and those of
``mrc_fast`` within 4.99 ps at SS and 1.22 ps at FF (Results, Timing
models).

- Time the models with propagated clocks. With ideal clocks the timer moves
  the block's clock pin earlier by the model's internal clock latency, which
  is of the order of the mean clock arrival below (222 ps and
  237 ps for ``clk`` at SS).
- The setup and hold arcs of the models include the block's 5% derates, but
  the clock-to-output arcs do not, so the top must apply its own cell derate
  to the block instance.
- ``rst_n``, ``scan_in`` and ``scan_out`` have ordinary clocked arcs that
  include the block's clock latency. The block bounds these paths with
  maximum delays that ignore latency, so a top that repeats
  ``-ignore_clock_latency`` on them would be optimistic by about that
  latency.
- ``scan_en`` and ``htrans[0]`` have no arc. The first is held constant in
  each mode, and the second is not read.

Outline and pins
----------------

The die is 424.281 x 326.370 um, with the core from (2.160, 2.160) to
(422.118, 324.000) um. The 18 banks stand in one row along the north edge.
All pins lie on the die edge:

========================================== ====== ======= =============================
Pins                                       Edge   Layer   Position (um)
========================================== ====== ======= =============================
``cap_*``                                  west   M4      y = 127 to 153
``so_*``                                   east   M4      y = 88 to 93
``h*``, ``clk``, ``hclk``, ``rst_n``       south  M5      x = 188 to 218
``scan_en``, ``scan_in[*]``,               south  M5      spread along the edge
``scan_out[*]``
``VDD``, ``VSS``                           top    M7      straps over the whole core
========================================== ====== ======= =============================

``htrans[0]`` sits alone at the south-west corner, because the block does
not read it. The block's signals and grid use M1 to M7, and nothing of the
block lies on M8 or M9. The SoC may route over the whole block on M8 and M9
and must keep out of M1 to M7 inside the outline.

Power
-----

The block's supply pins are its M7 straps, vertical, one pair every
10.8 um. The SoC's M8 straps are assumed horizontal, one strap of each rail
every 21.6 um, with the two rails half a pitch apart, and with vias at every
crossing with a block strap of the same rail. That gives 585 feed points a
rail. The sign-off command computes the block's static drop with its grid
fed at exactly those points, which ``scripts/feed_points.py`` generates from
the layout, and with 3.5 mW for every bank in ``mrc`` and 4.0 mW in
``mrc_fast``, which covers an idle bank's 0.129 mW at SS (Results, Idle-power
ratio).

The drop of the block's own grid at SS is at most 0.36% (2.24 mV) in
``mrc`` and 0.41% (2.55 mV) in ``mrc_fast``, so the block takes less than a fifth
of the 2.5% budget and leaves the rest to the SoC's grid above M8
(``ir_drop.rpt`` of each grade). A sparser M8 grid raises the block's share.
In the sign-off workload at SS the block draws 125.6 mW in ``mrc`` and
143.5 mW in ``mrc_fast``, with the banks at their allowance.

Clocks and resets
-----------------

======== =========== ======================================================
Port     Frequency   Notes
======== =========== ======================================================
``clk``  1.0625 GHz  core clock (1.2 GHz in ``mrc_fast``); three root gates
                     stop the banks, the lanes and the back end while idle
``hclk`` 250 MHz     AHB fabric clock, asynchronous to ``clk``
======== =========== ======================================================

- ``rst_n`` may be asserted and released at any time. It must stay low for
  at least 16 ``clk`` cycles with ``clk`` running.
- ``hresetn`` is synchronous to ``hclk`` and must stay low for at least two
  ``hclk`` cycles.
- The port budgets assume a driver like ``BUFx4_ASAP7_75t_L`` on every input
  and 5 fF on every output. Capture inputs arrive 380 ps after the clock, the
  soft-output link takes 470 ps both ways, and the AHB ports take 2.0 ns both
  ways, all counted from the mean arrival of the block's clock at its
  registers. The constraint files get that point from a helper of the sign-off
  installation, which picks from the built tree the register clock pin whose
  arrival lies nearest the mean, at each corner, and names it as each budget's
  ``-reference_pin``. The views' ``mrc_MODE_CORNER.sdc`` files name those pins
  outright, so that in each mode a budget counts from the arrival of the clock
  at that register pin, as the block's clock tree delivers it at that corner.
  At SS that mean arrival is 222 ps on ``clk`` and 225 ps on ``hclk`` in
  ``mrc``, and 237 ps and 232 ps in ``mrc_fast``. The two clocks are close
  because a chain of buffers at the ``hclk`` port delays the fabric tree to
  the core tree's arrival, and ends no later than the core tree at FF.

Scan
----

- Eight chains of 1,211 or 1,212 flops, from ``scan_in[n]`` to
  ``scan_out[n]``. The flops are ``SDFH`` cells, which have only ``QN``, so
  chains 0, 1, 3, 5 and 7 invert and chains 2, 4 and 6 do not.
- One chain passes from the ``clk`` registers to the ``hclk`` registers
  through the lockup latch ``scan_lockup_7_0`` (``DLLx2`` in ``mrc``,
  ``DLLx1`` in ``mrc_fast``). Chain 7 ends on an ``hclk`` register, so
  mode ``func`` times ``scan_out[7]`` against ``hclk`` and the other scan
  outputs against ``clk``.
- ``scan_en`` must be 0 in functional mode. In shift mode it is 1, and one
  tester clock of up to 100 MHz drives ``clk`` and ``hclk`` together, with
  both ports on the same edge. The block's timing in mode ``shift`` assumes
  exactly that.
- Capture uses the functional clocks with ``scan_en`` at 0. The clock gates'
  test enables are tied to ``scan_en``, so every gated register shifts.
- The shift through all eight chains was simulated on the final netlist
  (``make scan-shift``). No ATPG patterns have been generated.

Spare cells
-----------

Each grade's layout carries 53 sets of spare cells for a metal-only fix,
on every other node of a 15 x 7 grid over the registers, in a checkerboard
(steps of about 24 x 23 um). Every register has a spare of each type within
the reach that the specification derives for its grade, 31.9 um at 941 ps
and 30.2 um at 833 ps (Lochinver-MRC specification, Spare cells). The
farthest spare lies 24.8 um from its register in ``mrc`` and 23.7 um in
``mrc_fast``.

=========== ======================== =====
Type        Cell                     Count
=========== ======================== =====
``nand2``   ``NAND2x1_ASAP7_75t_R``  53
``nor2``    ``NOR2x1_ASAP7_75t_R``   53
``inv``     ``INVx1_ASAP7_75t_R``    53
``buf``     ``BUFx2_ASAP7_75t_R``    53
``aoi21``   ``AOI21x1_ASAP7_75t_R``  53
``oai21``   ``OAI21x1_ASAP7_75t_R``  53
``ao22``    ``AO22x1_ASAP7_75t_R``   53
``xor2``    ``XOR2x1_ASAP7_75t_R``   53
``flop``    ``SDFHx1_ASAP7_75t_R``   53
tie         ``TIELOx1_ASAP7_75t_R``  53
=========== ======================== =====

A spare is named ``spare_<column>_<row>_<type>``, its tie
``spare_<column>_<row>_tie`` and the tie's net ``spare_<column>_<row>_low``,
with column 0 at the west and row 0 at the south. Every input of a set,
the flop's ``CLK``, ``D``, ``SI`` and ``SE`` too, is on that net, and the
outputs are open. The spare flops are in no scan chain and no clock tree.
``build/GRADE/final/spares.txt`` lists every spare with its place, and
``spares_reach.txt`` beside it gives the farthest register and the area.
The two grades' sets stand at different places, because each grid spans
its own layout's registers.

A metal-only fix would use them so:

- Cut the spare's inputs from the tie net, connect them and its output to
  the nets of the fix, and route the changed nets on M2 to M7. Only the
  wires and vias from V1 to M7 change. The cells, M1 with its rails, and
  the grid's straps stay, as do M8 and M9, which belong to the SoC.
- A spare flop used as a register takes a clock from the nearest leaf net
  of its domain and, to keep the scan chains whole, stays out of them.
- The fix is a script on the released routed database, as the ECO stage
  is, and gets a sign-off configuration of its own with the same limits and
  a ``[frozen]`` table against the released layout, for example:

  .. code-block:: toml

     [frozen]
     start = "build/mrc/final/mrc.def"   # the released layout of the grade, rebuilt from its commit
     keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
     layers = ["M1"]

  ``base_layers`` holds every cell in its place, spares included, so that
  the fix changes metal only, and ``clock_tree`` falls out of the list when
  a spare flop joins a tree.

No metal-only fix has been made, and this procedure has not been run.

What rests on estimates
-----------------------

- Every timing path through a bank uses the SRAM's typical-only view with a
  derate, so those figures are estimates at SS and FF.
- The bank power of 3.5 mW (4.0 mW in ``mrc_fast``) is an allowance, not a
  figure of the view.
- The idle-power figures come from zero-delay activity and have no glitches.
- The DRC deck ran on the sign-off command's sample of the die's windows,
  not on the whole die.

Open items
----------

- Utilization is 14.3% (``mrc``) and 14.6% (``mrc_fast``) of the area left
  by the banks, against a 53% target.
  The outline is set by the row of 18 banks (Lochinver-MRC specification,
  Sizes).
- The mutation check catches 27 of 30 mutants against a bar of 26. The
  top-level testbench alone, which is what a release counts, catches
  exactly the bar, and the three survivors change no output in any cycle
  (Verification).

Soft output
-----------

``so_first`` marks the first pair of every pass. The decoder should drop a
sector that it has not finished when ``so_first`` arrives, because an abort
or a core reset can end a pass without ``so_last``. While ``so_valid`` is
low the other soft outputs carry no meaning.
