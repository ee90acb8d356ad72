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
     - ``trial-synthesis.rst``
   * - Floorplan attempts
     - ``0a252f0``
     - placement
     - +4.4
     - 0
     - -6.2 (before repair)
     - 
     - 
     - 9,376
     - ``floorplan-attempts.rst``
   * - Placement in CI, clean checkout
     - ``53e90e4``
     - placement
     - +7.9
     - 0
     - -6.0 (before repair)
     - 
     - 
     - 9,120
     - (CI log)
   * - First routing
     - ``0a252f0``
     - routed
     - +31.7
     - 0
     - +8.9
     - 32 edges, free tracks left
     - 0
     - 9,687
     - ``route-first.rst``
   * - Clock tree balance
     - ``53e90e4``
     - routed, sign-off timing
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - ``clock-balance.rst``
   * - First whole sign-off
     - ``53e90e4``
     - sign-off
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - ``signoff-first.rst``
   * - Idle-power ratio
     - ``93db90b``
     - final netlist, power
     - 
     - 
     - 
     - 
     - 
     - 
     - ``idle-power.rst``
   * - Whole sign-off with record
     - ``93db90b``
     - sign-off
     - +38.7
     - 0
     - +6.0
     - 18 edges, free tracks left
     - 0
     - 9,543
     - ``signoff-final.rst``
