Arbitration
===========

Each port has one ``line_arbiter`` (``u_arbiter0``, ``u_arbiter1``). It takes
the records of its line A and line B decoders, decides one record per core
cycle against the state of the record's channel, and sends the first copy of
every sequence number on the record link. The twin copy is squashed. A record
that arrives ahead of the expected number is held in its own decoder's window
and drained back once the numbers before it have been sent. Numbers that
neither line delivers are reported in gap records. The arbiter owns the link
credits, sets the kind and line bit of every record it sends, and answers the
registers of "Walhalla-ARB interface, Arbiter registers".

Pipeline
--------

Every arbiter input is registered on entry and every output leaves a
register. A record passes four stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - input register
     - record, notice, frame report, lock and credit captured from the pins
   * - t
     - select
     - one operation chosen, its channel-state word read from the register
       file
   * - t + 1
     - decide
     - state compared and updated, table written, verdict and drain requests
       queued, record built
   * - t + 2
     - output register
     - ``link_valid``, ``link_data`` and the window command registers
       ``a_win_*``, ``b_win_*``

The select stage takes a record straight from the input register when its
queue is empty, so a first copy with no contention leaves the arbiter two
cycles after its input register. The register file is read at the falling
edge of the select cycle, and the word is registered at the next rising edge,
so the decide stage starts from a register and not from the macro's
clock-to-output. The read address is therefore the select stage's choice
alone, which must settle within half a cycle. Each queue's readiness of its
oldest frame report, which both opens the report and holds the line's live
records back, is a register of its own for that reason: its next value is made
for each pair of take values beside the report entries, and the takes, which
come late from the decision, pick one at the end; an assertion in the queue
compares it with the head entry in every simulated cycle. The decide stage
hands the
updated word to the register file at the end of the cycle and keeps a copy in a
bypass register. ``rf_channel_state`` holds the write for one cycle in a
register of its own (enable, address and word) and writes the macro from it, so
the decision's late word loads that register and not the macro's pins. A read
taken while a write of the same address is still waiting returns the waiting
word in place of the macro's, so at the end of each cycle the file reads as if
every write had landed at the edge it was handed over.
The next decision on the same channel uses the bypass copy instead of the
read data, because its read was taken before that write. A record that
follows another on the same channel in the next cycle therefore sees the
advanced expected number and commits. When a decision writes nothing, the next
decision on its channel uses a register that keeps the word it decided from.
The read address can therefore leave out a parked record that the decision
wakes, which is always on the channel in decision, and it is chosen from the
queues and registers alone. The read word, the bypass copy and the kept word
are each registered three times, one copy for the new state words, one for the
compares and one for the sums, so that each copy drives a third of the
decision's loads. The choice among them is made by 24 one-bit select registers
for the bypass copy and 24 for the kept word, one for each byte of each copy.

Selection
~~~~~~~~~

One operation is selected per cycle, in this order of priority:

#. a drained record, first from the drained queue, then from the line A and
   line B input registers,
#. a parked record that is ready, line A before line B (see Parked records),
#. a channel event from the channel scan (below),
#. a frame report whose records have all been decided, line A before line B,
#. a live record, line A before line B,
#. a notice, line A before line B.

When both lines offer the same number in one cycle, line A is decided first
and commits, and the line B copy is squashed in the next cycle. A notice that
is not selected in the cycle after it arrives is kept (see Notices and early
drain). Drained records
arrive at most one per cycle, because the drain commands of both decoders
leave at most one per cycle.

Replay
~~~~~~

Some decisions must send two records: a gap record and then the record that
follows the gap, or an overload gap record and then a commit. Such a decision
sends the first record, writes the state, and repeats the same operation in
the next cycle. During the repeat the select stage holds its choice and takes
nothing from the queues. The repeat decides from the bypass copy when the
first decision wrote the state, and otherwise from a register that keeps the
word the first decision used, because the read in the repeat cycle is taken
before replay is known. Replay is the only stall of the pipeline. It also repeats a failed
frame report, or a commit into a full overload count, until a credit is in
hand.

