.. ===========================================================================
.. interface.rst
.. Ports, registers and link of Bourgeon-EQ
.. ===========================================================================

===============================
Bourgeon-EQ interface datasheet
===============================

1. Description
==============

Bourgeon-EQ is seen by the SoC at the ports of its top ``bourgeon_eq``.
The four ADC inputs, the equalized output and the decision input run on
``clk_core``, and the sequencer link runs on ``clk_seq``. The four reader
partitions are driven by the top alone. Their ports are given here too,
because the partition is hardened as a block of its own. The processing
behind the ports is given in the specification. A reference that names the
specification points to its sections, and any other section number refers
to this datasheet.

Cycles are counted as in the specification, section 2.1, so a port value in
cycle ``k`` is captured at the end of cycle ``k``, and an output loaded at
the end of cycle ``k`` holds its new value for the whole of cycle ``k + 1``.
On the link the cycles are those of ``clk_seq``.

2. Ports
========

2.1 Top level
-------------

Every input of the top is captured by a register before any logic, and every
output is driven by a register. The top's ports are listed in the table below.

======================== ===== ===== ========= ==========================================
Port                     Dir   Width Clock     Function
======================== ===== ===== ========= ==========================================
``clk_core``             in    1     --        Core clock, 900 MHz or 1 GHz (section 2.4)
``rst_core_n``           in    1     --        Core reset, active low (specification, section 8)
``clk_seq``              in    1     --        Sequencer link clock, 400 MHz
``rst_seq_n``            in    1     --        Link reset, active low (specification, section 8)
``adcR_data`` (R = 0..3) in    16    clk_core  Reader R samples, ``[7:0]`` first
``adcR_valid``           in    1     clk_core  Beat holds real samples
``adcR_ta``              in    1     clk_core  Thermal-asperity flag
``eq_data``              out   20    clk_core  Equalized samples, ``[9:0]`` first
``eq_valid``             out   1     clk_core  All four readers valid for this beat
``eq_ta``                out   1     clk_core  Any reader flagged TA for this beat
``dec_data``             in    2     clk_core  Detector decisions, ``[0]`` first, 1 = +1
``dec_valid``            in    1     clk_core  Decisions present
``seq_in_data``          in    16    clk_seq   Link word in
``seq_in_first``         in    1     clk_seq   Word is a packet header
``seq_in_valid``         in    1     clk_seq   Word present
``seq_in_ready``         out   1     clk_seq   Word accepted when valid and ready
``seq_out_data``         out   16    clk_seq   Link word out
``seq_out_first``        out   1     clk_seq   Word is a response header
``seq_out_valid``        out   1     clk_seq   Word present (no back-pressure)
``scan_en``              in    1     --        Scan shift enable
``scan_in``              in    20    --        Scan chain inputs
``scan_out``             out   20    --        Scan chain outputs
======================== ===== ===== ========= ==========================================

Scan chains 4R to 4R+3 run through reader R, and chains 16 to 19 through the
top's own registers. In the RTL the scan outputs are driven low; the chains
are stitched after placement (specification, section 10.2).

2.2 Reader partition
--------------------

Every port of the partition but the clock is registered inside the partition
with no logic between pin and register. The top registers the far end in the
same way, but for ``adc_data``, ``adc_valid`` and ``adc_ta``, which the top's
ADC pins drive directly. The partition's ports are listed in the table below.

