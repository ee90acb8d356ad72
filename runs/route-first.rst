First routed layout
===================

The first pass of the clock tree, routing and final stages on the placed
design of commit ``0a252f0``, followed by the layout and timing checks of
sign-off (placement, macros, grid, routing, antenna, drc, lvs, parasitics,
slack, clocks and electrical). It decided three changes to the clock-tree
stage and the layer adjustments of global routing.

Flow
----

The tree took the bank clock pins off while it was built and hung each on
the nearest leaf of the bank tree afterwards (5 to 48 um from its driver).
At placement estimates the core tree had 297 to 316 ps of insertion delay,
18.7 ps of skew and at most 53.8 ps of slew at a register, all at SS; the
fabric tree had 145 to 155 ps.

Global routing with adjustments of 0.5, 0.4 and 0.3 on M2, M3 and M4 left
68 gcell edges over their adjusted capacity by 73 tracks, all in the lane
and gather logic at the centre of the band. With 0.4, 0.4 and 0.2 it left
32, and 22 after repair; every such edge still had free tracks. Detailed
routing went from 5,757 violations to none in five iterations.

On the flow's own extraction the routed design had a worst setup slack of
+31.7 ps, no negative slack in total and a worst hold slack of +8.9 ps.

Sign-off
--------

Placement, macros, grid, routing, drc (284 of 1,419 windows), lvs and
clocks passed. Three checks failed:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between: hrdata[18], hrdata[23], hrdata[31], hrdata[6], hrdata[8]
   fail SS: 1092 of 68323 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_0, ...
   fail output_hold/shift/FF: -0.012089 ns (at least 0), u_ahb_slave.core_rdata[16]$_DFFE_PP_/QN to hrdata[16]; 7 of 57 endpoints miss
   figures: die_area_um2=1.3847e+05 core_area_um2=64291 cell_area_um2=9686.8 wire_length_um=6.25e+05 setup_slack_ns=0.038841 hold_slack_ns=-0.012089

Causes and changes
------------------

Parasitics: the nets of the scan enable tree carry the names of the buffers
that drive them. The SPEF reader then takes a node such as
``scan_en_tree_1_25:34`` for pin 34 of that buffer and drops the net's
parasitics. The clock-tree stage now renames every net that shares its name
with an instance.

Port buffers: synthesis left five AHB read data outputs on a NAND or NOR
gate, and placement buffers only the inputs. The clock-tree stage now puts a
buffer at the pin of every output that has none.

Shift-mode hold: a single tester clock drives both trees in shift mode, and
the port budgets count from the mean arrival of all registers, which the
core tree sets. The fabric registers launched about 150 ps (SS) and 80 ps
(FF) before that mean, so the AHB outputs missed hold. The clock-tree stage
now brings the fabric tree level with the core tree by a chain of buffers at
the ``hclk`` port. That also took the hold buffers of the clock-tree stage
from 4,058 to about 1,500, since the crossings no longer see that skew.

After the changes
-----------------

On the placement of the same design made again, 21 outputs took a buffer
and 1,092 nets were renamed. The buffer chain on ``hclk`` is the subject of
the next record (Clock tree balance). Parasitics and electrical then passed
in sign-off, and slack failed on one input hold path in shift mode, by
2.9 ps at FF.
