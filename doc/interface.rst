Kediri-DCE interface
====================

Kediri-DCE takes host records on a 32-bit stream at the west edge and sends compressed data, record indexes and status on a 64-bit stream with credits at the east edge. Configuration commands and status reads travel in-band on these two streams. The speed step and four status levels leave on the north edge in the servo clock domain, and the clocks, resets and test ports are on the south edge. This document specifies everything seen at those ports and in the registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - ``clk_servo``
     - in
     - 1
     -
     - Servo clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core domain reset, active low, asynchronous
   * - ``rst_servo_n``
     - in
     - 1
     -
     - Servo domain reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs
   * - ``host_tvalid``
     - in
     - 1
     - core
     - A beat is offered
   * - ``host_tready``
     - out
     - 1
     - core
     - The block takes the beat offered
   * - ``host_link_up``
     - out
     - 1
     - core
     - The core domain is out of reset and ready
   * - ``host_tdata``
     - in
     - 32
     - core
     - Byte lane i in bits 8i+7 to 8i, lane 0 the first byte
   * - ``host_tkeep``
     - in
     - 4
     - core
     - Lanes that carry a byte
   * - ``host_tlast``
     - in
     - 1
     - core
     - Last beat of a packet
   * - ``host_ttype``
     - in
     - 2
     - core
     - Packet type
   * - ``fmt_tvalid``
     - out
     - 1
     - core
     - A word is sent
   * - ``fmt_tdata``
     - out
     - 64
     - core
     - Word, bit 63 first
   * - ``fmt_tkeep``
     - out
     - 8
     - core
     - Bytes that carry data, bit 7 for bits 63 to 56
   * - ``fmt_tlast``
     - out
     - 1
     - core
     - Last data word of a segment, last index word of a trailer, every status word
   * - ``fmt_ttype``
     - out
     - 2
     - core
     - Word type
   * - ``fmt_tsegment``
     - out
     - 1
     - core
     - Segment of a data or index word, 0 for a status word
   * - ``fmt_link_up``
     - out
     - 1
     - core
     - The core domain is out of reset and ready
   * - ``fmt_credit``
     - in
     - 1
     - core
     - Each cycle high returns one word credit
   * - ``servo_speed_step``
     - out
     - 3
     - servo
     - Tape speed step 0 to 7, binary
   * - ``servo_status``
     - out
     - 4
     - servo
     - Status levels

Every data input goes straight into a flop and every output comes straight from a flop. ``fmt_tdata``, ``fmt_tkeep``, ``fmt_tlast``, ``fmt_ttype`` and ``fmt_tsegment`` have a meaning only in a cycle with ``fmt_tvalid`` high.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Revision B
   * - ``host_``
     - ``clk_core``
     - 0.0 to 3.3
     - 0.0 to 3.3
     - 0.0 to 4.2 in and out
   * - ``fmt_``
     - ``clk_core``
     - 0.0 to 3.3
     - 0.0 to 3.3
     - 0.0 to 4.2 in and out
   * - ``servo_``
     - ``clk_servo``
     -
     - 0.0 to 9.0
     - Unchanged
   * - ``scan_``
     - ``shift`` mode, 40 ns
     - 0.0 to 10.0
     - 0.0 to 10.0
     - Unchanged

Delays count from the mean clock arrival at the block's port registers. Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

Host stream
-----------

The block takes a beat in every cycle in which ``host_tvalid`` and ``host_tready`` are both high, and places no other rule on ``host_tvalid``. ``host_tready`` is high only while the link is up, the pipeline is not frozen and the ingress can take a beat. It may be low in any cycle, it is never high in two cycles in a row, and it stays low while a configuration command waits to be executed. The block therefore takes at most one beat in two cycles, which with full beats is still twice the byte rate.

A packet is the beats up to and including the one with ``host_tlast``. Its type is ``host_ttype`` of its first beat, and the types of later beats are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``host_ttype``
     - Packet
     - Content
   * - 0
     - Data record
     - The bytes of the lanes with keep set, in ascending lane order, over all beats of the packet. Any keep pattern is allowed on any beat, and a beat with keep 0 adds no byte. A record with no byte is an empty record.
   * - 1
     - File mark
     - Data and keep are ignored. A file mark is normally one beat.
   * - 2
     - Configuration
     - One command per beat. Keep is ignored.
   * - 3
     - Reserved
     - Beats are taken and dropped. Each sets ``STATUS[2]`` and counts in ``RESERVED_BEATS``.

.. list-table:: Configuration command
   :header-rows: 1
   :widths: 20 80

   * - ``host_tdata`` bits
     - Field
   * - 31
     - 1 write, 0 read
   * - 30:24
     - Ignored
   * - 23:16
     - Register address
   * - 15:0
     - Write data, ignored by a read

