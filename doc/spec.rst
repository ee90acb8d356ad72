Lochinver-MRC specification
===========================

Lochinver-MRC combines the rereads of a sector that failed to decode and
detects the sector again. The front end captures each reread into one of six
record slots. A combine pass then reads up to ``LANES`` records in lockstep,
resamples each one onto the timing of a reference record, normalizes its gain,
weights it, sums the lanes, equalizes the sum and runs an eight-state
soft-output Viterbi detector. Two decisions, each with a 5-bit reliability,
leave the block every cycle.

The block is one flat level, ``mrc``, in ASAP7 with 18 ``fakeram7_2048x39``
macros. ``LANES`` is a parameter of 3 to 5 and is 4 in this implementation.
Ports and registers are specified in the interface notes (Lochinver-MRC
interface, all sections). This document specifies the clocking, the resets,
the arithmetic of the datapath and the floorplan.

Clocks and modes
----------------

============ ==================== =============== ==========================================
Clock        Port                 Period          Domain
============ ==================== =============== ==========================================
``clk``      ``clk``              941 or 833 ps   core: capture, crossbar, lanes, detector
``hclk``     ``hclk``             4.0 ns          fabric: AHB-Lite slave, configuration
``scan_clk`` ``clk`` and ``hclk`` 10 ns           shift mode only
============ ==================== =============== ==========================================

The block comes in two speed grades, built from the same RTL, constraints,
flow, floorplan and pins, each with its own layout:

============ ============ ============================= ===========================
Grade        ``clk``      Setup uncertainty of ``clk``  Macro power for IR drop
============ ============ ============================= ===========================
``mrc``      941 ps       28.3 ps                       3.5 mW a bank
``mrc_fast`` 833 ps       25.0 ps                       4.0 mW a bank
============ ============ ============================= ===========================

Everything else is common to both grades: the fabric and shift clocks, the
port budgets in absolute time, the pass of 18,500 cycles, the outline and the
limits on idle power and SLVT. The constraints take the grade from
``MRC_GRADE``, which the flow sets from make's ``GRADE`` and each sign-off
configuration sets for its modes.

``clk`` and ``hclk`` are asynchronous to each other. Every signal that crosses
between them goes through a two-flop synchronizer (``mrc_sync``) or is held
stable by a four-phase handshake while the other side samples it.

In mode ``func`` both clocks run. In mode ``shift`` ``scan_en`` is 1 and one
100 MHz tester clock drives both clock ports. Chains that change domain do so
through a lockup latch.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing is
signed off at SS 0.63 V 100 C with 5% OCV (10% on the SRAM, whose views are
typical only), and hold also at FF.

Resets
------

Each domain has its own active-low reset.

``hresetn`` is synchronous to ``hclk``, as AHB-Lite defines it, and the fabric
uses it directly. It must stay low for at least two ``hclk`` cycles.

``rst_n`` is asynchronous. It passes through a two-flop synchronizer
(``mrc_reset_sync``), so the core enters reset on the second rising ``clk``
edge after ``rst_n`` falls and leaves it on the second rising edge after it
rises. It must stay low for at least 16 ``clk`` cycles with the clock running,
which is longer than three ``hclk`` periods, so the fabric always sees a core
reset. Flops that need a reset take it synchronously, because the ASAP7 scan
flops have no asynchronous reset. Datapath registers that a valid bit covers
have no reset.

Core reset alone
~~~~~~~~~~~~~~~~

- A running pass is abandoned and ``so_valid`` falls in the first cycle of
  the synchronized reset.
- The capture is disarmed and an open record is dropped.
- The record table is cleared. The bank contents are kept.
- Capture words are ignored, and not counted, while the synchronized reset is
  asserted.
- A word is written to its bank a few cycles after it arrives, so the last
  words of a record cut by the reset may not reach the bank. How many is
  fixed by the capture pipeline and is the same for every bank.
- The fabric registers keep their values.
- The fabric sees the core reset through a synchronized flag
  (``STATUS.core_reset``). While the flag is set, commands (start, abort,
  arm), bank debug accesses and core register reads end with an ERROR
  response, and plain register accesses complete normally.