Input queues and rec_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line has a queue of four live records and a queue of five frame reports.
A report of count 0 takes no entry. Its frame sent no live record, so by the
time it would be decided the reports before it have closed the line's frame
and its decision would change nothing. It is complete when it arrives, and it
still counts as a frame report for the line timeout. Every other report
follows a live record of its own frame that arrived after the report before
it. Live records that arrived after the oldest report are not selected until
it is decided. Each of them keeps one of the decoder's four pending entries
until its verdict, so at most four are queued or in the input register, and at
most four reports wait behind the oldest, however long a decision repeats.
The queues, the park entries and the select and decide stages carry only a
record's header (tag, channel and number). Its 256-bit payload is written from
the input register into a record store (see Record store) and read once, in
the decide stage, for the record that is sent. A frame report stores the
number of that line's live records that arrived before it and are still
undecided, and is selected only when that number is 0, so it is decided after
the records of its frame. A live record that arrives with a report or after
it belongs to a later frame, so while the line's oldest report has no record
ahead of it, no live record of the line is selected. Drained records that are
not selected at once wait in a shared queue of eight.

``rec_ready`` is registered. A live record leaves the decoder in the second
cycle after a cycle with ``rec_ready`` high at the pins and is registered on
entry, so three permitting cycles are in flight when the arbiter makes the
next ``rec_ready``. The arbiter raises ``rec_ready`` only when the queued
records, the record in the input register, the two earlier ``rec_ready``
cycles and the record that the new cycle permits together fit the four
entries. The count takes the two earlier cycles and not the current one, so
it does not alone keep the queue to four. The bound holds because each queued
live record keeps one of the decoder's four pending entries until its
verdict, and the decoder sends no live record while all four are taken
(Walhalla-ARB interface, Records and notices). With this rule a line that is
served every cycle keeps ``rec_ready`` high. ``rec_ready`` is low in reset
and during the sweep. Drained records ignore it.

Channel state
-------------

