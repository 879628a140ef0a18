Top detailed route, final database and first sign-off run
==========================================================

The top was routed from the global route of the floorplan with its pins on
their tracks (runs/06_top_pass.rst), finished with fillers, extracted and
streamed to GDS with the routed decoder's layout in its four copies. The stages
ran by hand with the commands of flow/arb_top/rules.mk on commit b3696fc,
detailed routing at twelve threads. Every figure rests on the typical-only
SRAM views and is an estimate.

Detailed route
--------------

The router ended clean after eight rounds in 2 h 05 min (04:49 to 06:54 UTC),
at a peak of 34.0 GB::

   [INFO DRT-0199]   Number of violations = 35203.
   [INFO DRT-0199]   Number of violations = 4491.
   [INFO DRT-0199]   Number of violations = 2849.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:44:02, elapsed time = 02:05:27, memory = 28001.13 (MB), peak = 34002.02 (MB)

The first two rounds took 35 and 45 minutes. Wire length is 989,766 um, most
of it on M2 to M4, with 128,660 um on M6, which carries the spine's east-west
traffic (doc/images/arb_top_route.png).

The first finish stopped in filler placement (``DPL-0050 No fillers found for
RVTN``), because it offered fillers of the first flavor only while the repair
buffers are RVT. It now offers every flavor, as the decoder's finish does. The
finish also stopped after writing its results, in its closing clock report,
since it did not read the clock-tree procedures. That is mended as well, so
that run has no mean insertion figure.

Timing after routing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ns)
     - setup TNS SS (ns)
     - hold SS (ns)
     - setup WNS FF (ns)
     - hold FF (ns)
   * - global route (flow, estimated)
     - -2.912
     - -8,925
     - -0.150
     - -1.598
     - -0.105
   * - final (flow, extracted)
     - -3.101
     - -9,326
     - -0.146
     - -1.794
     - -0.103
   * - flat timing, both levels extracted
     - -3.101
     - -10,203
     - -0.146
     - -1.794
     - -0.103

The worst path is unchanged in kind. It leaves a register of
``u_arbiter1``'s decision, crosses the spine through strings of ``BUFx16f``
and ``BUFx24`` repair buffers, and ends at ``op_seq_next``. Flat timing
(``scripts/flat_timing.tcl``, 2 min 56 s and 3.7 GB a corner) reads the
decoder's own netlist and SPEF for each copy. It finds 10,327 failing setup
endpoints at SS against the top's 6,985, since the decoders' internal paths
from their inputs count as well. Across the decoder pins, hold misses by up to
85.6 ps at SS from the arbiter's window address into ``command_address`` of
``u_decoder_b0``, where the decoder's views had given the top's repair no
miss. The capture clock inside the decoder arrives 324 ps after the launch at
the top::

   400.284  400.284   clock network delay (propagated)
    55.107  455.391 ^ u_arbiter0.b_win_addr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    50.718  624.677 v u_decoder_b0/hold4908/Y (BUFx2_ASAP7_75t_R)
   724.094  724.094   clock network delay (propagated)
           -85.616   slack (VIOLATED)

Sign-off run
------------

``signoff run signoff/arb_top.toml --record -j 10`` ran whole from 07:15 UTC.
It took 57 minutes and ended SIGNOFF FAIL with 16 checks passed, among them
drc (264 of 1,316 windows drawn), lvs, routing, grid, placement, macros,
corners, sdc, constrained, exceptions, bench, coverage and mutants::

   PASS  lvs          7 of 7 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1813 s
   FAIL  slack        23 of 45 items passed, 2079 s
         fail setup/func/SS: -3.1007 ns (at least 0), _144365_/QN to u_arbiter1.u_decide.op_seq_next[23]$_DFF_P_/D; 6985 of 42332 endpoints miss
         fail hold/shift/SS: -0.2924 ns (at least 0), fifo_data[94]$_SDFFE_PP0P_/QN to u_lane_fifo2.storage[5][25]$_DFFE_PP_/SI; 442 of 63216 endpoints miss
   SIGNOFF FAIL arb_top (not signed off): 16 passed; failed: gatesim, size, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 79,554 cells, at most 49,500
     - 256-bit records held in flops in the arbiters
   * - equiv, gatesim, power, ir
     - 9 registers differ, every record test fails, no workload
     - the chain regrouping fault below
   * - rtl
     - 15,478 of 19,899 registers unproved
     - 737 registers of the RTL have no partner, and synthesis left 716
       registers unnamed
   * - structure
     - 24 unread inputs, 2 constant outputs unlisted
     - listed since, with reasons; ``--only structure,crossings`` then passed
   * - crossings
     - ``lock`` named by its net, scan_out of a lane FIFO word in ``func``
     - the PHY's ``u_phy.lock`` named, and the scan_out entry added; passed in
       the same ``--only`` run
   * - parasitics
     - 10 nets without parasitics
     - the serial PHY inputs meet the PHY pins by overlap at the die edge;
       ``make check-phy-pins`` shows each overlap
   * - slack
     - setup -3.101 ns SS, hold -0.146 ns (``func``) and -0.292 ns (``shift``)
       at SS, recovery -0.357 ns from ``rst_ahb_n``
     - the arbiters' depth and spread, no repair after routing
   * - clocks
     - port skew 0.111 ns against 0.047 ns, one clock pin at 84.8 ps
     - ``link_credit`` of ``u_arbiter1`` clocked early
   * - electrical
     - 2,258 pins over 0.32 ns at SS
     - one ``TIEHI`` feeds 37 pins of the PHY reset synchronizers across the
       die, and no repair after routing
   * - levels
     - the decoder's run is OPEN
     - decoder slack and slew

