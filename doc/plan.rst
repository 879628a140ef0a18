Plan
====

Walhalla-ARB turns two market-data feed ports, each received twice as line A
and line B, into one ordered stream of 256-bit records per port for the
trigger engine. A receive PHY macro delivers the four lines as Ethernet frames
on four lanes. Each line has its own decoder, which parses the frames and
normalizes every message into a record. One arbiter per port takes the records
of its two decoders, keeps the first copy of every sequence number and sends
it on a credit link. The block is built in ASAP7 at 1.0625 GHz, and the chip
carries four of them, one per feed group.

What is seen at the ports and registers is specified in Walhalla-ARB
interface, and the rules by which a record is committed, held or dropped in
Walhalla-ARB arbitration.

Levels and units
----------------

The block has two levels. The decoder is hardened once as a partition and
placed four times in the top.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
     - own cells
   * - top
     - ``arb_top``
     - 1
     - ``rx_phy`` macro, four lane FIFOs, lane pipeline, AHB-Lite slave and
       configuration bridge, two arbiters with one 64x64 channel-state
       register file each, reset and clock control, record link output
       stages
     - 85,000 (planned 16,500)
   * - partition
     - ``line_decoder``
     - 4
     - frame parser, payload aligner, message walker, normalizer, context
       SRAM, two window SRAMs, pending-record buffer, window port,
       configuration registers and counters
     - 35,000 each (planned 26,000)

The counts are those of the first synthesis at depth 4, with scan-ready flops
and clock gates. The decoder is 35% over its estimate at every window depth
tried, so the estimate is corrected. The top is five times its estimate, most of
it in the two arbiters, whose record queues, parked records and
drained-record queue hold 256-bit records in flops (about 6,300 flops each).
The top's locked cell limit is not met with this arbiter.

.. list-table::
   :header-rows: 1

   * - instance
     - unit
   * - ``u_phy``
     - receive PHY macro
   * - ``u_lane_fifo0`` to ``u_lane_fifo3``
     - lane FIFO of lane 0 to 3
   * - ``u_decoder_a0``, ``u_decoder_b0``
     - decoders of lanes 0 and 1, port 0
   * - ``u_decoder_a1``, ``u_decoder_b1``
     - decoders of lanes 2 and 3, port 1
   * - ``u_arbiter0``, ``u_arbiter1``
     - arbiters of port 0 and port 1

Every SRAM sits behind a wrapper (``sram_context``, ``sram_window``,
``rf_channel_state``) whose macro instance is ``u_macro``. Single-bit crossings
go through ``sync_bit``, resets through ``reset_sync`` and the test clock
selection through ``clock_mux``. Clock gates are inserted by synthesis on
register enables.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``clk_core``
     - port ``clk_core``
     - 0.941 ns
     - lane FIFO read sides, lane pipeline, decoders, arbiters,
       configuration bridge core side, record links
   * - ``clk_ahb``
     - port ``clk_ahb``
     - 2.000 ns
     - AHB-Lite slave, top registers, configuration bridge AHB side
   * - ``clk_rx0`` to ``clk_rx3``
     - PHY pins ``u_phy/rx_clk[n]``
     - 2.482 ns
     - lane FIFO write sides
   * - shift clock
     - port ``clk_core`` in mode ``shift``
     - 10 ns
     - every scan flop

The functional clocks are asynchronous to one another. Setup uncertainty is
28 ps and hold uncertainty 8 ps in every mode. Every register and macro port
takes the rising edge, except the register files' read ports, which an
inverter in ``rf_channel_state`` clocks on the falling edge of ``clk_core``
(Walhalla-ARB arbitration, Pipeline). Their address then has half a cycle from
the select stage's registers, and their data half a cycle to the decision's
registers. A ``clock_mux`` at the root of
``clk_ahb`` and of each ``clk_rx`` selects ``clk_core`` while ``test_mode`` is
1, so that every chain shifts on one clock and no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - ``func``
     - 0
     - 0
     - all functional clocks, crossings as asynchronous groups
   * - ``shift``
     - 1
     - free
     - one 10 ns clock on every flop, shift and capture alike

The ``shift`` constraints set only ``test_mode``, so capture paths are timed
as well as shift paths. They carry none of the functional crossing exceptions,
because with one clock those paths are ordinary synchronous paths.