========================== ===== ===== =================================================
Port                       Dir   Width Function
========================== ===== ===== =================================================
``clk_core``               in    1     Core clock
``rst_n``                  in    1     Synchronous reset, active low
``adc_data``               in    16    Reader samples, ``[7:0]`` first
``adc_valid``              in    1     Beat holds real samples
``adc_ta``                 in    1     Thermal-asperity flag
``branch_data``            out   32    FIR branch output, ``[15:0]`` first sample
``branch_valid``           out   1     Read beat valid
``branch_ta``              out   1     Read beat flagged TA
``lane_data``              out   20    Gain-corrected samples, ``[9:0]`` first
``lane_valid``             out   1     Lane beat valid and not TA
``reference_data``         in    20    Reference reader's lane samples
``reference_valid``        in    1     Reference lane beat valid and not TA
``error_data``             in    20    Target-filtered error, ``[9:0]`` first
``error_valid``            in    1     Error usable for updates
``loop_state``             in    2     0 hold, 1 acquire, 2 track (3 acts as hold)
``recentre``               in    1     Re-centre pulse (specification, section 4.9)
``recentre_shift``         in    8     Signed whole samples to move the read pointer
``zone_load``              in    1     Load pulse for ``zone_state_in``
``zone_state_in``          in    128   Zone record to load (specification, section 4.9)
``zone_state_out``         out   128   Current zone record
``reg_write``              in    1     Register write strobe
``reg_address``            in    6     Register address
``reg_write_data``         in    16    Register write data
``reg_read_data``          out   16    Data of the addressed register
``status``                 out   8     Status bits (section 3.2)
``scan_en``                in    1     Scan shift enable
``scan_in``                in    4     Scan chain inputs
``scan_out``               out   4     Scan chain outputs
========================== ===== ===== =================================================

The plan's port list is extended by ``lane_valid``, ``reference_valid``,
``recentre`` and ``recentre_shift``. The first two carry validity with the
reference samples, and the last two carry the re-centring of the
specification, section 4.9.

2.3 Transfers
-------------

Every interface moves at most one beat or word in a cycle of its clock. The
``clk_core`` interfaces have no handshake: a beat stands on the pins in every
cycle, and its valid bit says whether it is real. Only ``seq_in`` has a
handshake. The top's interfaces are listed in the table below with their
transfer rule and the place where the cycle of each output is given.

============== ==================== ================================ ==============================
Interface      Ports                Transfer                         Cycle
============== ==================== ================================ ==============================
ADC, reader R  ``adcR_data``,       A beat in every cycle. A beat    Captured at the end of its
               ``adcR_valid``,      with ``adcR_valid`` low is an    cycle on the pins. The path to
               ``adcR_ta``          erasure and keeps its slot.      the buffer is in the
                                                                     specification, section 4.2.
Equalized      ``eq_data``,         A beat in every cycle.           Specification, sections 5.1
output         ``eq_valid``,        ``eq_data`` is zero while        (from the buffer read) and 9
               ``eq_ta``            ``eq_valid`` is low.             (from the ADC pins)
Decisions      ``dec_data``,        A beat in every cycle. Decisions Paired with the beat that left
               ``dec_valid``        presented with ``dec_valid`` low ``DEC_LATENCY`` cycles before
                                    make every error that uses them  (specification, section 5.2)
                                    unusable.
Link input     ``seq_in_data``,     A word is transferred in a cycle Captured at the end of the
               ``seq_in_first``,    with ``seq_in_valid`` and        cycle of its transfer
               ``seq_in_valid``,    ``seq_in_ready`` both high
               ``seq_in_ready``     (section 4.1). A word offered
                                    while ``seq_in_ready`` is low is
                                    not transferred in that cycle.
Link output    ``seq_out_data``,    A word in every cycle with       Section 4.3
               ``seq_out_first``,   ``seq_out_valid`` high, without
               ``seq_out_valid``    back-pressure (section 4.3).
Scan           ``scan_en``,         Shift mode only, with            Specification, section 10.2
               ``scan_in``,         ``scan_en`` held high.
               ``scan_out``
============== ==================== ================================ ==============================

The partition's interfaces are listed in the table below in the same way.
Every one of them moves a value in every cycle of ``clk_core``.

============== ==================== ================================ ==============================
Interface      Ports                Transfer                         Cycle
============== ==================== ================================ ==============================
ADC beat       ``adc_data``,        Captured in every cycle.         Specification, section 4.2
               ``adc_valid``,       ``adc_valid`` low makes the beat
               ``adc_ta``           an erasure.
Branch         ``branch_data``,     Driven in every cycle with the   Specification, section 4.13
               ``branch_valid``,    branch of one output beat.
               ``branch_ta``
Lane           ``lane_data``,       Driven in every cycle with the   Specification, section 4.13
               ``lane_valid``       gain-corrected samples of one
                                    read beat.
