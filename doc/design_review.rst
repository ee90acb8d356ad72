Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. Each reading worked concrete
cases through the plan, and only faults shown by a failing case were kept. A
second reading of the plan and the requirements later added cases R1 to R5.
The fixes below are in the specification and the interface note. No
requirement was eased. A third reading, of the 1.2 GHz grade's budgets
against the release 1.2 layout, added cases G1 to G6, and the change to the
clock tree that G5 led to had a reading of its own (cases T1 onward). A
trace of the end banks' read step on the release 2.0 layouts added cases E1
to E3.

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
     - floorplan check in CI (macro orientation); ``make bank-clock`` on
       the tree stage in CI and on each grade's final layout, since
       sign-off's clock slew check leaves the macros' pins out (E1)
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

Reading for the 1.2 GHz grade
-----------------------------

These cases came from the release 1.2 layout's slack less the 108 ps by
which 833 ps is shorter than 941 ps. The trial of the grade (run record
Trial of the 1.2 GHz grade) then measured each one on a layout built and
repaired for 833 ps, and the fix follows what it measured.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The lanes' root gate enable from ``u_crossbar.bank[17].request_ce``
       had +45.2 ps at 941 ps, with its launch clock at 311 ps and the
       gate's at 116 ps, so at 833 ps it would miss by about 60 ps.
     - serious
     - The trial measured the enables at +27.6 ps and more at sign-off,
       because repair at 833 ps sizes their paths. With the gates at their
       designed place (G5) and sized up (T2), sign-off reads +39.0 ps (lanes),
       +39.4 ps (banks) and +36.8 ps (back end) at 833 ps. The enables stay
       combinational, and the registered enable beside the gates, raised a
       cycle earlier, was not built.
     - sign-off timing of the three enables at 833 ps (gating setup
       checks); the clock gate testbench, unchanged, on the unchanged RTL
   * - G2
     - The survivor and reliability exchange (+27.8 ps at 941 ps) and the
       radix-4 add-compare-select, already in SLVT, would miss at 833 ps by
       up to 77 ps, and a flavor change cannot close them.
     - serious
     - Measured at 833 ps at sign-off, the exchange had +24.9 ps in the
       trial and +30.5 ps in the 2.0 layout, and the add-compare-select
       +33.7 and +33.1 ps, with 8.2% and 7.5% SLVT. Repair closes both, so
       the RTL keeps its loops. The restructures (parallel
       compares with a final select, an update for each possible winner)
       were not built.
     - the trial's worst paths by class; sign-off slack of ``mrc_fast``
   * - G3
     - The gather step into the lane word register (bank 10 ``read_lane[1]``
       to lane 1 ``word_valid``, +106.5 ps) would keep about +2 ps at
       833 ps, inside the flow's extraction offset, with no stage to add.
     - serious
     - Measured on sign-off's extraction at 833 ps, the gather step has
       +46.9 ps in the trial and +40.6 ps in the 2.0 layout (bank 12
       ``read_lane[1]`` to the word's clock gate). No RTL change.
     - ``make bank-timing`` at 833 ps on sign-off's parasitics; ``make
       latency`` (every lane and bank pair, 6 cycles)
   * - G4
     - At about 62 nW a cell at SS, 35% SLVT would leak about 1.5 mW and put
       the idle ratio near 8% at 1.2 GHz, so the SLVT share binds before
       idle power does.
     - minor
     - The share is reported for each grade and idle power in both windows.
       The 2.0 layout at 833 ps has 7.5% SLVT and an idle ratio of 5.4%,
       with 0.68 mW of leakage in each window.
     - ``make slvt`` and ``make idle-power`` for each grade
   * - G5
     - The three root gates sat two buffer levels below the root buffer in
       1.2. The mean ``clk`` arrival rose from 243 to 293 ps, the clock drew
       0.33 mW more, and the buffers above the gates ran through idle.
     - serious
     - The clock script puts one root buffer at the clock entry, whose net
       drives the three gates and the head buffer of the ungated branch with
       nothing between. The four cells are fixed, the gates take
       ``ICGx5_ASAP7_75t_SL``, and the tree builder builds below them. The
       gates' insertion delay and their enables' budget are in the
       specification (Clock gating and idle power).
     - clock report (``make clock-report``) of each grade's final layout;
       sign-off timing of the enables; run record Clock tree and spare grid
       for release 2.0
   * - G6
     - The reach of a metal-only fix rested on a hand estimate of the wire.
     - minor
     - ``make spare-reach`` fits the rise of a leg's delay with its routed
       length on each grade's own layout: 31.9 um at 941 ps and 30.2 um at
       833 ps. Each grade's spare grid takes a pitch of its reach less a
       set's width and the legalizer's moves, with the sets on every other
       node.
     - ``make spare-reach`` on each grade's routed layout; the spare report
       of every stage (every register within reach)

Reading of the clock tree change
--------------------------------

The change of G5 had a reading of its own by a reader with no part in it,
who built the tree stage of both grades before and after the change and read
the routed layouts and a sign-off timing run. Only cases that a run showed
were kept.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the core tree shorter, the fabric tree's delay chain took a
       sixth buffer and ended 10.6 ps (SS) and 1.2 ps (FF) after the core
       tree at the tree stage, and 7 ps after it at FF once routed. In shift
       mode the AHB inputs' hold fell to +9.8 ps (``hwdata[3]`` to
       ``u_ahb_slave.slot[6]``), below the 10 ps that 1.2 met, and the flow's
       own constraints do not see it.
     - serious
     - The chain takes no buffer that would end the fabric tree after the
       core tree at FF, the corner that judges shift-mode hold.
     - the tree stage's balance line (both corners early); sign-off hold in
       ``shift`` at FF for each grade
   * - T2
     - Fixed cells are not resized, so the root gates kept synthesis's
       ``ICGx1_ASAP7_75t_L``, with 9 ps more setup than the sizes the tree
       builder had chosen, and the shorter common clock path gives less
       pessimism credit. The enables lost 36 to 71 ps at the tree stage, and
       at 833 ps the bank gate's enable became the grade's worst setup path
       (+25.9 ps).
     - serious
     - The gates take ``ICGx5_ASAP7_75t_SL`` before they are fixed.
     - the clock report's enable slack at the tree stage and on the final
       layout; sign-off gating setup in both grades
   * - T3
     - The branches are levelled on placement estimates, and routing moves
       the ungated branch about 12 ps (941 ps) and 20 ps (833 ps) earlier at
       SS than the gated ones. Its head buffer stands at the entry, 159 um
       from its first load, on a wire with 72 ps of slew.
     - minor
     - Not changed in 2.0. The port registers stay within sign-off's port
       skew bound, and the comment on the levelling was corrected.
     - sign-off port skew of each grade; branch means in the clock report
   * - T4
     - The change's figures in its commit did not match the tree logs (469
       clock buffers, not 347), the enable loss was larger than stated, and
       there was no run record.
     - minor
     - The figures are restated from the rebuilt layouts in the run record
       Clock tree and spare grid for release 2.0.
     - that run record