The state of channel c is the word at address c of the ``fakeregfile_64x64``
behind ``rf_channel_state`` (instance ``u_channel_state``, macro ``u_macro``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - expected
     - next number to send
   * - 32
     - synchronized
     - expected is valid
   * - 37:33
     - held A
     - bit i set: line A holds number expected + i in its window
   * - 42:38
     - held B
     - the same for line B
   * - 50:43
     - beyond A
     - offset from expected of the first number line A delivered beyond
       expected, 0 for none, 255 for 255 or more
   * - 58:51
     - beyond B
     - the same for line B
   * - 63:59
     - issued
     - bit i set: a drain command for number expected + i has been issued

The count is 32 + 1 + 5 + 5 + 8 + 8 + 5 = 64 bits. The held and issued bits
are kept relative to expected and shift down as it advances. A held number
lies in expected to expected + 4. Its window slot is the number modulo 4
(``win_addr`` = {channel, number[1:0]}), so expected and expected + 4 share a
slot. Bit 0 is set only while the held expected number is being drained.

What does not fit the word is kept in flops, read in the decide cycle by the
registered channel number (one registered copy of it for each table, so that
no single register drives all four 64-entry selects):

.. list-table::
   :header-rows: 1

   * - table
     - size
     - meaning
   * - silent
     - 64 x 2
     - the line has been silent on the channel past the channel wait
   * - overload
     - 64 x 8
     - numbers taken into the channel's overload gap, 0 to 255
   * - passed
     - 64 x 2
     - copy of beyond A and beyond B being non-zero, for the channel scan
   * - age
     - 64 x 2
     - channel wait age, in ticks of ``CHANNEL_WAIT`` / 2 cycles

A decision's table write is held for one cycle in a pending entry and reaches
the table with the next age tick. Every read of a table takes the pending
entry in place of the one it replaces, so the tables read as if written in
the decision's cycle. A decision therefore reads what the decision before it
wrote, on its own channel or in a replay of itself. The age that an event
decision reads is the one after the edge that loaded it, since the entries
take each age tick at that edge.

Each line also has one frame state and one replacement range:

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - frame active, channel
     - the line has sent live records since its last frame report
   * - frame committed, low, high
     - first and last number that the line committed in the frame, live or
       drained, on the frame's channel
   * - beyond
     - one of the frame's records was decided beyond expected
   * - saved valid, saved
     - expected number before the first gap declared on the channel while
       the frame was beyond and the line had a beyond value
   * - synchronized
     - the frame's first commit synchronized the channel
   * - overload
     - an overload gap of the channel left after the frame's first commit
   * - gapped
     - a gap that the frame cannot undo was declared on the channel while
       the frame was open, a valid saved number was cleared, or the frame
       committed again after an overload gap set overload
   * - replacement valid, channel, low, high
     - numbers of the last withdrawn frame whose twin copies leave as
       replacements

The gap that sets saved may be declared by any cause: the frame's own
record, the twin's record with both lines beyond, the channel wait, or the
twin line being down. A gap declared while the frame is not beyond, or while
the line has no beyond value, clears saved and synchronized and sets gapped.
Saved and synchronized are also cleared when a twin commit or any
replacement leaves on the channel, when an overload gap leaves, or when a
number of the channel goes into the overload gap. After that the frame can
no longer be undone exactly, and its failure withdraws only its own commits.
Clearing a valid saved number sets gapped, since the gap that set it then
stands whatever the frame's failure does.

An overload gap holds numbers above every commit before it and below every
commit after it, so it lies inside a frame's range only when the frame
committed both before and after it. It sets overload on each open frame of
the channel that has committed, and a later commit of that frame sets
gapped. An overload gap that left before the frame's first commit or after
its last, such as the one that a failed report sends first, leaves gapped
clear.

The register file model reads on the rising edge of ``rclk`` (the falling
edge of ``clk_core``) when ``ren_in`` is high and writes the bits set in ``wmask_in`` on the rising edge of
``wclk`` when ``wen_in`` is high. A read of the address being written returns
the old word. The arbiter writes with every mask bit set, one cycle after the
decision that made the word (see Pipeline).

Decisions
---------

For a record of number s from line X on channel c with expected number E,
line Y being the twin, the offset is k = s - E in 32-bit arithmetic. s is
before E when k lies in 2^31 + 1 to 2^32 - 1. Line Y is gone when it is down
or marked silent on c.

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - channel not synchronized
     - commit, E = s + 1, synchronized set, held and beyond cleared
   * - s = E
     - commit: record sent with kind 1 and line X, E advances by 1, the
       twin's held copy of s is discarded, the held run is drained
   * - s before E, s in line Y's replacement range
     - sent as a replacement (kind 3, line X)
   * - s before E otherwise
     - squash, release verdict
   * - s after E, E not held, beyond Y set or Y gone
     - gap: the gap record covers E to m - 1, m - E being the least of k,
       beyond A, beyond B and the lowest held offset, E becomes m and the record is decided again
   * - live s after E, k at most 4, every number from E to s - 1 held with
       its drain issued
     - park (see Parked records), no verdict yet
   * - s after E, k at most 4, slot free in line X
     - hold: hold verdict at {c, s[1:0]}, held X bit k set, beyond X set to
       k if it was 0
   * - k = 4 while line X holds E, or held X bit k already set, or k above 4
     - drop and count, release verdict, beyond X set to k (255 at most) if it
       was 0
   * - drained record with s = E, held X bit 0 set
     - commit, drained bit set in the record
   * - drained record with s after E
     - stays held, its issued bit is cleared so that it is drained again
   * - drained record otherwise
     - discarded (its number was sent or its frame failed)
   * - no credit for a commit
     - E advances as for a commit, the number goes into the channel's
       overload gap
   * - failed frame report
     - see Failed frames

Every live record gets exactly one verdict: release or hold. A live record
also clears the silent flag of its line on its channel.

A gap never covers a number that either line can still deliver. Lines deliver
the numbers of one channel in increasing order, so a line whose first number
beyond E was f will never deliver a number from E to f - 1. The least of the
two first-beyond numbers, the new record and the lowest held number is
therefore the end of the numbers that are lost on both lines. A beyond value
of 255 stands for 255 or more and limits the gap to 255 numbers, which is
safe. After a gap, a beyond value that cannot be carried across it is cleared,
which can only delay a later gap.

Window commands and drains
--------------------------

Window commands leave the output registers ``a_win_*`` and ``b_win_*``, at
most one per decoder per cycle. Verdicts wait in a queue of four per decoder
(one per pending entry, so it cannot overflow). Drain commands come from a
queue of drain runs and go ahead of verdicts, except that a drain waits while
a hold verdict for the same slot of the same decoder is still queued. Without
that exception a record held during a drain run that has already reached its
offset (an early drain, or a run extended by a new hold) would be read from the
window before its hold verdict had written it. A run entry holds the channel,
the slot of E and one bit per offset to drain with the line that holds it
(line A when both hold the number). The run queue sends one drain command per
cycle in number order, so the drained records come back in number order. The
first drain of a run that a notice starts skips the run queue when the queue
is empty and no hold verdict for its slot is queued. It then leaves the
output register in the cycle after the notice's decision, together with the
push of the rest of the run.

A drained record comes back seven cycles after its drain command is chosen,
and a decision that repeats while it waits for a credit takes none of them
(see Replay), so every drained record in flight can end up in the drained
queue. A drain command is therefore chosen only while the drain commands of
the last seven cycles and the records in the drained queue number at most
seven. Otherwise the drain waits, and the verdicts of its decoder wait behind
it so that drains still go ahead of verdicts. A run of drains without a
stall keeps seven in flight and an empty queue, so it still leaves one record
per cycle.

After every decision the arbiter takes the run of held numbers from E upward
(held A or held B) and issues a drain for each number of the run whose issued
bit is clear, then sets those bits. A drained record is decided like any
other record. Drain timing is fixed by the decoder:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - u
     - drain command in the arbiter's output register
   * - u + 1
     - command in the decoder's input register
   * - u + 5
     - drained record at the decoder's output pins
   * - u + 6
     - drained record in the arbiter's input register, selected
   * - u + 7
     - decided
   * - u + 8
     - in the arbiter's link output register

Commands of one run leave in consecutive cycles and the drained records are
selected first, so a full window (four held numbers behind the filler) leaves
one record per cycle without a bubble. A record held after its run started
waits for its hold verdict and can leave one cycle late.

Record store
~~~~~~~~~~~~

``line_arbiter_store`` holds the payloads of the records in the arbiter.

.. list-table::
   :header-rows: 1

   * - part
     - entries
     - written
     - read
   * - live store
     - 4 per line, by ``rec_tag``
     - live record in the input register
     - live or parked record in the decide stage, by line and tag
   * - drained store
     - 9, in arrival order
     - drained record in the input register
     - drained record in the decide stage, by the slot in its header

A live record's tag is taken until its verdict leaves, so its entry is not
written again before its decision. The drained store needs nine slots because
the record in decision can have eight drained records queued behind it. The
decision's select for a sent record is one signal that picks the payload or a
record built from the header (a gap or a withdrawal), so the wide payload
select stays out of the branches.

Parked records
~~~~~~~~~~~~~~

A live record of line X that arrives while every number from E to s - 1 is
held and its drain is already issued would only repeat the window round trip
of its predecessors if it were held. A line that leads its twin by less than
one record after a filler would then send its records at the rate at which
they arrive, each one a window round trip behind its live arrival. Such a
record is parked in the arbiter instead. Each line has two park entries
(tag, channel and number). The parked record gets no verdict until it is decided again, so its
pending entry in the decoder stays taken.

While a line has a parked record, its live records and frame reports are not
selected, and the one live record of that line already in the decide stage
is parked behind it without a decision. A frame report is also not selected
while a live record of its line is in the decide stage. The first park entry
becomes ready when any other decision is made on its channel and is then
selected after the drained records. Its decision is that of a live record,
so it normally commits right after its last drained predecessor, and it is
parked again if its predecessors are still on their way. The second entry is
ready as soon as the first has been decided.

A slot stays occupied until its record commits or is discarded. A number
whose slot is occupied in its own line is dropped, and the twin still carries
it. While E is held and its drain is in flight, E + 4 maps to the slot of E
and is dropped. A hold verdict for a slot can follow a drain of the same slot
only after the drained number has been sent or discarded, and because the
decoder executes window commands in order, the drain reads the slot before
the hold writes it.

Notices and early drain
~~~~~~~~~~~~~~~~~~~~~~~

A notice is selected only in a cycle with no other work. Its decision checks
whether the noticed number equals E, E is not held, and offset 1 is held and
not yet issued. If so it issues the drains of the run from offset 1 at once,
before its filler arrives. If the filler is then delayed, the drained records
that come back before it are still ahead of E, stay held and are drained
again.

Each line keeps its latest notice in a notice register until the notice is
selected. A newer notice of the same line replaces it. The register is needed
when the filler is a short message right behind another message of its
frame. The filler's notice then reaches the input register in the same cycle
as the record before it, which takes the select stage. The kept notice is
selected in the next free cycle and is decided against the state that the
earlier record has just written, so it finds E equal to the filler's number.
A kept notice whose filler has already been decided finds E past its number
and does nothing.

From a notice in the input register at cycle n, the first drain command is in
the output register at n + 2 and the first held record is in the link output
register at n + 10. A notice kept behind the record before it adds one cycle.
The filler, n + 5 in the input register for a notice lead of 5 cycles, is in
the link output register at n + 7.

.. list-table::
   :header-rows: 1

   * - notice lead at the decoder pins
     - first held record on the link, cycles after the filler's last-word read
     - measured, notice selected at once
     - measured, notice kept one cycle
   * - 3
     - 19
     - 18
     - 18
   * - 4
     - 18
     - not measured
     - not measured
   * - 5
     - 17
     - 16
     - 17

The second column is derived from the budget of "Walhalla-ARB architecture,
Data flow and pipeline", in which the filler is in the arbiter input register
at cycle 10 and on the link at cycle 14. The first held record follows the
filler by 5 cycles at a notice lead of 3 cycles and by one cycle less for
each further cycle of lead. The decision needs the channel state word, so
n + 2 is the earliest cycle for a drain command.

The measured columns are the worst held runs of the latency probe
(``scripts/latency_probe.sh``, figure ``latency_held_run_cycles``). A
notice selected at once gives one cycle less than the derived figure, because
the decoder takes one cycle less than the budget. At a lead of 5 cycles, the
cases of channels 20 to 23 and 25 take 16 cycles. Those of channels 24, 26
and 27 take 17 cycles through the notice register, their filler being a
16-byte message right behind another message of its frame. The lead of
3 cycles was measured on an export of the committed decoder with these
arbiter files (``RTL_ROOT=<export> scripts/latency_probe.sh``). Every held run
then takes 18 cycles, because the notice arrives after the filler's
predecessor has been decided.

Credits and overload
--------------------

The credit count is 8 bits, starts at 0 after reset and saturates at 255.
``link_credit`` adds one credit per cycle in which it is high, for the pulses
that count by the rule of "Walhalla-ARB interface, Record link". Every cycle
with ``link_valid`` high uses one. A record is built only with a credit in
hand.

The arbiter never waits for a credit to decide a record. A number that would
commit without a credit advances E as a commit does and is counted in the
channel's overload count. A gap declared without a credit goes into the same
count. When a credit is in hand, the overload gap is sent as one gap record
with the overload bit set, first number E - count and count, either by the
next decision on the channel (which then repeats) or by the channel scan. An
overload gap is always sent before any other record of its channel. When the
count would exceed 255 the decision repeats until a credit returns, which at
the line rate takes more than 1,300 cycles without credit.

Line down and channel wait
--------------------------

Line l is up while it is enabled in ``LINE_CTRL``, its synchronized PHY lock
is high and fewer than ``LINE_TIMEOUT`` cycles have passed since its last
frame report. A core reset counts as a frame report of both lines.
``LINE_STATUS`` shows the registered result. When line Y is down, a record of
line X beyond E declares the gap at once.

A line can be up and carry no records on one channel. The channel scan visits
one channel per cycle. Once the channel has had exactly one line beyond E for
three ticks of ``CHANNEL_WAIT`` / 2 cycles, between 1.0 and 1.5 times
``CHANNEL_WAIT`` plus one scan round of 64 cycles, the scan raises an event.
The event sets the silent flag of the missing line on the channel and
declares the gap up to the leading line's first-beyond number or its lowest
held number. While the flag is set, the leading line's later gaps are
declared at once. The flag is cleared when the silent line next delivers a
record on the channel. The scan also raises an event for a channel with both
lines beyond E, or with one line beyond E and the other down, and for a
channel with an overload gap while a credit is in hand. The scan reads
whether each line is down from an inverted copy of the line status register,
kept for it alone, since the event takes part in the register file's
half-cycle read address.

Failed frames
-------------

A frame report with ``rec_frame_ok`` low, on the channel of the line's open
frame, is decided after the frame's records. It waits for a credit when it
will send a withdraw record, and it first sends a pending overload gap. Its
decision:

#. discards the line's held numbers from ``rec_frame_first`` to
   ``rec_frame_first`` + ``rec_frame_count`` - 1, clears the line's beyond
   value and every issued bit,
#. if the frame synchronized the channel, clears synchronized and every held
   and beyond field, and withdraws the numbers from the frame's first commit
   to E - 1,
#. else if a gap was declared on the channel while the frame stood beyond E
   (saved valid, whatever declared the gap), restores E to the saved number,
   shifts the held bits up by the difference (numbers beyond offset 4 are
   discarded), raises the beyond values by it, gives a line that
   still holds numbers and has no beyond value its lowest held offset, and
   withdraws from the frame's first commit or the saved number, whichever is
   earlier, to the old E - 1,
#. else withdraws the frame's commits, from its first to its last commit
   within the reported range,
#. then drains the held run again.

The reported range can hold numbers that the decoder dropped at its full
output queue. The line neither holds nor committed them, so only the line's
own records in the range are cancelled.

The withdraw record has kind 4, the line of the failed frame, the first
withdrawn number and the count. It cancels every record of that line in the
range, and every gap record in it when the frame synchronized the channel or
restored E. After a withdraw, twin copies that arrive with numbers in the
replacement range and before E are sent as replacements (kind 3) instead of
being squashed. The range is the withdrawn range, limited to numbers below
the saved number after a restore. It is not set when the frame synchronized
the channel, when a gap was declared on the channel while the frame was open,
or when an overload gap left between two of the frame's commits, because a
late copy of a gapped number must not be sent again. An overload gap that
left before the frame's first commit or after its last holds none of the
range's numbers and does not withhold it. Twin
copies that arrived before the failed report was decided were squashed, so
their numbers stay withdrawn.

Reset
-----

``rst_n`` is synchronous and active low. While it is low every control
register of the arbiter is cleared, ``link_valid``, ``link_ready``,
``rec_ready`` and ``win_valid`` are low, and credits are ignored. After
``rst_n`` rises the arbiter writes zeros to the 64 words of the register file
in 64 cycles, one per cycle, then raises ``link_ready``. No operation is
selected during the sweep, so the first record decided after reset finds
every channel unsynchronized, with no held, beyond, issued, silent or
overload state. The configuration registers return to their reset values.
The minimum ``rst_n`` length for the arbiter is one cycle, plus the two
input register cycles that the pins need to reach it.

Model checking
--------------

The protocol and the pipeline were checked with Rumur before the RTL was
written. ``make -C models`` builds and runs the three checks (two threads,
each check limited to 300 seconds) and fails when a check finds an error, a
cover is not hit, or a run does not finish.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - checks
   * - ``arb_messages.m``, scenario 1
     - two lines, two channels, window depth 2, sequence numbers modulo 16 in
       serial comparison, channel 0 feed of three numbers starting at 14,
       losses on either line, one frame that fails (one or two records,
       possibly with its first number corrupted), one credit, overload count
       of 1
     - every link record has a credit, committed and gap numbers are
       contiguous per channel, no number leaves twice except after a
       withdraw, replacements only for withdrawn numbers with good data,
       window commands meet the state the decoder expects, a hold never
       overwrites a held record, held records always have a way out
   * - ``arb_messages.m``, scenario 2
     - as scenario 1 without the failed frame, with a line that goes down,
       the channel wait and one record of channel 1 from line A
     - as scenario 1
   * - ``arb_pipeline.m``
     - cycle model of the select, decide and command stages, bypass,
       replay, notices kept until selected, drain return of 6 cycles,
       notice lead of 3 cycles, two channels (numbers 0 to 3 on channel 0, number 0 from
       line B on channel 1), at most two records of a line between its
       notice and its decision
     - no decision sees a stale channel state, a drain run has no bubble,
       a held number never lands on a slot still to be drained, back-to-back
       commits and full-window drains are reached

A message that a state does not expect is an assertion failure: a verdict
for a free pending entry, a drain of an empty slot or of another number, a
record without a credit, a number out of order.

The models leave out the following. The message model decides atomically
and in any order, so it covers every selection order but not the pipeline.
It combines a failed frame with neither a line going down nor the channel
wait, because the combined state space did not finish in 300 seconds. Good
frames carry one record. The liveness form of deadlock freedom did not finish
at these sizes, so deadlock freedom is checked by invariants instead: a held
record always has a first-beyond mark or waits behind a held expected number,
and a held expected number always has its drain issued. With those, a
decision, a gap event or a drain is always enabled once lines deliver or the
channel wait expires. The pipeline model has no frame reports, credits,
overload, line events or channel wait, gives each line a separate input
register for drained records and no drained queue, so a drain that waits for
room in the queue is not in it, and uses window depth 2. Its bubble check
applies to drained records whose commands left in consecutive cycles. It
sends the first drain of every run in the cycle after the decision, where the
RTL does so only for a run that a notice starts, and it has no parked
records. The park rule rests on the bench.

Results of ``make -C models THREADS=3``:

.. list-table::
   :header-rows: 1

   * - check
     - states
     - verifier time
     - result
   * - ``arb_messages_1``
     - 2,288,284
     - 66 s
     - no error, every cover hit
   * - ``arb_messages_2``
     - 1,942,502
     - 57 s
     - no error, every cover hit
   * - ``arb_pipeline``
     - 1,267,867
     - 45 s
     - no error, both covers hit

To see the checks fail, a copy of ``arb_pipeline.m`` with the slot-occupied
test removed from the hold case was run through the same Makefile
(``make -C models PIPELINE=<copy> arb_pipeline``). It stopped with "held
number lands on a slot still held" and make returned 2. The same edit in a
copy of ``arb_messages.m`` was not found, because the three-number feed of
the message model never lets a line deliver E + 2 while it holds E. The slot
rule of DR-2 therefore rests on the pipeline model.

Findings
~~~~~~~~

Each counterexample found while the models were written changed the rules
above and is a verification case below.

.. list-table::
   :header-rows: 1

   * - counterexample
     - rule that followed
     - case
   * - An overload gap is pending and a record of the leading line declares a
       gap at once. The declared gap left before the overload gap, out of
       order.
     - A declared gap first sends the channel's overload gap and repeats.
     - 14
   * - A frame that synchronized the channel opened a gap and failed. Only its
       commits were withdrawn, and the twin later committed a number already
       gapped.
     - The withdraw of such a frame covers every number from its first commit
       to E - 1, gaps included.
     - 16
   * - A failed frame's range held a gapped number, and a late twin copy of it
       left as a replacement.
     - No replacement range after a gap was declared during the frame.
     - 19
   * - After a restore, the replacement range still covered numbers at and
       above the restored E, which were gapped again and then replaced.
     - After a restore the range ends below the saved number.
     - 20
   * - A record held behind a gap that a failed frame had opened lost its
       first-beyond mark when E was restored and could never be released.
     - A restore gives every line that holds numbers and has no mark its
       lowest held offset.
     - 21
   * - An early drain reached offset 1 of a run, then a new hold extended the
       run, and its drain reached the decoder before its hold verdict.
     - A drain waits while a hold verdict for its slot is queued.
     - 24

Verification cases
------------------

Each case is a directed testbench case on one arbiter. Records are given as
line and number on one channel, starting from a synchronized channel with
expected number E and all credits available unless stated.

#. Commit and squash. A sends E, B sends E two cycles later. Link: E (kind
   1, line 0). ``COMMITS`` 1, ``SQUASHES`` 1.
