Decision fanout and the east scan ports
======================================

Top 42 placed at -0.255 ns although the decision probe (``make
decide-timing``, the decision unit alone with no wires) read -76 ps. This
record follows where the difference went, and the changes that took the
committed sources to -0.135 ns at placement. The figures are from the
committed stage scripts through placement (``flow/arb_top/*.tcl``, 4 threads,
SS, func, ideal clocks, placement parasitics) and rest on the typical-only
SRAM and register-file views, so they are estimates.

Reading the paths
-----------------

For every failing endpoint of a placed database, the path was cut where its
first logic gate begins: the clock-to-output of the start register and the
buffer tree behind it. Grouped by start register (about 1,500 worst paths a
run), the trees took 180 to 330 ps on most of the decision's failing paths,
while the probe, which sees no wires, counts about 60 ps there. The worst
start registers were:

- the bypass and kept-word selects, which synthesis had shrunk from 24 bits
  to one flop each (a wide register whose bits all load one value reads as a
  sign extension to ``wreduce``), so one flop drove all 192 word selects;
- registers that synthesis made itself as the address of an array read
  (the frame arrays, the tables, the park entries, the record store), with no
  name in the netlist and one register for all bits of the array;
- ``op_line``, ``credit_available`` and the frame line copy, each driving a
  few hundred selects across the arbiter;
- the tables' channel, which in the select stage came late from the choice and
  then drove the 64-entry selects of four tables through a 290 ps chain;
- the input register's ``rec_drained`` bit, whose AND with ``rec_valid`` also
  enabled the record store's 4,352 flops, at the start of the register file's
  half-cycle read address.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 42
     - 58a34ae
     - -0.255
     - -268
     - 2,125
     - 94,297
   * - top 43
     - one flop for each word-select bit, register files halfway along the
       spine
     - -0.253
     - -319
     - 2,488
     - 94,401
   * - top 44
     - 92f37d8: link header loaded every cycle, both credit counts before
       ``emit``, ``credit_available`` a register
     - -0.222
     - -188
     - 2,043
     - 95,172
   * - top 45
     - 258fcf4: the register file's write registered, a read of the waiting
       address takes the waiting word
     - -0.243
     - -142
     - 1,838
     - 95,671
   * - top 46
     - tables read in the decide stage through a binary copy of the channel
     - -0.238
     - -235
     - 2,610
     - 95,739
   * - top 47
     - withdrawn counts as single sums side by side, frame line copies, small
       arrays packed
     - -0.199
     - -178
     - 2,471
     - 100,324
   * - top 48
     - 5b8c0ae: a head register in every arbiter queue, line and credit
       copies
     - -0.240
     - -384
     - 3,437
     - 101,351
   * - top 49
     - c3e4e83: head register out again, tables read through a one-hot copy
       of the channel, the sent record chosen after the link registers, the
       store's write enables registered on their own
     - -0.199
     - -55
     - 1,447
     - 99,509
   * - top 50
     - 788b7ea: top 49 with the east decoders' scan ports on the east edge
     - -0.135
     - -5.8
     - 428
     - 99,509
   * - top 51
     - top 50 with the record store packed (f91fe55, taken back in 3cf6c67)
     - -0.200
     - -150
     - 2,791
     - 100,317
   * - top 52
     - top 50 with the channel of the record and drained queues' head entry in
       a register of its own (6012e39, taken back in 2c506d3)
     - -0.241
     - -106
     - 2,093
     - 100,269

Three changes were taken back:

- The queues' head register (top 48). A pop comes late from the decision's
  ``replay``, and with the register it chose between 40-bit words in every
  queue, so the heads of the record, drained, verdict and run queues became
  failing endpoints of their own (-0.221 ns and below). While it stood, the
  co-simulation compared the window command fields only with ``win_valid``,
  since the head differs from the entries' select while a queue is empty;
  the compare is strict again.
- The packed record store (top 51). It aimed at one family, the link
  payload (-0.097 ns in top 49), but top 51's worse endpoints were spread
  over the second arbiter's decision, away from the store.
- A register for the channel of the head entry of the record and drained
  queues (top 52), aimed at top 50's read address. Top 52's read address
  still missed by 0.159 ns and still began at an unnamed register of
  synthesis's own, another one than the drained queue's, and the end of
  ``emit`` moved to -0.241 ns.

Placement moves with any change of the netlist: between runs of similar
sources the worst endpoint of a family moved by up to 60 ps. A change was
kept when it removed the start tree that it aimed at and the totals did not
get worse.

The scan ports
--------------

In top 49 the worst endpoints were the scan outputs of ``u_decoder_b1`` and
``u_decoder_a1``: from the west edge, b1's ``scan_out`` took 366 ps of
repeated wire across the die after the decoder's 180 ps clock-to-output, and
missed the 60% func-mode budget of the idle scan ports by 0.198 ns. Their
chains now leave on the east edge beside the spine's middle, between
``rec0_*`` and ``rec1_*`` (top 50). The other scan ports stay on the west
edge.

Register file position
----------------------

The register files moved from the west end of their arbiter's section of the
spine to its middle (top 43 on), because top 42's tree database had kept 83
overflowed edges beside the first file, at the mouth of the spine. The macro
blocks M2 and M4 over 28 of the spine's 64 um, so east-west wires over it have
M6 alone. A global route of the placed database with a 0.45 layer adjustment
(three congestion iterations, overflow allowed, 1 to 3 minutes) shows where
the overflow goes:

.. list-table::
   :header-rows: 1

   * - run
     - register files
     - overflowed edges
     - regions at the mouth of the first section (x 100 to 130 um)
     - regions at the files' middle places (x 170 to 200 and 335 to 365 um)
   * - top 42
     - west ends
     - 1,407
     - 894 of 972
     - 1
   * - top 50
     - middle
     - 1,664
     - 37 of 1,143
     - 1,018
   * - top 53
     - west ends (top 50's sources, ``RF_PLACE=west``)
     - 1,481
     - 896 of 925
     - 4

The overflow follows the macro, so the middle place does not clear it. Top 53
placed at -0.233 ns, total -6.9 ns over 328 endpoints, its worst endpoints
being five ``rec0_data`` outputs whose registers stood away from the east
edge; top 50 placed at -0.135 ns. The middle place is kept for that, and the
overflow is open. Through the tree stage top 50 read -0.436 ns at SS before
its setup repair (hold -0.206 ns before hold repair); the stage was still in
its setup repair after about 80 minutes when this record was written, and
its global route has not been run.

What is left in top 50
----------------------

- The register file's read address, -0.135 ns in its half cycle (6
  endpoints, ``u_arbiter0``), from an unnamed address register of the drained
  queue through the flat read choice; the read enable -0.094 ns.
- ``rst_ahb_n`` into the bus reset synchronizer, -0.082 ns: the port's 900 ps
  input budget and the crossing's 941 ps bound leave 41 ps for the wire (the
  pending recovery row).
- ``credit_available`` and ``credit_count`` -0.085 ns, ``link_valid``
  -0.052 ns, the link header -0.046 ns: the end of ``emit``.
- 428 endpoints in all, total -5.8 ns.

Checks on c3e4e83
-----------------

- Arbiter co-simulation against ed55bb7 (``tests/equivalence/arb_cosim``,
  20 million cycles each): every output equal for seeds 1 and 11.
- Decision co-simulation: 10 million cycles, every output equal, every
  branch taken.
- Top bench, 11 of 11 runs pass; ``signoff run signoff/arb_top.toml --only
  lock,design,bench,coverage,mutants -j 3`` (16:02 to 16:21 UTC): bench 15 of
  15 items, coverage passes, mutants 29 of 30 and 17 of 20 in control.
- Four-state check: 0 unknown control output samples of 18,992 edges. The
  first run after the arrays were packed did not complete, since Icarus takes
  no variable index into a packed array of three dimensions; the park entries
  are unpacked again (7389a1f).
- Decision probe: +17 to +26 ps between runs, total 0.
- Size: 99,509 cells synthesized against 94,297 for top 42; the one-hot copy,
  the copies and the side-by-side sums cost about 5,000 cells.
