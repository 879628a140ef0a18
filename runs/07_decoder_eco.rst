Decoder ECO after detailed routing
==================================

The routed decoder (45,059 cells, 152.766 x 103.950 um, M2 to M6) missed
three sign-off items, all listed as pending: setup at SS in ``func`` by
13.0 ps on 21 endpoints, hold in ``shift`` by 37.4 ps at SS on 9 endpoints,
and the 0.32 ns slew limit on 12 pins at SS and 20 at FF. The ECO script
(``flow/line_decoder/eco.tcl``, run one step a session with ``ECO_STEP`` set
to ``extract``, ``repair``, ``route`` and ``report``) repairs them on
``5_2_route.odb`` and writes ``5_3_eco.odb``. The repair clears all three on
the flow's own timing. The routing step did not finish. Inside
the 8 GB that the machine had left beside the top's detailed route it was
stopped each time in its first iteration, and a later run with more memory
crashed while writing its result. There is no routed ECO database and no
sign-off result for it, so the stage is not part of the make flow yet and
``route-line_decoder`` still reads ``5_2_route.odb``.

Causes
------

The setup misses come from ``place2330`` (``BUFx10``, 77 loads, 74.6 fF),
whose routed net adds about 180 ps at SS to the arcs of ``place2327`` and
``place2329`` on the way from ``lookup_valid`` into ``split_fields``. The slew
misses are all on ``net2312``, where ``place2312`` (``BUFx10``) drives 116 loads
and 100.8 fF at FF (327.9 ps at ``_53815_/B``). No repair had run on the routed
database.

The hold misses run from ``scan_en`` through ``input118`` (``BUFx16f``, 42
loads) into the ``SE`` pins of ``request_wdata``. The functional constraints
hold ``scan_en`` by case analysis and give it no input delay, so the flow's
earlier hold repair never saw these paths. The flow now gives ``scan_en`` the
shift mode's minimum of 0 from the registers' mean arrival while it repairs,
and the ECO session then shows them (-34.0 ps at SS, -25.6 ps at FF).

Stage
-----

Each step runs in its own session, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - writes
   * - ``extract``
     - ``5_2_route.odb``
     - ``5_2_route.spef``
   * - ``repair``
     - SS and FF libraries, ``5_2_route.odb``, ``5_2_route.spef``
     - ``5_3_eco_repaired.odb`` (``5_3_eco_lent.odb`` in the first attempts)
   * - ``route``
     - LEF only, ``5_3_eco_repaired.odb``
     - ``5_3_eco.odb``, ``5_3_eco_drc.rpt``
   * - ``report``
     - SS and FF libraries, ``5_3_eco.odb``
     - ``5_3_eco.spef``, ``5_3_eco_timing.rpt``, ``5_3_eco_electrical.rpt``

Extraction runs alone because it rewrites the wires in memory. A DEF written
after ``extract_parasitics`` had 528 lines with a rectangle, against 65,403
before, so a database saved in that session would lose the router's patches.

The repair step reads the extracted SPEF into both corners, starts incremental
global routing and lets the resizer estimate changed nets from placement. With
global-route estimates, ``repair_design`` stopped with ``RSZ-0074`` (a guide
read back from the database reached one pin of two). The repairs are
``repair_design -slew_margin 5``, ``repair_timing -setup -setup_margin 5`` and
``repair_timing -hold -hold_margin 5`` with ``scan_en`` free. Every cell whose
footprint and place are unchanged is ``LOCKED`` for ``detailed_placement`` and
set back afterwards. A swap between flavors keeps the footprint, since the
three libraries share one layout. A net whose pins changed or moved loses its
wire before ``global_route -end_incremental``.

Given the whole block, ``detailed_route`` ran track assignment over all
185,991 vertical and 132,823 horizontal wires, and its first iteration went at
the pace of the original full route. The repair step therefore lends every other routed net to the router as a special
net, its segments, vias and patches copied into special wiring. Nets with a
shape within 0.5 um of a new or moved cell are routed again with the changed
nets. The route step removes the special wiring, clears the special flag and
stops with ``FLW-0070`` if any lent net comes back with a wire of another
length.

Results
-------

The ECO added eight buffers, moved six cells to SLVT (``_42618_``,
``_42639_``, ``_43066_``, ``_43071_``, ``_43906_`` and the flop ``_61992_``,
where the resizer counted eight swaps) and swapped the pins of two::

   load_slew12311..12314   BUFx16f (3), BUFx24   loads of net2312, net2330, net2159, net3072
   rebuffer12315, 12316    BUFx2, BUFx3 (SLVT)   setup
   hold12321               BUFx2                 scan_en port ahead of input118
   hold12322               BUFx2                 SE of request_write and request_wdata (9)
   eco: 19 nets to route, 8 cells added
   eco: 44623 nets lent to the router as special nets, 315 more to route

.. list-table::
   :header-rows: 1

   * - figure
     - routed, sign-off
     - after repair, flow session
     - after ECO routing
   * - setup WNS at SS, ``func``
     - -13.0 ps (21 endpoints)
     - +0.9 ps
     - not reached
   * - setup TNS at SS, ``func``
     - -78.8 ps
     - 0
     - not reached
   * - hold at SS and FF, ``func``
     - +5.6 and +3.3 ps
     - +9.1 and +6.8 ps, ``scan_en`` free (both modes)
     - not reached
   * - hold at SS and FF, ``shift``
     - -37.4 and -26.2 ps
     - as above
     - not reached
   * - slew pins over 0.32 ns, SS and FF
     - 12 and 20
     - 0 and 0
     - not reached
   * - router violations
     - 0
     - not routed
     - not reached
   * - cells added
     - none
     - 8 buffers
     - not reached