Reference      ``reference_data``,  Captured in every cycle.         Specification, sections 4.13
               ``reference_valid``  ``reference_valid`` low makes    and 5.3
                                    the sample unusable.
Error          ``error_data``,      Captured in every cycle.         Specification, section 4.13
               ``error_valid``      ``error_valid`` low makes the    (cycle ``ce``)
                                    sample unusable.
Loop control   ``loop_state``,      ``loop_state`` is captured in    An update at the end of cycle
               ``recentre``,        every cycle. ``recentre`` is a   ``c`` follows the state
               ``recentre_shift``   pulse that takes                 received for ``c``
                                    ``recentre_shift`` with it.      (specification, section 4.13)
Zone record    ``zone_load``,       ``zone_load`` is a pulse that    ``zone_state_out`` one cycle
               ``zone_state_in``,   takes ``zone_state_in`` with it. after a value changes
               ``zone_state_out``   ``zone_state_out`` is driven in  (specification, section 4.9)
                                    every cycle.
Register bus   ``reg_write``,       One address a cycle, written     Section 3.1
               ``reg_address``,     when ``reg_write`` is high.
               ``reg_write_data``,
               ``reg_read_data``
Status         ``status``           Driven in every cycle.           Section 3.1 (ERASURE and TA)
============== ==================== ================================ ==============================

2.4 Speed grades
----------------

The block is built in two speed grades from one RTL. At the ports they
differ only in the frequency of ``clk_core`` and in the timing budgets that
follow from it, which the specification gives in section 14.2. The 1 GHz
grade changes nothing else at the ports: every port, register, cycle,
transfer rule and link rule of this datasheet holds in both grades. The
clocks of each grade are listed in the table below.

========= ================== ================== ============== ================
Grade     ``clk_core``       ``clk_seq``        Scan shift     ``eq_data`` rate
========= ================== ================== ============== ================
900 MHz   900 MHz, 1.111 ns  400 MHz, 2.5 ns    100 MHz, 10 ns 1.8 GS/s
1 GHz     1 GHz, 1.000 ns    400 MHz, 2.5 ns    100 MHz, 10 ns 2.0 GS/s
========= ================== ================== ============== ================

2.5 Two-reader derivative
-------------------------

The derivative ``bourgeon_eq_dual`` (specification, section 15) has the
ports of section 2.1 for two readers. Its ports that differ from the
four-reader top's are listed in the table below. Every other port, with its
name, width, clock and transfer rule, is that of section 2.1.

======================== ===== ===== ========= ==========================================
Port                     Dir   Width Clock     Function
======================== ===== ===== ========= ==========================================
``adcR_data`` (R = 0..1) in    16    clk_core  Reader R samples, ``[7:0]`` first
``adcR_valid``           in    1     clk_core  Beat holds real samples
``adcR_ta``              in    1     clk_core  Thermal-asperity flag
``eq_valid``             out   1     clk_core  Both readers valid for this beat
``eq_ta``                out   1     clk_core  Either reader flagged TA for this beat
``scan_in``              in    12    --        Scan chain inputs
``scan_out``             out   12    --        Scan chain outputs
======================== ===== ===== ========= ==========================================

Scan chains 4R to 4R+3 run through reader R, and chains 8 to 11 through the
top's own registers. The register map is that of section 3 with the
changes of the table below.

============== =========================================================
Address        Derivative
============== =========================================================
0x00 to 0x3F   Registers of readers 0 and 1, as section 3.1
0x40 to 0x7F   Readers 2 and 3 are absent. A write has no effect and a
               read returns 0 four cycles after the address, as a
               partition read does.
0x80 CONTROL   ``[0]`` REF_SELECT, reader 0 or 1; bit 1 reads as 0
============== =========================================================

A TABLE_WRITE or TABLE_READ with ARG bit 6 set names word B, which the
derivative does not have. The packet is parsed, checked and counted as any
other, keeps its place in the order of the commands and waits for a free
table cycle as any table access does. A TABLE_WRITE of word B writes
nothing. A TABLE_READ of word B is answered with the command's header (ARG
as in the command, so bit 6 set and bit 7 clear) and 16 payload words of
zero.

