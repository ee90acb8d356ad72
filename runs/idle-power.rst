Idle-power ratio
================

The idle-power target asks that standard-cell power with no reread pending be
at most 15% of that during a sustained combine pass, both at SS 0.63 V 100 C.
``make idle-power`` measured it on the final layout of commit ``93db90b``.

Method
------

The testbench's workload on the RTL gives the two windows: the idle window
from 770 to 3,369 ns, with clocks running, resets released and the
configuration written but no pass, capture or debug access, and the pass from
26,902 to 44,245 ns. The final netlist then runs the same workload in the
four-state simulator with its cells at zero delay, once dumping the design's
activity over the idle window and once over the middle 2 us of the pass
(34,574 to 36,574 ns). Power comes from the router's timer at SS, with the
flow's extracted parasitics and the propagated clock tree, and the standard
cells are the sequential, combinational and clock groups, leakage included.

A first attempt replayed the ports of an RTL run on the netlist alone, since
the compiled simulator stops with an internal error when it traces the
netlist inside the bench. The replay went out of step with the RTL at
15,081 ns on ``hreadyout``, before the pass, and gave no pass figure. The
four-state simulator runs the whole bench on the netlist instead, and both
windows pass its checks.

Result
------

.. code-block:: text

   standard cells: idle 1.811 mW (leakage 0.860), pass 28.484 mW (leakage 0.909), ratio 6.4% against 15%
   macros, left out: idle 2.320 mW, pass 54.135 mW

================ ============ ============ ============
Group (mW)       Idle         Pass         Idle/pass
================ ============ ============ ============
Sequential       0.360        9.515
Combinational    0.619        10.873
Clock            0.831        8.097
Standard cells   1.811        28.484       6.4%
================ ============ ============ ============

Leakage is nearly half of the idle figure. The clock group is the largest
part of what switches in idle: the ungated root, the control and the
synchronizers keep running, while the three root gates are shut. SLVT is
15.5% of the cells.

The macro figures rest on the SRAM's typical-only view and are estimates.
