Lochinver-MRC interface
=======================

This note specifies what is seen at the ports and registers of ``mrc``. The
clocking, the resets and the datapath arithmetic are in the specification
(Lochinver-MRC specification).

Ports
-----

================ ===== ====== ======== ================================================
Port             Dir   Width  Clock    Function
================ ===== ====== ======== ================================================
``clk``          in    1               core clock, 941 ps
``rst_n``        in    1      async    core reset, active low
``hclk``         in    1               fabric clock, 4.0 ns
``hresetn``      in    1      hclk     fabric reset, active low, synchronous
``cap_valid``    in    1      clk      capture word valid
``cap_first``    in    1      clk      first word of a record
``cap_last``     in    1      clk      last word of a record
``cap_data``     in    36     clk      six 6-bit samples, sample 0 in bits 5:0
``so_valid``     out   1      clk      decision pair valid
``so_first``     out   1      clk      first pair of a pass
``so_last``      out   1      clk      last pair of a pass
``so_dec``       out   2      clk      decisions, bit 0 the earlier sample
``so_rel``       out   10     clk      reliabilities, 4:0 for ``so_dec[0]``, 9:5 for ``so_dec[1]``
``so_ready``     in    1      clk      decoder accepts the pair
``hsel``         in    1      hclk     AHB-Lite slave select
``haddr``        in    12     hclk     byte address
``htrans``       in    2      hclk     transfer type
``hwrite``       in    1      hclk     write
``hsize``        in    3      hclk     transfer size, only 2 (word) is accepted
``hwdata``       in    32     hclk     write data
``hready``       in    1      hclk     bus ready
``hreadyout``    out   1      hclk     slave ready
``hresp``        out   1      hclk     0 OKAY, 1 ERROR
``hrdata``       out   32     hclk     read data
``scan_en``      in    1               scan shift enable
``scan_in``      in    8      scan     scan chain inputs
``scan_out``     out   8      scan     scan chain outputs
================ ===== ====== ======== ================================================

Capture
~~~~~~~

A word is transferred in every ``clk`` cycle with ``cap_valid`` high. There is
no ready. ``cap_first`` and ``cap_last`` are read only with ``cap_valid``. The
capture states are specified in the specification (Capture).

Soft output
~~~~~~~~~~~

A pair is transferred in every ``clk`` cycle in which ``so_valid`` and
``so_ready`` are both high. Once ``so_valid`` is high, it and the pair stay
until the transfer, except at a core reset, which drops ``so_valid`` at once.
``so_valid`` may rise whether or not ``so_ready`` is high. While
``so_valid`` is low, ``so_first``, ``so_last``, ``so_dec`` and ``so_rel``
carry no meaning. They may change in any such cycle, also after the last
pair of a pass or after an abort, and the decoder must not use them.
``so_first`` and ``so_last`` are both high on the pair of a pass that has
only one pair, which cannot happen, since a record holds six samples or more.

AHB-Lite
~~~~~~~~

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]``
are high. Word accesses only: an access with ``hsize`` other than 2 or with
``haddr[1:0]`` other than 0 gets the two-cycle ERROR response and has no
effect. A read of an address that the map below does not name returns 0, and
a write there is ignored, both with OKAY. ``hreadyout`` is high in every
cycle with no data phase pending and during ``hresetn``.

Data phases end in one cycle for plain registers. Commands, bank debug
accesses and core register reads hold ``hreadyout`` low until the core's
acknowledge returns (see Command handshake in the specification).

Register map
------------

Fabric registers live in the ``hclk`` domain and reset with ``hresetn``. Core
registers are read through the handshake and reset with the core.

=========== ================ ===== ============================================================
Address     Name             Type  Fields
=========== ================ ===== ============================================================
0x000       ``ID``           R     32'h4D52_4301
0x004       ``START``        W     any write starts a pass (command)
0x008       ``ABORT``        W     any write aborts (command)
0x00C       ``ARM``          W     [2:0] slot to arm (command)
0x010       ``STATUS``       R     see below
0x014       ``CMD_RESULT``   R     [3:0] code, [6:4] command of the last completed command
0x020       ``LANE_EN``      RW    [LANES-1:0] lane enables, [10:8] ``ref_lane``
0x024       ``SLOT_MAP``     RW    [3l+2:3l] slot of lane ``l``
0x028       ``TLOOP``        RW    [2:0] ``kp``, [7:4] ``ki``
0x02C       ``GLOOP``        RW    [7:0] ``T``, [11:8] ``kg``, [16] ``enable``
0x030       ``EQ_CTRL``      RW    [0] ``adapt``, [7:4] ``mu``
0x034       ``TARGET``       RW    [5:0] h0, [13:8] h1, [21:16] h2, [29:24] h3
0x038       ``REL_SHIFT``    RW    [2:0] ``rs``
0x040+4l    ``WEIGHT[l]``    RW    [7:0] ``W_l``
0x060+4l    ``PHASE[l]``     RW    [15:0] initial phase, 4 integer and 12 fraction bits
0x080+4l    ``GAIN[l]``      RW    [11:0] initial gain, 1024 = 1.0
0x0A0+4j    ``EQ_COEF[j]``   RW    [9:0] initial coefficient ``j`` (0 to 7), signed
0x100       ``DBG_ADDR``     RW    [4:0] bank (0 to 17), [18:8] row
0x104       ``DBG_WDATA_LO`` RW    [31:0] write data bits 31:0
0x108       ``DBG_WDATA_HI`` RW    [6:0] write data bits 38:32
0x10C       ``DBG_CMD``      W     [0] 1 write, 0 read (command)
0x110       ``DBG_RDATA_LO`` R     [31:0] read data bits 31:0 of the last debug read
0x114       ``DBG_RDATA_HI`` R     [6:0] read data bits 38:32
0x200+4s    ``RECORD[s]``    C     [12:0] length in words, [16] valid, [17] overflow
0x220       ``DROPS``        C     [15:0] dropped capture words
0x240+4l    ``PARITY[l]``    C     [15:0] parity errors of lane ``l`` in the current or last pass
=========== ================ ===== ============================================================

