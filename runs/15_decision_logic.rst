Decision logic, counters and table writes
=========================================

After the setup repair of the previous record, the placed top missed its
clock by 0.455 ns (top 22), and every family of failing endpoints was an
output of the arbiter's decision: the age, passed and overload tables, the
register file's write data, ``link_data``, the event counters and the run
and verdict queues, all within 0.02 ns of one another. This record gives the
RTL changes made to shorten the decision, the placed timing of each step and
what is left. Every figure rests on the typical-only SRAM and register-file
views and is an estimate.

Causes
------

The paths were read on top 22's placed database and on each trial below
(``report_checks -fields {net fanout}``, SS, func):

* The new state word came out of a string of selects, one for each branch
  of the decision, after the branch conditions. A gap's state waited for
  the nearest mark, then for ``offset_first``, then for the shift and the
  subtraction of the marks by the chosen amount.
* The issued bits took the drain run only after the whole new word, through
  the run's own test (``run_mask != 0``).
* The bypass select ``bypass_valid`` reached the 64 bits of the word through
  a buffer tree of about 170 ps.
* Synthesis built several 8-bit sums and the upper-bit increment of
  ``expected_nearest`` as ripple chains, and it moved the borrow's select of
  ``offset_short`` in front of the 24-bit compare, so that the compare
  waited for the lower byte's subtraction.
* A failed frame's state and withdrawal record ran two or three 32-bit sums
  in series (``E + j - op_first``, ``E - 1 - withdraw_low + 1``, ``op_first +
  op_count - 1`` before a compare).
* The 64-entry tables and the 32-bit event counters took the decision's late
  outputs through buffer trees of up to 190 ps.
* A lane FIFO's drop counter took its enable from the reset copy and the
  synchronizer's compare before the 32-bit sum (-0.447 ns on top 22).

Changes
-------

The changes keep every output of the arbiter in every cycle:

* The decision names its new state as a one-hot source among candidate
  words made beside it (unchanged, synchronized, one step, drained, the
  record's own number, each line's mark, the lowest held record, hold and
  failed frame). Each candidate carries its own drain run, so nothing
  follows the final AND-OR select.
* A gap's state is made for each limit and for the record itself, the marks
  after a step come from the state word alone, and the overload counts and
  their room are made for each limit.
* ``bypass_valid`` is repeated in one register per byte.
* The 8-bit sums and the increment are written as parallel-prefix trees,
  the offset's lower byte has its own 8-bit difference, and both upper
  compares of ``offset_short`` and both upper signs of the offset are kept
  as nets (``keep``), so that the borrow selects only at the end.
* A failed frame's differences from E are a lower byte and two upper
  compares, the report's last number is registered with it, and a range that
  ends at E - 1 counts E less its first number.
* The event counters add a registered event, and a read adds that event, so
  a read returns the same count as before. The tables take a decision's
  write a cycle later from a pending entry, which every read and the next
  age tick take into account.
* ``op_seq_next`` and ``op_upper_back`` are made in the decision from
  ``op_seq``, beside the register file's read, instead of after the select
  stage's choice, and each line's report has its last number made before
  the choice.
* The lane FIFO counts a drop one cycle later, from a register. The count
  reaches the bus through the FIFO's own synchronizers, so the extra cycle
  cannot be seen at the ports.

The placement stage now runs ``repair_timing`` twice, and the top's
synthesis maps adders with yosys's Han-Carlson carry tree instead of
Kogge-Stone. A second pass on top 29's placed database, before legalization,
took the WNS from -0.521 to -0.485 ns and the TNS from -1,268 to -1,012 ns.
Han-Carlson takes 900 to 1,700 fewer cells than Kogge-Stone on the same
sources, and its two trials before top 32 placed within the spread of the
Kogge-Stone ones.

Placed timing
-------------

Each trial was taken from synthesis through placement with the committed
stage scripts (5 to 8 threads, 22:29 UTC on 2026-12-25 to 01:24 UTC), the decoder's routed
views and its abstract. Timing is the placement stage's own report (SS, ideal
clocks, placement parasitics).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - carry map
     - synthesized cells
     - placed WNS (ns)
     - placed TNS (ns)
     - failing endpoints
   * - top 22
     - RTL of the previous record
     - Kogge-Stone
     - 87,251
     - -0.455
     - -1,388
     - 4,841
   * - top 24
     - state candidates for a gap, bypass copies, drop counter
     - Kogge-Stone
     - 85,700
     - -0.429
     - -1,259
     - 4,631
   * - top 25
     - top 24 with the one-hot state source, the failed frame's state, the
       offset's lower byte and the overload room
     - Kogge-Stone
     - 84,079
     - -0.358
     - -1,013
     - 4,304
   * - top 26
     - top 25 with the upper compares kept as nets, the sweep's zero in the
       unchanged word and the limit compares for each line
     - Kogge-Stone
     - 83,404
     - -0.358
     - -999
     - 4,475
   * - top 27
     - top 26 without the last two of its changes
     - Kogge-Stone
     - 83,864
     - -0.516
     - -1,270
     - 4,452
   * - top 28
     - top 26
     - Han-Carlson
     - 82,460
     - -0.397
     - -1,138
     - 4,603
   * - top 29
     - top 26 with the withdrawal range and the registered events
     - Kogge-Stone
     - 85,606
     - -0.521
     - -1,268
     - 4,276
   * - top 30
     - top 29
     - Han-Carlson
     - 84,056
     - -0.380
     - -970
     - 4,131
   * - top 31
     - top 29 with the pending table writes
     - Kogge-Stone
     - 85,738
     - -0.364
     - -479
     - 2,662
   * - top 32
     - top 31, second repair pass
     - Han-Carlson
     - 84,036
     - -0.398
     - -442
     - 2,722
   * - top 33
     - top 32 with the sums of ``op_seq`` in the decision (committed sources
       and flow)
     - Han-Carlson
     - 85,148
     - -0.358
     - -440
     - 2,502

