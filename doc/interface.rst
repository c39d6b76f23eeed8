Belukha-FCE interface
=====================

Belukha-FCE takes four Fibre Channel receive streams from the PCS quad and
delivers every frame to one of eight back-end queues of the buffer manager.
This page gives what is seen at the top-level ports and registers, in enough
detail to verify the block from it. All times are in cycles of ``clk``
(8.33 ns) unless a TCK cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously and released through a
       synchronizer
   * - ``rxP_data`` (P = 0 to 3)
     - in
     - 32
     - ``clk``
     - Transmission word of port P, ``data[31:24]`` is the first character
   * - ``rxP_ctrl``
     - in
     - 4
     - ``clk``
     - Control-character flags, bit 3 for ``data[31:24]``
   * - ``rxP_valid``
     - in
     - 1
     - ``clk``
     - A word is present. The PCS cannot be stalled
   * - ``queueQ_data`` (Q = 0 to 7)
     - out
     - 36
     - ``clk``
     - ``{port[1:0], end, start, data[31:0]}``
   * - ``queueQ_valid``
     - out
     - 1
     - ``clk``
     - A word is offered. Once high, it stays high, with ``queueQ_data``
       unchanged, until the word moves
   * - ``queueQ_ready``
     - in
     - 1
     - ``clk``
     - The buffer manager takes the word. A word moves when valid and ready
       are both high
   * - ``config_data``
     - in
     - 32
     - ``clk``
     - Configuration stream word
   * - ``config_valid``
     - in
     - 1
     - ``clk``
     - A configuration word is offered
   * - ``config_ready``
     - out
     - 1
     - ``clk``
     - The decoder takes the word
   * - ``test_clk``
     - in
     - 1
     -
     - 200 MHz test clock, used only in shift
   * - ``test_mode``
     - in
     - 1
     - static
     - High in shift and capture
   * - ``scan_enable``
     - in
     - 1
     - static
     - High in shift. Changes only while ``clk`` and ``test_clk`` are stopped low
   * - ``scan_phase``
     - out
     - 1
     - ``test_clk``
     - High while the next rising edge of ``test_clk`` makes a ``shift_phase0``
       pulse. High whenever ``scan_enable`` is low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - phase
     - Scan chains. Chains 0 to 7 are the top's, on ``shift_phase0``. Chains
       8N+8 to 8N+15 belong to ``u_portN``, on ``shift_phaseN``
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 test access port, 20 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low

Receive words
-------------

A word counts only when ``rxP_valid`` is high. A word is a control word when
``rxP_ctrl[3]`` is high, and it is an ordered set when ``data[31:24]`` is
K28.5 (``0xBC``). The other ``rxP_ctrl`` bits are ignored.

.. list-table:: Ordered sets that are recognized
   :header-rows: 1

   * - Kind
     - ``data[23:16]``
     - ``data[15:8]`` and ``data[7:0]`` (equal)
   * - SOF
     - ``0xB5``
     - ``0x57`` SOFi1, ``0x55`` SOFi2, ``0x56`` SOFi3, ``0x37`` SOFn1,
       ``0x35`` SOFn2, ``0x36`` SOFn3, ``0x17`` SOFc1, ``0x58`` SOFf
   * - EOF
     - ``0x95``, ``0xB5``, ``0x8A`` or ``0xAA``
     - ``0xD5`` EOFn (EOFni with ``0x8A``/``0xAA``), ``0x75`` EOFt,
       ``0xF5`` EOFa

Outside a frame every word but a SOF is ignored (idles, primitive signals and
stray data). Inside a frame a data word is a frame word and an EOF ends the
frame. Any other control word inside a frame also ends it, with a framing
error, and does not start a frame even if it is a SOF.

Frame word 0 is the SOF. The header is frame words 1 to 6. The last word
before the EOF is the CRC word. The fields that are used are:

