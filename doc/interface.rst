Interface
=========

Walhalla-ARB takes Ethernet frames from the four lanes of its receive PHY and
delivers one ordered stream of 256-bit records for each of its two feed ports.
Lane 2p carries line A of port p and lane 2p+1 carries line B. This chapter
gives what is seen at the block's ports, at the ports of the decoder partition
and in the registers, fully enough to verify the design from it.

Block ports
-----------

All outputs are driven from registers. Every port except the PHY's serial
side is timed against the clock in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``clk_ahb``
     - in
     - 1
     -
     - AHB fabric clock, 500 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ahb_n``
     - in
     - 1
     - ``clk_ahb``
     - AHB reset, active low, asserted and released in step with ``clk_ahb``
   * - ``rst_phy_n``
     - in
     - 1
     - async
     - PHY and lane reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``clk_ahb``
     - AHB-Lite slave inputs. Only ``ahb_haddr[15:0]`` and ``ahb_htrans[1]``
       are decoded. Burst, protection and the sequential flag are ignored,
       and every transfer is taken singly.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``clk_ahb``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``clk_ahb``
     - interrupt, level, active high
   * - ``rec0_valid``, ``rec1_valid``
     - out
     - 1
     - ``clk_core``
     - a record is on ``recN_data`` in this cycle
   * - ``rec0_data``, ``rec1_data``
     - out
     - 256
     - ``clk_core``
     - record
   * - ``rec0_ready``, ``rec1_ready``
     - out
     - 1
     - ``clk_core``
     - the link accepts credits
   * - ``rec0_credit``, ``rec1_credit``
     - in
     - 1
     - ``clk_core``
     - one credit for each cycle in which it is high
   * - ``phy_rx_p[3:0]``, ``phy_rx_n[3:0]``, ``phy_refclk_p``,
       ``phy_refclk_n``
     - in
     -
     - analog
     - PHY serial inputs, wired straight to the PHY macro
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - shift clock
     - scan chains; chains 0 to 3 are in the top, chains 4 + 4d to 7 + 4d
       in decoder d

Record link
-----------

The link from each port to the trigger engine runs on ``clk_core``. A record
leaves only with a credit in hand. After reset ``recN_ready`` rises with a
credit count of 0 once the arbiter's 64-cycle sweep and its register stages
have passed, about 71 cycles after ``rst_core_n`` is released. It does not
wait for the decoders' 256-cycle sweep, whose end ``STATUS`` bit 0 shows. The
trigger engine then sends one ``recN_credit`` pulse for each record it can
accept. A pulse counts only when ``recN_ready`` is high at the pins in the
cycle of the pulse. Each cycle with ``recN_valid`` high uses one credit. The
count is 8 bits and saturates at 255. While ``rst_core_n`` is in effect,
``recN_ready`` and ``recN_valid`` are low.

Record layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - message and replacement
     - gap
     - withdraw
   * - 255:252
     - kind
     - 1 message, 3 replacement
     - 2
     - 4
   * - 251
     - line
     - 0 line A, 1 line B
     - 0
     - line of the failed frame
   * - 250
     - drained
     - record was held in a window
     - 0
     - 0
   * - 249
     - overload
     - 0
     - gap caused by a missing credit
     - 0
   * - 248
     - reserved
     - 0
     - 0
     - 0
   * - 247:240
     - channel
     - channel 0 to 63, bits 247:246 are 0
     - channel
     - channel
   * - 239:208
     - sequence
     - message number
     - first missing number
     - first withdrawn number
   * - 207:200
     - type
     - message type byte
     - 0
     - 0
   * - 199:192
     - length
     - message length in bytes, 16 to 64
     - 0
     - 0
   * - 191:160
     - field 0
     - template field 0
     - count of missing numbers
     - count of withdrawn numbers
   * - 159:0
     - fields 1 to 5
     - template fields 1 to 5, field k in bits 191-32k:160-32k
     - 0
     - 0

A withdraw record cancels every record of its line on its channel with a
number in its range, and every gap record in that range when the failed frame
had synchronized the channel or its failure restored the expected number.
Copies of those numbers from the twin line follow as replacement records. The
rules are in the arbitration chapter, Failed frames.