Resets
------

The block has three active-low resets. ``rst_core_n`` and ``rst_phy_n`` are
asserted asynchronously and released through a ``reset_sync`` in each clock
domain that they clear. ``rst_ahb_n`` comes from the AHB fabric, is asserted
and released in step with ``clk_ahb``, and is used directly as a synchronous
reset and timed as a ``clk_ahb`` input, so a transfer in the first cycle after
it is released is taken. It also clears the core side through a ``reset_sync``
in ``clk_core``, to which it is asynchronous; there, as for the other two
resets, only its wire to the synchronizer is bounded, by one core period after
its 900 ps ``clk_ahb`` input budget.

Every register outside the reset synchronizers uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A ``reset_sync`` is two
asynchronous-reset flops followed by two plain flops in the destination clock.
The plain flops make assertion reach the synchronous-reset registers on a
clock edge, not beside running logic. The second plain flop is repeated for
each unit that the reset clears (17 copies of ``rst_core_n`` and 4 of
``rst_phy_n`` at the top), so that each copy is placed beside its registers
and the reset has a whole cycle to cross the die. The asynchronous-reset flops are kept
out of the chains, and the synchronizer is bypassed while ``test_mode`` is 1.

A crossing is reset as a unit. Each lane FIFO and the configuration bridge
take the OR of both their domains' resets on each side. The lane FIFO's read
side stays in reset until it has seen the write side's reset take effect, and
the bridge's AHB side likewise waits for its core side.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps running
   * - ``rst_core_n``
     - decoders (``rst_n``), arbiters and their channel state, lane
       pipeline, lane FIFOs (both sides), record link stages and credit
       counts, configuration bridge (both sides), ``LANE_DROPS``
     - PHY, AHB-Lite slave, ``PHY_CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``
   * - ``rst_phy_n``
     - PHY parallel side (``u_phy/rst_n``), lane FIFOs (both sides)
     - decoders, arbiters, record links, AHB-Lite slave, all registers
   * - ``rst_ahb_n``
     - AHB-Lite slave, top registers in ``clk_ahb``, configuration bridge
       (both sides)
     - PHY, lane FIFOs, decoders, arbiters, record links, all core-side
       registers

A core reset restarts both ports. Channel state returns to unsynchronized,
contexts lose any split message, and the record links fall to not ready with
a credit count of 0, so the trigger engine must treat a falling
``recN_ready`` as a restart of the link.

A PHY reset cuts the frames in flight on every lane. A frame that a decoder
has begun is closed by the lane FIFO's read side with an error end word
(``lane_eof``, ``lane_err``, ``lane_bytes`` 0), so the decoder reports it not
ok and the arbiter undoes it as a failed frame. The arbiters keep running and
declare gaps once the lines are seen down.

An AHB reset returns ``PHY_CTRL`` to 0xF, which enables every lane again. A
request that the bridge had forwarded to a decoder or arbiter before the reset
still completes in its target, and its response is discarded.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every register that it clears has been reset and
every crossing that it resets has seen both its sides in reset. Two figures
set this. A ``reset_sync`` brings assertion to its registers within four edges
of its clock (one edge may be lost because assertion can fall inside the
first plain flop's setup window, two edges pass the plain flops, and the
fourth resets the registers). A status crossing back through a ``sync_bit``
takes four edges of the receiving clock for the same reasons. The slowest
domain that ``rst_core_n`` and ``rst_phy_n`` reach is a lane FIFO's write side
on ``clk_rx``.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain
     - derivation
     - minimum length
   * - ``rst_core_n``
     - lane FIFO write side resets in ``clk_rx``, its status reaches the
       read side in ``clk_core``
     - 4 x 2.482 + 4 x 0.941 = 13.69 ns (the bridge needs 4 x 0.941 +
       4 x 2.000 = 11.76 ns)
     - 14 ns
   * - ``rst_phy_n``
     - as for ``rst_core_n``
     - 4 x 2.482 + 4 x 0.941 = 13.69 ns
     - 14 ns after the PHY's PLL is locked
   * - ``rst_ahb_n``
     - bridge core side resets in ``clk_core``, its status reaches the
       AHB side in ``clk_ahb``
     - 4 x 0.941 + 4 x 2.000 = 11.76 ns
     - 6 ``clk_ahb`` cycles

