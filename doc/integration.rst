Integration notes
=================

``mrc`` is a hard macro of one flat level with 18 ``fakeram7_2048x39``
banks inside. The SoC places one per read channel. These notes give what the
SoC must provide and what it can rely on. Ports and registers are in the
interface note (Lochinver-MRC interface).

Views
-----

``make`` builds the hand-off views of the block from the repository:

============ ============================================================
View         Content
============ ============================================================
GDS          the layout merged with the cell and SRAM layouts
LEF          the abstract: outline, pins, obstructions up to M7
Liberty      timing model at SS and FF, each written in a session of its own
Netlist      the final Verilog netlist with scan
SPEF         parasitics extracted from the final layout
SDC          the constraints by mode (``func``, ``shift``)
============ ============================================================

Timing figures that rest on the SRAM's typical-only view are estimates.

Outline and pins
----------------

The die is 424.281 x 326.370 um. The banks fill the north half, so the SoC
should route over the block's south half on M8 and M9 only.

========================================== ======
Pins                                       Edge
========================================== ======
``cap_*``                                  west
``so_*``                                   east
``h*``, ``clk``, ``rst_n``, ``scan_*``     south
========================================== ======

Signals use M1 to M7. Nothing of the block lies on M8 or M9.

Clocks and resets
-----------------

- ``clk`` runs at up to 1.0625 GHz and ``hclk`` at up to 250 MHz. They may be
  asynchronous. In scan shift one 100 MHz tester clock drives both ports.
- ``rst_n`` may be asserted and released at any time. It must stay low for at
  least 16 ``clk`` cycles with ``clk`` running.
- ``hresetn`` is synchronous to ``hclk`` and must stay low for at least two
  ``hclk`` cycles.
- ``scan_en`` must be 0 outside scan shift.

The port budgets assume a driver like ``BUFx4_ASAP7_75t_L`` on every input
and 5 fF on every output. Capture inputs arrive 380 ps after the clock,
the soft-output link takes 470 ps both ways, and the AHB ports take 2.0 ns
both ways, all counted from the mean arrival of the block's clock at its
registers.

Power
-----

The block's supply pins are its M7 straps, vertical, one pair every
10.8 um. The SoC's M8 straps are assumed horizontal, one strap of each rail
every 21.6 um, with the two rails half a pitch apart, and with vias at every
crossing with a block strap of the same rail. The static IR-drop figure of
the block is computed with its grid fed at exactly those crossings, and the
feed points are generated from the layout by ``scripts/feed_points.py``. A
sparser M8 grid raises the block's drop, which adds to the drop of the SoC's
own grid above M8.

Soft output
-----------

``so_first`` marks the first pair of every pass. The decoder should drop a
sector that it has not finished when ``so_first`` arrives, because an abort
or a core reset can end a pass without ``so_last``.