.. list-table::
   :header-rows: 1

   * - Field
     - Word
     - Bits
   * - R_CTL
     - 1
     - ``[31:24]``
   * - S_ID
     - 2
     - ``[23:0]``
   * - TYPE
     - 3
     - ``[31:24]``
   * - F_CTL First_Sequence
     - 3
     - ``[21]``
   * - F_CTL Last_Sequence (from release 1.1)
     - 3
     - ``[20]``
   * - SEQ_ID
     - 4
     - ``[31:24]``
   * - SEQ_CNT
     - 4
     - ``[15:0]``
   * - OX_ID
     - 5
     - ``[31:16]``
   * - RX_ID
     - 5
     - ``[15:0]``
   * - FCP_LUN, first word (the LUN word)
     - 7
     - ``[31:0]``

A frame opens an exchange when its SOF is SOFi1, SOFi2 or SOFi3 and F_CTL
First_Sequence is set. A frame is an FCP command when it opens an exchange,
R_CTL is ``0x06`` and TYPE is ``0x08``. The LUN of a command is
``LUN word[22:16]`` (0 to 127). A LUN word with any of bits ``[31:23]`` set
is out of range and is denied.

A frame of fewer than 9 words (SOF, six header words, CRC and EOF) is a runt.
It is dropped whole and counted, and nothing of it is delivered. A command of
9 words has no LUN word and is denied with the masked-LUN reason, whatever its
CRC word reads as and however late its EOF comes. There is no
upper length limit and no minimum gap between frames: an EOF can be followed
at once by the next SOF, on every port at once.

CRC
~~~

The CRC is CRC-32 as in IEEE 802.3 (reflected polynomial ``0xEDB88320``,
initial value ``0xFFFFFFFF``, final complement). It covers the bytes of the
header and payload, each word taken as ``data[31:24]``, ``data[23:16]``,
``data[15:8]``, ``data[7:0]``. If ``c`` is that CRC, the CRC word is
``{c[7:0], c[15:8], c[23:16], c[31:24]}``. The same CRC taken over the
header, payload and CRC word is then the residue ``0x2144DF1C``, which is the
check that the partition makes. A frame that fails the check, or that ends
with a framing error, is still delivered, but its EOF word is replaced by
``0xBC8AD5D5`` (EOFni), and it is counted.

Delivered frames
----------------

Each frame goes to one back-end queue as a sequence of queue words. The first
word is a descriptor in place of the SOF (``start`` = 1), the frame words 1 to
N-2 follow unchanged, and the EOF word comes last (``end`` = 1). ``port`` is
the receive port. Words of different ports can interleave on one queue, but
the words of one port on one queue keep their order, and frames of one port
on one queue keep their arrival order.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:24]``
     - SOF code (``data[15:8]`` of the SOF word)
   * - ``[23:20]``
     - Steering reason
   * - ``[19:16]``
     - Zero
   * - ``[15:8]``
     - Gap (reasons 2 and 3), saturating at 255, else zero
   * - ``[7:0]``
     - Exchange set index of the frame

.. list-table:: EOF word as delivered
   :header-rows: 1

   * - Case
     - Word
   * - Good CRC
     - The received EOF word
   * - Bad CRC or framing error
     - ``0xBC8AD5D5``
   * - Frame cut by overflow (abort EOF)
     - ``0xBC95F5F5``

.. list-table:: Steering reasons
   :header-rows: 1

   * - Code
     - Reason
     - Queue
     - Table update
   * - 0
     - In order, or the first frame of a new sequence
     - Entry's queue
     - Yes, or a close (from release 1.1)
   * - 1
     - New exchange (opening frame, allocated or re-opened)
     - Login entry's queue for a command, ``open_queue`` otherwise
     - Yes
   * - 2
     - Out of order, gap tracked in the set's bitmap
     - Entry's queue
     - Yes, or a close (from release 1.1)
   * - 3
     - Out of order, gap not tracked
     - Entry's queue
     - Yes, or a close (from release 1.1)
   * - 4
     - Late (SEQ_CNT behind the expected count)
     - Entry's queue
     - Yes, recency only
   * - 8
     - Unknown exchange (miss by a frame that does not open one)
     - ``exception_queue``
     - No
   * - 9
     - Alias (tag hit, RX_ID differs)
     - ``exception_queue``
     - No
   * - 10
     - Table full (miss, both ways valid, the least recently used way owns
       the bitmap)
     - ``exception_queue``
     - No
   * - 11
     - Unknown source (command whose S_ID is not in the login table)
     - ``exception_queue``
     - No
   * - 12
     - Masked LUN (command whose LUN is masked, out of range, or missing)
     - ``exception_queue``
     - No