Top 32 was taken on through scan, the tree and global route with the stage
scripts (8 threads, 00:58 to 01:37 UTC): setup -0.404 ns SS (TNS -603 ns),
-0.224 ns FF, hold -0.064 ns SS and -0.047 ns FF, 0 overflow, 366 slew pins
over on global routes (top 22: -0.611 ns, TNS -1,648 ns, hold +0.011 ns).

Top 29 was placed again at 8 threads with the same figures. Small changes of
the netlist move the placement by up to 0.16 ns, as top 26 and top 27 show,
so a single trial does not rank two close versions of the RTL. The changes
were kept for what each does to the logic, read on the paths and on the
decision unit alone.

On top 32 the worst paths had moved out of the decision into the select
stage: from a line's ``line_up`` through the event check, the choice and the
number's select to ``op_seq_next`` and ``op_last`` (-0.398 ns), whose sums
came after the choice. Top 33 makes those sums elsewhere (the last change
above). Its worst paths are the ``scan_in`` ports' wires to decoder b1's
``scan_in`` pins (-0.358 ns: 565 ps of input budget and 543 ps of
unbuffered wire from the west edge), which no RTL change reaches, and then
``link_data`` (-0.337 ns), one of the decision's outputs. The pending table writes halved the TNS (top 31 against top 29)
and took the tables out of the worst families::

   stage detailed_placement: wns -0.358 ns tns -439.7 ns hold 0.038 ns failing 2502 slew 324 cap 0 cells 93207 area 12813 um2


The decision unit alone
-----------------------

``make decide-timing`` (``scripts/decide_timing/run.sh``) synthesizes
``line_arbiter_decide`` alone with the top's synthesis script and carry map
and times it at SS with no wires, inputs from registers and the register
file's read data at 240 ps, then again with the read data at 70 ps, as if it
came from a register. The figures move by 30 to 40 ps between small edits and
between the two carry maps, so only large differences count.

.. list-table::
   :header-rows: 1

   * - sources
     - read data at 240 ps: WNS, TNS (ps)
     - read data at 70 ps: WNS, TNS (ps)
   * - f8de8d4 (top 22)
     - -256.6, -214,360
     - -113.6, -51,331
   * - top 29
     - -220.1, -201,308
     - -81.9, -37,447
   * - top 33
     - -227.0, -36,724
     - -77.8, -2,020

In every version the read data's 240 ps account for about 140 ps of the
unit's miss. The next step is therefore to issue the read one cycle earlier
and register its data, with a bypass of the two decisions that the read
misses. That keeps the one-cycle compare and update of "Walhalla-ARB
arbitration, Pipeline", but adds a cycle between selection and decision. The
latency to a first copy would go from 13 to 14 cycles (limit 17), and the
parking, the report order, the drained store, the table reads and the Murphi
pipeline model would all need that cycle. It was not tried.

Checks
------

* Arbiter co-simulation against the arbiter of f8de8d4
  (``COSIM_PREVIOUS=f8de8d4 tests/equivalence/arb_cosim/run_cosim.sh
  --cycles 20000000``) after every step, and on the committed sources with
  seeds 1, 4 and 11: every output equal, every case seen. ``make
  check-arb-cosim`` against the frozen arbiter (40 million cycles) passes on
  the committed sources.
* ``signoff run signoff/arb_top.toml --only lock,design,bench,coverage,mutants
  -j 3`` on the committed sources: 11 runs pass (15 items), lines 98.1%,
  branches 97.6%, mutants 29 of 30 and 18 of 20 in control (one more proved
  equivalent). The survivors are queue reset (top 22 of this draw),
  context write-back (top 96) and the report channel register (top 108),
  the three of the README under new numbers.
* A first mutation run on these sources left a new control survivor:
  ``run_valid`` with ``run_request && chosen_sync`` stuck at 1. It sends a
  drain run on every frame report whose channel is draining a held run, and
  the decoder's second copies are decided behind E and counted nowhere, so
  no output but their timing shows them. The drain-in-flight cases of
  ``+test=arbitration`` now check that line A's later records leave within
  two lane words (6 core cycles) of the number before them, while line B's
  good report is decided during the drain. With the survivor's change
  applied by hand to a copy of the sources, that run fails on both ports
  (3 misses each, for example "number 20072 left 8 cycles after number
  20071"); on the committed sources it passes.
* ``make check-latency`` (13 and 17 cycles) and ``make check-xprop`` (0
  unknown outputs) pass on the committed sources.
* Not run on these sources: scan, tree, routing and sign-off. The routed top
  and its sign-off figures in the README are those of the ECO top, built
  from f8de8d4.