``rst_phy_n`` is counted from PLL lock because ``rx_clk`` runs from the PLL.
Before lock there are no write-side edges. The figures leave out the release
latency of the synchronizers, which only adds margin. The reset check of the
reference model (``python3 -m pytest -q tests/test_model.py -k reset``)
simulates the synchronizer flops with random clock phases and finds the read
side held in reset without a break at these lengths, and broken at 4 ns.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port of the block accepts a transfer while the logic behind it is in reset
or sweeping its SRAMs.

.. list-table::
   :header-rows: 1

   * - port
     - behavior
   * - ``recN_valid``, ``recN_ready``
     - low from the assertion of ``rst_core_n`` until the arbiter's sweep is
       done
   * - ``recN_credit``
     - ignored while ``recN_ready`` is low at the pins
   * - ``ahb_*`` during ``rst_ahb_n``
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, ``ahb_irq`` low, no
       transfer taken
   * - ``ahb_*`` during ``rst_core_n`` or a sweep
     - top registers answer as usual. A core-side register whose target is in
       reset or still sweeping gets the two-cycle ERROR response, and an
       access already waiting for the core side ends with ERROR.
   * - PHY lane outputs
     - ignored by the lane FIFO while its write side is in reset. After
       release the FIFO takes words again, starting at the next ``rx_sof``.
       While its decoder sweeps, the FIFO is not read, fills, and truncates
       or loses the frames that meet it full, which ``LANE_DROPS`` counts.
   * - ``u_phy/rst_n``
     - follows ``rst_phy_n``
   * - ``u_phy/lane_en``
     - from ``PHY_CTRL``, 0xF during and after ``rst_ahb_n``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - not affected by any reset

SRAM sweep
~~~~~~~~~~

After ``rst_core_n`` is released, each decoder writes 0 to its 256 context
words (256 cycles) and each arbiter writes the unsynchronized state to its 64
channel-state words (64 cycles). The windows are not swept, because every slot
starts free in the channel state. During the sweep ``lane_ready`` is low, so
the lane FIFOs are not read. ``link_ready`` is low, so ``recN_ready`` stays
low, and the bridge answers ERROR for a target that is still sweeping.
``STATUS`` bit 0 rises once every decoder and arbiter has finished.

Data flow
---------

Each lane FIFO moves 64-bit words from its ``clk_rx`` into ``clk_core``
through Gray-coded pointers (depth 8, flops). A frame that meets a full FIFO
is truncated, closed with an error end word and counted in ``LANE_DROPS``.
Two lane pipeline registers carry the words across the spine to the decoder.

The decoder checks the Ethernet, IPv4 and UDP headers, maps the UDP
destination port to a channel, reads the channel's context and walks the
sequenced packet header and its messages. Each message is normalized into a
record as it passes, and records leave cut-through, each announced by an early
notice. At the end of the frame the decoder reports the FCS result with the
channel, first number and count. A frame that fails a header check is dropped
before any record leaves.

Each arbiter decides one record per cycle against the channel state held in
its register file. The first copy of the expected number commits and goes to
the record link, its twin is squashed, and a number that arrives early is held
in the window of the decoder that sent it. When the expected number commits,
the held run that follows is read back from the window and committed one
record per cycle. The full rule set, including gaps, lines down, overload and
failed frames, is in Walhalla-ARB arbitration.

Latency
~~~~~~~

Latency is counted from the cycle in which a lane FIFO read takes a message's
last word (cycle 0) to the cycle in which its record is on ``recN_data`` with
``recN_valid`` high. The bound is 17 cycles for a first copy without
contention.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - record at the end of cycle
   * - FIFO read register to decoder input register, across the spine
     - 2
     - 2
   * - parse, align, walk, normalize, decoder output register
     - 6
     - 8
   * - decoder pins to arbiter input register
     - 1
     - 9
   * - channel-state compare (state read from the notice) and arbiter
       output register
     - 2
     - 11
   * - record link output register at the east edge
     - 2
     - 13

A first copy arrives in 13 cycles, which leaves 4 cycles of margin. The
latency probe measures 13 cycles on the RTL.