The sign-off column comes from the last sign-off run of ``5_2_route.odb``
through ``6_final``. The flow column is the repair step's own report, with the
changed nets on placement estimates::

   routed: ss max worst -13.025 ps, total -65.488 ps
   routed: ss min worst -33.995 ps, total -266.470 ps
   routed: ff min worst -25.601 ps, total -184.006 ps
   design: ss max worst -2.333 ps, total -2.712 ps
   hold: ss max worst 0.887 ps, total 0.000 ps
   hold: ss min worst 9.063 ps, total 0.000 ps
   hold: ff min worst 6.764 ps, total 0.000 ps
   repaired: 0 slew, 0 capacitance violations

``repair_design`` alone took setup from -13.0 to -2.3 ps, mostly by splitting
the 77 loads of ``place2330``. The worst path left
was then ``rst_n`` into the enable of the clock gate ``_61936_``, and
``repair_timing`` reached +0.9 ps there, short of its 5 ps margin
(``RSZ-0062``).

Routing memory
--------------

Every routing attempt was stopped in the router's first iteration, as its
resident memory neared or passed 8 GB and was still rising. The memory rises in
that iteration whether it routes 45,000 nets or 360, and neither fewer threads
nor ``MALLOC_ARENA_MAX=2`` changed it:

.. list-table::
   :header-rows: 1

   * - router input
     - session
     - threads
     - stopped at
   * - every net
     - repair session
     - 3
     - 7.6 GB, 10% of iteration 0
   * - lent nets, 360 routed
     - repair session
     - 3
     - 7.7 GB, 10% of iteration 0
   * - lent nets, 360 routed
     - LEF and database only
     - 3
     - 8.1 GB, 40% of iteration 0
   * - lent nets, 360 routed
     - LEF and database only, ``MALLOC_ARENA_MAX=2``
     - 2
     - 8.1 GB, 40% of iteration 0

The router's own figure levelled off at 7.4 to 7.6 GB between 30% and 40%,
so the step probably needs about 9 GB. The full route of this block peaked at
13.0 GB at five threads. ``-top_routing_layer`` is refused (``DRT-0509``), and
``set_routing_layers`` already stops the router at M6. Pin access took 6 to 8
minutes at three threads and 9 at two.

Routing with more memory
------------------------

Once the top's detailed route had ended, the route step was run again on
``5_3_eco_lent.odb`` at three threads (06:48 to 07:07 UTC). It routed the
changed and nearby nets with the lent nets fixed and reached 4 violations
after four iterations, at a peak of 10.8 GB::

   [INFO DRT-0199]   Number of violations = 1049.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 4.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The router then crashed while writing its access points back to the
database, so nothing was saved. The likely cause is the lending itself, since
the access points of pins on special nets are written back as well. The next
attempts routed without lending (below).

Routing every net again
-----------------------

Without lending, the route step started from the old wires and routed only
changed nets for 47 minutes at four threads, then stopped at 70% of its third
iteration with ``DRT-1231`` (``Pin u_normalizer.window_data[122]$_SDFF_PP0_/D
does not have access point``), a net that the repair had not touched. The
route step now removes every signal wire and routes the repaired placement
again from a new global route. At twelve threads (08:52 to 09:25 UTC) that
ended clean after eight iterations, at a peak of 17.8 GB::

   [INFO DRT-0199]   Number of violations = 12257.
   [INFO DRT-0199]   Number of violations = 1830.
   [INFO DRT-0199]   Number of violations = 1109.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 0.

The new wires undo most of the repair. The report step, on a fresh
extraction, reads::

   eco: ss max worst -14.993 ps, total -165.037 ps
   eco: ss min worst 6.924 ps, total 0.000 ps
   eco: ff min worst -7.633 ps, total -12.622 ps
   eco: 63 slew, 0 capacitance violations

This is no better than the routed block (-13.0 ps, 12 and 20 slew pins), so
the ECO stays out of the make flow and the routed decoder is unchanged. The
finish and GDS of the ECO database were made, and its sign-off run was
stopped unfinished. A repair that keeps the unchanged wires needs the
``DRT-1231`` nets found and released before the route, as the closing notes
of sign-off describe, or a second repair on the new wires.

Open
----

- The routed ECO database misses setup by 15.0 ps at SS, hold by 7.6 ps at
  FF and slew on 63 pins on the flow's timing, and has no sign-off run. The
  stage is not in the make flow.
- The first iterations showed 1,049 and 124 violations for about 330 nets
  routed again. Their cause is not known.
- Returning lent nets was tested only without routing. On ``5_2_route.odb``,
  44,927 nets were lent and given back with unchanged wires.
- The count of 315 nets routed again does not tell nets near a moved cell from
  nets whose patches were in an unexpected form.
- For ``scan_en`` and ``scan_in`` the flow reads hold 3.4 to 3.5 ps better than
  sign-off does (-34.0 against -37.4 ps, +9.1 against +5.6 ps), so the 5 ps hold
  margin leaves about 1.5 ps at sign-off on those paths.
- Setup reached +0.9 ps, not the 5 ps asked. The gate-enable paths from
  ``rst_n`` limit it, as in the first route.