Sequence numbers are compared in 32-bit serial arithmetic: a is before b when
(b - a) mod 2^32 lies in 1 to 2^31 - 1.

Frames
------

A lane word carries 8 bytes, byte 0 of the word in ``data[7:0]``. The first
word of a frame has ``sof`` set, the last has ``eof`` set and ``bytes`` gives
the number of valid bytes in it (0 means 8). ``err`` on any word marks the
frame bad. The frame holds the destination MAC address and everything after
it, up to and including the 4-byte FCS. Multi-byte header fields are in
network order (most significant byte first).

.. list-table::
   :header-rows: 1

   * - bytes
     - content
     - checked
   * - 0 to 13
     - Ethernet header, EtherType at 12 and 13
     - EtherType 0x0800
   * - 14 to 33
     - IPv4 header
     - version 4, IHL 5, protocol 17, header checksum
   * - 34 to 41
     - UDP header, destination port at 36 and 37, length at 38 and 39
     - UDP length equals IPv4 total length less 20 and is at least 16, so
       that the SPH is complete; destination port maps to an enabled channel
   * - 42 to 49
     - sequenced packet header (SPH)
     -
   * - 50 onwards
     - continuation bytes, then messages, up to the end of the UDP payload
     - message lengths 16 to 64
   * - UDP end to frame end less 4
     - Ethernet padding, ignored
     -
   * - last 4
     - FCS, CRC-32 of IEEE 802.3 over bytes 0 to the end of the padding
     - FCS

The channel is the UDP destination port less the decoder's ``PORT_BASE``,
when the difference is 0 to 63 and the channel is enabled in ``CHAN_EN`` (a
port below ``PORT_BASE`` does not map). A frame that fails a header check, or
whose channel does not map, is dropped before any record of it leaves, and no
frame report is made for it. UDP checksums are not checked.

The SPH holds, in order:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 42 to 45
     - sequence number of the first message that begins in this packet
   * - 46
     - count of messages that begin in this packet
   * - 47
     - continuation length: bytes at the start of the payload that end a
       message begun in the previous packet of the channel (0 to 63)
   * - 48 to 49
     - reserved, ignored

Each message begins with its length (2 bytes, 16 to 64, counting the whole
message) and its type (1 byte). A message whose last byte lies beyond the UDP
payload is split: its bytes so far are saved in the channel's context and the
next packet of the channel completes it with its continuation bytes. The split
message carries the number that follows the last complete message of the
packet. A continuation is joined only if the context holds a split message
whose number is one less than the new packet's SPH sequence number and whose
bytes so far and the continuation length make its length. Otherwise its bytes
are skipped and counted in ``SPLIT_LOST``. A length outside 16 to 64 ends
the walk of that packet, counts a header error, and leaves the rest of its
payload unread; records already sent stand.

Normalization
~~~~~~~~~~~~~

The template of a message is chosen by the channel's template bank (context
bit) and the low four bits of its type: template number = 16 x bank +
type[3:0]. A template gives six byte offsets. Field k of the record holds
message bytes offset_k to offset_k + 3, the first of them in the most
significant byte. Bytes at or beyond the message length read as 0.

Decoder partition
-----------------

Every port of ``line_decoder`` is registered next to its pin. All run on
``clk_core``. ``rst_n`` is synchronous and active low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``lane_valid``, ``lane_sof``, ``lane_eof``, ``lane_err``
     - in
     - 1
     - lane word qualifiers
   * - ``lane_bytes``
     - in
     - 3
     - valid bytes in an end word, 0 means 8
   * - ``lane_data``
     - in
     - 64
     - lane word
   * - ``lane_ready``
     - out
     - 1
     - high once reset and sweep are done; then every word is taken
   * - ``rec_notice_valid``
     - out
     - 1
     - early notice of a live record
   * - ``rec_notice_channel``, ``rec_notice_seq``
     - out
     - 6, 32
     - channel and number of the coming record
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - record handshake
   * - ``rec_data``
     - out
     - 256
     - record, kind 1, line 0, drained bit 0
   * - ``rec_tag``
     - out
     - 2
     - pending-buffer entry of a live record
   * - ``rec_drained``
     - out
     - 1
     - the record comes from the window
   * - ``rec_frame_valid``
     - out
     - 1
     - frame report, one cycle
   * - ``rec_frame_ok``
     - out
     - 1
     - FCS good, no ``err`` in the frame, and the frame not short of its
       IPv4 total length plus 18 bytes
   * - ``rec_frame_channel``, ``rec_frame_first``, ``rec_frame_count``
     - out
     - 6, 32, 12
     - channel, first number and count of the numbers that the frame's
       records span
   * - ``win_valid``
     - in
     - 1
     - window command
   * - ``win_op``
     - in
     - 2
     - 0 release tag, 1 hold tag at address, 2 drain address
   * - ``win_tag``, ``win_addr``
     - in
     - 2, 8
     - pending entry; window address {channel, slot}
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - register request, word address
   * - ``cfg_ready``
     - out
     - 1
     - request taken in this cycle
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - response, one for each request, reads and writes alike

