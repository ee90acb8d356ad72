Verification
============

The top-level testbench ``mrc_tb`` drives ``mrc`` through its ports alone and
checks what it sees against the specification and the reference model. It
takes the design as it stands, with its default parameters, and looks at
nothing inside it. Every soft-output pair of every pass is compared with the
pair that the reference model computes from the configuration of the start
and the bank contents. The record table, the drop counter and the result
codes of starts and arms are checked against the capture part of the same
model.

Testbench
---------

The bench is a single module with its steps and tests in one class. Each
run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The core
clock takes its period from ``+period_ns``. The fabric clock runs at 4.0 ns
with a phase offset by default, and ``+hclk_ps`` and ``+hclk_offset_ps`` give
it another period and phase, so that the edges of the two clocks slide
against each other.

- The AHB-Lite master has separate address and data phases, follows the
  wait states of ``hreadyout`` and takes the two-cycle ERROR response. In the
  first ERROR cycle it cancels the next transfer at random, as a master may.
  It inserts idle cycles at random, issues queued transfers back to back and
  drives noise on the address, size and write data of idle cycles. A second
  slave sits on the same bus with wait states of its own, so ``hready`` is
  the ready of the bus as the master sees it, and the design must ignore
  address phases that come while another slave holds the bus.
- The capture driver sends records with random gaps. Marks and data are
  noise in every cycle in which ``cap_valid`` is low.
- The soft-output monitor checks that an offered pair and ``so_valid`` stay
  until the transfer, that ``so_valid`` is low during a core reset, and, in
  the runs that ask for it, that a pair is offered in every cycle with
  ``so_ready`` high between the first and the last pair of a pass.
- Records are made in the bench from a seeded pseudo-random bit sequence. A
  partial response (1, 2, 1) channel gives each reread its own fractional
  delay, gain, clock drift and noise, and the samples are rounded to 6 bits.
  Some runs add records of plain noise. No input file is read, so
  ``tests/cases`` holds nothing for this bench.
- Inputs change a fifth of a core period or a quarter of a fabric period
  after the clock edge, and outputs are sampled at the edge.
- Nothing is judged before a reset has acted, so the bench also runs on a
  netlist that starts from random or all-ones state. The core side is judged
  from the second cycle of the first synchronized reset on, the fabric side
  from the second cycle of the first ``hresetn``.
- A watchdog ends a run that does not finish with ``BENCH FAIL``. A data
  phase that does not end within 500 ``hclk`` cycles also ends the run.

Each run prints a ``SUMMARY`` line and then ``BENCH PASS`` or ``BENCH FAIL``
with the first failed check. The workload prints the figures:

================== ===========================================================
Figure             Meaning
================== ===========================================================
``idle_start_ns``  start of the idle window: clocks running, resets released,
                   configuration written, no pass, no capture, no debug access
``idle_end_ns``    end of the idle window, 2.6 us later
``pass_cycles``    core cycles from the first ``clk`` edge after the START data
                   phase completes to the last transfer of four full records
``pass_start_ns``  first pair transfer of the workload pass
``pass_end_ns``    last pair transfer of the workload pass
================== ===========================================================

Runs
----

Each run is one entry of plusargs, to which ``+period_ns=0.941`` is added. The
runs that set ``+hclk_ps`` also start the fabric clock at another phase
(``+hclk_offset_ps``). The specification column names sections of the
Lochinver-MRC specification, or of the Lochinver-MRC interface where it says
so. The last column names the case of the design review that the run shows.