#. Same cycle. A and B send E in the same cycle. Link: E from line A only.
#. Back to back. A sends E, E + 1, E + 2 in consecutive cycles. Link: E,
   E + 1, E + 2 in consecutive cycles, each two cycles after its input
   register.
#. Hold and drain. A sends E + 1 and E + 2, B sends E. Link: E (line 1),
   E + 1 and E + 2 (line 0, drained bit set). B's later E + 1 and E + 2 are
   squashed.
#. Full window. A sends E + 1 to E + 4, then B sends E. Link: E, then E + 1 to
   E + 4 drained in four consecutive cycles.
#. Slot still draining (DR-2). A holds E + 1 and E + 2, B sends E, and A
   sends E + 5 while E + 1 is draining. A's E + 5 is dropped (``DROPS`` 1),
   B's E + 5 later commits. No window slot is overwritten before it is read.
#. Gap on both lines. A sends E + 1, B sends E + 1. Link: gap (first E,
   count 1), then E + 1 from line B.
#. Beyond the window. A sends E + 6, B sends E. Link: E. A's record is
   dropped. Then B sends E + 1 to E + 6 and all commit from line B.
#. Line disabled. ``LINE_CTRL`` = 1, A sends E + 3. Link: gap (E, 3), then
   E + 3 from line A.