Records and notices
~~~~~~~~~~~~~~~~~~~

Each live record is announced by ``rec_notice_valid`` with its channel and
number at least five cycles before its ``rec_valid`` first rises. Notices
come in record order. A live record is held in one of four pending entries,
named by ``rec_tag``, until a window command with that tag arrives: release
frees the entry, and hold writes the record into the window at ``win_addr``
and then frees it. The decoder sends no live record while all four entries
are taken. Live records wait for ``rec_ready``. A live record leaves in the
second cycle after a cycle with ``rec_ready`` high at the pins, at most one
for each such cycle. A decoder whose output queue is full drops the newest
live record and counts it in ``DROPS``.

A drain command reads ``win_addr`` and presents the record with
``rec_drained`` high exactly five cycles after the command is at the pins
(the pin register, the command stage, the window read, the read register and
the record register), ahead of any live record. The arbiter takes a drained record in the cycle it
appears, whatever ``rec_ready`` is. Commands come at most one per cycle, so
the window never sees a read and a write together. The decoder executes them
in the order they arrive.

After the last record of a frame that passed its header checks, the decoder
makes one frame report, at the earliest in the cycle after that record is at
the pins, so a live record at the pins together with a report belongs to a
later frame. The report's first number is the number of the first record
that the frame sent, and its count is the count of numbers from it to the
number of the last record that the frame sent, so numbers dropped between
them at a full output queue lie inside the range. A frame that sent no record
(none, or all dropped) reports a count of 0 and its SPH number as the first.
A frame shorter than 46 bytes reports a first number that is free.
The 12-bit count covers the largest frame that the decoder takes, 65,553
bytes, which carries at most 4,093 messages of 16 bytes and one joined
continuation.

The decoder holds frame reports in four report entries, apart from the
pending entries. A frame reserves an entry when it passes its header checks,
and the entry is freed when the frame's report leaves the pins. Whether an
entry is free is judged when the frame's word 4 arrives, so an entry freed
later serves only later frames. A frame that passes its header checks while
every report entry is reserved is dropped whole. It sends no notice, no
record and no report, changes no context, and is counted once in ``DROPS``.
No report is therefore lost or wrong, no record leaves ahead of an earlier
frame's report, and the decoder never stalls, however many frames end while
``rec_ready`` is low or the pending entries are taken.

Reports do not wait for ``rec_ready``. A report of count 1 or more leaves
after the last record of its frame, which needed ``rec_ready``, and the
records of a frame leave after the report before it. At least one live record
therefore crosses the pins between two reports of count 1 or more, so the
records that ``rec_ready`` admits bound them. Reports of count 0 have no such
bound and can arrive for as long as frames without records end, at most one
for every five lane words. The receiver takes them in any number (Walhalla-ARB
arbitration, Input queues and rec_ready).

A frame that ends before its header checks are done, which is every frame
shorter than 40 bytes, is dropped silently at the header checks and counted
in ``HDR_ERRORS``. A frame cut to 33 to 39 bytes counts as such, whatever its
last word holds beyond ``bytes``. A longer frame that ends short of its IPv4
total length plus 18 bytes is reported not ok. A message that ends in the
last four bytes of a frame cut short may or may not be sent.