A held run released by its filler is measured from the filler's last-word
read. Its first record must be on the link within 17 cycles, and the rest
follow one per cycle. The drain commands are issued from the filler's notice,
and a drain takes 6 cycles from the arbiter's output register to its input
register.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - at the end of cycle
   * - filler's notice at the decoder pins, 5 cycles ahead of its record
     -
     - 4
   * - notice in the arbiter input register
     - 1
     - 5
   * - channel state read, drain commands in the arbiter output register
     - 2
     - 7
   * - drained record at the decoder pins, then in the arbiter input
       register
     - 6
     - 13
   * - decision and arbiter output register
     - 2
     - 15
   * - record link output register at the east edge
     - 2
     - 17

The held run meets 17 cycles exactly when the notice leads its record by at
least 5 cycles at the decoder pins, the least stated for notices in
Walhalla-ARB interface (Records and notices). The latency probe measures 17
cycles on the RTL, so this budget has no spare cycle and no stage can be added
on the record or drain path. A lead of 7 cycles lets the run follow its filler
without a bubble.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - words x bits
     - per copy
     - in the block
     - outline (um)
   * - decoder context
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 4
     - 16.72 x 42
   * - decoder window, low and high record halves
     - ``fakeram_256x128``
     - 256 x 128
     - 2
     - 8
     - 16.72 x 84
   * - arbiter channel state, 1R1W on ``clk_core``
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1
     - 2
     - 8.36 x 28

That is 12 SRAMs in the decoders and 2 in the top, 14 in all. The register
file model shipped with the kit has wrong ports, so the project uses its own
model of ``fakeregfile_64x64``. The SRAM Liberty views exist only at the
typical corner and are used with 10% derate, so every figure that rests on
them is an estimate.

Window depth
~~~~~~~~~~~~

``WINDOW_DEPTH`` is the number of records each line can hold per channel,
planned at 4. The window holds 64 x 4 records of 256 bits, 65,536 bits, which
is exactly two 256x128 macros read at one address {channel, slot}, with slot
equal to the sequence number modulo 4. A line that has lost a packet can
therefore run up to 4 numbers ahead of the expected number on a channel.
Records beyond that are dropped and committed later from the twin line, so
nothing is lost while the twin is healthy.

The trial synthesis (``make trial-synth``) counts the decoder at depths 2, 4
and 8 with the windows as black boxes, and the depth nearest 26,000 cells is
taken. Only depth 4 keeps 14 SRAMs, so any other value reopens this plan
before it is used. A cell count that is off corrects the estimate, never the
design.

Floorplan
---------

The outline is 464 x 232 um, about 2:1 with the long side east-west, as a
first estimate to be derived again from the first synthesis. Derived again
from the routed decoder's abstract (152.766 x 103.950 um) and a spine of
64 um, it is 469.6 x 272.2 um. Two decoder rows
of 100 um and a spine of 32 um between them give the height, 100 + 32 + 100 =
232 um. The width follows from the 2:1 ratio.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column
     - 0 to 105
     - 0 to 232
     - PHY and its keep-out, the four lane FIFOs north of the PHY's west half
       beside its parallel pins, AHB-Lite slave and configuration bridge in
       the north-west under the AHB pins
   * - channel
     - 105 to 110
     - 0 to 232
     - plain channel
   * - north row
     - 110 to 422
     - 132 to 232
     - ``u_decoder_a0``, ``u_decoder_a1``
   * - spine
     - 110 to 422
     - 100 to 132
     - lane pipeline, ``u_arbiter0`` between the port 0 decoders,
       ``u_arbiter1`` between the port 1 decoders, each with its register
       file, record links running east
   * - south row
     - 110 to 422
     - 0 to 100
     - ``u_decoder_b0``, ``u_decoder_b1``
   * - east column
     - 422 to 464
     - 0 to 232
     - record link output registers and pins

The west column is the PHY's width plus its keep-out, 90 + 15 = 105 um. The
decoder band is two decoders and a 12 um channel, 150 + 12 + 150 = 312 um, and
the east column takes the remaining 464 - 105 - 5 - 312 = 42 um. Plain
channels between partitions are at most 12 um.

PHY and keep-out
~~~~~~~~~~~~~~~~

The PHY (90 x 40 um) is placed at (0, 0) in R0 with its serial pins on the
south die edge and its parallel pins on the west half of its north face. Its
PLL takes the east 20 um (x 70 to 90). The keep-out extends 15 um north and
east of the PLL and holds no cells, rows or signal routing on M1 to M7. Only
the M8 and M9 supply straps cross it.

