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