- A handshake that is pending when the core reset starts ends with ERROR on
  the AHB. The core ignores a request that it sees high when its reset ends,
  and accepts a new one only after it has seen the request low.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The slave answers OKAY with ``hreadyout`` high during the reset.
- Command requests drop on the first ``hclk`` edge of the reset. Command
  payloads and configuration registers return to their defaults on the second
  edge, so the core never samples a payload that changes while its request is
  still seen high.
- A command whose request the core had already taken is carried out. A
  command that the core had not yet seen is dropped. Either way no request is
  outstanding in the first cycle after the reset, and ``STATUS`` tells the
  outcome.
- The core finishes a running pass with its shadow configuration.
- The status synchronizer stages have no reset, so ``STATUS`` read in the
  first cycle after the reset shows the core's own state.

Command handshake
-----------------

Start, abort, arm, bank debug accesses and core register reads cross as a
level request with an acknowledge (a four-phase handshake):

1. The AHB data phase of the command loads the payload and raises ``req``.
   ``hreadyout`` stays low.
2. The core synchronizes ``req``, samples the payload, carries out or refuses
   the command, drives its result and read data, and raises ``ack``.
3. The fabric synchronizes ``ack``, samples the result, ends the data phase
   with OKAY and drops ``req``.
4. The core drops ``ack`` once it sees ``req`` low. The fabric raises the next
   request only after it sees ``ack`` low.

The data phase ends with ERROR, and ``req`` drops, if ``STATUS.core_reset`` is
set when the command starts or rises before ``ack`` returns. A command that
the core refuses still ends with OKAY. Its refusal is reported in
``CMD_RESULT``.

The handshake takes about two ``hclk`` and three ``clk`` cycles each way. Every
command is answered in a bounded time: an arm is acknowledged at once, whether
it is accepted or refused, and a bank debug access waits at most for the next
free cycle of its bank (see Crossbar).

Memories
--------

Slot ``s`` (0 to 5) is made of banks ``3s``, ``3s+1`` and ``3s+2``. Word ``w``
of a slot (0 to 6143) lies in bank ``3s + (w mod 3)`` at row ``w div 3``, so a
sequential reader visits the three banks in turn. A slot holds up to 6,144
words, which is 36,864 samples.

A bank word holds six signed 6-bit samples and three parity bits:

========== ==========================================================
Bits       Content
========== ==========================================================
5:0        sample 0 (first in time), two's complement
11:6       sample 1
...        ...
35:30      sample 5
36         even parity over bits 11:0
37         even parity over bits 23:12
38         even parity over bits 35:24
========== ==========================================================

Even parity means that the XOR of the 12 data bits and their parity bit is 0.

Each macro sits behind ``mrc_bank``, which holds ``ce_in`` low while
``scan_en`` is 1.

Capture
-------

The capture port carries one 36-bit word a cycle at most, with ``cap_first``
on the first word of a record and ``cap_last`` on its last. It has no ready.
Every capture word is registered at the port, its parity bits are computed,
and it is written to the next word of the armed slot.

The capture has three states: ``idle``, ``armed`` and ``open``.

- An accepted arm for slot ``s`` clears the record table entry of ``s`` and
  enters ``armed``. An arm in ``armed`` retargets it.
- In ``armed``, a word with ``cap_first`` opens the record at word 0 of the
  slot and enters ``open``. A word without ``cap_first`` is dropped and
  counted.
- In ``open``, every word is written to the next word. A word with
  ``cap_first`` is written as the next word, like any other. The word with
  ``cap_last`` closes the record: the entry of ``s`` becomes valid with the
  record's length in words, and the capture returns to ``idle``. A word with
  both marks, seen in ``armed``, is a one-word record.
- A word past word 6143 is dropped and counted, and sets the entry's overflow
  bit. The record stays open until ``cap_last``, and its length stays 6,144.
- In ``idle`` every word is dropped and counted.
- An abort in ``open`` closes the record with its entry invalid and its
  length 0, and returns to ``idle``. An abort in ``armed`` disarms.
- An arm or an abort takes effect before a capture word of the same cycle. A
  word that meets an abort is dropped and counted, and a word with
  ``cap_first`` that meets an arm opens the record in the new slot.
- The overflow bit is set by the first dropped word past the end, and an
  abort leaves it set.