For a command, unknown source is checked first, then masked LUN, then table
full.

Exchange table
--------------

Each port has its own two-way exchange table of 256 sets, with one 32-bit
arrival bitmap per set. The set index and the 18-bit partial tag come from
S_ID and OX_ID::

    index = OX_ID[7:0] ^ OX_ID[15:8] ^ S_ID[7:0] ^ S_ID[15:8] ^ S_ID[23:16]
    tag   = {OX_ID[15:8] ^ S_ID[23:16], OX_ID[7:0] ^ S_ID[15:8], S_ID[9:8]}

Two exchanges of one source never share an index and a tag. Two exchanges
alias only if they agree in ``S_ID[7:0]``, ``S_ID[9:8]`` and both folded
bytes of the tag, which for unrelated keys has a probability of 2^-18 for each
valid entry of the set. An aliasing frame is accepted only if its RX_ID equals
the entry's or the entry has not learned its RX_ID yet, so a frame with a
learned RX_ID is mis-steered with a probability of at most 2 x 2^-18
(7.6e-6) times the chance that the RX_IDs agree.

.. list-table:: Exchange entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - valid
   * - ``[62:45]``
     - tag
   * - ``[44]``
     - lru: set when this way was used more recently than the other
   * - ``[43]``
     - owner: this exchange's sequence owns the set's bitmap
   * - ``[42:27]``
     - RX_ID (``0xFFFF`` until learned)
   * - ``[26:19]``
     - expected SEQ_ID
   * - ``[18:3]``
     - expected SEQ_CNT
   * - ``[2:0]``
     - steering queue

Lookup rules
~~~~~~~~~~~~

A way hits when it is valid and its tag equals the frame's. Way 0 wins if
both hit. With the hit entry E and the frame's fields:

1. A frame that opens an exchange and hits re-opens E. A frame that opens an
   exchange and misses takes an invalid way (way 0 first), else the way whose
   lru bit is clear (way 0 if both are equal). If that way owns the bitmap the
   frame is refused with reason 10. A re-opened or allocated entry becomes
   ``{valid 1, tag, lru 1, owner 0, RX_ID of the frame, SEQ_ID, SEQ_CNT + 1,
   queue}`` with reason 1.
2. A frame that does not open an exchange and misses gets reason 8. One that
   hits with an RX_ID other than E's, while E's RX_ID is not ``0xFFFF``, gets
   reason 9.
3. Otherwise the frame is steered to E's queue, and E learns the frame's
   RX_ID if E's is ``0xFFFF`` (a late frame excepted, see below). If SEQ_ID differs from E's, a new sequence
   starts: expected SEQ_ID becomes SEQ_ID, expected SEQ_CNT becomes
   SEQ_CNT + 1, E gives up the bitmap if it owns it, and the reason is 0.
4. With the same SEQ_ID, let d = (SEQ_CNT - expected SEQ_CNT) mod 2^16.

   * d = 0: in order, reason 0. If E owns the bitmap B, let n be the number of
     consecutive ones in B from bit 0. Expected SEQ_CNT becomes
     SEQ_CNT + 1 + n and B becomes ``B >> (n + 1)``. E gives up the bitmap
     when the new B is zero. Without the bitmap, expected SEQ_CNT becomes
     SEQ_CNT + 1.
   * 1 <= d <= 32: out of order with gap d. If E owns the bitmap, or no way
     of the set owns it, E takes it (owner set), bit d-1 of B is set and the
     reason is 2. Expected SEQ_CNT is unchanged. A frame that takes a free
     bitmap starts it from zero. If the other way owns the bitmap the reason
     is 3.
   * 33 <= d <= 32767: out of order beyond the bitmap, reason 3.
   * A frame with reason 3 moves expected SEQ_CNT to SEQ_CNT + 1, so the
     frames that it overtook then count as late, and E gives up the bitmap if
     it owns it. B itself is not changed.
   * d >= 32768: late, reason 4. Nothing changes but recency, and E does not
     learn the RX_ID.