The figures went to runs/signoff.csv. The configuration changes for structure
and crossings were made after the whole run and checked by
``signoff run signoff/arb_top.toml --only structure,crossings`` (08:12 UTC).

Chain regrouping fault
----------------------

Equivalence with the synthesized netlist failed on nine registers, all bit 84
of line B in ``u_arbiter0``: the four queue entries, the four drained entries
and ``op_data``. The gate-level bench failed every record test on that bit,
and power and IR could not run, because their workload is the bench's. In the
final netlist the three functional loads of
``u_arbiter0.g_lines[1].u_queue.rec_data[84]`` are driven from
``rec_data[134]``::

   _005807_ <- u_arbiter0.g_lines[1].u_queue.rec_data[134]   QN
   net12678 <- hold12678     BUFx2 (hold repair)
   net12749 <- hold12749     BUFx2 (hold repair)
   net4847  <- wire4847      BUFx16f (placement repair), loads _115837_/A _115859_/A1 _119975_/A

The placement repair had buffered ``rec_data[84]``'s output with ``wire4847``,
which fed both the functional loads and the output buffer of a chain that
ended on that flop. After the clock tree the chains are regrouped by leaf, and
the regrouping followed the path from ``scan_out`` back through every buffer
to the old last flop, then moved the input of the last buffer it met onto the
new last flop, ``rec_data[134]``. That buffer was ``wire4847``, so the
functional loads went with it.

The regrouping now cuts the path at the first net with other loads. The clock
tree stage also records, before the tree, the loads that each flop reaches
through buffers (scan inputs aside), and stops with ``FLW-0045`` if any differ
after the hold repair. That guard was run on the databases of this run: it
finds exactly the two flops above between ``4_1_scan.odb`` and the faulty
``4_2_cts.odb``::

   < u_arbiter0.g_lines\[1\].u_queue.rec_data\[84\]$_DFF_P_ _115837_/A _115859_/A1 _119975_/A
   > u_arbiter0.g_lines\[1\].u_queue.rec_data\[84\]$_DFF_P_

and the clock tree stage run again with both changes (07:30 to 07:37 UTC, four
threads) passed it, with the same timing as before (WNS -2.405 ns, hold
-0.142 ns after 13,363 hold buffers). The routed database of this record
still carries the fault. The top has to be routed again from that clock tree
stage, about 2 h 30 min at twelve threads.

Project checks
--------------

The project's own checks ran on the routed results with
``make <target> OUT=build/checks`` (07:14 to 08:11 UTC).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - ``check-latency``
     - 17 cycles
     - PASS, 13 and 17
   * - ``check-xprop``
     - 0 unknown
     - PASS, 0 of 18,992 edges
   * - ``check-slvt-line_decoder``, ``check-slvt-arb_top``
     - 35%
     - PASS, 10.6% and 7.4% (103,722 top cells)
   * - ``check-utilization``
     - 53% +- 3
     - FAIL, 62.14%
   * - ``check-channels``
     - 12 um
     - PASS, 11.826 um
   * - ``check-keepout-routed``
     - 0 shapes
     - PASS, 0 of 1,406,269 instances and 3,385,268 shapes
   * - ``check-phy-ir``
     - 12.6 mV
     - PASS, 10.68 mV
   * - ``check-phy-views``
     - 40 to 180 ps
     - PASS
   * - ``check-phy-pins``
     - every serial input on its pin
     - PASS, 10 of 10
   * - ``check-clock-trees``
     - none set
     - clk_core at the top 0.409 to 0.620 ns (skew 0.212 ns), decoder
       registers 0.744 to 0.783 ns, 0.374 ns across the levels
   * - ``check-known-misses``
     - the listed miss fails
     - PASS
   * - ``check-decide-cosim``
     - every output equal
     - PASS, 10,000,000 cycles
   * - ``check-scan-line_decoder``
     - every chain shifts
     - PASS, 4 of 4
   * - ``check-scan-arb_top``
     - every chain shifts
     - FAIL, 2 of 4 (3,290 s in Icarus), then PASS, 4 of 4, see below

The decoder copies' registers are clocked 0.216 ns after the top's mean,
because the top's tree takes their clock pins as plain sinks and the decoder
adds its own 0.344 ns. Flat timing carries that skew, and the top's
views-based timing does too.

The top's scan check failed on chains 0 and 1, whose patterns came out after
5,081 and 5,110 flops instead of 5,112 and 5,113. The kit's flop models change
their outputs with no delay, so in the zero-delay simulation a flop whose
clock arrives a few buffers or a clock mux later than its neighbour's takes
the neighbour's new value on the same edge. Only chains 0 and 1 hold lane
FIFO flops (2,649 and 113), whose clocks come through the clock muxes. The
check now gives flop and latch outputs 10 ps.
With that change the decoder's check still passes 4 of 4 chains (194 s), and
every bad scan input is still rejected (``make check-bad-cases``). The top's
check, run again with it on the same netlist, passed 4 of 4 chains (10,291
shift cycles in 3,628 s).

Not done
--------

- Routing the corrected clock tree, and a sign-off run on it.
- Setup and hold repair after routing.