The drop counter is 16 bits and saturates. A core reset clears it.

Combine pass
------------

A pass is started by the start command. It is refused, with its reason in
``CMD_RESULT``, in this order of checks:

==== ==========================================================================
Code Start refused because
==== ==========================================================================
3    a pass is running
4    the reference lane is not enabled (``ref_lane`` at or above ``LANES`` too)
1    two enabled lanes name one slot, or an enabled lane names slot 6 or 7
2    an enabled lane names the slot that is armed or open for capture
5    an enabled lane's slot holds no complete, non-empty record
==== ==========================================================================

An accepted start copies the configuration registers into the core's shadow
in the same ``clk`` cycle in which the core raises ``ack``. The configuration
cannot change in that time, because the start's data phase holds the bus. The
pass then uses the shadow alone, so later writes to the configuration
registers take effect at the next start.

The pass runs over the reference record. With ``L`` the reference record's
length in words, the pass delivers ``3L`` decision pairs, which cover its
``6L`` samples. The first pair carries ``so_first`` and the last ``so_last``.
A lane whose record is shorter than the reference reads zeros after its end.

An abort ends a running pass. The output FIFO discards every queued pair but
one that ``so_valid`` already offers, which stays until it is accepted. The
next pass starts with ``so_first``, at which the decoder discards any sector
that it has not finished.

``STATUS.busy`` rises when the start is accepted and falls when the last pair
is accepted on the soft-output port, or at an abort.

Datapath arithmetic
-------------------

The datapath is specified step by step. In step ``k`` (0, 1, 2, ...) each lane
produces two interpolated samples, the combiner and the equalizer two samples,
and the detector performs one radix-4 trellis step. The datapath has one
advance enable. While it is low nothing in the datapath changes, so the
results depend only on the step index and never on stalls. Pipeline depths
between units are free, but the three feedback loops have the fixed step
delays given below, because the results depend on them.

Widths are given as signed (``s``) or unsigned (``u``) bit counts. ``>>>`` is
an arithmetic right shift, which rounds towards minus infinity.
``clamp(x, a, b)`` limits ``x`` to the range ``a`` to ``b``.

Lane samples
~~~~~~~~~~~~

Lane ``l`` reads its slot's words 0 to ``L_l - 1`` in order and unpacks the
samples ``x_l[n]`` for ``n`` = 0 to ``6 L_l - 1``. Outside that range
``x_l[n]`` = 0, before the record as well as after it. A word whose parity
check fails is used as read and counted in the lane's parity error counter
(16 bits, saturating, cleared at each start and by a core reset).

Phase and interpolation
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a phase ``P`` of 16 integer and 12 fraction bits (28 u). At the
start ``P_0 = PHASE[l]`` (16 u, 4 integer and 12 fraction bits). In step ``k``
the integer part is ``i = P_k >> 12`` and the interpolation fraction is
``m = P_k[11:6]`` (6 u). The two outputs are::

    y0_k = (c(-1,m)*x[i-1] + c(0,m)*x[i]   + c(1,m)*x[i+1] + c(2,m)*x[i+2]) >>> 6
    y1_k = (c(-1,m)*x[i]   + c(0,m)*x[i+1] + c(1,m)*x[i+2] + c(2,m)*x[i+3]) >>> 6

``y0`` and ``y1`` are 9 s and need no saturation. The coefficients are the
cubic (Catmull-Rom) kernel at ``t = m/64``, scaled by 128 and rounded half
up, in integer arithmetic with ``M = 64``::

    q(-1,m) = -m^3 + 2*M*m^2 - M^2*m
    q(0,m)  = 3*m^3 - 5*M*m^2 + 2*M^3
    q(1,m)  = -3*m^3 + 4*M*m^2 + M^2*m
    q(2,m)  = m^3 - M*m^2
    c(j,m)  = (q(j,m) + 2048) >>> 12           (9 s)

For example ``c(*,0)`` = (0, 128, 0, 0) and ``c(*,32)`` = (-8, 72, 72, -8).

Timing loop
~~~~~~~~~~~