.. list-table::
   :header-rows: 1
   :widths: 20 45 20 25

   * - Run
     - What it checks
     - Specification
     - Review case
   * - ``+test=workload +seed=1``
     - Idle window, then four full records captured through the port and one
       pass with ``so_ready`` held high. Every pair against the model, a pair
       in every cycle between the first and the last, and at most 18,500
       cycles.
     - Combine pass; Output and advance; Clock gating and idle power
     - The power figures need an idle window and a sustained pass. The output
       advance rule must not stall the datapath.
   * - ``+test=rotation +seed=2``
     - Six passes that rotate the slot map so that every lane reads every
       bank. Every pair against the model, and the same cycle count from the
       start to each pair in every rotation, with every start at the same
       phase of both clocks.
     - Read latency; Crossbar
     - The fixed read latency, bank by bank.
   * - ``+test=timing_loop +seed=3``
     - Two lanes, the second reading the reference delayed by 0.4 sample with
       a further step of 0.35 sample in mid-record. The design matches the
       model, and differs from the model with the loop one step shorter and
       one step longer. Then four passes that sweep ``PHASE``: every lane
       starts from every fourth integer part, 0 to 15, with a random
       fraction, the reference lane moves from lane to lane, and the other
       lanes drift by 1 to 3% in both directions with fast loop gains. The
       model shows that the windows slip by one, two and three samples.
       Last, four aligned rereads of one sector at half scale, each with
       noise of its own and every gain preset where the gain loop holds
       it: the pass of all lanes must detect the sector at least as well
       as the reference lane alone, which holds only while each timing
       loop keeps its lane on the reference.
     - Timing loop; Phase and interpolation; Weight and combiner
     - The loop delay of six steps, within the limit of seven; the phase
       error rounded to nearest, so that the loop settles on the
       reference.
   * - ``+test=backpressure +seed=4 +hclk_ps=4031``
     - ``so_ready`` low for 600 cycles, then toggling, low again and
       toggling. Every pair against the model, offered pairs held, a pair in
       every ``so_ready`` cycle, and the same cycle count for the pass with
       ``so_ready`` high before and after.
     - Output and advance; interface, Soft output
     - The advance rule must not deadlock, and backpressure leaves the pass
       time with ``so_ready`` high unchanged.
   * - ``+test=core_reset +seed=5``
     - Core reset in mid-pass: the pairs before it match, ``so_valid`` falls,
       the record table is cleared, banks and fabric registers are kept,
       commands, debug accesses and core register reads end with ERROR, plain
       registers complete, and words sent meanwhile are not counted. Core
       reset in mid-capture, four times: on slot 3, then on slot 1 with the
       cut moved by one word each time, so that the last word in flight goes
       to each of its banks. Every cut leaves the same number of its last
       words unwritten, and a bank of another slot, read first, is unchanged.
       Start, arm and debug write pending at a core reset. A 16-cycle reset
       during a pending debug read and a pending RECORD read. Arms that run
       into the first cycle after the core reset flag clears. A capture word
       in the last ignored and in the first accepted cycle. A start refused
       on the cleared slots, then a full pass that begins with ``so_first``.
     - Core reset alone; Command handshake; interface, Where requests meet
     - A start that ends before the fabric sees the core reset. The shortest
       core reset. The first access and the first capture word after a reset.
       A start on slots that the reset cleared. ``so_first`` after a core
       reset.
   * - ``+test=core_reset +seed=6 +hclk_ps=3968``
     - As above, with other clock phases.
     - As above
     - As above
   * - ``+test=fabric_reset +seed=7``
     - Fabric reset in mid-pass, with a STATUS read, a write and a read in
       the first cycle after it: busy is seen, the write is taken, the
       registers are at their defaults, and the pass ends with its shadow
       configuration. A start with a new configuration is refused (code 3).
       Reset in a write, a read and a debug read. Reset at three points of a
       pending arm: the slot is taken whole or not at all and no other record
       changes. Reset during a pending start and a pending debug write.
     - Fabric reset alone; interface, AHB-Lite
     - The first access after a fabric reset. Status read as idle after a
       fabric reset. A start while a pass runs after a fabric reset. A
       pending arm whose slot is reset under its request.
   * - ``+test=fabric_reset +seed=8 +hclk_ps=4023``
     - As above, with other clock phases.
     - As above
     - As above
   * - ``+test=errors +seed=9``
     - Reset values, the map, unnamed bits, write-only and unmapped addresses
       and core registers. ERROR for every size but a word and for unaligned
       addresses, with no effect. Debug writes and reads in idle, banks 0 and
       17 and refused banks, and one row written in all 18 banks and read
       back. Arm, capture, re-arm, record overflow, words without a first
       mark, a first mark inside a record, a one-word record and its pass,
       idle words and aborts in each capture state. Parity errors planted in
       all three 12-bit groups, in data and in parity bits and in every bank
       of each lane, and counted. Every refused start (codes 1 to 5, and
       their order) with no pair and unchanged parity counts. A pass with
       disabled lanes on used slots. Start, arm, capture and debug accesses
       during a pass, with an arm of each slot that the pass reads. Abort
       with a pair offered and with ``so_ready`` toggling, then a pass that
       begins with ``so_first``.
     - interface, Register map, AHB-Lite, CMD_RESULT, Where requests meet;
       Capture; Combine pass; Crossbar
     - A debug access in idle must complete. The capture slot moves only
       through an arm. Each refused start and arm. An arm while a record is
       open is answered at once. An abort closes an open record. A start on
       an empty or incomplete slot. A start while a pass runs. ``so_first``
       after an abort.
   * - ``+test=errors +seed=10 +hclk_ps=3987``
     - As above, with other clock phases.
     - As above
     - As above
   * - ``+test=random +seed=11``
     - Three passes with random records and lengths, lane sets, reference
       lane, slots, loop settings, adaptation, target, weights, phases,
       gains, coefficients and ``so_ready`` patterns. Three passes with a
       weak signal, weights of 2 to 6, ``REL_SHIFT`` 0, 1 and 2 and a target
       of both signs, under which the nearest competitor that differs from
       the winner is often the third. Timing loops at their limits, the
       combiner at both limits on both samples (shown in the model), and
       gains driven to 0.
     - Datapath arithmetic
     - None
   * - ``+test=random +seed=12 +hclk_ps=4013``
     - As above, with other records, settings and clock phases.
     - Datapath arithmetic
     - None

