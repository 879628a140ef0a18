Setup repair, payload select copies and a parallel-prefix carry map
===================================================================

After runs/12 the placed top missed setup by 1.425 ns at SS. The flow ran no
setup repair at the top: the placement stage's note said that a bounded
``repair_timing`` had run over 12 minutes on the first placements (WNS
-3.6 ns) without an end, and the tree stage's note said the misses came from
the decision logic, which sizing could not recover. This record gives the
trial that showed otherwise, the changes made after it and the placed timing
of each. Every figure rests on the typical-only SRAM and register-file views
and is an estimate.

Trial on the placed top 18
--------------------------

``repair_timing -setup -max_utilization 72`` on top 18's placed database
(the committed RTL of runs/12), with placement parasitics at SS, then
detailed placement:

.. list-table::
   :header-rows: 1

   * - setting
     - threads, time
     - WNS, TNS after repair (ns)
     - after legalization (ns)
     - moves
   * - ``-repair_tns 0``
     - 4, 5 min
     - -0.560, -1,831
     - -0.575, -1,850
     - 2,685 resized (2,035 to another threshold voltage), 453 buffers, 37
       clones, 229 pin swaps
   * - all endpoints (default)
     - 2, 6.5 min
     - -0.556, -1,828
     - not noted
     - 2,819 resized (2,111 threshold voltage), 506 buffers, 40 clones, 250
       pin swaps

The repair ends in minutes now that the record store and the early selects
(runs/12) took the worst buffer trees out, so the placement stage runs it on
all endpoints. The tree stage runs it too, after the tree and before hold
repair, without gate clones and pin swaps: the stage's fanout check
(FLW-0045) takes a cloned gate or a swapped input pin for a changed
functional load, and stopped a first run on 13 flops when pin swaps were
allowed.

Paths left after the trial
--------------------------

Read on the repaired trial database (``report_checks -fields {net fanout}``):

* the decision's outputs, all within 0.1 ns of one another: the table
  writes (overload 1,024 endpoints, age 256, passed 256), the register
  file's write data, the counters, ``link_data``, the credit count and the
  run queue. The decision starts at the register file's read data (240 ps
  clock to output at SS), runs the 32-bit offset compare through a carry
  chain and ends at about 1.46 ns;
* ``link_payload`` (279 endpoints) behind the record store's read select: one
  register of the decision, ``op_kind == OP_DRAINED``, drove about 700 loads
  through a string of 17 buffers, 1.16 ns before the 14-to-1 multiplexer;