Lane ``r = ref_lane`` runs open loop. Every other enabled lane compares its
samples with the reference lane's samples of the same step::

    e_k = clamp((y0r_k * y1_k - y1r_k * y0_k + 128) >>> 8, -512, 511)   (10 s)
    I_{k+1} = clamp(I_k + e_k, -32768, 32767)                          (16 s, I_0 = 0)
    F_k = clamp((e_k >>> kp) + (I_{k+1} >>> ki), -2047, 2047)          (12 s)

``kp`` and ``ki`` come from ``TLOOP``. The phase advances by two samples plus
the correction computed six steps earlier::

    P_{k+1} = P_k + 8192 + F_{k-5}          (F_j = 0 for j < 0, and always 0 on lane r)

The correction from the samples at phase ``P_j`` therefore enters ``P_{j+6}``:
the loop from the phase register through the interpolator, the phase
detector and the loop filter back to the phase register takes six cycles, one
inside the limit of seven. Because ``|F|`` is at most 2047, the integer part
advances by one, two or three samples a step, and that slip is decided in the
same cycle as the phase update.

Gain loop
~~~~~~~~~

Each lane scales its samples by its gain ``G`` (12 u, 1024 = 1.0)::

    z0_k = clamp((y0_k * G_k) >>> 10, -511, 511)                     (10 s)
    z1_k = clamp((y1_k * G_k) >>> 10, -511, 511)
    a_k  = 2*T - (|z0_k| + |z1_k|)                                   (12 s)
    G_{k+1} = clamp(G_k + (a_{k-2} >>> kg), 0, 4095)                 (a_j = 0 for j < 0)

``G_0 = GAIN[l]``. ``T`` (8 u) and ``kg`` come from ``GLOOP``. With ``GLOOP.enable``
at 0, ``G`` stays at ``G_0``. The error from the samples of step ``j`` enters
``G_{j+3}``.

Weight and combiner
~~~~~~~~~~~~~~~~~~~

::

    v0_k = clamp((z0_k * W_l) >>> 6, -2047, 2047)                    (12 s, W_l = WEIGHT[l] (8 u), 64 = 1.0)
    s[2k]   = clamp((sum of v0_k over the enabled lanes) >>> 2, -511, 511)     (10 s)
    s[2k+1] = clamp((sum of v1_k over the enabled lanes) >>> 2, -511, 511)

``s[n]`` = 0 for ``n`` < 0.

Equalizer
~~~~~~~~~

The equalizer has eight 16-bit coefficients ``c_j``, loaded at the start as
``EQ_COEF[j] << 6``. It uses their top ten bits ``C_j = c_j >>> 6``::

    u[n] = clamp((sum over j = 0..7 of C_j * s[n-j]) >>> 9, -127, 127)   (8 s)

Samples ``u[2k]`` and ``u[2k+1]`` are computed with the coefficients in effect
at step ``k``.

With ``EQ_CTRL.adapt`` at 1 the coefficients follow a sign-sign LMS update.
For pair ``p`` (samples ``2p`` and ``2p+1``) the error against the detector's
tentative decisions ``t`` (see Detector) is::

    e[n] = u[n] - I(t[n], t[n-1], t[n-2], t[n-3])
    U_j(p) = mu * (sgn(e[2p]) * sgn(s[2p-j]) + sgn(e[2p+1]) * sgn(s[2p+1-j]))

where ``sgn(x)`` is +1 for ``x`` >= 0 and -1 otherwise, and ``mu`` is
``EQ_CTRL.mu``. The update of pair ``p`` enters the coefficients of step
``p + 13``. The update is subtracted, so that each coefficient moves against
the sign of the error's gradient::

    c_j(k+1) = clamp(c_j(k) - U_j(k - 12), -32768, 32767)            (U_j(p) = 0 for p < 0)

With ``adapt`` at 0 the coefficients keep their start values.

Detector
~~~~~~~~

The detector is an eight-state soft-output Viterbi detector for the partial
response ``h0 + h1 D + h2 D^2 + h3 D^3``, with ``h`` from ``TARGET`` (6 s
each). A bit ``b`` stands for the symbol ``a = 2b - 1``. The ideal values of
the 16 bit patterns are computed once at the start::

    I(b0, b1, b2, b3) = h0*a0 + h1*a1 + h2*a2 + h3*a3                 (9 s)