.. list-table::
   :header-rows: 1

   * - keep-out part
     - x (um)
     - y (um)
   * - north of the PLL
     - 70 to 105
     - 40 to 55
   * - east of the PLL
     - 90 to 105
     - 0 to 55

Decoder outline
~~~~~~~~~~~~~~~

The decoder outline comes from its cell estimate at 53% utilization, counted
as standard cells, taps and macros over the core area of the routed decoder.
Scan flops, the clock tree and timing repair add about 17% to the synthesized
cell area (52.7% placed, 61.9% after the clock tree), so an outline drawn at 53%
from the synthesized netlist ends near 62% when routed. An outline drawn at 45%
was placed, but its clock tree stopped with the hold repair's buffer limit
reached (7,668 buffers), so the flow still draws at 53% and the routed figure
misses the target. The cell areas are
estimates. About a quarter of the cells are scan flops (SDFHx1, 1.35 x 0.27 =
0.365 um2), and the rest average about 0.105 um2, between a NAND2xp5 (0.058
um2) and an AO22x1 (0.131 um2).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 26,000 cells at 0.25 x 0.365 + 0.75 x 0.105 = 0.170 um2
     - 4,420
   * - taps, one every 25 um in each row and at the row ends
     - under 100
   * - two windows, 2 x 16.72 x 84
     - 2,809
   * - context, 16.72 x 42
     - 702
   * - total
     - about 7,990
   * - core at 53%, 7,990 / 0.53
     - about 15,080

The outline is 150 x 100 um (15,000 um2, 53.3%). The height is set by the
84 um windows, which stand on the side edges flush with the far face and leave
16 um along the pin face for the port registers. The three macros cannot all
stand on the side edges (84 + 84 + 42 um against 2 x 100 um), so the context
stands flush with the far face.

.. list-table::
   :header-rows: 1

   * - macro, in the decoder's own frame (pins on the south face)
     - orientation
     - place
   * - west window
     - MY
     - west edge, flush with the north face, pins facing east
   * - east window
     - R0
     - east edge, flush with the north face, pins facing west
   * - context
     - MY
     - flush with the north face, 20 um east of the west window, pins facing
       east

.. list-table::
   :header-rows: 1

   * - decoder
     - origin (um)
     - orientation
     - pin face
   * - ``u_decoder_a0``
     - (110, 132)
     - R0
     - south
   * - ``u_decoder_a1``
     - (272, 132)
     - R0
     - south
   * - ``u_decoder_b0``
     - (110, 0)
     - MX
     - north
   * - ``u_decoder_b1``
     - (272, 0)
     - MX
     - north

Every decoder port is on the spine face, registered next to its pin, in the
order lane input (west end), record output, window commands, configuration,
then ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``. The 523 pins use about one in six M5 tracks of the
150 um face.

Spine
~~~~~

The spine is sized from the horizontal routing along it. At its east end both
record links run side by side, 2 x 259 = 518 signals, with about 30 control
and scan signals, about 550 in all. The horizontal layers in 32 um give 666
M4 tracks (48 nm pitch) and 500 M6 tracks (64 nm pitch), 1,166 together, with
M2 left to the cells. The signals use 47% of them, which leaves room for the
arbiters' own wiring and the supply via stacks. A 16 um spine would need 94%
of its tracks.

The arbiters came out at about five times their estimate and spill beyond the
spine into the west column, so the wiring between their parts also runs
along the spine. At 32 um the first global route of the placed top overflowed
38,379 times, nearly all where the spine meets the west column and the
channel between the decoder columns, while M5 and M7 stayed under 8% used.
The spine is therefore 64 um (2,333 M4 and M6 tracks), and the same global
route then ended without overflow.

Each register file stands halfway along its arbiter's section of the spine,
centred in its height, pins facing east. The macro takes M2 and M4 over 28 of
the 64 um, and the east-west wiring of the spine overflows over it wherever it
stands: a global route of the placed top with a 0.45 layer adjustment gives
1,481 overflowed edges with the files at the west end of their sections, most
at the mouth of the first section, and 1,664 with them halfway, most at the
two files (runs/19_decision_fanout.rst). Halfway is kept because the top
placed best there; the overflow is open.