Commands execute in order. A command executes only when no byte of an earlier record remains ahead of the packer, so a write acts exactly from the next record on. A read makes one status word, with the register's value at the time it executes.

Egress stream
-------------

The block sends a word in every cycle in which ``fmt_tvalid`` is high. There is no ready signal, and the formatter must take every word, which the credits guarantee.

The block keeps an 8-bit credit count, which is zero after a core reset. Each cycle with ``fmt_credit`` high adds one credit if ``fmt_link_up`` is 1 in that cycle and the count is below 255, and each word sent takes one. ``fmt_tvalid`` is high only while the count is above zero. A credit returned while ``fmt_link_up`` is low or the count is 255 is ignored. The formatter must keep at most 255 credits outstanding, counted as credits returned less words received since ``fmt_link_up`` last rose.

.. list-table:: Words
   :header-rows: 1
   :widths: 10 10 32 20 16 12

   * - Word
     - ``fmt_ttype``
     - ``fmt_tdata``
     - ``fmt_tkeep``
     - ``fmt_tlast``
     - ``fmt_tsegment``
   * - Data
     - 0
     - 64 bits of the segment's bit stream, the first bit in bit 63
     - 0xFF, or the leading bytes that hold symbol bits in a padded word
     - Last data word of the segment
     - Segment
   * - Index
     - 1
     - ``{8'h00, entry number[7:0], entry[47:0]}``
     - 0xFF
     - Last entry of the trailer
     - Segment
   * - Status
     - 2
     - ``{address[7:0], 40'h0, data[15:0]}``
     - 0xFF
     - 1
     - 0

``fmt_ttype`` 3 is never sent. When several words are ready, a status word goes first, then a data word, then an index word. An index word is sent only when no data word that the block has already taken for staging is unsent.

Data words
~~~~~~~~~~

Data words carry the symbol stream of :doc:`spec`, in the sections on symbols and on the packer and segments. Symbols are packed MSB first and records back to back, and a record's first bit follows the previous record's end control or padding. A flushed record and a file mark end with zero padding to the end of their word. That word has a keep of the leading ``ceil(used bits / 8)`` bytes, counting every used bit of the word, those of earlier records too, and a keep of 0xFF when the end control ends exactly at bit 64. Every other data word has a keep of 0xFF. The data words of a segment are sent in order, and the n-th data word of a segment (from 0) is its word n.

Segments
~~~~~~~~

The block fills segments 0 and 1 alternately, from segment 0 after every core reset. A segment holds 1 to 1,024 data words and 1 to 256 index entries, and each segment is one dataset for the formatter.

- A segment's data words come first, the last one with ``fmt_tlast``.
- After its last data word, the segment's entries follow as index words in entry order, numbered from 0, the last one with ``fmt_tlast``.
- Data words of the next segment may come before or between these index words. ``fmt_tsegment`` tells them apart, and the formatter collects both segments at once.
- With nothing else to send, the first index word of a trailer leaves the ports 5 cycles after the segment's last data word, and then 4 index words leave in every 5 cycles.
- A segment takes new words only after its last data word and its trailer have been sent.

Index entries
~~~~~~~~~~~~~

A record has one entry in each segment that holds at least one of its bits.

.. list-table:: Index entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:45
     - Zero
   * - 44
     - EMPTY, a data record with no byte
   * - 43
     - FLUSHED, a flushed record (end code 1) or a file mark (end code 2)
   * - 42
     - FILE_MARK
   * - 41
     - END, the record ends in this segment
   * - 40
     - START, the record begins in this segment
   * - 39:30
     - Word offset in the segment of the piece's first bit
   * - 29:24
     - Bit offset of that bit in its word, 0 for bit 63
   * - 23:0
     - In an entry with END, the record's input bytes modulo 2^24, else 0

EMPTY, FLUSHED and FILE_MARK are set only in an entry with END. An entry without END has START if the record begins in its segment and no flag otherwise, and a byte count of 0. A piece that continues a record from the segment before has word and bit offset 0 and no START. A file mark's entry has START, END, FILE_MARK and FLUSHED, and a byte count of 0. A file mark or an empty record whose end control is cut by a segment close has two entries, a START piece in the first segment and an entry with END and its flags in the next.

Status words
~~~~~~~~~~~~

A status word answers one read command and carries the register's value when the command executed. Narrower fields are zero-extended to 16 bits.

Registers
---------

Registers are 16 bits wide and are reached by configuration commands. Unlisted addresses read 0 and ignore writes, writes to read-only registers are ignored, and bits outside the listed fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B44
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - [0] ``FLUSH``, every record is flushed. [1] ``PASSTHROUGH_ENABLE``.
   * - 0x02
     - ``STEP_BASE``
     - RW
     - 0x0080
     - [10:0] Fill level in words at which step 1 begins
   * - 0x03
     - ``STEP_SHIFT``
     - RW
     - 0x0007
     - [3:0] Log2 of the words per further step. A value above 10 is stored, read and used as 10.
   * - 0x04
     - ``STEP_HYST``
     - RW
     - 0x0020
     - [10:0] Hysteresis in words
   * - 0x05
     - ``STEP_DWELL``
     - RW
     - 0x0100
     - [15:0] Minimum ``clk_core`` cycles between step changes, read back as written. From A1 on, a value below 16 acts as 16. On A0 the host keeps it at 16 or more.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0000
     - [0] Segment 0 busy. [1] Segment 1 busy. [2] Reserved type seen, cleared when read. [3] Pass-through active. [6:4] Speed step. [7] Pipeline frozen.
   * - 0x09
     - ``RECORDS``
     - RO
     - 0
     - Records and file marks completed by the packer, wrapping at 16 bits
   * - 0x0A
     - ``BYTES_IN``
     - RO
     - 0
     - Data record bytes taken, low 16 bits
   * - 0x0B
     - ``WORDS_OUT``
     - RO
     - 0
     - Data words handed to staging, bypassed ones included, low 16 bits
   * - 0x0C
     - ``FILL``
     - RO
     - 0
     - Staging fill level F in words
   * - 0x0D
     - ``RESERVED_BEATS``
     - RO
     - 0
     - Reserved-type beats dropped, wrapping at 16 bits

A segment is busy from its first data word or index entry until its trailer has been sent. Pass-through is active from a switch to scheme 2 until the switch back or the end of that record. ``CONTROL`` is sampled at the start of each record and acts from the next record. The ``STEP_`` registers act on the buffer manager from the cycle after the write.

Speed step and status
---------------------

The fill level F is the number of data words written into staging, bypassed words included, and not yet taken by the egress, 0 to 2,048. The target step for a fill level x is

::

   T(x) = 0                                            if x < STEP_BASE
   T(x) = min(7, 1 + ((x - STEP_BASE) >> STEP_SHIFT))  otherwise

The step S is 0 after a core reset. S becomes S+1 when ``T(F) > S`` and S-1 when ``T(F + STEP_HYST) < S``, and two changes are at least D ``clk_core`` cycles apart. From A1 on, D is max(``STEP_DWELL``, 16), so that a ``STEP_DWELL`` of 0 to 15 acts as 16. On A0, D is ``STEP_DWELL`` as written, and 0 or 1 lets S change in every cycle. A core reset ends a running dwell, so the first change after it is not held back. A change of F reaches S within 4 ``clk_core`` cycles when the dwell is over.

The step crosses to ``clk_servo`` in Gray code. The servo side takes a value only when it has sampled it in two consecutive ``clk_servo`` cycles, and ``servo_speed_step`` shows a new S at the fourth ``clk_servo`` edge counted from the first one that samples it, within 6 ``clk_servo`` cycles of the change. A step held for 16 ``clk_core`` cycles (133 ns) is sampled at least six times by ``clk_servo``, so the servo side sees every step twice in a row and shows each one.

From A1 on, ``servo_speed_step`` therefore changes by one step at a time, except that a core reset takes it to 0 directly, and two of its changes are at least D ``clk_core`` cycles less one ``clk_servo`` period apart (D x 8.333 ns - 20 ns, 113 ns for D = 16). The period is taken off because the sampling edge that shows a change can fall up to one ``clk_servo`` period later for one change than for the next.

On A0 the same holds only while the host keeps ``STEP_DWELL`` at 16 or more, since the block doesn't enforce it there. With a smaller value the step may change faster than the crossing samples it. The servo side still shows only a value that it has seen twice in a row, but ``servo_speed_step`` may then skip steps or lag behind S.

.. list-table:: ``servo_status``
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Level
   * - 0
     - Core link up, as ``host_link_up``
   * - 1
     - Staging empty, F = 0 and no closed segment with data or a trailer still to send
   * - 2
     - Pipeline frozen
   * - 3
     - Pass-through active

Each status bit follows its level within 4 ``clk_servo`` cycles. A level that lasts less than one ``clk_servo`` cycle may be missed. Through a core reset staging is empty and the other levels are 0. With the servo domain out of reset, ``servo_status[1]`` is therefore 1 from at most 4 ``clk_core`` plus 4 ``clk_servo`` cycles after the fall of ``rst_core_n`` until words are written again after the link is up, and the other bits are 0 through the reset. On A0 ``servo_status[1]`` reads 0 through a core reset and rises a few cycles after its release.

Reset and link
--------------

A core reset takes effect within four ``clk_core`` cycles of the fall of ``rst_core_n``. From then on ``host_tready``, ``host_link_up``, ``fmt_tvalid`` and ``fmt_link_up`` are 0, and they change only at clock edges. In ``test_mode`` the reset clears the block's state at the fall of ``rst_core_n`` itself, and the port controls fall at the next ``clk_core`` edge. A beat taken at that edge is dropped. A word sent at that edge arrives as a data word with ``fmt_tdata``, ``fmt_tkeep``, ``fmt_tlast`` and ``fmt_tsegment`` at 0, and the formatter drops it with its open datasets, since ``fmt_link_up`` falls at the same edge. On A0, in ``test_mode``, ``fmt_tvalid`` and ``fmt_link_up`` fall with ``rst_core_n`` between clock edges, so no word is sent at that edge, while ``host_tready`` and ``host_link_up`` fall at the next ``clk_core`` edge. Beats taken and words sent before then are real transfers, and the core reset then clears everything that the block held. The link stays down through the reset and while the head table is cleared after it. ``host_link_up`` and ``fmt_link_up`` rise together at most 520 ``clk_core`` cycles after ``rst_core_n`` rises, with the credit count at zero, the registers at their reset values and segment 0 next. No beat is taken and no word is sent while the link is down.

A servo reset takes effect within four ``clk_servo`` cycles of the fall of ``rst_servo_n``. From then on both servo outputs are 0, changing only at clock edges. After ``rst_servo_n`` rises they follow the core's step and status again, within 10 ``clk_servo`` cycles for the step and 8 for the status.

The minimum length of each reset is given in :doc:`spec`, in its section on resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two positions in flight on the same bucket
     - Each lookup sees every earlier insertion. The output is as if positions were handled one at a time in order. A head-table read of the bucket that is written in the same cycle is dropped, and the bucket is forwarded.
   * - A history word written and read in one slot
     - The read is not made, and the bytes come from the window of recent bytes, with the same outcome.
   * - Read and write of one staging bank in one cycle
     - The write goes first and the read retries in the next cycle. No word is lost or reordered.
   * - A segment's index memory
     - Written only while the segment is open and read only after it has closed, so the two never meet.
   * - Configuration write behind a record still in the pipeline
     - Held, with ``host_tready`` low, until no byte of earlier records remains ahead of the packer. The write acts from the next record.
   * - Reserved beat in the cycle of a ``STATUS`` read
     - The status word has ``STATUS[2]`` as it was before that cycle, and the flag is set afterwards.
   * - Counter read in the cycle of a counted event
     - The status word has the count before the event, and the event is counted.
   * - ``STEP_DWELL`` written while a dwell runs
     - The running dwell keeps its length. The new value counts from the next step change.
   * - Status read against data words still queued
     - The order is free. A status word may overtake data words of earlier records. Status words keep their own order.
   * - Index trailer of segment N against data of segment N+1
     - The order is free. ``fmt_tsegment`` tells them apart, data words keep their order and index words keep entry order. An index word waits while any data word already taken for staging is unsent.
   * - A segment needed again before its trailer is sent
     - The pipeline freezes until the trailer has been sent.
   * - Credit returned in the cycle a word is sent
     - Both count, and the credit count is unchanged.
   * - Credit returned at a count of 255
     - Ignored. The formatter must not have more than 255 credits outstanding.
   * - Credits across a core reset
     - The count goes to zero and stays there while the link is down, and credits returned meanwhile are ignored. When ``fmt_link_up`` falls the formatter takes back every credit it had given, and after ``fmt_link_up`` rises it gives credits afresh.
   * - Credits across a formatter reset
     - The formatter's credit state is reset only together with ``rst_core_n``. A formatter reset without a core reset must keep its credit state.
   * - Credits across a servo reset
     - No effect.
   * - Beat offered or credit returned in the first cycle after a core reset ends
     - Neither is taken, since the link is still down. A beat is taken only once ``host_tready`` rises, which is no earlier than the link.
   * - Step change during a core reset
     - The step goes to 0 directly, and the servo side takes 0 after its filter.

Link loss and resend
--------------------

A core reset drops everything that the block holds and, through the link rules, the formatter's open datasets. These rules make every record that the host sent reach tape exactly once and in order.

- The formatter reports a record to the host when the entry with its END is in a closed dataset. A dataset is closed when its trailer has been received up to the index word with ``fmt_tlast``.
- The host keeps every record and file mark until the formatter has reported it.
- When ``fmt_link_up`` falls, the formatter takes back all credits and drops every dataset whose trailer it has not fully received. It also discards every piece of a record whose END is not in a closed dataset. Such pieces lie at the end of its last closed dataset, or of several closed datasets for a record longer than a segment.
- When ``host_link_up`` falls, the host stops. Once the link is up again, it writes its configuration again and resends from the first record that was not reported, in the original order.