#. Lock low. As case 9 with ``b_lock`` low instead of the disable.
#. Line timeout. ``LINE_TIMEOUT`` = 100, no frame report from B for 100
   cycles, then A sends E + 2. Link: gap (E, 2), E + 2.
#. Channel wait. ``CHANNEL_WAIT`` = 64. On channel 9 A sends E + 1 and B sends
   nothing on it while carrying other channels. Within 64 to 160 cycles the
   link shows gap (E, 1) and E + 1 drained. A then sends E + 3: gap (E + 2, 1)
   at once and E + 3. B then sends E + 4 on channel 9, which clears the silent
   flag.
#. Overload. Credits withheld for 200 cycles while both lines send 20 numbers
   on two channels. No ``rec_ready`` falls for credits. When credits return,
   each channel shows one gap record with the overload bit set and the count
   of its numbers, before any later record of the channel. ``OVERLOADS``
   counts the numbers.
#. Overload before a declared gap. With an overload gap pending on a channel
   and B down, A sends E + 1 as the first credit returns. Link: overload gap,
   then gap (E, 1), then E + 1, in that order.
#. Failed frame with commits. A sends a frame of E to E + 2 that commits,
   then reports it failed. Link: E to E + 2, withdraw (line 0, first E,
   count 3). B's E to E + 2 arriving after the report leave as replacements
   (kind 3, line 1).