Routing layers
~~~~~~~~~~~~~~

The decoder routes signals on M1 to M6 and its supply pins are M6 straps. The
top routes signals on M1 to M7, with M7 alone over the decoders, and carries
supply on M8 and M9.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - count
   * - north, over the west column
     - AHB-Lite slave (``ahb_*``), ``clk_ahb``, ``rst_ahb_n``
     - 116
   * - east
     - ``rec0_*`` north of the spine's middle, ``rec1_*`` south of it, and
       between them the chains of the east decoders: ``scan_in[15:12]`` and
       ``scan_out[15:12]`` (``u_decoder_a1``) just north of the middle,
       ``scan_in[19:16]`` and ``scan_out[19:16]`` (``u_decoder_b1``) just
       south of it
     - 534
   * - west
     - ``clk_core`` at the spine, ``rst_core_n``, ``rst_phy_n``,
       ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 29
   * - south, under the PHY
     - ``phy_rx_p[3:0]``, ``phy_rx_n[3:0]``, ``phy_refclk_p``,
       ``phy_refclk_n``
     - 10

No other port begins with ``rec`` or ``ahb_``.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, and the
minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - left inside, after 28 ps uncertainty
   * - ``rec0_*``, ``rec1_*``
     - ``clk_core``
     - 376 ps
     - 941 - 376 - 28 = 537 ps
   * - ``ahb_*``
     - ``clk_ahb``
     - 900 ps
     - 2,000 - 900 - 28 = 1,072 ps
   * - ``scan_in``, ``scan_out``, in mode ``func``
     - ``clk_core``
     - 376 ps
     - 941 - 376 - 28 = 537 ps
   * - every port, in mode ``shift``
     - shift clock
     - 6 ns
     - 10 - 6 - 0.028 = 3.97 ns

The scan ports carry no data in mode ``func``. They keep the record links'
budget there so that no path through them is left unbounded. Each decoder
gives the top 60% of the period outside its own scan pins (below), and the
top spends part of that on the wire from a decoder's ``scan_out`` pin to its
port on the west face, so the top's scan ports cannot also give the chip 60%.
In the placed top, decoder b0's ``scan_out[2]`` pin lies 239 um east and
137 um south of the port ``scan_out[10]`` that it drives, and that wire took
262 ps at SS (top 73).

The decoder has one set of budgets for all four placements. Its ports are
registered next to the pins, so inside it a port path is only a clock-to-out
or a setup with a short pin route. The top's side of the same path carries the
spine wiring to the arbiter or the lane pipeline. The top therefore gets 60%
of the period outside each port, 0.6 x 941 = 565 ps, as the input delay of
every decoder input and the output delay of every decoder output. That leaves
941 - 565 - 28 = 348 ps inside the decoder. The split matches that of the
record link (941 - 376 = 565 ps). The pin face and pin order are the same in
every placement, and the arbiter serving a decoder sits in the spine over the
same x range, so no placement needs its own set.

Power and IR drop
-----------------

Static IR drop is at most 3% per rail from the bumps to any cell. Because the
drops of the two levels add, the share is 1.0% inside the decoder and 2.0% in
the top, 6.3 mV and 12.6 mV at 0.63 V. The PHY's supply pins may see at most
2% with the PHY drawing 50 mA, which allows 12.6 mV / 50 mA = 0.25 ohm per
rail from the bumps to its pins.

The PHY draws 50 mA over 90 x 40 um, about 10 W/mm2. A bump 50 um away cannot
meet 2% at its pins, so a VDD and a VSS bump stand directly over the PHY, west
of its PLL, and the PHY's supply pins are wide M8 straps across its area. The
top is fed from bump pairs over the block at the centres of eight 116 x 116 um
tiles (x = 58, 174, 290, 406 um, y = 58, 174 um). These sites are the block's
assumption until chip integration confirms them. The PHY-pin drop is first
checked on the bare grid with 50 mA injected, at floorplan time.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each (estimate)
     - total
   * - ``fakeram_256x128``
     - 8
     - 5 mW
     - 40 mW
   * - ``fakeram_256x64``
     - 4
     - 3.5 mW
     - 14 mW
   * - ``fakeregfile_64x64``
     - 2
     - 2.5 mW
     - 5 mW
   * - ``rx_phy``
     - 1
     - 50 mA, 35 mW at 0.7 V
     - 35 mW