The SPH message count is not used: the walk is bounded by the UDP length. A
continuation that the end of its payload or of its frame cuts off again is
skipped, counted in ``SPLIT_LOST``, and not saved.

The output queue holds four records. When it is full, the newest live record
is dropped at its notice stage, so no notice goes out for it, and ``DROPS``
counts it.

Configuration bus
~~~~~~~~~~~~~~~~~

The configuration bridge drives one request at a time to each target on
``clk_core``. It holds ``cfg_valid`` and the request until ``cfg_ready``,
lowers ``cfg_valid`` in the next cycle, and waits for ``cfg_rvalid``. A
target answers with exactly one ``cfg_rvalid`` for each request, writes
included, in the cycle of ``cfg_ready`` or later. The decoder answers one
cycle after ``cfg_ready`` at the earliest, the arbiter in the same cycle.

The decoder's configuration port takes requests during the context sweep as
well. A ``CHAN_BANK`` request taken then is answered once the sweep is done,
and a write is kept. The other decoder registers answer as usual.

Context
~~~~~~~

The 256x64 context holds four words for each channel, at address
{channel, word}. Words 1 to 3 and bits 63:34 of word 0 hold the split message.

.. list-table::
   :header-rows: 1

   * - bits of the channel's 256
     - field
   * - 31:0
     - last number of a complete message on this line
   * - 32
     - last number valid
   * - 33
     - template bank
   * - 34
     - split message valid
   * - 41:35
     - bytes of the split message received so far (1 to 63)
   * - 48:42
     - length so far; a split after the first length byte keeps 0, since any
       other first byte makes the length invalid
   * - 56:49
     - type so far
   * - 248:57
     - fields 0 to 5 so far, field k in bits 248-32k:217-32k, bytes not yet
       received are 0
   * - 255:249
     - reserved, 0

The split message's number is not stored. It is the last number plus one,
so a packet whose first message is split sets the last number to that
message's number less one. The template bank is read with the context at the
start of each packet, so the second part of a split message uses the bank in
force when its packet starts. A split message whose template changes
between its parts has fields 0 to 5 free, and their values are not specified.

The count is 35 bits of line state and 214 of split message, 249 of the 256.
Because the record's fields are taken from the byte stream as it passes, the
split message needs no raw bytes beyond those already placed in their fields.

A frame whose FCS fails, or that carries ``err``, leaves last number and split
state as they were before it, with the split message made invalid, so that the
next packet treats its continuation as after a lost packet.

After ``rst_n`` the decoder writes 0 to all 256 context words (256 cycles)
before ``lane_ready`` rises.

Registers
---------

The AHB-Lite slave answers word accesses (``ahb_hsize`` = 2) in the map
below. Any other size, an unmapped address, or a core-side register whose
target is in reset or still sweeping, gets a two-cycle ERROR response. An
arbiter page answers once its arbiter has swept, while the decoders still
sweep. Top registers answer with no wait state. Core-side registers are
reached through the configuration bridge and insert wait states until the
core side answers. Bursts are taken as single transfers.

.. list-table::
   :header-rows: 1

   * - address
     - block
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 + 0x1000 d
     - decoder d: 0 ``u_decoder_a0``, 1 ``u_decoder_b0``, 2 ``u_decoder_a1``,
       3 ``u_decoder_b1``
   * - 0x8000 + 0x1000 p
     - arbiter p

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x57415242
     -
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] core ready (out of reset, sweep done), [7:4] PHY lane lock
   * - 0x008
     - ``PHY_CTRL``
     - RW
     - 0xF
     - [3:0] lane enable
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0] lane lost lock, [7:4] lane FIFO truncated a frame. An event in
       the cycle of a write that clears its bit leaves the bit set.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x020 + 4n
     - ``LANE_DROPS`` n
     - RO, core side
     - 0
     - frames of lane n truncated or lost whole at a full lane FIFO

Offsets 0x014 to 0x01C and 0x030 to 0xFFF, the pages 0x5000 to 0x7FFF and
everything from 0xA000 up answer ERROR. ``ahb_haddr[31:16]`` is not decoded.
Writes to read-only registers are ignored and answered OKAY. Inside a
decoder or arbiter page, offsets that the tables below do not list read 0,
ignore writes and answer OKAY. A top register
read right after a write to it returns the new value.