3. Registers
============

Bits outside a register's listed fields are not stored and read as zero.
The TARGET registers read zero-extended, and DEC_LATENCY reads as written,
also above 49.

3.1 Partition registers
-----------------------

The register bus is written in the cycle after ``reg_write`` is seen and read
back on ``reg_read_data`` two cycles after the address is presented. Writes
to read-only addresses and reads of unused addresses have no effect and
return zero. The registers are listed in the table below.

====== ================ ==== ================================================
Addr   Name             Acc  Fields
====== ================ ==== ================================================
0x00   CONTROL          RW   [0] reference flag
0x01   ACQ_SHIFTS       RW   [4:0] kp, [9:5] kf, [14:10] kg in acquisition
0x02   TRACK_SHIFTS     RW   [4:0] kp, [9:5] kf, [14:10] kg in tracking
0x03   TAP_STEP         RW   [2:0] TAP_STEP
0x04   SPAN             RW   [5:0] delay-line span ``S`` (specification, section 4.12)
0x05   STATUS           RO   [7:0] as the ``status`` port
0x06   ERASURES         RO   Erased read beats outside hold, saturating 16 bits
0x07   TA_BEATS         RO   TA read beats outside hold, saturating 16 bits
0x08   PHASE            RO   ``phi[19:4]``
0x09   DELAY            RO   [8:0] the low 9 bits of ``D`` (specification, section 4.3)
0x0A   FREQ             RO   ``f``
0x0B   GAIN             RO   [11:0] ``g``
0x10+j TAPj             RO   ``a(j)``
====== ================ ==== ================================================

All registers are cleared by reset. The two counters are also cleared by a
zone load. The counters and the ERASURE and TA status bits refer to the read
beat in the window register: in cycle ``c`` they see beat ``c - 2``, and a
counter counts it when the loop state received in cycle ``c`` is acquire or
track.

3.2 Partition status
--------------------

The ``status`` port is driven by a register and its bits are listed in the
table below.

===== ============ ========================================================
Bit   Name         Meaning
===== ============ ========================================================
0     OVERFLOW     Sticky; ``D`` went above ``D_MAX``
1     UNDERFLOW    Sticky; ``D`` went below ``D_MIN``
2     ERASURE      The current read beat is not valid
3     LOCKED       Loop state is track and no fault hold is set
4     TA           The current read beat has TA set
5     FILLED       The fill count is complete
7:6   STATE        Loop state as received
===== ============ ========================================================

3.3 Top registers
-----------------

Link register addresses with bit 7 set select the top's registers, listed in
the table below. Addresses with bit 7 clear select the register ``[4:0]`` of
partition ``[6:5]`` (section 3.1). Addresses 0x8A to 0xFF read zero and
ignore writes. All registers are cleared by ``rst_core_n``.

====== ============= ==== ===================================================
Addr   Name          Acc  Fields
====== ============= ==== ===================================================
0x80   CONTROL       RW   [1:0] REF_SELECT
0x81   TARGET0       RW   [7:0] ``T0``, signed
0x82   TARGET1       RW   [7:0] ``T1``, signed
0x83   TARGET2       RW   [7:0] ``T2``, signed
0x84   DEC_LATENCY   RW   [5:0] ``L``; values above 49 act as 49
0x85   ACQ_LENGTH    RW   [15:0] cycles of acquisition; a sector under the
                          acquisition rule acquires for the larger of this
                          and 2,048 cycles from release 1.4, or whole if it
                          is shorter, and whole in release 1.3
                          (specification 5.4)
0x86   SECTOR_LENGTH RW   [15:0] cycles of a sector
0x87   STATUS        RW1C [0] LOAD_REFUSED, [1] SAVE_BLOCKED, [2] REFUSED
                          (sticky, cleared by writing 1); [3] LOADED,
                          [6:4] sequencer state (0 IDLE, 1 ARMED,
                          2 ACQUIRE, 3 TRACK, 4 SAVE, 5 SETTLE), read only