Every command in every run is checked for its ``CMD_RESULT``, and for a data
phase that waits for the core and ends within ten ``hclk`` cycles.

Root clock gates that would miss the power-on reset are shown by the
sign-off runs of the same bench on netlists that start from random and
all-ones states. The bench judges nothing before the reset and checks that
``so_valid``, ``hreadyout`` and ``hresp`` are known after it. The macro
orientation, the power grid, the utilization, leakage at SS and the timing of
the shift mode are not matters for the bench.

Clock gate bench
----------------

A second bench, ``mrc_gate_tb``, drives the same top with a short sequence of
its own and counts the rising edges of the three root gated clocks between
falling edges of ``clk``. Its rules come from the specification (Clock
gating and idle power). "Running" means an edge on every ``clk`` edge of a
window and "stopped" means none. The gated clock nets lose their names in a
flattened netlist, so a probe is bound into every ``ICGx1_ASAP7_75t_L`` cell
and finds its root gate by its instance name. The bench fails unless it
finds exactly one cell for each root gate.

=========================================== ======= ======= ======= ==========================================
Window                                      Bank    Lanes   Back    Reason
=========================================== ======= ======= ======= ==========================================
Last 8 edges of the core reset              running running running every enable is ORed with the reset
Idle after reset, 400 edges                 stopped stopped stopped no pass, capture or debug request
Each of slots 0 to 3 armed, 32 edges        running stopped stopped capture armed
Each record open, 32 words                  running         stopped capture open (lanes follow crossbar busy)
Idle after capture, 400 edges               stopped stopped stopped idle
Pass, from START to the ``so_last`` pair    running running running pass
Idle after the pass, 400 edges              stopped stopped stopped output FIFO empty
40 edges into a second pass                 running running running pass
Idle after an abort, 400 edges              stopped stopped stopped the abort ends the pass
=========================================== ======= ======= ======= ==========================================

