Arbiter timing: record store, early selects and reset copies
============================================================

The routed top missed setup by 3.100 ns at SS (runs/11_top_register_file_grid.rst),
and the placed top by 2.366 ns. This record gives the causes read from the
placed paths, the RTL changes made for them and the placed timing after each
step. The decoder is unchanged. Every figure rests on the typical-only SRAM
views and is an estimate.

Each step was synthesized with ``make synth-arb_top`` and taken from the
floorplan through placement with the committed stage scripts at 10 or 12
threads. Timing is the placement stage's own report (SS, ideal clocks,
placement parasitics). The worst paths were read from the placed database with
``report_checks -fields {net fanout}``, and the flops with the largest fanout
were counted through their buffer trees.

Causes
------

The worst placed paths spent 1.2 to 2.0 ns in buffer trees before any logic:

* The decision's op_kind and op_line registers fanned out to more than 500
  loads each, because the 256-bit record sent on the link, the park entries
  and the queues were selected by the decision's own branches. A record moved
  through six 256-bit registers on its way (input, queue, park, ``op_data``,
  ``link_data`` and the drained queue).
* ``replay``, which comes last in the decision, gated the select stage, so the
  select's 256-bit multiplexers and the incrementer of ``op_seq_next`` came
  after it.
* The 64-entry overload, silent, passed and age tables were read by the
  decision through op_channel. Synthesis made op_channel the read address
  register of those tables, an unnamed flop with 1,400 to 2,200 loads.
* The event check at the head of the select stage read four 64-entry tables
  through ``scan_channel``.
* The synchronous core reset came from one flop and crossed the die in a
  buffer tree of 1.35 ns before reaching a lane FIFO's drop counter.

Changes
-------

.. list-table::
   :header-rows: 1

   * - step
     - change
     - synthesized cells, flops
     - placed WNS (ns)
     - placed TNS (ns)
     - failing endpoints
   * - before
     - RTL of runs/11
     - 85,206, not noted
     - -2.366
     - -7,147
     - 6,878
   * - A
     - payloads in a record store (4 per line by tag, 6 drained slots), queues
       and park entries keep headers only, select made without ``replay``,
       overload and silent bits read in the select stage
     - 83,722, 20,246
     - -2.078
     - -6,120
     - 5,769
   * - B
     - A, with one select between payload and built record, and the last
       reset synchronizer stage repeated for each unit
     - 82,123, 20,271
     - -1.853
     - -4,780
     - 5,324
   * - C
     - B, with the tables written through a channel copy and the age read in
       the select stage
     - 82,606, 20,285
     - -1.987
     - -4,909
     - 5,210
   * - D
     - C, with a line copy for the frame and replacement registers and the
       payload bits of ``link_data`` loaded in every cycle
     - 82,718, 20,289
     - -1.760
     - -3,441
     - 5,264
   * - E
     - D, with the scanned channel's entries read a cycle ahead
     - 82,475, 20,301
     - -1.422
     - -3,777
     - 5,151
   * - F1 (not kept)
     - E, with the tables read in the decide stage through a second channel
       copy
     - 82,080, 20,303
     - -1.882
     - -5,419
     - 5,164
   * - F2 (not kept)
     - E, with the select-stage reads written as a one-hot row select
     - 82,179, 20,301
     - -1.505
     - -3,969
     - 5,471

E is the committed RTL. Runs of the same RTL differ by up to about 0.1 ns from
placement alone, so C against B and F2 against E are within that spread. F1
put the table read back on the decision path and was dropped.

E laid out again
----------------

The committed RTL was taken from synthesis to global route with the committed
stage scripts at 10 threads (04:27 to 04:49 UTC): "top 18" at placement,
"top 19" at global route. Synthesis gives 82,667 cells (20,301 flops); the
sources of E differ from the step E above only in how the select-stage reads
are written.

.. list-table::
   :header-rows: 1

   * - figure
     - top 16 (runs/11)
     - top 18, 19
   * - placed WNS, TNS (ns)
     - -2.366, -7,147
     - -1.425, -3,604
   * - WNS after the tree stage (ns)
     - not noted
     - -1.524
   * - global route, setup SS, FF (ns)
     - -2.898, -1.581
     - -1.711, -0.550
   * - global route, hold SS, FF (ns)
     - +0.007, -0.023
     - +0.002, -0.012
   * - global route overflow
     - 0
     - 0
   * - slew pins over on global routes
     - 967
     - 591
   * - PHY-pin IR on the bare grid, VDD, VSS (mV)
     - 9.62, 10.68
     - 9.62, 10.68

Route
-----