The PHY's Liberty view states no power, so its current comes from the limits.
Standard-cell power is taken from the activity of the sustained workload.

The sign-off workload puts 8.4 mW on each register file, not the 2.5 mW of the
table, about 12 mA from M4 rails 8.36 um long. The core grid's M5 stripes
(10.8 um pitch) let one stripe per net cross the macro, and that stripe and its
two M5-to-M6 vias gave 8.3% drop on the first routed top with a workload
(runs/10_top_reroute.rst). Each register file therefore has its own grid over
its outline: M5 straps at 1.08 um pitch on its rails, M6 straps at 2.7 um
pitch, and M7 straps at 4.0 um pitch up to the core's M8 straps. On the bare
grid with only the two register files drawing their sign-off power, the drop
falls from 8.2% to 0.9% on VDD and from 7.6% to 0.8% on VSS
(runs/11_top_register_file_grid.rst). The straps stay inside the macro's
outline, so they take no placement sites. The top routed with this grid
passes the sign-off IR check with the workload: 1.66% on VDD and 1.77% on
VSS, both worst at the PHY's supply pins (estimates, from the same record).

Threshold voltages
------------------

Synthesis maps flops, clock gates and clock buffers to LVT and logic to LVT,
RVT and SLVT, choosing by delay. Timing repair may swap cells further. SLVT cells are at most 35% of each level's
standard cells, counted by instance with taps and fill excluded.

Scan
----

There are 20 scan chains. Chains 0 to 3 are in the top, and chains 4 + 4d to
7 + 4d are in decoder d (0 ``u_decoder_a0``, 1 ``u_decoder_b0``, 2
``u_decoder_a1``, 3 ``u_decoder_b1``). Each decoder stitches its own four
chains between ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top connects
them to the block ports. The asynchronous-reset flops of the reset
synchronizers and the PHY macro are outside the chains.

Chains are at most 1,600 flops. The decoder's four chains hold 1,691 or 1,692
flops and the top's four about 5,112, so both levels miss this limit with the
ports that the pin list gives them. Once the clock tree stands, the top's
chains are regrouped so that each visits its flops leaf net by leaf net, which
halves the shift paths that miss hold.

Verification
------------

The reference model (``model/``) and this specification come before the RTL.
The model builds frames, decodes them into records and frame reports per
Walhalla-ARB interface, and applies the arbitration rules. Its tests
(``python3 -m pytest -q tests/test_model.py``) cover the design review cases
that a functional model can show, and the reset lengths above. The Murphi
models (``make model``) check the arbitration protocol and the arbiter
pipeline. What they leave out is stated in Walhalla-ARB arbitration.

The self-checking testbench ``arb_top_tb`` is written from this specification,
independently of the RTL. It tests the decoders where they stand in the top.

.. list-table::
   :header-rows: 1

   * - bench run
     - shows
   * - clean traffic on both lines of both ports
     - order, squashes, record contents against the model
   * - packet loss on one line
     - holds, drains, gaps, the drain sequence of DR-2
   * - sustained workload, all lanes at line rate, 16-byte messages, losses
       on one line
     - ``FIGURE drain_records_per_kcycle N`` (at least 1,000) and the
       activity for power
   * - credits withheld for 200 cycles
     - overload gaps, no truncation in the lane FIFOs
   * - payload bit flipped on the leading line
     - withdraw and replacement records
   * - corrupted header sequence number
     - a failed frame undone, channel not silenced
   * - line silent on one channel
     - channel wait, silent flag
   * - messages split at every byte offset, and a failed frame with a split
     - context handling
   * - each reset alone, mid-traffic, at every lane FIFO occupancy and in
       each cycle of a transfer between clocks
     - reset as a unit, cut frames closed with an error end
   * - AHB read and write in the first cycle after each reset
     - transfer taken after ``rst_ahb_n``, ERROR from the core side during a
       core reset or sweep
   * - credits outstanding at a core reset
     - link restarts with a count of 0
   * - resets at their minimum length, alone and together, from a random
       start state
     - the minimum lengths above

The ``signoff`` command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets
and skew at port registers, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, and DRC and LVS. The project's
own scripts measure the rest.