An idle window starts a few cycles after the event before it (6 after
``rst_n`` rises, 12 after the last capture word, 8 after ``so_last`` or the
end of the abort's data phase). The gates were seen to shut within 3 cycles
in each case. Two runs (``+seed=1`` and ``+seed=2``) change the capture data
and the phase of ``hclk``, and take about 0.02 s each in Verilator. The
sign-off counts the bench for coverage and mutants only. It adds no line or
branch to the coverage of the top-level bench.

On scratch copies of the RTL, the bench fails with each root enable held
at 1 (bank, lanes and back end, each in its first idle window), with the
armed state taken out of the bank enable, and with the reset taken out of
the back-end enable.

Unit benches
------------

Nine benches under ``tests/unit`` drive one unit each, or the whole block in
a short smoke run, and ``tests/model`` checks the reference model against
steps worked by hand. ``make unit`` runs all ten in the simulator, and CI
runs it. Each prints ``N passed, M failed`` at its end, and a bench passes
only with the simulator's exit status 0 and its last such line with ``N``
above 0 and ``M`` 0.

===================== ===============================================================
Bench                 What it drives
===================== ===============================================================
``mrc_ahb_tb``        the AHB-Lite slave and the crossing, with a core-side responder
``mrc_capture_tb``    the capture writer against a cycle model of its states
``mrc_combiner_tb``   the combiner against the reference model
``mrc_crossbar_tb``   the bank crossbar with gated clocks and a rotating slot map
``mrc_equalizer_tb``  the equalizer against the reference model
``mrc_lane_tb``       the lanes against the reference model, behind a fixed-latency
                      read path
``mrc_output_tb``     the output FIFO and its advance request
``mrc_smoke_tb``      the whole block: configuration, two records, a pass and an abort
``mrc_sova_tb``       the detector against the reference model
``mrc_model_check``   the reference model: its arithmetic, lane and detector steps
                      worked by hand, the phase error at the ties of its rounding,
                      the capture model, and passes of two and four lanes
===================== ===============================================================

The lane bench fails on a lane whose phase error is floored rather than
rounded (20 failed checks), and the model's self-check fails on a model
that floors it (3 failed).

Results
-------

All twelve runs pass on the RTL. Together they take about 2.7 s in Verilator
on the project machine, of which the workload takes about 0.6 s and every
other run 0.1 to 0.3 s. They also end with ``BENCH PASS`` in the four-state
simulator. The workload measures 18,458 cycles for the pass of four full
records, against the limit of 18,500, and 99.7% of its decisions agree with
the written bits.

========================================= ============ =============================
Run                                       Pairs        Simulated time
========================================= ============ =============================
``+test=workload +seed=1``                18,432       44 us
``+test=rotation +seed=2``                810          20 us
``+test=timing_loop +seed=3``             1,800        7 us
``+test=backpressure +seed=4``            2,700        7 us
``+test=core_reset`` (two runs)           about 830    15 us
``+test=fabric_reset`` (two runs)         1,560        12 us
``+test=errors`` (two runs)               about 1,950  34 us
``+test=random`` (two runs)               about 4,230  16 to 18 us
========================================= ============ =============================

The mutation check of the sign-off draws 30 mutants over all modules and 20
in the control logic. It counts the runs of both testbenches, the top-level
bench above and the clock gate bench below. They catch 27 of the 30 against
the bar of 26, and all 20 of the control draw. The top-level bench alone
catches 26, which is the figure that a release run counts. With no mutant
every run passes. Two mutants of the first draw and one of the control draw
were set aside by the check's own rule for bank pins and scan mode, and
redrawn.

The three survivors leave every output unchanged in every cycle, so no test
can catch them. The check's proof ran out of time on them. We also compared
every output in every cycle of the twelve runs with and without each
survivor, and none changed.

- Mutant 10, the upper clamp of the combiner's odd sample with bit 4 of the
  scaled sum held at 1. Setting bit 4 cannot move a value across 511. A value
  of 0 to 511 keeps bits 9 and up at 0, a larger one only grows, and a
  negative one stays negative, so the compare gives the same answer for
  every sum.
- Mutant 2, position 1 of lane 2's window taking bit 4 set when it is
  neither shifted into nor refilled. That happens only when at most one
  sample is kept and no word arrives, so position 1 holds no sample. The
  next word fills the window from the kept count up and overwrites position
  1 before it holds a sample, and a step reads positions 0 to 4 only with
  five samples or more.
- Mutant 31, position 0 of lane 3's window being refilled from a spare place
  (0) or held, instead of shifted, when exactly one sample is kept. A step
  keeps at least two, since it needs five samples and slips at most three.
  After the first word of a pass the word FIFO never runs dry during priming,
  because the lane's reads bring a word a cycle until the FIFO is full and
  the window drops at most three samples a cycle, so the window holds at
  least four samples there. Exactly one is kept only between a start with an
  integer phase of 0 and the first word, where the shift is 0 and position 0
  holds x[-1] = 0, the value that the spare place gives. A probe in a scratch
  copy of the window found no other such cycle in the twelve runs.

Mutant 3 holds the enable of the back end's root clock gate at 1, so the
back end's clock never stops. No output of the top-level bench changes
beyond ``so_dec`` and ``so_rel`` while ``so_valid`` is low, which the
interface notes leave without meaning. The specification, however, stops
that clock in idle, so the mutant is a power defect and not a change without
meaning. The clock gate bench catches it in its first idle window.

Line coverage of the RTL over all runs leaves out only the clamps of the
phase error (10 bits), of the scaled samples ``z`` and of the weighted
samples ``v``. The arithmetic cannot reach them: ``|y|`` is at most 80, so
``|e|`` is at most 50, ``|z|`` at most 320 and ``|v|`` at most 1,275.

Equivalence
-----------

Four comparisons reach the netlists, all with ``scan_en`` at 0:

======================================= ========================================== ===================
Comparison                              Method                                     Run by
======================================= ========================================== ===================
placed netlist against the RTL          proof by the equivalence check             ``make equiv``, CI
final netlist against the RTL           proof by the equivalence check             ``make equiv-final``
                                                                                   in ``make signoff``
final netlist against the synthesized   sign-off's ``equiv``, a proof              ``make signoff``
netlist
final netlist against the RTL           sign-off's ``rtl``, a proof with 999 of    ``make signoff``
                                        30,422 points left to random cycles
======================================= ========================================== ===================

The final netlist is the one handed over in the views, with the clock
trees, the hold buffers, the ECO's flavor and size changes and the spare
cells. The equivalence check compares it with the RTL at 1,012 points: the
49 outputs other than ``scan_out``, the 954 input pins of the 18 banks and 9
further register inputs. The registers are left free, not paired one to
one, so registers that synthesis merged, dropped or kept under another
encoding need no partner. It rests on these assumptions, which its report
states: ``scan_en`` is held at 0 and ``scan_out`` leaves both designs; the
RTL may start in any state that serves; glitches on clocks and resets are
not looked for; fill, tap and decap cells are left out; and the banks are
compared at their pins. The check passes only where the checker's report
gives the verdict of equivalence with every point compared, no difference
and no budget spent. In the recorded sign-off run of release 1.2 it proved
all 1,012 points in 29 s (83 s of CPU time, 2.0 GB).

We saw the check fail twice on bad input. On a copy of the 1.1 final
netlist with one ``NAND2x1`` turned into a ``NOR2x1`` the checker found no
proof within its 900 s budget and ended undecided, which fails. A report
with one compare point short of the count also fails.

Shift mode is not compared by any of the four. The scan shift simulation
(``make scan-shift``) shifts a pattern through all eight chains of the final
netlist and checks every chain's length and inversion.

Readings of the specification
-----------------------------

- A capture word sampled at the ``clk`` edge on which the core leaves reset
  (the second rising edge after ``rst_n`` rises) is ignored, and one sampled
  at the next edge is taken.
- ``hreadyout`` and ``hresp`` are judged during ``hresetn`` from the second
  cycle of the reset on, since the reset is synchronous.
- ``so_valid`` may still be high in the first cycle of the synchronized core
  reset, and must be low from the second.
- ``STATUS`` bits cross through synchronizers, so the bench reads them a few
  cycles after the event, and reads ``busy`` after a start only for passes
  long enough to still run then.
- The last three words taken before a core reset cuts a record may or may
  not reach the bank, since the record is dropped anyway. The words before
  them must be written and the words after them must not.
- The order of the arm refusals is not specified, so no arm meets two of
  them at once.
- ``PARITY`` is compared only for planted words well inside the records,
  because a lane may read a few words ahead of the window at the end of a
  pass.
- The path from the capture port to the banks has a fixed depth, so the
  number of the last three words taken before a core reset that reach the
  bank does not depend on where the record is cut. The bench takes the
  count of the first cut and expects it at the others.
