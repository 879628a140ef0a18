ECO after detailed routing, both levels
=======================================

Both levels now end their flow with an ECO stage on the routed database
(``make eco-line_decoder``, ``make eco-arb_top``); the finish stage reads its
result, ``5_4_polish.odb``. The shared steps are in ``flow/common/eco.tcl``,
the level's own in ``flow/line_decoder/eco.tcl`` and ``flow/arb_top/eco.tcl``.
Each step runs in a session of its own:

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - does
     - writes
   * - ``extract``
     - ``5_2_route.odb``
     - extraction
     - ``5_2_route.spef``
   * - ``repair`` (decoder), ``func`` and ``shift`` (top)
     - SS and FF libraries, the routed database and its SPEF
     - ``repair_design``, ``repair_timing -setup`` and ``-hold`` with changed
       nets estimated from placement; only new and resized cells are
       legalized; a net whose pins changed or moved loses its wire and gets a
       new guide from the incremental global route
     - ``5_3_eco_repaired.odb``
   * - ``route``
     - LEF and the repaired database only
     - every signal wire removed, then ``detailed_route`` along the guides
       that the database keeps: the original ones, and new ones for the
       changed nets
     - ``5_3_eco.odb``
   * - ``report``
     - SS and FF libraries, ``5_3_eco.odb``
     - extraction and reports
     - ``5_3_eco.spef``, ``5_3_eco_timing.rpt``, ``5_3_eco_electrical.rpt``
   * - ``polish``
     - SS and FF libraries, ``5_3_eco.odb`` and its SPEF
     - threshold swaps only (``repair_timing -sequence vt_swap
       -match_cell_footprint``, then the SLVT flavor for a clock gate whose
       enable still misses 8 ps); stops if a cell changes its footprint or
       place, or is added or removed, so the wires stay as routed
     - ``5_4_polish.odb``, ``5_4_polish_swaps.txt``

Why the route keeps the guides
------------------------------

The first decoder ECO (runs/07_decoder_eco.rst) routed the repaired
placement from a new global route, and the new wires undid the repair
(-15.0 ps setup, 63 slew pins). Started from the old wires instead, its router
had stopped after 47 minutes with ``DRT-1231`` on a pin of a net that the
repair had not touched. Routing every net again along the guides that the
routed database keeps gives wires close to the routed ones, and the repair
holds.

Decoder
-------

The stage ran on the routed decoder of runs/03 (``5_2_route.odb``, the RTL
and netlist of the present top; the decoder's netlist is byte-identical,
runs/13) on 2026-12-25, outside make with the stage's commands, one session a
step:

.. list-table::
   :header-rows: 1

   * - step
     - time, threads
     - result
   * - ``repair``
     - 15:41 to 15:43, 4
     - setup margin 10 ps, hold margin 12 ps, slew margin 10%: 6 slew buffers,
       setup +0.9 ps (the margin not reached, ``RSZ-0062``), 831 cells added
       in all, most of them hold buffers, 1,658 nets to route
   * - ``route``
     - 15:43 to 16:16, 12 (peak 17.6 GB)
     - 45,805 nets along their guides; 12,721, 1,663, 1,250, 22, then 0
       violations
   * - ``report``
     - 16:16 to 16:17, 4
     - setup +2.282 ps at SS, hold +19.9 ps SS and +9.4 ps FF with
       ``scan_en`` free, 0 slew pins
   * - ``polish``
     - 16:44 to 16:45, 4
     - ``vt_swap`` changed nothing: every cell on the worst paths, ``rst_n``
       into clock gate enables, was SLVT already. Eleven clock gates took
       the SLVT flavor: setup +8.134 ps, hold unchanged

A first polish, with the clock gates still barred, left setup at +2.282 ps,
and sign-off read that database at -0.953 ps (``rst_n`` to ``_61934_/ENA``,
3 endpoints; sign-off run of 16:26 UTC, SIGNOFF FAIL with 26 checks passed):
3.2 ps worse than the flow, hence the 8 ps margin of the polish.

Sign-off of the decoder with the ECO (``signoff run
signoff/line_decoder.toml --record -j 6``, 16:49 to 17:05 UTC): **SIGNOFF
PASS, 27 checks passed**, none open. Excerpt:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 639 s
   PASS  electrical   13 of 13 items passed, 638 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  gatesim      22 of 22 items passed, 868 s
   figures: ... cell_area_um2=6080.3 wire_length_um=2.5623e+05 power_mw=29.067
     period_ns=0.941 setup_slack_ns=0.005601 hold_slack_ns=0.009427 ...
   SIGNOFF PASS line_decoder: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed decoder (runs/03)
     - with the ECO
   * - setup, worst, SS ``func``
     - -13.0 ps
     - +5.6 ps (``rst_n`` to ``_61923_/ENA``)
   * - hold, worst, all modes and corners
     - -37.4 ps (shift, ``scan_en`` to ``SE``)
     - +9.4 ps (FF, ``func`` and ``shift``)
   * - slew pins over 0.32 ns
     - 12 at SS, 20 at FF
     - 0 (worst 0.306 ns at FF)
   * - cell area
     - 6,018 um2
     - 6,080 um2
   * - power, workload at TT (estimate)
     - 29.06 mW
     - 29.07 mW