where ``b0`` is the newest bit.

After sample ``n`` the state is ``4 b[n] + 2 b[n-1] + b[n-2]``. Step ``k``
consumes ``u[2k]`` and ``u[2k+1]``. The new state ``(x, y, z)`` (``x`` =
``b[2k+1]``, ``y`` = ``b[2k]``, ``z`` = ``b[2k-1]``) has four predecessors
``(z, p, q)``, numbered ``c = 2p + q``. For candidate ``c``::

    L_c = |u[2k] - I(y, z, p, q)| + |u[2k+1] - I(x, y, z, p)|          (9 u)
    M_c = (PM[4z + 2p + q] + L_c) mod 4096                            (12 u)

Path metrics are compared modulo 4096: ``A`` is less than ``B`` when bit 11
of ``(A - B) mod 4096`` is 1. The winner is found by a tournament that keeps
the lower index on a tie::

    wa = (M_1 < M_0) ? 1 : 0
    wb = (M_3 < M_2) ? 3 : 2
    w  = (M_wb < M_wa) ? wb : wa
    PM'[4x + 2y + z] = M_w

At the start ``PM[0]`` = 0 and the other seven are 384.

Each state keeps a survivor of 24 positions, a decision bit ``d[p]`` and a
reliability ``r[p]`` (5 u) each, with position 0 the newest sample. At the
start every ``d`` is 0 and every ``r`` is 31. For the new state with winner
``w``, and the survivors ``D_c`` of the four predecessors::

    delta_c = min(((M_c - M_w) mod 4096) >> rs, 31)                   (rs = REL_SHIFT)
    d'[0] = x,  d'[1] = y,  r'[0] = 31,  r'[1] = 31
    d'[p+2] = D_w.d[p]                                                for p = 0..21
    r'[p+2] = min(D_w.r[p], min of delta_c over c != w with D_c.d[p] != D_w.d[p])

The inner minimum is 31 when no competitor differs at that position.

After step ``k``, state 0's survivor gives the output pair ``j = k - 11``::

    dec[0] = d[23] (sample 2j),   rel[4:0] = r[23]
    dec[1] = d[22] (sample 2j+1), rel[9:5] = r[22]

Pairs with ``j`` < 0 are not delivered, so a pass of ``3L`` pairs runs
``3L + 11`` steps. The tentative decisions for the equalizer's update come
from state 0's survivor after step ``k`` as well, for pair ``p = k - 3``::

    t[2p+1] = d[6],  t[2p] = d[7],  t[2p-1] = d[8],  t[2p-2] = d[9],  t[2p-3] = d[10]

as bits, with symbols ``2t - 1`` in ``I``. A tentative decision before sample
0 (``2p - 3`` < 0 in the first steps) is the survivor's content at that
position, as the rule gives it.

Read latency
------------

The read latency is six cycles for every bank, from a lane's address register
to its sample register:

===== ============================================== =========================
Cycle Register                                       Where
===== ============================================== =========================
1     lane address register                          lane
2     bank request register, after the owner select  between the bank and the lanes
3     SRAM access                                    macro
4     bank read register                             between the bank and the lanes
5     lane gather register, after an AND-OR of 18    lane
6     sample register, after the parity check        lane
===== ============================================== =========================

Every path has the same registers, so the latency is fixed by construction. An
assertion in the crossbar checks it, and the testbench rotates the slot map so
that every lane reads every bank.

Crossbar
--------

Each bank serves one request a cycle, in this priority: the lane whose slot
holds the bank, the capture writer, a pending debug access. A lane and the
capture never meet on one bank, because a start is refused on the armed slot
and an arm is refused on a slot that a pass reads. A debug access takes the
first cycle in which its bank has no lane or capture request. A lane reads a
bank at most one cycle in three, and the capture writes one at most one cycle
in three, so a debug access waits at most two cycles for its slot. Lanes
therefore always see the fixed latency.

Output and advance
------------------

The output FIFO holds 16 pairs. The advance enable is registered and reaches
every datapath register after ``d`` = 2 cycles. It falls when fewer than
``d + 3`` entries are free, so the pairs that are already in flight during
its distribution delay always fit, and while ``so_ready`` toggles the block
still delivers a pair on every cycle with ``so_ready`` high. The lanes stop
issuing reads while their word FIFOs lack room for the six words in flight.