Trace of the end banks' read step
---------------------------------

In ``mrc_fast`` of release 2.0, step (c) of the read, from the SRAM's
``rd_out`` to the bank read register, kept +275.3 ps on bank 0 and +133.7 ps
on bank 1, where the other banks kept +298.8 ps or more. The trace read the
worst paths of steps (c) and (d) of banks 0, 1, 8, 16 and 17 of both grades
on sign-off's extraction, leg by leg, with the place of every crossbar
register and of each bank's clock driver (run record Trace of the end banks'
read step). Only cases that the measured paths showed are listed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each bank's clock pin joined the register leaf whose driver was
       nearest. At the ends of the row no register leaf stands near the
       mouth, so one leaf took the pins of banks 0 to 2 (or 15 to 17) with up
       to 55 um of wire: 132.5 ps of slew at TT at bank 0 of ``mrc_fast``
       and 86.4 ps in ``mrc``, against the 60 ps bar, and the SRAM's clock
       55 ps later at SS than in the middle of the row, which step (c) lost.
     - serious
     - Each bank pin takes a buffer of its own at the foot of its bank, fed
       from the net above its nearest register leaf.
     - ``make bank-clock`` on the tree stage in CI and on each grade's final
       layout with sign-off's extraction
   * - E2
     - Sign-off's clock slew check holds the 9,692 register clock pins of a
       grade to 60 ps at TT and leaves the 18 bank clock pins out, so it
       passed both 2.0 layouts.
     - serious
     - ``make bank-clock`` stands in for the bank pins; the item stays open
       with a reason starting 'tool:' in the pending list.
     - ``make bank-clock`` (seen to fail on both 2.0 layouts)
   * - E3
     - The specification placed the bank request and read registers at the
       channel mouths. The timing-driven placer puts them on the way to the
       lanes instead, up to 236 um from the mouth at the ends of the row,
       and gives the long leg to the step with slack: bank 1's worst read
       register in ``mrc_fast`` stood 194 um from its mouth, behind 300 um
       of wire and three repeaters (300 ps against 79 ps in bank 8).
     - minor
     - The specification's floorplan section says where the registers
       stand, and bounds their distance from the mouth by the farthest lane
       register of their step.
     - floorplan check in CI (crossbar registers)
