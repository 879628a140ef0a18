Falling-edge register file read
===============================

Every worst path of the placed top began at a register file's read data, which
leaves the macro 240 ps after its clock (218 ps in the typical-only view, with
the derate for a view of one corner). The decision then had about 700 ps for
its compare, its new state word and the loads behind them. The figures below
are from the committed stage scripts through placement at 4 threads, SS,
func, ideal clocks, and rest on the typical-only SRAM and register-file views,
so they are estimates.

Read on the falling edge
------------------------

``rf_channel_state`` now clocks the macro's read port through an inverter, so
the read is taken in the middle of the select cycle and the decision registers
the word at the next rising edge. The number of cycles is unchanged: the read
is still issued one cycle ahead of the decision (``make check-latency`` gives
13 and 17 cycles). The read address must settle within half a cycle, so it can
no longer wait for the decision's late ``replay``. A repeated decision, and
every next operation on the channel in decision, decides from the bypass copy
when the decision wrote the state and from a register that keeps the word it
used when it did not.

A first version took the read address from the select stage's own choice.
Top 40 placed that address at -0.328 ns, and the decision's endpoints gained
only about 50 ps, because the single registered word fed some seventy loads
per bit through four buffers before its bypass select::

   _155173_/QN (DFFHQNx3)                  65.8    65.8
   wire34909/Y (BUFx16f)                   29.8    95.7
   _088223_/Y (INVx6)           fanout 23  24.6   120.3
   load_slew34361/Y (BUFx16f)   fanout 25  38.9   159.2
   load_slew34360/Y (BUFx16f)   fanout 21  44.3   203.4
   _089829_/Y (OR2x2)                      36.2   239.7

Two changes followed:

- The read address comes from a flat choice over the queues and registers
  alone. A parked record that the decision wakes is always on the channel in
  decision, so it takes the bypass or the kept word, and the address leaves
  it out. The test of a record of the same line in decision, which holds back
  a report, is a register of its own. Top 41 placed the address at -0.227 ns.
- The read word, the bypass copy and the kept word are registered three times,
  for the new state words, for the compares and for the sums, each with its own
  selects (``*_copy``, which synthesis keeps). Top 42 placed at -0.255 ns.

A first version of the kept word also served an operation that followed a cycle
without one. After a core reset the kept word then came from before the reset,
and ``+test=resets`` failed three times (``gap record on a channel not yet
synchronized``). The kept word now serves only after a decision.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 39
     - 8f22d07, read at the rising edge
     - -0.314
     - -366
     - 2,153
     - 91,465
   * - top 40
     - falling-edge read, one registered word
     - -0.328
     - -262
     - 1,946
     - 91,678
   * - top 41
     - flat read choice
     - -0.275
     - -282
     - 2,396
     - 92,199
   * - top 42
     - three copies (58a34ae)
     - -0.255
     - -268
     - 2,125
     - 94,297

The decision probe (``make decide-timing``, the decision unit alone with no
wires) gives -76 ps with the read data 240 ps after the falling edge, where the
rising-edge read gave -227 ps.

Through the tree stage (scan, the clock tree with each register file's read
clock inverter hung on the register tree, repair) top 42 reads -0.392 ns at SS
with hold at +0.010 ns, where top 38 read -0.433 ns at the same stage. Its
global route did not clear its overflow in 50 extra iterations, turned off
the tree's non-default rules on two clock nets and started again, and was
stopped after 1 h 50 min. Top 38 had routed globally with no overflow. A
global route of the same database that allows congestion (three congestion
iterations, 2 minutes) ends with 83 overflowed edges, one or two tracks each
on M2, M4, M5 and M6, all within x 100 to 120 um and y 100 to 163 um, beside
``u_arbiter0``'s register file::

   M2   1511843   502070   33.21%   1 / 0 / 25
   M4   1591651   504604   31.70%   2 / 0 / 21
   M6   1035506   222745   21.51%   2 / 0 / 35
   Total                  21.67%   5 / 1 / 83

Why the cells crowd there has not been read.

What is left
------------

In top 42 the worst endpoints are spread over the decision's outputs
(``link_data`` -0.255 ns, ``credit_count`` -0.254 ns, ``op_overload``,
``op_age_full``, the register file's write data -0.236 ns), the read address
is at -0.221 ns, and no single path stands out. The worst path now starts at
the failed-frame register ``frame_line_copy`` and runs through the frame
arithmetic into the link data select. The copies cost about 1,150 flops and
take the top further over its cell ceiling.

Checks on 58a34ae's sources: the bench passes 11 of 11 runs, the
co-simulation against 5d02a61 is equal for seeds 1 and 11 over 20 million
cycles each (the earlier versions for seeds 1, 4 and 7), and
``make check-xprop`` finds 0 unknown of 18,992 edges.