The decoder's timing views were written again from the ECO database, one
session a corner; its abstract LEF is unchanged. The project's own decoder
rows for utilization (62.1% against 53% +- 3) and chain length (1,692 flops
against 1,600) are not sign-off checks and stay open in signoff/pending.

The footprint check of the polish step was seen to fail on a bad input: with
``ECO_CASE_RESIZE=hold10000`` the step makes that BUFx2 a BUFx4 before the
comparison and stops with ``FLW-0073`` (``make check-route-cases``; run by
hand on the ECO database above, 17:16 UTC).

Top
---

The stage ran on top 22's routed database (runs/13_setup_repair.rst) on
2026-12-25, outside make with the stage's commands, one session a step. The
``func`` step read the decoder's timing views of runs/03 and the ``shift``
step those of the decoder ECO before its clock gate swaps; the later steps,
finish and sign-off read those of the signed-off decoder. The largest
clock-to-output table entries of the runs/03 views differ from the final ones
by up to 23 ps at SS and 13 ps at FF, so make, which runs the steps after the
decoder, would repair against slightly different views.

Repair in the functional constraints (``func``, 16:00 to 16:15 UTC, 4
threads). ``scan_en`` is free with the shift mode's minimum delay, and
``test_mode`` is held at 0: a first session with ``test_mode`` free timed the
lane and bus registers on ``clk_core`` through the clock muxes, and setup
repair took on paths of the test mode's capture at the mission clock (-0.925
ns into ``ahb_hrdata``); it also stopped in its first buffer removal with
``GRT-0703``, so buffer removal is now skipped::

   routed: ss max worst -589.382 ps ... ff min worst -16.341 ps
   routed: 1939 slew, 0 capacitance violations
   design: 44 slew, 0 capacitance violations          (247 buffers, 45 resized)
   setup:  ss max worst -527.595 ps                    (157 buffers, 747 resized, 527 to another threshold)
   hold:   ss min worst 21.503 ps, ff min worst 10.000 ps
   eco: 2946 nets to route, 1302 cells added

The scan enable and the shift mode (``shift``, 16:31 to 16:35 UTC). The
routed top drove ``scan_en``'s 21,061 loads through a chain of BUFx24 in
series that the scan stage's ``repair_design`` had strung along the net (the
sign-off run of top 22 shows 50 of them on one path, 7 ns from the port to
the last ``SE`` pin; shift setup -3.260 ns, slew 0.511 ns). The step removes
the 357 buffers behind the port and builds a tree: the loads split in halves
across the longer side of their box down to 24 a group, a BUFx4f at each
group's centre, then the buffers grouped 12 at a time under BUFx12f (1,024,
128, 16 and 2 buffers in four levels), then ``repair_design``. The tree
brings ``scan_en`` about 7 ns sooner, and hold from the port (minimum delay 0
at the mean clock arrival) then needs delay at the root: BUFx2 in series
between the port and the tree, one at a time until hold from the port held
15 ps at SS and FF (6 buffers: -30.6, -12.3, +6.0, then +24.2 ps at SS).
Hold repair in the shift constraints then took the scan inputs (``SI``),
scan enables and reset pins (49 endpoints within 10 ps); 158 other endpoints
within 10 ps, functional paths of the capture, were left to the functional
repair, since this mode's 10 ns clock does not guard their setup::

   shift_routed:     ss max worst -2905.483 ps, ss min worst -306.921 ps
   scan_enable_tree: ss max worst 2140.894 ps
   shift_hold:       ss min worst 24.078 ps, ff min worst 10.000 ps
   eco: 1595 nets to route, 1201 cells added

Detailed route (``route``, 16:37 to 18:49 UTC, 11 threads, peak 34.9 GB):
114,866 nets along their guides, 0 connected nets without one; 37,206,
4,741, then 0 violations after seven rounds (top 22's first route: 2 h 33
min, also seven rounds).

Report on a fresh extraction (``report``), ``scan_en`` free and ``test_mode``
at 0::

   eco: ss max worst -558.332 ps, ss min worst 11.491 ps
   eco: ff max worst -185.489 ps, ff min worst 0.824 ps
   eco: 36 slew, 0 capacitance violations
   Design area 84828 um^2 66% utilization.

Threshold swaps (``polish``, 18:52 to 19:05 UTC): ``vt_swap`` took setup
from -0.558 to -0.540 ns with 1,789 swaps, then the step's own check stopped
it (``FLW-0073``: ``_082612_``, an INVx2 in SLVT, changed its footprint or
place). Why is not read. The top's flow now keeps the routed ECO database
as it is (step ``keep``), and the figures here are without the swaps.