Every frame that is steered with reasons 0 to 4 sets its way's lru bit and
clears the other way's. Only a way that owns the bitmap reads or writes it,
so a bitmap left by an owner that gave it up is never read again. Until a
frame takes such a bitmap, the value that a table read of it shows is not
specified.

Updates and forwarding
~~~~~~~~~~~~~~~~~~~~~~

A frame's update is committed when its EOF leaves the lookup buffer with a
good CRC, and withdrawn if the frame fails its CRC, is a runt, is dropped, is
cut or goes to the exception queue. Every lookup sees the updates of all
earlier frames of its port that commit, whether or not they are written yet,
so the result is the same as if each frame were looked up after the previous
one had committed. The partition never stalls the receive stream for this.

Closing an exchange
~~~~~~~~~~~~~~~~~~~

This is the behaviour from release 1.1. In release 1.0 no exchange is
closed: a way stays valid until a new exchange replaces it, and one that owns
its set's bitmap keeps it, so a new exchange that must take that way is
refused with reason 10.

The last frame of an exchange closes it. That is a frame that ends with EOFt
(``data[23:16]`` = ``0x95`` or ``0xB5``, ``data[15:8]`` = ``0x75``), has
F_CTL Last_Sequence set, passes its CRC and is steered with reason 0, 2 or 3.
EOFt alone ends a sequence, not the exchange, so a frame without
Last_Sequence closes nothing. The closing frame is steered exactly as without
the close. When its update commits, the way is written with valid 0 and
owner 0, and every other field as the frame's update would write it (tag,
RX_ID, SEQ_ID, SEQ_CNT and queue), with the lru bits set as for any steered
frame. The bitmap is written as without the close, and nobody reads it until
a frame takes the free bitmap and starts it from zero. The set's bitmap is
free after the close if the closed way owned it. The following frames never
close:

* a frame that opens an exchange (reason 1), because a command ends its
  single-frame sequence with EOFt;
* a late frame (reason 4), which changes nothing but recency;
* a frame that goes to the exception queue (reasons 8 to 12), and a denied
  command;
* a frame with a bad CRC or a framing error, a runt, a frame that is cut and
  a frame that is dropped (sweep or abort).

A close is an update like any other, so a later lookup sees it whether it
comes after the write, in the cycle after the write or while the close is
still pending. A frame of the closed exchange then misses. It gets reason 8
and goes to the exception queue, unless it opens an exchange, in which case
it is allocated by lookup rule 1 like any opening frame (it may take the
freed way or the other one, or be refused with reason 10 if the victim way
owns the bitmap). The forwarding never stalls the receive stream for a close.
Table reads show the SRAMs as written, so a read of the entry shows the close
only after the update has been written, as for any update.

Frames of an exchange that are still missing when its EOFt frame closes it
(after a gap, reason 2 or 3) are unknown afterwards and get reason 8. The
back end sees them in the exception queue with their exchange's S_ID and
OX_ID.

Admission
---------

The login table maps S_ID to an initiator number and a steering queue. It is
two-way, with 256 sets indexed by ``S_ID[7:0] ^ S_ID[15:8]`` and tagged by
``S_ID[23:8]``, so a hit is exact.

.. list-table:: Login entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31]``
     - valid
   * - ``[30:28]``
     - steering queue for the initiator's new exchanges
   * - ``[27:24]``
     - zero
   * - ``[23:16]``
     - initiator number
   * - ``[15:0]``
     - ``S_ID[23:8]``

Way 0 wins if both ways hit. The LUN mask holds 128 bits for each of the 256
initiators. A set bit permits the LUN. A command is admitted when its S_ID
hits, its LUN is in range and its bit is set.

The four partitions share the login table and the LUN mask. Requests of
partitions that arrive together are served in round-robin order, and the order
does not change any result, because lookups only read. With all four ports
aligned, a request waits at most three cycles. Runt commands back to back can
leave a port with the LUN request of one command and the login of the next
both waiting. Each port's LUN requests and login results are served in order,
up to two of each, and every LUN request gets exactly one reply.

Latency
-------

Without contention the descriptor of a command is valid at its queue pins 10
cycles after the LUN word is at the receive pins (the specification's bound is
16). A command is decided only once the word after its LUN word has arrived,
so valid-low cycles between the two add to this latency cycle for cycle. A
frame leaves the lookup buffer only once it holds 9 words or has ended. A
frame that is not a command is no slower than a command of the same length.