#. Failed frame that synchronized. After reset A sends a frame whose header
   number is corrupted to N + 2, B is down and the frame carries a second
   number that opens a gap. A reports it failed. Link: the commits and gap,
   then one withdraw covering all of them. The channel is unsynchronized and
   B's next record N commits and synchronizes it again.
#. Corrupt number opens a gap. B down, A sends a frame with number E + 2
   (corrupted from E). Link: gap (E, 2), E + 2. A reports it failed. Link:
   withdraw (line 0, first E, count 3). Expected returns to E and A's next
   frame E commits.
#. Failed frame with held records. A sends E + 1 and E + 2 (held) in a frame
   that fails. B then sends E: E commits and nothing is drained. B's E + 1
   and E + 2 commit.
#. No replacement after a gap. A's frame commits E and E + 2 while a gap for
   E + 1 is declared during the frame, then fails. Link: withdraw. A late B
   copy of E + 1 is squashed, not replaced.
#. Replacement after a restore. A commits E in a frame, then its corrupt E + 3
   opens a gap (B silent). The frame fails. Link: withdraw from E. B's later
   E leaves as a replacement, B's E + 1 and E + 2 commit as messages.
#. Held record behind a restored gap. B holds E + 1, A's corrupt frame opens
   gap (E, 1) with B marked silent and then fails. After the withdraw, E is
   restored, B's held E + 1 keeps a first-beyond mark, and a later gap or
   filler releases it.