0x88   ZONE          RO   [5:0] loaded zone
0x89   SECTOR_COUNT  RO   [15:0] sectors ended since reset
====== ============= ==== ===================================================

A register read of a partition returns the partition's ``reg_read_data``
four cycles after the top presents the address. Partition registers and the
top's CONTROL, TARGET, DEC_LATENCY and SPAN settings take effect in the cycle
after the write, whatever the loop state; the loops pair errors with the
right beats only while ``DEC_LATENCY`` and every partition's ``SPAN`` agree,
so they are meant to be written in hold.

4. Sequencer link
=================

4.1 Packets
-----------

The link carries 16-bit words in each direction. A word is transferred on
``seq_in`` in a ``clk_seq`` cycle with ``seq_in_valid`` and ``seq_in_ready``
both high, and on ``seq_out`` in a cycle with ``seq_out_valid`` high. A
packet is a header word, marked by the first bit, a payload whose length
follows from the opcode, and a check word. The header's fields are listed in
the table below.

======= ========== ==================================================
Bits    Field      Meaning
======= ========== ==================================================
[15:12] DEST       Destination; ``LINK_ID`` for this block
[11:8]  OPCODE     Command (table below)
[7:0]   ARG        Address, zone or flag
======= ========== ==================================================

The commands are listed in the table below.

====== ============ ======= ================================ ================
Opcode Name         Payload ARG                              Response payload
====== ============ ======= ================================ ================
0x1    REG_WRITE    1       Register address                 --
0x2    REG_READ     0       Register address                 1 word
0x3    TABLE_WRITE  16      [6] word (0 A, 1 B), [5:0] zone  --
0x4    TABLE_READ   0       [6] word, [5:0] zone             16 words
0x5    ZONE_LOAD    0       [5:0] zone                       --
0x6    SECTOR       0       [0] save at the end              --
0x7    LINK_STATUS  0       --                               1 word
====== ============ ======= ================================ ================

A command ignores the ARG bits outside its listed fields, which are bits 7
and 6 of ZONE_LOAD, bits 7 to 1 of SECTOR, bit 7 of TABLE_WRITE and
TABLE_READ, and every bit of LINK_STATUS.

Payload word ``i`` of a table word holds its bits ``[16i+15:16i]``. The check
word is the CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, over the header and payload words, each
taken most significant bit first.

4.2 Parser
----------

The parser applies the following rules to the accepted words.

* Outside a packet, words without the first bit are discarded.
* A header for another destination starts a skip: words are discarded until
  the next header, and nothing is counted.
* A header for this block with an opcode not in the table is malformed.
* A header arriving before the check word of the packet in progress ends
  that packet as malformed and starts a new packet.
* A packet whose check word does not match is malformed.
* A malformed packet is dropped and counted in a 16-bit saturating count,
  which LINK_STATUS returns and only ``rst_seq_n`` clears.
* A good packet is executed once, in the order in which it arrived.
* ``seq_in_ready`` may fall for one cycle after a header that ends a packet,
  while the end of the old packet and the new header are both passed on.

A command acts when it writes a register or a table word, or when it sends
``zone_load`` or ``recentre``. With the decoder idle, the table free and the
sequencer in IDLE, a command acts within 10 ``clk_core`` cycles after the
``clk_seq`` edge that accepts its check word, in either grade. The bound is
one ``clk_seq`` cycle into the command FIFO, up to three ``clk_core`` cycles
through its synchronizer, and up to four in the decoder and the register bus
or the sequencer. ZONE_LOAD and SECTOR received in ARMED are held until 16
ARMED cycles have passed, so that the re-centre has reached
``zone_state_out`` (section 6).

4.3 Responses
-------------