Back-end queues
---------------

Each queue output holds at least three words, so that ``queueQ_ready`` can
stop it at any time without loss. With ``queueQ_ready`` held high and the
frames spread so that no two ports share a queue, every port sustains one word
per cycle with back-to-back minimum frames. When several ports share a queue,
the queue grants the ports in round-robin order and the order in which their
words interleave is free.

Each port keeps eight steering queues of ``QUEUE_ENTRIES`` words (4) and a
lookup buffer of 16 words that holds a frame's leading words until its queue
is known. When a frame's steering queue has no room, the frame waits in the
lookup buffer. When a word arrives and the lookup buffer is full, the frame of
that word is cut and counted. Older frames that are held are never cut.

* If none of the cut frame's words has left the lookup buffer, the whole frame
  is removed and nothing of it is delivered.
* Otherwise the rest of the frame is discarded, and an abort-pending flag is
  set for its steering queue. The abort EOF (``0xBC95F5F5``) is the next word
  written to that steering queue. Until it is written, the port's later frames
  for that queue are dropped whole and counted, and frames for other queues
  go on.

Configuration stream
--------------------

The configuration stream only writes. A packet is two words: a header
``{opcode[31:28], 12'h000, address[15:0]}`` with opcode ``0x1``, then the data
word. Bits 27 to 16 of a header are ignored. A header with another opcode is
counted as an error and dropped, and the next word is taken as a header. A
write to an address that is read-only or not mapped is counted as an error
and has no effect. ``config_ready`` is low during reset, during the clearing
sweep and while the previous write is being done. A write to a port's CONTROL register applies to the frames whose
steering is decided after the write is done, and for frames in flight the
outcome is free.

A configuration write to a table entry waits for a cycle in which no lookup
uses that SRAM, because lookups always win. A lookup whose SRAM read comes
before the write sees the old entry, and one after it the new entry. With
runt commands of five words back to back on all four ports and one REGACC
access served first, the entry is written within 20 cycles of the data word
being taken, and ``config_ready`` is high again within 24 cycles. Other
legal traffic can hold a table longer: a write behind an exchange-table
REGACC read while that port commits its own frames was seen at 22 cycles
(``config_ready`` at 26), and a LUN mask write behind runt commands of mixed
lengths has no derived bound. A lookup that starts after the write sees the
new entry, and for an earlier one the outcome is free.

Address map
-----------

Addresses are 16-bit word addresses. The TAP's register access reaches every
address. The configuration stream writes the writable ones. A register access
to any table during the clearing sweep or a BIST run waits until the sweep
ends and is then done.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - ``0x0000`` + ``0x1000`` x P
     - Registers of port P (below)
     - see below
   * - ``0x4000`` to ``0x40FF``
     - Top registers (below)
     - see below
   * - ``0x5000`` + ``0x100`` x way + set
     - Login entry
     - read, write
   * - ``0x6000`` + 4 x initiator + word
     - LUN mask word; bit i of word k permits LUN 32k + i
     - read, write

.. list-table:: Port registers (offset within the port's range)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - ``0x000``
     - CONTROL
     - read, write
     - ``[2:0]`` exception_queue (reset 7), ``[6:4]`` open_queue (reset 0)
   * - ``0x001``
     - STATUS
     - read
     - ``[0]`` sweep active, ``[12:8]`` lookup buffer words now,
       ``[20:16]`` peak lookup buffer words since reset
   * - ``0x002``
     - FRAMES_RECEIVED
     - read
     - SOFs that start a frame outside reset (a SOF inside a frame is not
       counted)
   * - ``0x003``
     - FRAMES_STEERED
     - read
     - Descriptors written to a steering queue
   * - ``0x004``
     - FRAMES_CUT
     - read
     - Frames cut by lookup buffer overflow
   * - ``0x005``
     - FRAMES_DROPPED_ABORT
     - read
     - Frames dropped while their queue's abort EOF was pending. A frame
       whose drop was decided before it was cut counts here and in
       FRAMES_CUT
   * - ``0x006``
     - FRAMES_DROPPED_SWEEP
     - read
     - Frames whose SOF came during the clearing sweep or a BIST run, and
       frames in flight whose exchange lookup would meet a BIST run
   * - ``0x007``
     - CRC_ERRORS
     - read
     - Frames of 9 words or more with a bad CRC or a framing error, also
       when the frame is cut or dropped at its queue, but not when it counts
       in FRAMES_DROPPED_SWEEP
   * - ``0x008``
     - RUNTS
     - read
     - Runts dropped. A runt whose SOF came during the sweep or a BIST run
       counts in FRAMES_DROPPED_SWEEP instead, and one that is cut at a word
       before its EOF because the lookup buffer is full counts in FRAMES_CUT
       too
   * - ``0x009``
     - EXCEPTIONS
     - read
     - Descriptors written with reasons 8 to 12
   * - ``0x00A``
     - OUT_OF_ORDER
     - read
     - Descriptors written with reason 2 or 3
   * - ``0x00B``
     - LATE
     - read
     - Descriptors written with reason 4
   * - ``0x800`` + ``0x200`` x way + 2 x set + half
     - Exchange entry, half 0 is ``[31:0]``
     - read
     -
   * - ``0xC00`` + set
     - Arrival bitmap
     - read
     -

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x4000``
     - TOP_STATUS
     - read
     - ``[0]`` sweep active, ``[1]`` BIST running, ``[2]`` BIST done
   * - ``0x4001``
     - CONFIG_WRITES
     - read
     - Configuration writes done
   * - ``0x4002``
     - CONFIG_ERRORS
     - read
     - Bad headers and writes to read-only or unmapped addresses
   * - ``0x4003``
     - LOGIN_LOOKUPS
     - read
     - Login requests served
   * - ``0x4004``
     - LOGIN_MISSES
     - read
     - Login requests that missed
   * - ``0x4005``
     - LUN_DENIES
     - read
     - Commands from a known source denied by the LUN mask or range,
       commands of 9 words included
   * - ``0x4010`` + Q
     - QUEUE_WORDS
     - read
     - Words taken by back-end queue Q

Counters are 16 bits wide, saturate, and are cleared only by reset. Unused
bits read zero, and an unmapped address reads zero. EXCEPTIONS, OUT_OF_ORDER
and LATE count descriptors, so a frame that is dropped, or cut before its
descriptor is written, is in none of them. LOGIN_LOOKUPS, LOGIN_MISSES and
LUN_DENIES also count the requests of runt commands and of commands that are
cut or dropped at their queue. A command whose SOF came during the sweep or a
BIST run makes no request. CONFIG_WRITES and CONFIG_ERRORS count the
configuration stream only.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x0FCE0001``
   * - BIST
     - ``1000``
     - 18 bits
   * - REGACC
     - ``1001``
     - 50 bits
   * - BYPASS
     - ``1111`` and every unused code
     - 1 bit

BIST register. Capture-DR loads ``{done, running, fail[15:0]}``. Update-DR
with bit 0 set starts a run unless one is running. Once that Update-DR has
been left, ``trst_n`` no longer cancels the start. The fail bits are
``[3P+2:3P]`` for port P (exchange way 0, way 1, bitmap), then ``[12]`` and
``[13]`` for login ways 0 and 1, ``[14]`` for the LUN mask of LUNs 0 to 63 and
``[15]`` for LUNs 64 to 127.

REGACC register. Update-DR with ``[49]`` (go) set starts an access with
``[48]`` write, ``[47:32]`` address and ``[31:0]`` write data. Capture-DR loads
``{busy, error, address[15:0], read_data[31:0]}`` of the last access. Poll
until busy is clear. An access that is made while the core is in reset, or
meets a core reset, ends as described under Reset and clearing sweep. A write to a read-only or unmapped address has
no effect and sets no error bit.

Memory BIST
-----------

A BIST run tests all 16 SRAMs at once with March C- (write 0 up, read 0 write
1 up, read 1 write 0 up, read 0 write 1 down, read 1 write 0 down, read 0),
about 2,600 cycles. A run cannot be stopped except by ``rst_n``, and
``trst_n`` alone leaves it running. Every run ends with a clearing sweep,
because the tables then hold test data. ``config_ready`` falls in the cycle in
which the run starts and stays low without a break until its sweep ends. A
frame whose SOF arrives in the second cycle in which ``config_ready`` is low,
or later while it is low, is dropped and counted as in the sweep. A SOF in the
first low cycle is not dropped at its SOF.

A frame in flight at the start is dropped whole and counted in
FRAMES_DROPPED_SWEEP if its header word 5 arrives in the cycle before
``config_ready`` first reads low or later. A command among these has already
sent its login request, so it counts in LOGIN_LOOKUPS and, from a known
source, in LUN_DENIES, as a runt command does. A frame whose header word 5
arrived earlier is steered against the tables as they were when the run
started, and its table update is lost when the tables are cleared. A command
whose login or LUN request is served after the run has started gets reason 11
or 12.

``done`` is set and ``running`` cleared when the march ends, before
the run's clearing sweep, so TOP_STATUS reads sweep active and done during it.
Frames and configuration words are taken again when ``config_ready`` rises.
The fail flags stay until the next run or reset.

A run started during a clearing sweep stops the sweep, which starts over
when the run ends. A core reset ends a run, and cancels a start that the core
has not yet taken.

Reset and clearing sweep
------------------------

``rst_n`` resets the whole core domain and ``trst_n`` the TAP. After
``trst_n`` rises the TAP stays in Test-Logic-Reset for the next two rising
edges of ``tck``, and TMS must be held high for them. No port takes a
transfer while the logic behind it is in reset: the receive ports are
ignored, ``queueQ_valid`` and ``config_ready`` are low.

Reset does not clear an SRAM. After each release of ``rst_n`` the core clears
every table in 256 cycles: exchange ways, bitmaps, login valid bits, and the
LUN mask, which then denies every LUN. During the sweep each port drops and
counts the frames whose SOF arrives, and ``config_ready`` is low. It rises in
the first cycle after the sweep, and a frame whose SOF arrives in that cycle
is handled normally. The core counts as in reset until the second rising edge
of ``clk`` after ``rst_n`` is released. A SOF at the pins on the first or
second rising edge of ``clk`` after ``rst_n`` rises is ignored. From the third
edge on, frames are dropped and counted until the sweep ends.

``rst_n`` alone, with ``trst_n`` high, leaves the TAP running. A REGACC
access that meets a core reset ends either with the register's data and error
clear, or with error set and read data zero. An access whose Update-DR is
left on or before the fourth rising edge of ``tck`` after ``rst_n`` is
released ends with error set and read data zero.

``trst_n`` alone leaves the core running: frames flow, and an access is done
in the core, with its result lost, whenever ``trst_n`` falls after the rising
edge of ``tck`` that leaves its Update-DR. REGACC then reads busy until the
core has finished that access, and afterwards busy and error clear with
address and data zero. A BIST start whose Update-DR was left before ``trst_n``
falls still starts the run. After ``trst_n`` the BIST register reads zero until
the TAP takes its first status snapshot after ``trst_n`` is released.

Scan
----

In shift (``test_mode`` and ``scan_enable`` high) ``test_clk`` is divided into
four 50 MHz phases 5 ns apart, each a pulse of one ``test_clk`` cycle in four,
so every phase is low whenever ``test_clk`` is stopped low. ``u_portN`` shifts
on ``shift_phaseN`` and the top on ``shift_phase0``. While ``scan_enable`` is
low the phase generator is held at phase 0, so the first ``test_clk`` pulse
after ``scan_enable`` rises is a ``shift_phase0`` pulse, and pulse k is one of
``shift_phase`` (k mod 4) from then on, whatever ``test_clk`` did before.
``scan_enable`` must rise at least 10 ns (two ``test_clk`` periods) before the
first ``test_clk`` pulse, stay high for at least 5 ns after the rising edge of
the last shift pulse, and fall at least 8.33 ns (one ``clk`` period) before the
capture pulse, all at the pins. ``make scan-enable-arrival`` checks these
times against the arrival of ``scan_enable`` at its loads on the layout. ``scan_phase`` shows the same state at the pins, so a tester that
counts pulses from another start can find phase 0 by it. In capture
(``scan_enable`` low) every level takes one aligned pulse of ``clk``. SRAM
enables are held off and SRAM outputs are forced to zero while ``test_mode``
is high.