With ``so_ready`` held high the pass takes at most 18,500 ``clk`` cycles for
four full records, from the first ``clk`` edge after the start's data phase
completes to the last transfer. 18,432 of them are transfers, and the rest
covers the read latency, the lane, equalizer and detector pipelines, the 11
steps of the detector's decision depth and the output FIFO.

Clock gating and idle power
---------------------------

Idle means no pass running, no capture armed or open and no debug request
pending. The core clock has root gates beside the root buffer:

============== ======================================== ===================================
Root gate      Clocks                                   Enable
============== ======================================== ===================================
bank ports     bank request and read registers, SRAMs   pass, capture armed or open, debug, crossbar busy
lanes          lanes and the gather registers           pass, crossbar busy
back end       combiner, equalizer, detector, output    pass or output FIFO not empty
============== ======================================== ===================================

The crossbar is busy while a request or read is still in its registers, so
the last capture write and the reads in flight at an abort complete before
the gates shut. Each enable is ORed with the synchronized core reset, so that
the gated registers see the reset.

The root buffer stands at the clock entry on the south edge, and its net
drives the three gates and one buffer at the head of the ungated branch, with
nothing between. The tree builder builds the trees below these four, and a
branch that ends early gets delay buffers at its head. The gates' insertion
delay is then about 25 ps at SS and 15 ps at FF in both grades (Results, Clock
tree). An enable is launched by a register on a gated tree, after that
tree's whole depth, while the gate takes its clock at the entry. The budget
of an enable path is therefore the period less the launch register's clock
arrival minus the gate's, less the gate's setup and the setup uncertainty.
With launch registers at 231 ps (941 ps) and 254 ps (833 ps) at SS on the
release 2.2 layouts, that leaves 673 ps and 546 ps for the register's output,
the OR of the busy terms and the wire to the entry (Results, Clock tree). The
control logic, the capture input register, the
synchronizers and the configuration shadow stay on the ungated clock.
Synthesis infers leaf gates for register groups with enables. Every clock
gate's test enable is ``scan_en``.

The banks' clock pins leave the bank tree while the builder builds it, since
it would give the macros a tree of their own, clocked ahead of the registers
that talk to them. Each pin then takes a buffer of its own
(``BUFx12f_ASAP7_75t_L``) at the foot of its bank, right below the pin, fed
from the net above the register leaf whose driver is nearest to the pin, so
that the buffer stands at a leaf's depth in the tree and its wire to the pin
is about 5 um long. The pin's slew at TT is held to 60 ps, sign-off's bar
for ASAP7 clock pins, by ``make bank-clock``, because sign-off holds the
registers' clock pins to that bar and leaves the macros' pins out. In
release 2.0 each bank pin joined the nearest register leaf itself. At the
ends of the row, where no register leaf stands near the mouth, one leaf took
up to three bank pins and 55 um of wire, and the pin of bank 0 in
``mrc_fast`` had 132 ps of slew at TT and its clock 55 ps later at SS than
the banks in the middle of the row.

Scan
----

Full scan in eight chains of nearly equal length. A chain that changes clock
domain does so through a lockup latch (a ``DLL`` cell, which timing repair
may size). Flops are swapped to ``SDFH`` cells after the floorplan and
stitched by location after the first global placement, with the flops of
each clock gate next to each other in a chain. ``SDFH`` has only ``QN``, so
the chains invert. No chain ends on a synchronizer's first stage. The
chains take the ``clk`` registers first and the ``hclk`` registers last, so
chains 0 to 6 end on a ``clk`` register and chain 7 on an ``hclk`` register,
and the constraints count ``scan_out[7]`` from ``hclk``.

Floorplan
---------

The outline is set by the bank row. The 18 banks stand upright in one row
along the north edge, in facing pairs that share a routing channel for their
pins. The left bank of each pair is placed ``R180`` and the right one ``MX``.
Both orientations turn the macro upside down, so ``clk``, ``ce_in``, ``we_in``
and ``addr_in`` lie within 26 um of the channel mouth, and the read data pins
run up to 167 um into the channel. In ``R0`` or ``MY`` the clock pin would sit
165 um up an unbuffered channel, and its slew would be several times the 60 ps
limit. The macros cannot turn by 90 degrees, because their supply stripes are
on M4 and the fins and poly keep one direction.