* the select stage: a queue's ``rec_valid`` through the choice to the select
  channel's 64-entry table reads (``op_silent``, ``op_overload``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized cells, flops
     - placed WNS (ns)
     - placed TNS (ns)
     - failing endpoints
     - cells, area after placement
   * - top 18 (runs/12)
     - committed RTL, no setup repair
     - 82,667, 20,301
     - -1.425
     - -3,604
     - 5,151
     - not noted, 12,430 um2
   * - top 21
     - setup repair in the placement stage; the record store's read select
       repeated in 8 registers, one for each 32-bit slice of the payload;
       ``op_seq_next`` and ``op_upper_back`` hold with ``op_seq`` instead of
       taking its sum again, so their sums come before the late load enable
     - 83,155, 20,457
     - -0.555
     - -1,727
     - 4,717
     - 90,692, 12,555 um2
   * - top 22
     - top 21 with the top's adders and comparators mapped to a Kogge-Stone
       carry tree (``CARRY_MAP=kogge-stone`` for the top's synthesis only)
     - 87,251, 20,457
     - -0.455
     - -1,388
     - 4,841
     - 95,368, 12,995 um2

   * - top 23 (not kept)
     - top 21 with yosys's Han-Carlson carry map instead
     - 84,517, 20,457
     - -0.458
     - -1,425
     - 4,584
     - 91,989, 12,681 um2

Top 21 and 22 were taken from synthesis through placement with the stage scripts at 4
or 5 threads (top 21: 08:51 to 09:06 UTC, top 22: 09:15 to 09:32 UTC). Timing
is the placement stage's own report (SS, ideal clocks, placement parasitics).

On top 21 the worst placed endpoints were the lane FIFOs' drop counters
(-0.555 ns): ``drop_count + drop_delta`` came out of synthesis as a ripple
carry of 32 NOR and inverter stages. The synthesis script's ABC step maps for
delay but does not restructure a carry chain, so the top's synthesis now
maps adders and comparators with yosys's Kogge-Stone choice. The decoder's
synthesis is unchanged (the option is set for the top alone): synthesized
again with the changed script, its netlist is byte-identical to the routed
decoder's (``make synth-line_decoder`` into a scratch folder, 11:03 UTC). The carry map
takes 4,096 cells (5%) and 440 um2 (3.5%) more; the top's size is missed
either way (signoff/pending). A third placement with the Han-Carlson map
(top 23, 11:28 to 11:48 UTC at 3 threads, beside top 22's detailed route)
reached the same WNS (-0.458 ns) for a third of the cells (1,362 more than
top 21). Top 22 was already in detailed routing, so the flow keeps
Kogge-Stone until the top is laid out again; Han-Carlson is then the better
choice.

Endpoint families of top 22 at placement
----------------------------------------

Failing endpoints grouped by register (``report_checks -format end`` on the
placed database, SS, func), worst first:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ns)
   * - arbiter age table
     - 256
     - -0.455
   * - register file write data
     - 126
     - -0.448
   * - lane FIFO drop counters
     - 104
     - -0.447
   * - arbiter overload table
     - 1,024
     - -0.445
   * - ``link_data``, run queue, ``op_overload``, window commands
     - 190
     - -0.445 to -0.440
   * - arbiter event counters
     - 403
     - -0.440
   * - clock gate enables
     - 506
     - -0.440
   * - arbiter passed table
     - 256
     - -0.439
   * - decoder ``scan_in`` pins from the top's ``scan_in`` ports
     - 8
     - -0.434

The arbiter families are the decision's outputs, as on the trial database.
The drop counters start at a lane FIFO's reset copy, whose repair buffers
take 0.45 ns before the increment, so the carry map alone did not take them
out. The decoder ``scan_in`` pins are reached from the top's ``scan_in``
ports over a 570 ps wire in func mode, which placement leaves unbuffered.
``link_payload`` no longer fails.

Tree and global route
---------------------

Top 22 was taken on through scan, the tree and global route with the stage
scripts at 6 threads (09:35 to 10:13 UTC). The first tree stage on top 21,
with pin swaps allowed, stopped at FLW-0045 (13 flops, among them
``bypass_valid`` and ``park_count``); the same repair without pin swaps and
gate clones, run on top 21's scan database with the fanout check around it,
changed no flop's functional loads, and the tree stage then passed on top 22.

.. list-table::
   :header-rows: 1

   * - figure
     - top 19 (runs/12)
     - top 22
   * - WNS after the tree, before repair (ns)
     - -1.524
     - -0.656
   * - WNS after setup repair in the tree stage (ns)
     - no setup repair
     - -0.492
   * - hold after the tree stage's hold repair, SS (ns)
     - +0.010
     - +0.009
   * - cells after the tree stage
     - 115,429
     - 119,375
   * - global route, setup SS, FF (ns)
     - -1.711, -0.550
     - -0.611, -0.263
   * - global route, TNS at SS (ns)
     - -4,117
     - -1,648
   * - global route, hold SS, FF (ns)
     - +0.002, -0.012
     - +0.011, -0.016
   * - global route overflow
     - 0
     - 0
   * - slew pins over on global routes
     - 591
     - 539

The scan stage reports -0.936 ns with ``scan_en`` and ``test_mode`` left
free, on a path from ``rst_core_n`` through the test-mode reset bypass; in
func mode (both at 0) the scan database of top 21 was at -0.618 ns.

Checks on the RTL of top 22: ``signoff run signoff/arb_top.toml --only
lock,design,bench,coverage,mutants -j 4`` (09:57 to 10:15 UTC): bench 15 of
15, lines 97.9%, branches 97.0%, mutants 29 of 30 and 18 of 20 (survivors as
before: the queue's reset, decoder 96 and 109); ``make check-arb-cosim``
against eb22b39, 40 million cycles: every output equal; ``make
check-latency``: 13 and 17 cycles; ``make check-xprop``: 0 unknown.

Route
-----

Top 22 was routed with the committed route and finish stages at 11 threads
(10:17 to 13:04 UTC, "top 22" routed): clean after 7 rounds (36,020, 4,752,
2,870, 92, 16, 6, 0 violations), 2 h 33 min of detailed routing, peak 33.9
GB. A fresh-clone CI run of the project's tests ran beside it at 4 jobs.
``scripts/flat_timing.tcl`` on the finished netlist and parasitics, with the
routed decoder (13:04 to 13:07 UTC):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - failing endpoints
     - hold (ns)
   * - SS, top 20 (runs/12)
     - -1.772
     - 5,473
     - -0.041
   * - SS, top 22
     - -0.589
     - 5,092
     - -0.019 (2 endpoints)
   * - FF, top 20 (runs/12)
     - -0.605
     - 3,754
     - -0.044
   * - FF, top 22
     - -0.329 (the bus reset's recovery path; the worst register path is
       -0.187 in the finish stage's own report)
     - 659
     - -0.028 (173 endpoints)

``make check-phy-pins`` (10 of 10), ``check-slvt-arb_top`` (11.8% of 112,197
cells) and ``check-keepout-routed`` (0 cells) pass on it. The finish stage's
electrical report lists 1,939 pins over the slew limit (worst 0.511 ns against
0.32 ns), since no repair runs after routing. The routed picture in the
README is redrawn from its GDS.

Whole sign-off run on top 22 (``signoff run signoff/arb_top.toml --record
-j 13``, from 13:07 UTC, 5,523 s): SIGNOFF FAIL with 23 checks passed; the only failure is the slack check's note that a pending row no longer fails. Passed among
them: bench (15 items), coverage, mutants, gatesim (22 items), equiv,
structure, crossings, placement, grid, drc, lvs, power (74.9 mW at TT on
the workload, estimate), ir (VDD 1.59%, VSS 1.77%, estimate), corners,
macros, exceptions, constrained, sdc and routing. Open under their pending
rows: size (81,832 cells counted), parasitics (the ten serial PHY inputs,
'tool:' row), electrical (1,463 pins at SS over the slew limit, worst 0.511
ns), clocks (port skew 0.101 ns at SS on 266 of 521 port registers, was all
520 on top 20; 10 clock pins over 60 ps at TT, worst 132.3 ps) and slack:
func setup -0.589 ns SS, -0.228 ns TT, -0.134 ns FF (at FF the worst path is
a top ``scan_in`` port into a decoder's ``scan_in`` pin); func hold -0.003
ns TT, -0.016 ns FF (140 endpoints); shift setup -3.260 ns SS on scan_en into SE (top 20: -2.601 ns), shift hold -0.307 ns SS (239 endpoints), shift removal -0.093 ns; bus reset recovery -0.348
ns; scan_out output setup -0.431 ns. The pending row for the shift-mode
output hold at ``rec1_ready`` failed the run as no longer needed (nothing
fails under it on top 22) and is removed. ``make check-scan-arb_top`` on top
22 (13:07 to 14:06 UTC): 4 of 4 chains shift, 3,551 s.

What remains
------------

Setup repair and the two RTL changes leave the decision as the whole miss:
its outputs end within 0.1 ns of one another, so no single family sets the
WNS. The decision starts at the register file's read data (240 ps clock to
output at SS in the typical-only view) and runs the 32-bit offset compare,
the branch conditions and the next state before the writes; about 1.2 ns of
logic against 0.87 ns left after the register file's own setup. Closing it
needs the decision split over two cycles while keeping back-to-back commits
on one channel, which the arbitration section's one-cycle compare and update
with a bypass (Walhalla-ARB arbitration, Pipeline) does not allow as
written. Not tried here.

Smaller items seen on the way and not changed: the lane FIFOs' drop counters
take their enable from a reset copy through 0.45 ns of buffers; the decoder
``scan_in`` pins are reached over an unbuffered 570 ps wire in func mode; and
the top's size grows by the carry map's 4,096 cells.