A look with OpenSTA at the finished top before sign-off (the top's netlist
and SPEF with the decoder's and PHY's views, one mode and corner a session;
not a sign-off figure) showed: hold in func +11.5 ps at SS and +0.8 ps at
FF; hold in shift -198 ps at SS on functional paths from each lane FIFO's
``read_acknowledge`` into its synchronizer's first stage (among the 158 left
to the functional repair, where those paths cross clocks and are not timed);
removal in shift -7 ps at FF from ``rst_phy_n``; recovery in func still
-0.347 ns from ``rst_ahb_n``; the decoders' ``scan_out`` to the top's ports
still -0.433 ns; and slew over the limit on 33 to 38 pins, worst 1.0 ns at
the inputs of the tree's two top buffers, since the root delay buffers were
added after ``repair_design`` and a BUFx2 drives the net across the die.

Sign-off of the ECO top (``signoff run signoff/arb_top.toml --record -j
12``, 19:26 to 20:56 UTC, 5,290 s for its slowest check, rtl): **SIGNOFF
OPEN**, 23 checks passed, none failed. Excerpt::

   OPEN  electrical   7 of 13 items passed, 2245 s
         fail slew/func/SS: 33 pins over; worst scan_en_tree_3_1/A 1.016 ns (at most 0.32)
   OPEN  slack        32 of 45 items passed, 2250 s
         fail setup/func/SS: -0.55833 ns, _148894_/QN to u_arbiter1.u_decide.age[57][1]$_SDFFE_PP0P_/D; 4945 of 42197 endpoints miss
         fail setup/func/FF: -0.15157 ns, scan_in[16] to u_decoder_b1/scan_in[0]
         fail hold/shift/SS: -0.19797 ns, u_lane_fifo3.read_acknowledge$_DFF_P_/QN to u_lane_fifo3.u_sync_acknowledge.first_stage$_DFF_P_/D; 120 of 62963 endpoints miss
         fail removal/shift/FF: -0.00684 ns, rst_phy_n to u_lane_fifo0.u_reset_sync_phy.async_stage2$_DFF_PN0_/RESETN
   OPEN  clocks       8 of 13 items passed, 3152 s
   PASS  rtl          6 of 6 items passed, 5290 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail line_decoder: no run of its own has judged this GDS
   SIGNOFF OPEN arb_top (not signed off): 23 passed; open: size, parasitics, slack, clocks,
     electrical, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - top 22
     - ECO top
   * - func setup, SS / TT / FF
     - -0.589 / -0.228 / -0.134 ns
     - -0.558 / -0.228 / -0.152 ns
   * - shift setup, SS
     - -3.260 ns (7,158 endpoints)
     - passes
   * - func hold, worst
     - -0.016 ns at FF (140 endpoints)
     - passes at every corner
   * - shift hold, SS
     - -0.307 ns (239 endpoints, scan inputs)
     - -0.198 ns (120 endpoints, capture paths into synchronizers)
   * - shift removal
     - -0.093 ns at SS (18 endpoints)
     - -0.007 ns at FF (10 endpoints)
   * - recovery, ``scan_out`` output setup
     - -0.348, -0.431 ns
     - -0.347, -0.433 ns
   * - slew pins over 0.32 ns, SS
     - 1,463 (worst 0.511 ns)
     - 33 (worst 1.016 ns)
   * - clock slew, port skew
     - 132.3 ps, 0.101 ns
     - 131.5 ps, 0.101 ns
   * - power at TT, IR VDD / VSS (estimates)
     - 74.9 mW, 1.59 / 1.77%
     - 75.1 mW, 1.59 / 1.77%
   * - cell area, wire length
     - not noted
     - 17,026 um2, 964,910 um

The failing item of levels needed the decoder's run to be named: the top's
configuration now gives ``report`` under the decoder's ``[[macro]]``, and
``signoff run signoff/arb_top.toml --only levels`` then passed (21:01 UTC).
The other project checks on the ECO top: ``check-scan-arb_top`` 4 of 4 chains
(3,721 s), ``check-scan-line_decoder`` 4 of 4 (285 s), SLVT 11.9% at the top
and 10.5% in the decoder, routed keep-out empty, PHY pins in place, clock
trees reported (cross-level spread 0.394 ns); the decoder's utilization is
62.54% (limit 53 +- 3%, missed). Flat timing with both netlists
(``scripts/flat_timing.tcl``, 20:00 UTC): SS setup -0.558 ns, hold -0.013 ns
(1 endpoint); FF setup -0.350 ns (``scan_in[16]`` into decoder b1), hold
-0.025 ns (22 endpoints inside the decoders, which flat timing reads a few
ps worse than the decoder's own run).

Open
----

- The top's threshold swaps stopped on ``FLW-0073`` at ``_082612_``; the
  cause is not read, so the top's flow keeps the routed ECO database (step
  ``keep``).
- Shift hold into the lane FIFOs' synchronizers (-0.198 ns): the shift-mode
  repair leaves functional endpoints alone, since it cannot see their
  mission-mode setup; a repair with both modes loaded, or delay on these
  capture paths checked against the mission mode, is not written.
- The ``scan_en`` tree's root delay was added after ``repair_design``; the
  net from the last root buffer to the tree's top buffers crosses the die
  undriven (1.0 ns slew). Adding the root delay before ``repair_design`` or
  placing the root buffers at the tree's centre would remove it.
- make would run the top's repair steps against the signed-off decoder's
  views, which differ slightly from those these steps read here.