A frame whose first word meets a full FIFO is lost whole. The write side
counts truncated and lost frames and passes the count to the core side as a
Gray code, so ``LANE_DROPS`` counts both. The bridge answers ``LANE_DROPS``
itself and gives ERROR until ``STATUS[0]`` is set. A core reset clears the
counters, a PHY reset does not. While the decoders sweep after a core reset,
the lane FIFOs fill and drop frames, so ``LANE_DROPS`` usually reads a few
frames right after the reset.

Decoder registers
~~~~~~~~~~~~~~~~~

``cfg_addr`` is the word offset (AHB offset / 4).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``PORT_BASE``
     - RW
     - 0x4E20
     - [15:0] UDP destination port of channel 0
   * - 0x004, 0x008
     - ``CHAN_EN`` low, high
     - RW
     - all ones
     - channel enables 31:0 and 63:32
   * - 0x010
     - ``FRAMES``
     - RO
     - 0
     - frames reported
   * - 0x014
     - ``HDR_ERRORS``
     - RO
     - 0
     - frames dropped at a header check, and walks ended on a bad length
   * - 0x018
     - ``FCS_ERRORS``
     - RO
     - 0
     - frames reported not ok
   * - 0x01C
     - ``RECORDS``
     - RO
     - 0
     - live records sent
   * - 0x020
     - ``DROPS``
     - RO
     - 0
     - live records dropped at a full output queue, and frames dropped for
       want of a report entry
   * - 0x024
     - ``SPLIT_LOST``
     - RO
     - 0
     - continuations skipped
   * - 0x100 + 8t
     - ``TEMPLATE`` t, word 0
     - RW
     - offsets 4, 8, 12, 16
     - [5:0] offset 0, [13:8] offset 1, [21:16] offset 2, [29:24] offset 3
   * - 0x104 + 8t
     - ``TEMPLATE`` t, word 1
     - RW
     - offsets 20, 24
     - [5:0] offset 4, [13:8] offset 5
   * - 0x200 + 4c
     - ``CHAN_BANK`` c
     - RW
     - 0
     - [0] template bank of channel c, kept in the context

Counters are 32 bits and wrap. A write to ``CHAN_BANK`` is a read-modify-write
of context word 0 of that channel. It waits for a cycle in which the frame
pipeline does not use the context, and takes effect from the first frame whose
context read follows it. A frame in progress keeps the bank it read.

A write to ``PORT_BASE``, ``CHAN_EN`` or a ``TEMPLATE`` word applies to the
frames that start after its response, and a frame in progress may see either
value. Bits outside the listed fields read 0 and ignore writes.

Arbiter registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``LINE_CTRL``
     - RW
     - 0x3
     - [0] line A enable, [1] line B enable
   * - 0x004
     - ``LINE_TIMEOUT``
     - RW
     - 65536
     - [31:0] core cycles without a frame report after which a line is down
   * - 0x008
     - ``CHANNEL_WAIT``
     - RW
     - 4096
     - [31:0] core cycles that one line may lead on a channel before the gap
       is declared
   * - 0x00C
     - ``LINE_STATUS``
     - RO
     -
     - [0] line A up, [1] line B up
   * - 0x010 to 0x02C
     - ``COMMITS``, ``SQUASHES``, ``HOLDS``, ``DROPS``, ``GAPS``,
       ``OVERLOADS``, ``REPLACEMENTS``, ``WITHDRAWS``
     - RO
     - 0
     - event counters, 32 bits, wrapping

Each arbiter event counts once per event, as follows.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``COMMITS``
     - numbers sent as message records, with a credit in hand
   * - ``SQUASHES``
     - copies of numbers already sent or declared, discarded
   * - ``HOLDS``
     - live records held in a window
   * - ``DROPS``
     - live records beyond the window, left to the twin line
   * - ``GAPS``
     - gaps declared, whether sent at once or taken into the channel's
       overload count; an overload gap record is not a declared gap
   * - ``OVERLOADS``
     - numbers that commit without a credit in hand and go into the
       channel's overload count
   * - ``REPLACEMENTS``
     - replacement records sent
   * - ``WITHDRAWS``
     - withdraw records made for failed frames