The channels are blocked for standard cells, since rows narrower than 14 um
get no taps. Each bank's clock pin has a buffer of its own at the foot of
the bank, right below the pin, so that the pin's wire is a few microns long
and takes one 25 fF pin (Clock gating and idle power).

Crossbar registers
~~~~~~~~~~~~~~~~~~

A pair's channel mouth is the middle of its channel at the foot of the
banks. The bank request and read registers are not fixed at the mouths. The
timing-driven placer puts each on the way from its bank's mouth to the lanes
under the centre of the row, and the place it takes shares the wire between
the two steps that meet at the register: the request register between the
lane address (step a) and the SRAM inputs (b), the read register between
the SRAM output (c) and the gather into the lanes (d) (Results, Flat
timing). Near the centre of the row the lanes are close: the registers of
banks 6 to 9 stand a median of 10 to 23 um from the mouth. Toward the ends
of the row the way is up to 250 um long, and the registers spread along it.
In the layouts of releases 2.0 and 2.1, which share their placement, the
read registers of banks 0, 1, 16 and 17 stand a median of 89 to 154 um from
the mouth, and the farthest request register of bank 16 in ``mrc_fast``
236 um. The leaf clock gates that synthesis puts on the registers stand
with the registers they clock. The farthest cell that drives an SRAM input,
hold buffers among them, stands up to 190 um from the mouth at the ends of
the row and within 27 um of it in banks 6 to 11. The run record Trace of
the end banks' read step gives the figures bank by bank.

A register on the way from the mouth to a lane register stands no farther
from the mouth than that lane register. So no request register stands
farther from its bank's mouth than the farthest lane address register, and
no read register farther than the farthest gather register, each measured
from the same mouth. A register beyond that has been pulled off its path,
by a later step or a detour. The floorplan check in CI holds every request
and read register of the placed design to this bound and prints, bank by
bank, the farthest register and its bound.

The logic band under the banks is placed without fences. The placer gathers
it under the centre of the bank row, where the crossbar reaches every bank.
The crossbar's request and read registers stand between the bank row and
the lanes, as above, the four lanes lie under its centre with the combiner, the equalizer and the AHB slave,
crossing and control between them, the detector fills the south centre, and
the output FIFO stands east of it. The capture registers are spread along
the bank row and through the lanes. The capture pins are on the west edge,
the soft output on the east edge, and the AHB, clocks, resets and scan on the
south edge.

Spare cells
~~~~~~~~~~~

A logic fix after tape-out should change metal only. For that the base
layers carry sets of spare cells in the slow flavor (RVT), each with a tie
cell that holds every input low and with the outputs open. A set has one
cell of each type below, which covers a small fix. ASAP7 has no 2:1 mux, so
``AO22x1`` with the set's inverter on the select serves as one.

=========== ======================== ==========================================
Type        Cell                     Use
=========== ======================== ==========================================
``nand2``   ``NAND2x1_ASAP7_75t_R``  gating, inversion with a tie
``nor2``    ``NOR2x1_ASAP7_75t_R``   gating
``inv``     ``INVx1_ASAP7_75t_R``    inversion, mux select
``buf``     ``BUFx2_ASAP7_75t_R``    delay or a repeater on a new wire
``aoi21``   ``AOI21x1_ASAP7_75t_R``  and-or terms
``oai21``   ``OAI21x1_ASAP7_75t_R``  or-and terms
``ao22``    ``AO22x1_ASAP7_75t_R``   2:1 mux
``xor2``    ``XOR2x1_ASAP7_75t_R``   parity, compare, conditional inversion
``flop``    ``SDFHx1_ASAP7_75t_R``   a register, of the design's register type
=========== ======================== ==========================================

A spare is useful only where a fix can reach it within the clock. A fix
reaches a spare by a detour, which adds two unbuffered legs, each driven by
an x1 cell. The spare's own delay is the fix's logic and is needed at any
distance, so only the rise of the legs' delay with their length counts
against the detour's budget of a tenth of the period at SS. A leg may add
47.05 ps at 941 ps and 41.65 ps at 833 ps.