REG_READ, TABLE_READ and LINK_STATUS are answered on ``seq_out`` with a
header (DEST = ``LINK_ID``, the opcode and ARG of the command, with the table
word's written bit in ARG bit 7 for TABLE_READ) marked by
``seq_out_first``, the payload and the check word, formed as for commands.
Responses leave in the order of their commands. LINK_STATUS passes through
``clk_core`` like the other commands, carrying the count as it stood when
its check word passed, so its response keeps its place in that order. Words of one response may be
separated by cycles with ``seq_out_valid`` low. The sequencer side must
always accept a word.

In every cycle with ``seq_out_valid`` low, ``seq_out_first`` is low and
``seq_out_data`` holds the last word sent. A reset of either domain clears
``seq_out_data`` to zero, and it stays zero until the first word after the
reset.

4.4 Flow control
----------------

``seq_in_ready`` is low when the command FIFO has fewer than three free
entries, because the parser's input register and its end mark may each still
need one, and while either domain's side of it is in reset. It falls at the
third to fifth ``clk_seq`` edge after ``rst_core_n`` is asserted, that is,
within five ``clk_seq`` cycles. A word accepted in that window belongs to a
packet cut by the reset and is never executed. A packet whose check word is
accepted after ``rst_seq_n`` is asserted but before ``seq_in_ready`` falls is
executed wholly or not at all. A command that needs the table or the
response FIFO waits for them, and the command FIFO fills behind it.

5. Resets at the ports
======================

What each reset clears and how long it must be held are given in the
specification, section 8. The outputs during each reset and after it are
listed in the table below. A partition output is reset by ``rst_n``, which
follows ``rst_core_n``.

================== ====================== ====================== ==============================
Output             During rst_core_n      During rst_seq_n alone After the reset
================== ====================== ====================== ==============================
``seq_in_ready``   Low. It falls at the   Low (section 4.4).     High once both sides of the
                   third to fifth                                command FIFO are out of reset
                   ``clk_seq`` edge after                        (specification, section 8.2).
                   the pin is asserted,
                   that is, within five
                   ``clk_seq`` cycles
                   (section 4.4).
``seq_out_data``,  The responder and both As during              Both FIFOs are empty, so only
``seq_out_first``, FIFOs are reset        ``rst_core_n``.        commands accepted after the
``seq_out_valid``  (specification,                               reset are answered.
                   section 8.1).
``eq_data``,       Reset with every       Not affected. The      ``eq_valid`` is low, and
``eq_valid``,      ``clk_core`` register  datapath keeps         ``eq_data`` zero, at least
``eq_ta``          (specification,        running.               until the beats read after the
                   section 8.1).                                 fill count is complete reach
                                                                 the port (specification,
                                                                 sections 4.3 and 5.1).
``branch_valid``,  Reset with the         Not affected.          Low for every beat read while
``branch_ta``,     partition.                                    the fill count is incomplete
``lane_valid``                                                   (specification, section 4.3).
``zone_state_out`` Reset with the         Not affected.          DELAY is 128 and every other
                   partition.                                    field zero (specification,
                                                                 section 4.9).
``status``         Reset with the         Not affected.          OVERFLOW and UNDERFLOW clear.
                   partition.                                    FILLED is clear and ERASURE
                                                                 set until the fill count is
                                                                 complete (specification,
                                                                 section 4.3).
================== ====================== ====================== ==============================

No input accepts a transfer during a reset (specification, section 8.1).
Under ``rst_seq_n`` alone the ADC inputs and the decisions are taken as in
normal operation. Every register output is zero from the third ``clk_core``
cycle after ``rst_core_n`` is sampled low at the top and from the fifth in
the partitions, and ``seq_in_ready`` falls within two ``clk_seq`` cycles of
``rst_seq_n`` being sampled low. After ``rst_core_n`` rises, an ADC beat is
stored as real from the partition's first cycle out of reset, and decisions
are heeded from the top's first cycle out of reset.

6. Shared resources
===================

The places where two requests can meet on one address or resource are
listed in the table below with the outcome, and with the section of this
datasheet or of the specification that gives it.

================ ========================== ====================================== ====================
Resource         Requests                   Outcome                                Reference
================ ========================== ====================================== ====================
Zone table       A sequencer load or save   The sequencer is served first and the  Specification 5.5
                 and a link TABLE_WRITE or  link access waits for the next free
                 TABLE_READ in one cycle    cycle. A load therefore reads the word
                                            ahead of the link write, and a save
                                            writes ahead of the link access.
Zone table       Two link table accesses    Served in the order of their commands. Specification 5.5
Zone table       A TABLE_WRITE and a later  Executed in the order of the commands, Section 4.2
                 ZONE_LOAD of the same row  so the load reads the written word.
Partition        A ZONE_LOAD and a later    Executed in the order of the commands, Section 4.2
registers        REG_READ of PHASE, DELAY,  so the read returns the loaded values,
                 FREQ, GAIN, a TAPj or a    also when it waits in the command FIFO
                 counter                    right behind the load.
Top and          A ZONE_LOAD and a REG_READ Executed before the load sets them,    Specification 5.4
partition status of ZONE, STATUS or a       so the read returns ZONE,
                 partition's STATUS that    STATUS.LOADED and the partition's
                 waits in the command FIFO  OVERFLOW, UNDERFLOW and FILLED as
                 right behind the load      they stood before the load.
Zone table       ``rst_core_n`` during a    Every written bit is cleared and the   Specification 7, 8.1
                 table write                table contents are kept. A write whose
                                            packet was cut is never executed.
Zone table       ``rst_seq_n`` during a     The write is executed wholly or not at Specification 7
                 table write                all.
Elastic buffer   Write and read of one word Never while ``D`` is in the legal      Specification 4.3
                 in one cycle               range ``D_MIN`` to ``D_MAX``. Outside
                                            it OVERFLOW or UNDERFLOW is set, and
                                            the fault hold makes every read beat
                                            an erasure until a reset, a zone load
                                            or a re-centre.
Elastic buffer   A read before the fill     The read beat is taken as not real,    Specification 4.3
                 count is complete          whatever the word holds.
Sample delay     Write and read at one      Never for a span ``S`` of 1 to 63.     Specification 4.12,
line             address                    SPAN is a 6-bit field, so 64 cannot be section 3.1
                                            set.
Command FIFO     A word offered while fewer ``seq_in_ready`` is low, and the word  Section 4.4
                 than three entries are     is not transferred until a cycle with
                 free                       ``seq_in_ready`` high.
Response FIFO    A command that needs the   The command waits, and the command     Section 4.4
                 response FIFO while it is  FIFO fills behind it.
                 full
Command decoder  ``rst_seq_n`` while a      The command is cancelled. A command is Specification 7
                 command waits for the      executed wholly or not at all.
                 table or the response FIFO
Command decoder  ``rst_core_n`` while a     The command is never executed, because Specification 8.1
                 command waits              the decoder and both FIFOs are reset.
Registers        A REG_WRITE and a later    Executed in the order of the commands, Section 4.2
                 REG_READ of one register   so the read returns the written value.
Registers        DEC_LATENCY or SPAN        Takes effect in the cycle after the    Section 3.3
                 written outside hold       write. Errors pair with their beats
                                            only while DEC_LATENCY and every SPAN
                                            agree.
Registers        ACQ_LENGTH or              Acts from the next SECTOR command.     Specification 5.4
                 SECTOR_LENGTH written
                 during a sector
Sequencer        ZONE_LOAD or SECTOR in     Executed in IDLE. In ARMED it waits,   Specification 5.4
                 IDLE or ARMED              with the commands behind it, until 16
                                            ARMED cycles have passed, and is then
                                            executed and cancels the armed sector.
Sequencer        ZONE_LOAD or SECTOR in     The command waits, and the commands    Specification 5.4
                 SETTLE, ACQUIRE, TRACK or  behind it wait in the command FIFO.
                 SAVE
Sequencer        SECTOR while no zone is    Refused, and STATUS.REFUSED is set.    Specification 5.4
                 loaded
Sequencer        ``ACQ_LENGTH`` below 2,048 From release 1.4 the sector is         Specification 5.4
                 for the first sector with  acquired for 2,048 cycles, or whole if
                 acquire or track cycles    shorter, and STATUS shows ACQUIRE for
                 after a zone load that set them. Release 1.3 acquires it whole
                 the rule, or after a gap   (gaps of more than 2,500 cycles),
                 of more than 500 cycles    release 1.2 for ``ACQ_LENGTH``
                                            cycles. A refused load changes
                                            nothing.
Sequencer        ZONE_LOAD of the row that  From release 1.4 the load does not set Specification 5.4
                 the last save wrote, with  the rule, so the sector runs with
                 no acquire or track cycle  ``ACQ_LENGTH`` unless its gap is more
                 and no table write from    than 500 cycles. A link write in the
                 the link since the save    load's second or third SETTLE cycle
                                            does not set it, since the row was
                                            read in the first. Release 1.3 sets
                                            the rule at every load of a row.
Sequencer        ZONE_LOAD or SECTOR in the The command is executed and the        Specification 5.4
                 ARMED cycle in which the   sector does not begin.
                 first valid beat would
                 begin the sector
Malformed count  A LINK_STATUS among        The response carries the count as it   Section 4.3
                 malformed packets          stood when the LINK_STATUS check word
                                            passed.
Link input       A packet during            ``seq_in_ready`` is low. A word        Section 4.4,
                 ``rst_core_n``             accepted between the assertion and the specification 7
                                            fall of ``seq_in_ready`` belongs to a
                                            packet cut by the reset, which is
                                            never executed.
Link input       A packet during            ``seq_in_ready`` is low and the parser Section 4.4,
                 ``rst_seq_n``              is reset. A packet cut by the reset is specification 7
                                            never executed.
ADC and          Beats during               The ADC input registers hold erasures  Specification 8.1
decisions        ``rst_core_n``             and the decisions are ignored.
Delay line       SPAN of 0                  Read and write meet on one address;    Specification 4.12
                                            the word read is not specified, so
                                            SPAN must be 1 to 63.
Partition        A write and a read of one  The read returns the old value; the    Section 3.1
registers        register in one cycle      new one is read from the next cycle.
Top STATUS       A write of 1 and the set   The event wins and the bit stays set.  Section 3.3
                 event of a sticky bit in
                 one cycle
Partition        ``zone_load`` and          The load wins; the re-centre is not    Specification 4.9
counters         ``recentre`` in one cycle  applied. A counter event in the cycle
                                            of a zone load is lost with the clear.
Zone table       ``rst_core_n`` asserted in The word holds wholly its old or its   Specification 5.5
                 the cycle of a table write wholly new contents; which one is
                                            free. A packet cut by ``rst_core_n``
                                            is not counted as malformed.
Response FIFO    A response longer than     The response builder pushes its words  Specification 7
                 the FIFO's eight entries   one by one as the FIFO has room, so a
                                            TABLE_READ response never waits for
                                            18 free entries.
Link output      ``rst_seq_n`` while a      The response is cut and not resumed;   Specification 8.1
                 response leaves            the words already sent stand.
Zone table       A TABLE_WRITE of word B    Nothing is written and no written bit  Section 2.5
derivative       (ARG bit 6 set)            is set. The packet is checked and
                                            counted as any other, and the commands
                                            behind it wait for it as for any table
                                            write.
Zone table       A TABLE_READ of word B     Answered in the order of the responses Section 2.5
derivative                                  with ARG bit 7 clear and 16 words of
                                            zero; the macro is not read.
Sequencer,       ZONE_LOAD of the row that  The TABLE_WRITE of word B is not a     Specification 15.2
derivative       the last save wrote, after table write for the acquisition rule:
                 a TABLE_WRITE of word B    the saved-row flag stays set and the
                                            load does not set the rule.
Zone table       A link write of word A and The save is served first; the link     Specification 15.2
derivative       a save in one cycle        write follows and clears the saved-row
                                            flag, so a reload of that row sets the
                                            acquisition rule.
Registers        A REG_WRITE or REG_READ of No register changes; the read returns  Section 2.5
derivative       an address from 0x40 to    0 after four cycles, in its place in
                 0x7F                       the order of the responses.
Registers        A write of 2 or 3 to       Bit 1 is not stored, so reader 0 or 1  Section 2.5
derivative       CONTROL.REF_SELECT         is selected by bit 0 and the read
                                            returns bit 0 alone.
================ ========================== ====================================== ====================
