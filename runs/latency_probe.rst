Latency probe
=============

The latency probe is a Verilator simulation of ``arb_top`` with the PHY
model, frame builder, reference decoder and record scoreboard of the sign-off
testbench. It measures the two latencies that the plan bounds at 17 cycles:
a first copy without contention, and the first record of a held run after its
filler.

Both are counted in core clock edges. Cycle 0 is the edge at which a lane
FIFO's read register takes the word holding a message's last byte (the edge
that ends the cycle of the FIFO's read strobe ``pop``). The count ends at the
edge at which the link output register takes the record, so it equals the
cycles from the word on the FIFO read register to the record on
``recN_data`` with ``recN_valid`` high. This is the convention of the plan's
budget table, which puts the FIFO read register at cycle 0 and the link
output register at cycle 14. For a held run the count starts at the filler's
last-word read, the filler being the record numbered just below the first
held record, and ends at the first held record (drained bit set) on the link.

Traffic
-------

First copies come from line A alone on both ports: 40 frames per port on
channels 3, 14, 41 and 63, each with one to five messages of 16, 40 or 64
bytes. Every other frame ends in a split message, so the continuation at the
start of the next frame of the channel shifts the later messages, and
message ends fall on all eight bytes of a word (12, 131, 15, 8, 18, 26, 25
and 8 of the 243 messages end on bytes 0 to 7).

Each held run synchronizes its channel with one frame on both lines. One
line then loses a frame and sends the next frame of the channel, which it
holds. The twin's copy of the lost frame is the filler, and the twin's copy
of the held frame follows later and is squashed. Every case runs on both
ports.

.. list-table::
   :header-rows: 1

   * - channel
     - held line
     - lost frame (bytes per message)
     - held frame
   * - 20
     - A
     - 16
     - 16, 16, 16
   * - 21
     - A
     - 40
     - 64, 16, 40, 16
   * - 22
     - B
     - 64
     - 40, 64
   * - 23
     - A
     - 16, 40
     - 16, 64, 40
   * - 24
     - B
     - 40, 16
     - 16
   * - 25
     - B
     - 64, 64, 40
     - 64
   * - 26
     - A
     - 16, 16
     - 16, 16
   * - 27
     - B
     - 64, 16
     - 40, 40, 16

The probe compares every word that a FIFO reads with the bytes sent, and
every link record with the reference decoder. A miss, a message or held run
that is not measured, or a missing figure makes the check fail.

Command, from the repository root::

    scripts/latency_probe.sh

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - notice lead at the decoder pins
     - first copy, worst
     - first held record, worst
     - step within a held run
   * - committed decoder
     - 3
     - 13
     - 18
     - 1
   * - decoder with the longer notice lead
     - 5
     - 13
     - 22
     - 1

Both runs end in ``LATENCY FAIL`` against the limit of 17. The first run was
made on an export of the committed RTL (``RTL_ROOT=<export>
scripts/latency_probe.sh``).

A first copy takes 13 cycles on every message. The decoder needs 6 cycles from
its input register to its pins, one fewer than the budget, and the other
steps match the budget table::

    steps of the worst first copy, cycles after its last-word read, port 0 channel 63 number 63017: decoder pins 8, arbiter input 9, arbiter output 11, link 13

With a notice lead of 3 cycles every held run leaves its first record 18 cycles
after the filler's read, 5 cycles behind the filler. With a lead of 5 cycles
the first held record leaves at 16 cycles when the early drain starts, but
cases 24, 26 and 27 take 22 cycles on both ports::

    steps of held run port 0 channel 20, ...: filler notice at decoder pins 3, filler at decoder pins 8, filler at arbiter input 9, first drain command 6, first held record at decoder pins 11, arbiter input 12, arbiter output 14, link 16
    steps of held run port 0 channel 26, ...: previous record of the filler's frame at arbiter input 4, filler notice at decoder pins 3, filler at decoder pins 8, filler at arbiter input 9, first drain command 12, first held record at decoder pins 17, arbiter input 18, arbiter output 20, link 22

In these cases the filler is a 16-byte message right behind another message
of the filler frame. Its notice reaches the arbiter input register in the
same cycle as the record before it. The live record takes the select stage,
and the notice, which is held for one cycle only, is lost. The run is then
drained from the filler's own decision, 6 cycles later than from the notice.
With a lead of 3 cycles the notice arrives two cycles later, after that record
has been decided, which is why the shorter lead passes these cases at 18.

Notice kept until used
----------------------

The arbiter now keeps each line's latest notice in a register until the select
stage takes it, and the decoder sends its notice five cycles ahead of the
record. The three late cases then drain from the notice one cycle after the
record before the filler is decided.

.. list-table::
   :header-rows: 1

   * - RTL
     - first copy, worst
     - first held record, worst
     - result
   * - notice lead 3, notice held one cycle
     - 13
     - 18
     - LATENCY FAIL
   * - notice lead 5, notice held one cycle
     - 13
     - 22
     - LATENCY FAIL
   * - notice lead 3, notice kept until used
     - 13
     - 18
     - LATENCY FAIL
   * - notice lead 5, notice kept until used (commit "Send the decoder's
       notice five cycles ahead")
     - 13
     - 17
     - LATENCY PASS

Channels 20 to 23 and 25 take 16 cycles, channels 24, 26 and 27 take 17 on
both ports, so the held-run bound is met with no margin.

Failing on a bad input
----------------------

The limit is a plusarg of the probe. Run with ``scripts/latency_probe.sh
+latency_limit=10``, the check printed both figures above the limit and
``LATENCY FAIL`` and exited with status 1. With ``+latency_limit=25`` the same
run printed ``LATENCY PASS`` and exited with 0. A probe log without held runs
gives ``no held runs seen``, ``missing figure latency_held_run_cycles`` and
``LATENCY FAIL`` from ``tests/latency/check_latency.py``.

Not covered
-----------

The probe runs one clock phase relation between the lane and core clocks, no
traffic on the twin line during the first-copy phase, and no split message as
a filler. Contention between the two lines of a port is outside the bound and
is not measured. The probe
uses copies of the kit's ``fakeram`` simulation models in which a write
replaces the word, because the kit's models OR the new data into the old
word.
