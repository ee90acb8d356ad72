Runs
====

One row for each run that decided something, failed ones too. Each has a
short record beside this file. Figures are at SS 0.63 V 100 C in mode
``func`` unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, 3 to 5 lanes
     - ``fea8109``
     - synthesis
     - -18 (estimate)
     - 
     - 
     - 
     - 
     - 53,696 cells
     - Trial synthesis and the lane count
   * - Floorplan attempts
     - ``0a252f0``
     - placement
     - +4.4
     - 0
     - -6.2 (before repair)
     - 
     - 
     - 9,376
     - Floorplan attempts at the utilization target
   * - Placement in CI, clean checkout
     - ``53e90e4``
     - placement
     - +7.9
     - 0
     - -6.0 (before repair)
     - 
     - 
     - 9,120
     - the CI log of that commit
   * - First routing
     - ``0a252f0``
     - routed
     - +31.7
     - 0
     - +8.9
     - 32 edges, free tracks left
     - 0
     - 9,687
     - First routed layout
   * - Clock tree balance
     - ``53e90e4``
     - routed, sign-off timing
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - Clock tree balance
   * - First whole sign-off
     - ``53e90e4``
     - sign-off
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - First whole sign-off
   * - Idle-power ratio
     - ``93db90b``
     - final netlist, power
     - 
     - 
     - 
     - 
     - 
     - 
     - Idle-power ratio
   * - Whole sign-off with record
     - ``93db90b``
     - sign-off
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - Whole sign-off with record
   * - Clean rebuild with the outline goal
     - ``1b8da1e``
     - sign-off, from a fresh clone
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - Clean rebuild with the outline goal
   * - Hold margin on extracted wires
     - ``c629871``
     - routed with the ECO, sign-off timing
     - +38.9
     - 0
     - +17.8
     - 29 edges, free tracks left
     - 0
     - 9,834
     - Hold margin on extracted wires
   * - Release 1.0 sign-off, recorded
     - ``24ada5f`` and the release's documents
     - sign-off
     - +38.9
     - 0
     - +17.8
     - 29 edges, free tracks left
     - 0
     - 9,834
     - Release 1.0 sign-off
   * - Release 1.0, clean rebuild
     - ``5872f27``
     - sign-off, from a fresh clone
     - +38.9
     - 0
     - +17.8
     - 29 edges, free tracks left
     - 0
     - 9,834
     - Release 1.0 sign-off
   * - Release 1.0's layout rebuilt, hold buffers classed
     - ``1cf98b0``
     - routed with the ECO, in a scratch build
     - +38.9 (release run)
     - 0
     - +17.8 (release run)
     - 29 edges, free tracks left
     - 0
     - 9,834
     - Hold buffers and leakage for release 1.1
   * - 1.1 run A: hold to the margin in the ECO only, flavors given back
     - working tree on ``1cf98b0``
     - routed with the ECO, sign-off timing
     - +21.5
     - 0
     - +9.7
     - not kept
     - 0
     - 
     - Hold buffers and leakage for release 1.1
   * - 1.1 run B: margins 16 ps and 30 ps
     - working tree on ``1cf98b0``
     - routed with the ECO, sign-off timing
     - +31.7
     - 0
     - +11.4
     - not kept
     - 0
     - 
     - Hold buffers and leakage for release 1.1
   * - 1.1 chain order by clock gate, tree stage
     - working tree on ``1cf98b0``
     - clock tree, estimates
     - +25.6 (flow)
     - 0
     - +0.8 (flow)
     - 
     - 
     - 
     - Hold buffers and leakage for release 1.1
   * - Release 1.1 sign-off, recorded (run C)
     - ``35bca00``
     - sign-off
     - +24.5
     - 0
     - +10.3
     - 15 edges, free tracks left
     - 0
     - 9,360
     - Hold buffers and leakage for release 1.1
   * - Placement in CI, clean checkout, release 1.1
     - ``e6f8a26``
     - placement
     - -30.2
     - -147.1
     - -6.0 (before repair)
     - 
     - 
     - 9,121
     - the CI log of that commit
   * - Release 1.1, clean rebuild
     - ``e6f8a26``
     - sign-off, from a fresh clone
     - +24.5
     - 0
     - +10.3
     - 15 edges, free tracks left
     - 0
     - 9,360
     - Hold buffers and leakage for release 1.1
   * - 1.2 spares, run 1
     - ``5b7fc24``
     - sign-off timing, logic and LVS (``--only``)
     - +29.7
     - 0
     - +9.9 (miss of the 1.2 target)
     - 
     - 
     - 9,515
     - Final-netlist equivalence and spare cells for release 1.2
   * - 1.2 bank leaf buffer, ECO hold margin 17 ps, run 2
     - ``f00eb9e``
     - sign-off, recorded
     - +27.5
     - 0
     - +11.1
     - 14 edges, free tracks left
     - 0
     - 9,468
     - Final-netlist equivalence and spare cells for release 1.2
   * - Release 1.2 sign-off, recovery in rounds, recorded (run 3)
     - ``02561b4``
     - sign-off
     - +27.8
     - 0
     - +11.0
     - 14 edges, free tracks left
     - 0
     - 9,468
     - Final-netlist equivalence and spare cells for release 1.2
   * - Release 1.2, clean rebuild
     - ``f741f75``
     - sign-off, from a fresh clone
     - +27.8
     - 0
     - +11.0
     - 14 edges, free tracks left
     - 0
     - 9,468
     - Final-netlist equivalence and spare cells for release 1.2
   * - 1.2 GHz grade trial, placement
     - ``b9c3980``
     - placement, ``mrc_fast``
     - -70.7 (before repair)
     - -1,573.7
     - -3.6 (before repair)
     - 
     - 
     - 
     - Trial of the 1.2 GHz grade
   * - 1.2 GHz grade trial, first pass
     - ``b9c3980``
     - sign-off timing (``--only``), ``mrc_fast``
     - +24.9
     - 0
     - +12.2
     - 
     - 
     - 
     - Trial of the 1.2 GHz grade
   * - 2.0 layouts, first recorded sign-off, ``mrc``
     - ``df18a9f``
     - sign-off, ``mrc``
     - +29.7
     - 0
     - +9.4 (``shift``, under the grade's +10)
     - 29 edges, free tracks left
     - 0
     - 9,290
     - Clock tree and spare grid for release 2.0
   * - 2.0 layouts, first recorded sign-off, ``mrc_fast``
     - ``df18a9f``
     - sign-off, ``mrc_fast``
     - +19.8
     - 0
     - +13.0
     - 23 edges, free tracks left
     - 0
     - 9,882
     - Clock tree and spare grid for release 2.0
   * - 2.0 record, ``mrc``
     - ``1bfeb8a``
     - sign-off, ``mrc``
     - +29.6
     - 0
     - +13.0
     - 29 edges, free tracks left
     - 0
     - 9,290
     - Clock tree and spare grid for release 2.0
   * - 2.0 record, ``mrc_fast``
     - ``1bfeb8a``
     - sign-off, ``mrc_fast``
     - +19.7
     - 0
     - +13.0
     - 23 edges, free tracks left
     - 0
     - 9,882
     - Clock tree and spare grid for release 2.0
   * - Release 2.0, clean rebuild
     - ``a38a535``
     - sign-off of both grades, from a fresh clone
     - +29.6 (``mrc``), +19.7 (``mrc_fast``)
     - 0
     - +13.0 in both grades
     - 29 and 23 edges, free tracks left
     - 0
     - 9,290 and 9,882
     - Release 2.0 rebuilt from a fresh clone
   * - Trace of the end banks' read step, 2.0 layouts
     - ``a38a535``
     - read of both grades' final layouts on their 2.0 sign-off extraction
     - step (c) +133.7 (``mrc_fast``, bank 1)
     - 
     - 
     - 
     - 
     - 
     - Trace of the end banks' read step
   * - 2.1 record, ``mrc``
     - ``77c2e32``
     - sign-off, ``mrc``
     - +28.6
     - 0
     - +13.6
     - 25 edges, free tracks left
     - 0
     - 9,311
     - Trace of the end banks' read step
   * - 2.1 record, ``mrc_fast``
     - ``77c2e32``
     - sign-off, ``mrc_fast``
     - +26.5
     - 0
     - +15.0
     - 23 edges, free tracks left
     - 0
     - 9,722
     - Trace of the end banks' read step
   * - Release 2.1, clean rebuild
     - ``8a0bc46``
     - sign-off of both grades, from a fresh clone
     - +28.6 (``mrc``), +26.5 (``mrc_fast``)
     - 0
     - +13.6 and +15.0
     - 25 and 23 edges, free tracks left
     - 0
     - 9,311 and 9,722
     - Release 2.1 rebuilt from a fresh clone
   * - Timing loop rounding, first layouts
     - ``6e247a1``
     - sign-off of ``mrc`` stopped at its crossings check
     - +28.8 (``mrc``), +25.3 (``mrc_fast``), flow at the final stage
     - 0
     - +16.5 and +15.5, flow
     - 
     - 
     - 
     - Timing loop rounding and resolved hand-off constraints for release 2.2
   * - 2.2 record, ``mrc``
     - ``fb516d9``
     - sign-off, ``mrc``
     - +32.8
     - 0
     - +11.5
     - 14 edges, free tracks left
     - 0
     - 9,335
     - Timing loop rounding and resolved hand-off constraints for release 2.2
   * - 2.2 record, ``mrc_fast``
     - ``fb516d9``
     - sign-off, ``mrc_fast``
     - +26.9
     - 0
     - +14.4
     - 17 edges, free tracks left
     - 0
     - 9,796
     - Timing loop rounding and resolved hand-off constraints for release 2.2
   * - Release 2.2, clean rebuild
     - ``80b41f2``
     - sign-off of both grades, from a fresh clone
     - +32.8 (``mrc``), +26.9 (``mrc_fast``)
     - 0
     - +11.5 and +14.4
     - 14 and 17 edges, free tracks left
     - 0
     - 9,335 and 9,796
     - Release 2.2 rebuilt from a fresh clone