While a record is open, its ``RECORD`` entry reads length 0 and valid 0,
with the overflow bit already visible. The length is written when the record
closes.

Type R is read-only (writes are ignored with OKAY), W write-only (reads return
0), RW read-write, and C a core register read through the handshake (writes are
ignored with OKAY and no handshake). Bits not named read 0. ``l`` runs over 0 to
``LANES - 1``, and a register of a lane above that reads 0 as a plain register,
also ``PARITY[l]``.

Reset values: ``LANE_EN`` 0x0000_000F, ``SLOT_MAP`` 0x0000_0688 (lanes 0 to 3 on
slots 0 to 3; with three lanes, ``LANE_EN`` 0x0000_0007 and ``SLOT_MAP``
0x0000_0088; with five, lane 4 resets disabled on slot 0), ``TLOOP``
0x0000_00A0, ``GLOOP`` 0x0001_0640, ``EQ_CTRL`` 0x0000_0010, ``TARGET``
0x0008_1008 (h = 8, 16, 8, 0), ``REL_SHIFT`` 2, ``WEIGHT[l]`` 64, ``PHASE[l]``
0x1000, ``GAIN[l]`` 1024, ``EQ_COEF[j]`` 0 except ``EQ_COEF[0]`` = 256, the
debug registers 0.

STATUS
~~~~~~

===== ============== ==========================================================
Bit   Name           Meaning
===== ============== ==========================================================
0     ``busy``       a pass is running
1     ``armed``      the capture is armed
2     ``open``       a record is open
3     ``core_reset`` the core is in reset (synchronized)
4     ``done``       a pass has ended since the last start, by its last pair or an abort
7:5   ``slot``       the capture slot of the last accepted arm
===== ============== ==========================================================

``slot`` and ``done`` return to 0 at a core reset. Bits 0 to 2 and 4 to 7 are
core levels, each through its own two-flop synchronizer. ``slot`` changes only
when an arm is accepted, in the cycle in which the core raises the arm's
acknowledge, so it has settled by the time the arm's data phase ends.

CMD_RESULT
~~~~~~~~~~

``CMD_RESULT[6:4]`` is 1 for start, 2 abort, 3 arm, 4 debug and 5 core
register read. ``CMD_RESULT[3:0]`` is 0 for an accepted command and otherwise:

==== ========= ===============================================================
Code Command   Refused because
==== ========= ===============================================================
1    start     two enabled lanes name one slot, or a slot above 5
2    start     an enabled lane names the armed or open capture slot
3    start     a pass is running
4    start     the reference lane is not enabled
5    start     an enabled lane's slot holds no complete, non-empty record
6    arm       a record is open
7    arm       an enabled lane of the running pass reads the slot
8    arm       the slot is above 5
9    debug     the bank number is above 17
==== ========= ===============================================================

A refused command changes nothing else. Where several codes apply, the
first failed check in the order of the specification (Combine pass) gives the
code of a start, and an arm checks in the order 6, 7, 8. An abort is always accepted. A command
that ends with ERROR leaves ``CMD_RESULT`` unchanged. ``CMD_RESULT`` resets
to 0 with the fabric, and a command whose data phase a fabric reset ends
leaves it unchanged.

Where requests meet
-------------------

================================================= ==============================================================
Case                                              Outcome
================================================= ==============================================================
Debug access and a lane on one bank               the lane is served; the debug access takes the next free cycle
Debug access and the capture on one bank          the capture is served; the debug access waits as above
Debug write into a slot that a pass reads         allowed; the lane reads the new word only if it reads that row later
Configuration write during a start's copy         cannot happen: the start's data phase holds the bus until the copy
Configuration write during a pass                 takes effect at the next start
Arm while a record is open                        refused (code 6) at once; the record goes on
Arm of a slot that a pass reads                   refused (code 7)
Start while a pass runs                           refused (code 3); shadow and pass unchanged
Start and abort                                   the bus orders them; an abort in idle is accepted and does nothing
Abort during a pass                               pass ends, queued pairs but the offered one are dropped
Abort while armed or open                         disarms; an open record is closed invalid
Capture word past word 6143                       dropped and counted; the entry's overflow bit is set
Capture word with no slot armed                   dropped and counted
Capture word without cap_first while armed        dropped and counted
cap_first while a record is open                  written as the next word
Command while ``core_reset`` is set               ERROR, no effect
Fabric reset during a pending command             request dropped; the command is done if the core had taken it
================================================= ==============================================================

``PARITY[l]`` counts the words, read by lane ``l`` in the pass, whose parity
check fails, once for a word with one to three failed groups. A lane reads up
to eight words ahead of its sample window, so ``PARITY[l]`` may count up to
nine words past the last word whose samples the pass uses, when its record
is longer than the pass needs.

A debug read returns the bank word as stored, parity bits included. A debug
write stores all 39 bits as given, so parity errors can be planted.
