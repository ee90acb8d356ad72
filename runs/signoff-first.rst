First whole sign-off
====================

The whole sign-off on the layout of the flow at commit ``53e90e4``, with the
clock-tree stage of the previous records (Clock tree balance), run with
twelve jobs in 26 minutes.

Layout and timing
-----------------

Every check of the layout and of timing passed: placement, macros, grid,
routing, drc, lvs, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. Antenna is not applicable, as
the kit has no antenna rules.

============================== ====================
Figure                         Value
============================== ====================
Setup slack, SS (func)         +38.7 ps
Hold slack, FF (func, shift)   +6.0 ps
Clock latency (hclk, SS)       267 ps (clk 266 ps)
Clock skew                     51 ps
Clock slew (TT)                37 ps
Port skew                      26 ps
Cell area                      9,543 um2
Placed cells                   60,706
Wire length                    629,316 um
Vias                           641,513
Router violations              0
DRC violations                 0 (284 of 1,419 windows)
Power                          127.4 mW, of which banks 112.6 mW
IR drop                        0.45% (2.8 mV)
============================== ====================

The fabric and core trees arrive within 2 ps of each other at every corner
after routing, so the chain at the ``hclk`` port came out as sized.

Other checks
------------

Four checks failed, none of them on the layout:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
                      fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings    fail unlisted/func: 1570 crossings with no [[crossing]] entry
   FAIL  rtl          fail registers: 390 of 9700 registers' next states differ from the RTL: u_equalizer.aged_valid[2], ...
   ERROR record       error run: runs/signoff.csv has no row for mrc: run once with --record, and commit it
   SIGNOFF FAIL mrc (not signed off): 25 passed; failed: rtl, structure, crossings, record

The lockup latch, the unread ``htrans[0]`` and the crossings want entries in
the sign-off configuration. The registers that differ from the RTL start in
the equalizer, where eight RTL registers have no partner in the netlist. The
final netlist is proved equal to the synthesized one (equiv passed), so the
difference lies between the RTL and synthesis, not in the layout.