#. Reset and sweep. ``link_ready`` rises 64 cycles after ``rst_n`` rises plus
   the register stages. A credit before it is ignored. The first record after
   it commits and synchronizes its channel. With credits outstanding at a
   reset, the count restarts at 0.
#. Early drain. A holds E + 1 to E + 3, B's notice for E arrives 6 cycles
   before its record. The first drained record reaches the link output
   register 6 cycles after the filler's input register, the others in the
   following cycles.
#. Hold during an early drain. B holds E + 1, B's notice for E starts the
   early drain, and B's live E + 2 is held while that run is in flight. The
   drain of E + 2 leaves after its hold verdict. Link: E, E + 1, E + 2.
#. Registers. Write and read back ``LINE_CTRL``, ``LINE_TIMEOUT`` and
   ``CHANNEL_WAIT``, read ``LINE_STATUS`` and the eight counters after case 4.
#. Channel wait during a failed frame. ``CHANNEL_WAIT`` = 100, line B silent
   on the channel. A sends a frame of 20 records whose header number is
   corrupted far beyond E, so its records are dropped beyond the window and
   the channel wait declares gap (E, 255) during the frame. The frame fails:
   E is restored to the number saved before that gap and the withdraw covers
   the gaps. B's copies of E to E + 19 then commit as messages.