We measured that rise on each grade's routed layout with its extracted
parasitics at SS (``make spare-reach``). The legs are the single-load nets
driven by an x1 cell of a spare type, and the nets of any other driver with
its driver swapped to the x1 cell of the same function for the measurement.
The fit is d(L) = a + bL + cL^2 over the routed length L, where a is each
cell's own delay (22 ps for ``INVx1``, up to 57 ps for ``AO22x1``) and b and
c are shared:

============ ======= ============ ============== =========== ===========
Grade        Nets    b (ps/um)    c (ps/um^2)    rms (ps)    Reach
============ ======= ============ ============== =========== ===========
``mrc``      7,209   1.503        -0.0008        8.6         31.9 um
``mrc_fast`` 7,508   1.380        -0.00005       8.7         30.2 um
============ ======= ============ ============== =========== ===========

The rise bL + cL^2 meets a leg's budget at the reach, with a standard error
of 0.5 um in both grades. The fit runs from no wire to twice a first
estimate, which reaches past 1.5 times the reach. The pitch is the reach
less a set's width (4.6 um) and the legalizer's moves (0.4 um), rounded
down: 26 um at 941 ps and 25 um at 833 ps.

The sets stand on a grid over the registers as global placement leaves them.
The grid's steps divide the registers' bounding box into equal cells no
larger than the pitch, and a set stands on every other node, in a
checkerboard, so every register lies within one pitch of a set as the wire
runs. In the release 2.2 layouts the registers' box divides into 14 x 6
cells at either pitch, with 15 x 7 nodes, so both grades take 53 sets,
where a set on every node would take 105 and exceed the area limit below. The flow
places the sets after the scan chains are stitched, so the spare flops join
no chain, and ties their clock pins low, so they join no clock tree. The
combinational spares, their ties and the tie nets are dont_touch. The flops
stay free because a dont_touch flop stops the tree builder, but they are
fixed in place like every spare. Every later stage compares the spares with
the stage before and fails on a removed, moved, resized or rewired spare.
The spares may take at most 1% of the logic cells' area, and the synthesized
netlist does not contain them.

Sizes
~~~~~

The planned size is about 52,000 standard cells after synthesis. The size
limit is set at twice that, 104,000 cells, because synthesis settings alone
(the mapping script, register keeping, the mix of threshold flavors) move the
count by about half, and the limit must not decide those settings. Synthesis
gives 53,653 cells at four lanes.

Eighteen banks of 20.33 x 166.6 um need 366 um of width, and nine channels of
about 6 um bring the row to about 420 um. A 1.3:1 outline of that width is
about 326 um high, which leaves a logic band of about 150 um under the row.
Less the macros (61,000 um2), the blocked channels (about 9,000 um2) and the
halos, about 66,000 um2 are left for cells, and about 8,000 um2 of cells fill
roughly 12% of it. The 53% utilization target therefore cannot be met with
this memory. An outline at 53% would be about 81,000 um2 and cannot hold the
row, two rows of nine need more area, and no 1.3:1 outline that holds the
banks upright reaches 25%. We keep the target, measure it from the first
floorplan and carry the miss with its figure and cause. The logic is placed
compactly under the bank row, and the rest of the band takes decap, which the
utilization figure does not count.

The outline fixed at RTL freeze is a die of 424.281 x 326.370 um, with the core
from (2.160, 2.160) to (422.118, 324.000) um. The banks' feet stand at
157.376 um, and the logic band runs from the core's foot to the banks' halo
at 155.376 um. The measured utilization is in the run records.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the whole core, and M7
straps whose shapes are the block's supply pins. Over the banks the M5 straps
meet the macros' M4 stripes, and the M6 straps continue across the bank row
with vias to M5 and M7 at every crossing, because M5 alone, fed from the edge
of the row, would drop about 25% over a macro's height. M8 and M9 belong to
the SoC's grid. For static drop the grid is fed where the SoC's M8 straps will
cross the M7 straps, at the pitch that the integration notes state. Static
drop at SS must stay within 2.5% per rail with 3.5 mW for every macro.