.. list-table::
   :header-rows: 1

   * - own check
     - measures
   * - latency probe, a simulation of the RTL
     - first copies and held runs after their filler, at most 17 cycles
   * - floorplan check (``make check-line_decoder``, and the same for the
       top)
     - decoder utilization, channel widths, keep-out free of cells and
       signal shapes, pin sides, macro orientation, chains, routing layers
   * - PHY-pin IR
     - drop at the PHY supply pins with 50 mA, on the bare grid and at
       sign-off
   * - PHY view checks
     - clock-to-out of 40 to 180 ps in the PHY views, arcs timed from the
       clock created on ``u_phy/rx_clk[n]``
   * - threshold voltage share
     - SLVT share of each level
   * - flat timing
     - both levels together with extracted parasitics at SS and FF
   * - scan shift simulation
     - a pattern through every chain
   * - four-state simulation (Icarus)
     - no control output unknown after reset

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 5b6484e, the sources from which both levels were
taken to GDS. The measured outlines are 469.6 x 272.2 um for the die and
152.766 x 103.950 um for the decoder. A later RTL change needs a reason from a
report, a review finding or a failing test.

The top's placed timing (-2.37 ns) is such a reason. The arbiter's record
payloads moved into a record store, its overload and silent tables are read in
the select stage, and the reset synchronizers repeat their last stage for
each unit. The decoder is unchanged. For inputs that keep the decoders' port
protocol, the arbiter's outputs are the same cycle for cycle as at the freeze,
which a random co-simulation of the whole arbiter against its earlier sources
checks (``make check-arb-cosim``, 40 million cycles).

The placed timing after setup repair (-0.56 ns) is the reason for a second
change: the record store's read select is repeated in one register for each
32-bit slice of the payload, so that no register drives the 256-bit
multiplexer, and the sums beside the operation's number hold with it instead
of being made again behind the late load enable. The same co-simulation
passes on it.

A failing testbench case is the reason for a third change. Drained records
that come back while a commit into a full overload count repeats overran the
drained queue of four, which lost one and sent another twice. The queue now
holds eight, the drained store nine, and a drain command waits while the
commands still in flight and the queued records could overfill the queue
(Walhalla-ARB arbitration, Window commands and drains). Where a drain waits,
the arbiter parts from its earlier sources, so the co-simulation resets both
units there, as it already did where the earlier queue overran, and compares
every other cycle.

Another failing testbench case is the reason for a fourth change. A live
record at the pins beside a frame report belongs to the next frame, but was
decided ahead of the report, and three reports in three cycles overran the
two report entries. Live records now wait while the line's oldest report has
no record ahead of it. The co-simulation applies the same fix to the earlier
sources before it compares them.

The event counters are the reason for a fifth change. The arbiter counted an
overload gap record in ``GAPS`` and a gap declared without a credit in
``OVERLOADS``, where the reference model counts the declared gap in ``GAPS``
and only numbers that commit without a credit in ``OVERLOADS``. The interface
now defines every counter, and the co-simulation applies the change to the
earlier decision as well.

A failing testbench case is the reason for a sixth change. While a failed
report waited for a credit, reports of frames without records kept arriving
and overwrote the line's report entries, so a later failed frame was never
withdrawn. A report of count 0 now takes no entry, and each line keeps five.
The co-simulation applies the first part to the earlier sources.

To be measured
~~~~~~~~~~~~~~

These figures need runs that have not been made. They are recorded with the
run that produced them once it has been made.

.. list-table::
   :header-rows: 1

   * - figure
     - run
   * - decoder cells at depths 2, 4 and 8
     - ``make trial-synth``
   * - decoder cells, outline and utilization
     - ``make check-line_decoder``
   * - top cells and spine track use
     - top synthesis and floorplan runs
   * - latency of first copies and held runs
     - latency probe
   * - drain records per 1,000 cycles, activity
     - sustained workload of ``arb_top_tb``
   * - IR drop at the PHY pins and per level
     - PHY-pin IR script, ``signoff run signoff/arb_top.toml`` and
       ``signoff run signoff/line_decoder.toml``
   * - SLVT share, scan chain lengths
     - synthesis and scan insertion of each level
   * - timing at SS and FF, flat and per level
     - flat timing script and ``signoff``