#. Parked record. A holds E + 1 behind a filler from B, and A's live E + 2
   arrives while the drain of E + 1 is in flight. A's E + 2 is parked, then
   leaves as a message (not drained) in the cycle after E + 1, and A's later
   records of the channel commit as they arrive.
#. Failed frame after its overload gap. Two credits in hand, A sends a frame
   of E to E + 3 with a bad FCS. E and E + 1 commit, E + 2 and E + 3 go into
   the overload gap, and the report waits for a credit. When credits return,
   link: overload gap (E + 2, 2), withdraw (line 0, first E, count 2). B's
   copies then give replacements of E and E + 1, and its E + 2 and E + 3 are
   squashed. ``REPLACEMENTS`` 2, ``WITHDRAWS`` 1, ``OVERLOADS`` 2.
#. Failed frame whose declared gap stands. The channel is synchronized with
   the last credit in hand, and B is disabled. A sends a frame of E to
   E + 399 with a bad FCS, E to E + 254 go into the overload count, and the
   decoder drops records at its full output queue. Forty credits send the
   overload gap and the next commits, and A's first record after the drop
   declares a gap at once, which sets saved. Later numbers go into the
   overload count, which clears saved and sets gapped. The report sends the
   overload gap and the withdraw of A's commits. B, enabled again, sends the
   same frame with a good FCS. Its copies are squashed, no number of a gap
   leaves again, and ``REPLACEMENTS`` does not rise.