Top 19 was routed with the committed route and finish stages at 11 threads
(04:51 to 07:23 UTC, "top 20"): clean after 8 rounds, 2 h 22 min of detailed
routing, peak 32.9 GB. ``scripts/flat_timing.tcl`` on the finished netlist and
parasitics, with the routed decoder:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - failing endpoints
     - hold, func (ns)
   * - SS, frozen RTL (runs/11)
     - -3.099
     - not noted
     - -0.023
   * - SS, top 20
     - -1.772
     - 5,473
     - -0.041 (8 endpoints)
   * - FF, frozen RTL (runs/11)
     - -1.779
     - not noted
     - -0.035
   * - FF, top 20
     - -0.605
     - 3,754
     - -0.044 (158 endpoints)

``make check-phy-pins``, ``check-slvt-arb_top`` (5.8%) and
``check-keepout-routed`` pass on it. Only the sign-off slack check was run on top 20
(``signoff run signoff/arb_top.toml --only slack -j 6``, 07:36 to 08:00 UTC):
func setup -1.772 ns at SS (5,368 endpoints), -1.015 ns at TT, -0.605 ns at
FF; func hold -0.011 ns at SS (6 endpoints, AHB write data as before); worst
over both modes -2.601 ns setup and -0.294 ns hold, which lie in shift mode
and were not read; and one new miss, output hold in shift at FF, -0.005 ns
at ``rec1_ready``.

Whole sign-off run on top 20 (``signoff run signoff/arb_top.toml --record -j
8``, 08:35 to 09:56 UTC, 4,874 s): SIGNOFF OPEN, 23 checks pass and none
fail. Passed among them: bench (15 items), coverage (97.9% lines, 97.0%
branches), mutants (29 of 30, 18 of 20), gatesim (22 items), equiv, rtl,
structure, crossings, placement, macros, grid, routing, drc, lvs, corners,
power (74.3 mW at TT on the workload, estimate), ir (VDD 1.66%, VSS 1.77%,
estimate), sdc, constrained and exceptions. Open, each under its pending
row: size (77,090 cells counted), parasitics (the ten serial PHY inputs,
'tool:' row), slack (func setup -1.772 ns SS, -1.015 ns TT, -0.605 ns FF;
shift setup -2.601 ns SS on scan_en into SE; func hold -0.011 ns SS, -0.014
ns FF; shift hold -0.294 ns SS; recovery -0.337 ns; shift removal -0.099 ns;
scan_out output setup -0.496 ns; shift output hold -0.005 ns), clocks (port
skew 0.169 ns at SS on all 520 port registers; clock slew 100.4 ps at TT on
13 pins), electrical (1,321 pins at SS over the slew limit, worst 0.497 ns)
and levels. ``make check-scan-arb_top`` on top 20 (08:41 to 09:39 UTC): 4 of
4 chains shift, 3,453 s.

Synthesis merges identical flops, so the repeated reset stages and the table
channel copy would have been folded back into one flop. The synthesis script
now sets ``keep`` on registers named ``*_copy``, and the channel copy also has
a reset that op_channel lacks.

Checks on E
-----------

* Testbench: ``signoff run signoff/arb_top.toml --only design,bench`` passes
  15 of 15 items after every step. With coverage and mutants
  (``--only lock,design,bench,coverage,mutants -j 4``, 720 s for the mutants):
  lines 97.5%, branches 96.7%, mutants 29 of 30 and 17 of 20 in control.
  One survivor, the gap count of a failed report's overload gap, is caught
  by a failures case added afterwards that reads the arbiter's counters
  (same command, -j 3: lines 97.9%, branches 97.0%, mutants 29 of 30 and 18
  of 20). The survivors are listed in the README.
* Arbiter co-simulation against its sources at eb22b39
  (``make check-arb-cosim``, 40 million cycles): every output equal. The
  co-simulation compares ``link_data`` only with ``link_valid``, the only
  cycles in which ``link_out`` takes it. Its bad case is rejected with an
  output mismatch.
* Latency probe: 13 cycles for a first copy, 17 for a held run, as before.
  Four-state run: 0 unknown control outputs.

What remains
------------

The worst placed path (read on F2, the same on E) is the decision itself: ``bypass_valid`` to the
offset compare, the branches, ``replay``, the load enable of the operation
registers and ``op_seq_next``. About 1.1 ns of it is logic, so the next step is
to keep the operation registers loading without ``replay`` and to repeat
the operation from a held copy (a skid register), which was not tried. The
table writes from the decision (age, passed) follow at -1.35 ns.

The record store saves few flops, because the headers still need their own
queues, so the top's cell count stays far over its limit.

The co-simulation found that the arbiter of eb22b39 loses a drained record
when a repeated decision waits for a credit while five drains are still in
flight. The fifth drained record overwrites a queued one. The restructured
arbiter has the same limit. The harness resets both units when this happens.
