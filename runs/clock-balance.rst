Clock tree balance
==================

In shift mode one tester clock drives ``clk`` and ``hclk``, and sign-off
counts every port budget from the mean arrival of all registers, which the
core tree sets. The clock-tree stage therefore delays the fabric tree by a
chain of buffers at the ``hclk`` port. This record compares two rules for
the length of that chain, on the same placement.

Chain sized at the slow corner
------------------------------

The first rule added ``BUFx4_ASAP7_75t_L`` cells until the fabric tree's mean
arrival came within 10 ps of the core tree's at SS, by placement estimates.
It took six buffers: the fabric tree went from 158 to 299 ps against 286 ps.

After routing the core tree came out faster than its estimate (259 ps at SS
on the flow's extraction), and a chain buffer loses less at FF than the tree
does (15 ps against 26 ps at SS). Sign-off found the fabric registers 36 ps
after the mean at FF, and one input missed hold:

.. code-block:: text

   fail hold/shift/TT: -0.002071 ns (at least 0), hwdata[19] to u_ahb_slave.dbg_wdata[19]$_DFFE_PP_/D; 1 of 21724 endpoints miss
   fail hold/shift/FF: -0.002858 ns (at least 0), hwdata[19] to u_ahb_slave.dbg_wdata[19]$_DFFE_PP_/D; 1 of 21724 endpoints miss
   figures: period_ns=0.941 setup_slack_ns=0.040482 hold_slack_ns=-0.002858

Chain sized at both corners
---------------------------

The chain now grows while the next buffer, by the step that the last one
gave, lowers the larger of the two corners' misses. It stops at five
buffers, 11.4 ps short of the core tree at SS and 9.6 ps at FF, by placement
estimates. The clock-tree stage also needs fewer hold buffers than without a
chain (1,716 against 4,086), as the crossings see less skew in the flow's
constraints.

The routed design had +29.9 ps of setup slack and +6.6 ps of hold slack on
the flow's extraction, with no violation after detailed routing. Sign-off
passed slack, parasitics and electrical:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.941 setup_slack_ns=0.038655 hold_slack_ns=0.005987

The chain is sized on placement estimates, which put the core tree about
27 ps later at SS than the routed tree. Where hold in shift mode comes close
again, the chain is the first thing to size on extracted wires.
