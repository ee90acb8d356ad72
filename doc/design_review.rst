Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. Each reading worked concrete
cases through the plan, and only faults shown by a failing case were kept. A
second reading of the plan and the requirements later added cases R1 to R5.
The fixes below are in the specification and the interface note. No
requirement was eased.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At power-on the control goes idle while ``rst_n`` is low and shuts the
       root clock gates, so ``so_valid``, FIFO pointers, lane valid bits and
       the bank enables never see a reset edge.
     - serious
     - Every root-gate enable is ORed with the synchronized core reset.
     - gate-level bench runs from random and all-ones starts; four-state
       simulation after reset
   * - 2
     - A bank debug read in idle: the bank-port gate stays shut, the request
       is never acknowledged and the AHB transfer waits for ever.
     - serious
     - A pending debug request opens the bank-port gate, and idle excludes a
       pending debug request.
     - bench run ``errors`` (debug read and write in idle and during a pass)
   * - 3
     - ``rst_n`` falls, and a start whose data phase ends before the fabric
       learns of it gets OKAY and is lost, or starts a pass after the reset.
     - serious
     - Commands cross as four-phase level requests. The data phase waits for
       the acknowledge and ends with ERROR if the core-reset flag is set or
       rises first. The core ignores a request that is high as its reset
       ends.
     - bench run ``core_reset``
   * - 4
     - A synchronized ``hresetn`` loses the first access after the reset with
       OKAY, and ``hreadyout`` can stay low into the reset.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and used directly. ``rst_n``
       keeps its synchronizer, and capture words are ignored while the
       synchronized reset is asserted.
     - bench runs ``fabric_reset`` and ``core_reset`` (access in the first
       cycle after each reset, capture word just before and just after the
       core leaves reset)
   * - 5
     - Moving the capture from slot 1 to slot 2 through a configuration
       register lets the core see slot 3 or 0 while two bits change.
     - serious
     - The arm command carries the slot in a handshake. The core takes it
       only while no record is open, and the record closes the arm.
     - bench run ``errors`` (arm, capture, re-arm, capture; arm while open)
   * - 6
     - An owner-per-slot map lets one lane hold two slots. Both slots' banks
       answer and the gather merges two records.
     - serious
     - One slot index per lane. A start is refused unless the enabled lanes'
       slots are distinct and none is armed, and an arm is refused on a slot
       that a pass reads.
     - bench run ``errors`` (each refused start and arm)
   * - 7
     - With the macros in R0 or MY, the SRAM clock pin sits 165 um up an
       unbuffered channel, with about 270 ps of slew against the 60 ps limit.
     - serious
     - Facing pairs in R180 (left) and MX (right), so ``clk``, ``ce_in``,
       ``we_in`` and ``addr_in`` lie within 26 um of the channel mouth.
     - floorplan check in CI (macro orientation); clock slew at sign-off
   * - 8
     - With M6 only over the logic, each macro's current reaches M7 through
       M5 from the row's edge, about 25% of drop.
     - serious
     - M6 straps continue across the bank row, with vias to M5 and M7 at
       every crossing.
     - static IR drop at sign-off, fed at the SoC's M8 crossings
   * - 9
     - The 53% utilization target: the smallest 1.3:1 core that holds the
       bank row leaves about 66,000 um2 for about 8,000 um2 of cells, so
       about 12%. No 1.3:1 outline with 18 upright banks reaches 25%.
     - serious
     - The target is kept and measured from the first floorplan, and the
       miss is listed with its figure and cause. The logic is not padded.
     - utilization script in CI; three floorplan attempts in the run
       records
   * - 10
     - Leakage at SS is about seven times typical, so at 35% SLVT leakage
       alone takes about half of the 15% idle budget.
     - serious
     - Power and IR drop are taken at SS, and SLVT is used only where a path
       needs it.
     - idle-power script at SS on the final netlist and workload activity
   * - 11
     - With one advance enable, the rule "free entries fewer than outputs in
       flight" stops the datapath with nothing able to move.
     - minor
     - The enable falls when the free entries drop to what is in flight
       during its own distribution delay, and the FIFO is deeper than that by
       four or more.
     - bench run ``backpressure``; ``pass_cycles`` in ``workload``
   * - 12
     - Four ``clk`` cycles are shorter than one ``hclk`` period, so the
       fabric can miss a short core reset.
     - minor
     - ``rst_n`` stays low for at least 16 ``clk`` cycles.
     - bench run ``core_reset`` (shortest legal reset during a pending debug
       access)
   * - 13
     - The status synchronizer stages reset with the fabric, so a running
       pass reads as idle for two cycles after a fabric reset.
     - minor
     - The status synchronizer stages have no reset.
     - bench run ``fabric_reset`` (status read in the first cycle after)
   * - 14
     - An ASAP7 clock gate with its test enable held at 1 passes no rising
       edge in the timer, so a flow that holds ``scan_en`` at 1 leaves the
       shift paths behind gates without hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes hold it.
     - sign-off timing in ``shift`` at FF

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An arm written while a record is open gets no acknowledge until the
       record closes, so the bus hangs for the length of a record, or for
       ever if ``cap_last`` never comes.
     - serious
     - Every arm is acknowledged at once and refused while a record is open.
       An abort closes an open record with its slot invalid.
     - bench run ``errors`` (arm while open, abort of an open record)
   * - R2
     - After a core reset clears the record table, a start on the same
       slots is accepted with a reference length of 0. A start may also name
       a slot that is still being written.
     - serious
     - A start is refused unless the reference lane is enabled and every
       enabled lane's slot holds a complete, non-empty record. An arm clears
       its slot's entry.
     - bench runs ``errors`` and ``core_reset`` (start after a core reset)
   * - R3
     - After a fabric reset in mid-pass, firmware writes a new slot map and a
       start. The start checks pass and the shadow is reloaded under the
       running pass.
     - serious
     - A start while a pass runs is refused, and the shadow is not touched.
     - bench runs ``fabric_reset`` and ``errors``
   * - R4
     - After an abort or a core reset the decoder cannot tell where the next
       sector begins, since only the last pair is marked.
     - serious
     - ``so_first`` marks each pass's first pair. An abort discards every
       queued pair but the one already offered.
     - bench runs ``errors`` (abort, then a new pass) and ``core_reset``
   * - R5
     - A fabric reset drops a pending arm's request and resets its slot
       register on the same edge, while the core may still see the request
       and take the new slot bits.
     - serious
     - The request drops on the first edge of the reset, and payloads and
       configuration reset on the second. The core samples them only while
       its synchronized request is high.
     - bench run ``fabric_reset`` (reset during a pending arm)
