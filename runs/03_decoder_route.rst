Decoder from scan insertion to GDS
==================================

The decoder was taken from its placed database through scan insertion, the
clock tree, global and detailed routing and the final stage, and its views
were written from the routed database. Timing is at SS and FF in one session
with 5% derates (10% on the SRAM arcs), the functional constraints and
propagated clocks. The SRAM views are typical only, so every slack here is an
estimate. This run started from the placement of the 53% outline. An outline drawn at
45% was placed afterwards, but its clock tree stopped when hold repair reached
its buffer limit, so the flow draws at 53% again and this run gives the
decoder's layout.

Stages
------

Scan insertion (``4_1_scan``) made each of the 6,765 ``DFFHQN*`` flops again
as the ``SDFH*`` of the same drive and flavor, since odb's ``swapMaster``
refuses masters with other pins. ``SE`` joins the clock gates on the net behind
the ``scan_en`` input buffer. Each chain takes one stripe of the core, equal in
flops, climbs its west half and comes down its east half in serpentine bands,
so that both ends lie on the pin face. Each chain has a buffer at its
``scan_in`` and ``scan_out`` pin. The chains hold 1,691, 1,691, 1,691 and 1,692
flops with as many inversions, and are written to ``scan_chains.json``.
``repair_design`` then put 93 buffers on ``scan_en``.

The clock tree (``4_2_cts``) is built on M5 wire figures from ``BUFx12`` and
``BUFx8`` of the first flavor, with sink clustering and level balancing. The
three SRAM clock pins are taken off before the tree is built. Each one then
gets a buffer of its own beside its pin, driven from the branch that feeds the
nearest register leaf. Wired straight to that leaf net, the 80 um to a window
pin and the pin's 25 fF would have made the SRAM the latest sink. Setup and
then hold were repaired at SS and FF with ``scan_en`` and ``test_mode`` free and
a hold margin of 10 ps, which took 1,980 hold buffers::

   clock tree: clk_core at ss, mean insertion 0.3440 ns, arrivals spread over 0.0477 ns at 6765 registers

Global routing (``5_1_grt``) on M2 to M6 with a 0.25 adjustment found no
overflow. The global-route parasitics showed -60 ps at SS, and an incremental
repair brought it back to -18.8 ps with 20 buffers, 282 resized cells and 493
hold buffers. ``repair_antennas`` and ``check_antennas`` found nothing, as the
ASAP7 technology LEF has no antenna rules.

Detailed routing (``5_2_route``) ended clean after eight iterations (12,523,
1,628, 1,157, 31, 6, 2, 2 and 0 violations) with 255,542 um of wire and 438,632
vias. It took 72 minutes at five threads, 17 of them for the first iteration
and 23 for the second, with 14.6 GB at its peak.

The final stage (``6_final``) placed 183,441 fillers of all three flavors,
connected the supplies, checked both grids and the chains against
``scan_chains.json``, and wrote the database, DEF, netlist (no fillers or taps)
and one SPEF from the platform's extraction rules, which serve every corner. The
GDS is streamed by KLayout from the DEF with the platform's layer map and cell
layouts. The fakeram macros have no layout in the platform and stay empty cells
that sign-off takes as black boxes.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS SS (ns)
     - TNS SS (ns)
     - worst hold SS, FF (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
   * - ``4_1_scan``
     - placement, ideal clocks
     - -0.010
     - -0.599
     - not meaningful
     - not routed
     - none
     - 8,655, 56%
   * - ``4_2_cts``
     - placement
     - -0.013
     - -0.248
     - +0.019, -0.006
     - not routed
     - none
     - 9,543, 62%
   * - ``5_1_grt``
     - global route
     - -0.019
     - -0.380
     - +0.021, +0.010
     - 0
     - none
     - 9,582, 62%
   * - ``6_final``
     - extracted
     - -0.013
     - -0.065
     - +0.009, +0.003
     - 0
     - 0
     - 9,582, 62%

Up to global routing, every failing setup path ran from ``rst_n`` into the
enable of a clock gate::

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: _61934_ (rising clock gating-check end-point clocked by clk_core)
     -12.851   slack (VIOLATED)

The tree builder balances the gated registers against the free ones by
clocking the gates about 140 ps ahead of the registers, and the 565 ps input
budget of ``rst_n`` counts from the registers' mean arrival. The gate enables
behind the reset therefore get about 150 ps for an inverter, an OR3, a buffer
and an OAI21 plus the gate's 52 ps setup. A pin register on ``rst_n``, as on
every other decoder input, would remove these paths.

With extracted parasitics the worst path runs from ``lookup_valid`` into
``split_fields``, through 17 cells. A ``BUFx2`` left by placement repair takes
180 ps on its routed net, and the capture register sits behind a clock gate
47 ps earlier than the launch::

   Startpoint: lookup_valid$_SDFF_PN0_
   Endpoint: split_fields[112]$_DFFE_PP_
     -13.025   slack (VIOLATED)

Views
-----

``make views-routed-line_decoder`` writes the LEF and one Liberty view per
corner, each in its own session from the routed database and its SPEF, with the
constraints read without ``set_driving_cell``. The longest clock-to-output read
back from the views is 732 ps at SS, 506 ps at TT and 374 ps at FF (the largest
table entries), and every output pin is faster at FF than at SS. That check
stops the FF session with ``FLW-0060`` when it is given
tests/cases/views_clock_to_output_ss_fast.txt as the SS figures, and the chain
comparison stops with ``FLW-0041`` on tests/cases/scan_chains_wrong_order.json
(``make check-route-cases``).

Sign-off
--------

``signoff run signoff/line_decoder.toml`` on this layout failed on five checks
and passed 23, among them routing, DRC, LVS, equivalence, crossings, grid, IR
drop (0.53%) and the gate-level bench:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -13.0 ps at SS in ``func`` (21 endpoints), hold -37.4, -32.0 and
       -26.2 ps at SS, TT and FF in ``shift`` (9 or 10 endpoints)
     - the routed path above, and ``scan_en`` into the ``SE`` pins of
       ``request_wdata``, which the flow did not time
   * - electrical
     - 12 pins at SS and 20 at FF over the 0.32 ns slew limit, worst 0.328 ns
     - routed nets a few picoseconds slower than their global-route estimate
   * - structure
     - ``test_mode`` unread
     - the decoder has no logic on ``test_mode``
   * - mutants
     - the decoder's row in signoff/pending has nothing left under it
     - the mutant score now meets its bar, and the row must go
   * - record
     - runs/signoff.csv has no row for the decoder
     - no run has been recorded

The flow's functional constraints hold ``scan_en`` by case analysis and set no
input delay on it, so its paths to the ``SE`` pins were never repaired for
hold. The flow now gives ``scan_en`` an input delay of minimum 0 while it
repairs, and a session on this database then shows the same paths (-34.0 ps
at SS). ``repair_design`` at global route now keeps a 10% slew margin. Neither
change has been through a run yet.

Clock latency was 0.307 ns at the registers with 0.050 ns of spread after
extraction, and the ports' registers lay within 0.026 ns of each other.

On the placement of the 45% outline, the clock-tree stage stopped with
``RSZ-0060 Max buffer count reached`` after 7,665 hold buffers, with -18.8 ps of
hold left at the window SRAM's ``wd_in`` pins. Its tree clocked ``u_macro_low``
at 924 ps against about 867 ps at the registers, since the SRAM's buffer sat
at the end of a long wire from the leaf branch and took 91 ps. The stage now
hangs the SRAM buffers two tree levels above the nearest register leaf, which
moved that pin to 870 ps and took the ``wd_in`` pins out of the worst hold
paths. The stage still stopped with ``RSZ-0060`` after 7,668 hold buffers,
with -12.1 ps left beyond the margin on a shift path
(``u_crc32.word_sof$_DFF_P_/SI``). Both runs on this placement started from
about 4,700 hold endpoints and -70 to -84 ps, against 4,709 endpoints and -56 ps
on the 53% placement, which needed 1,980 buffers. The cause is not found yet.

Open
----

- The four chains hold 1,691 or 1,692 flops, more than the 1,600 at which the
  flow warns (``FLW-0037``). The plan gives each decoder four chains, so
  shorter chains need more scan ports.
- Setup misses by 13 ps at SS with extracted parasitics, and no repair has
  run on the routed database.
- The final stage, GDS, views and sign-off were run from the routed database
  without make, since the placement of the 45% outline replaced the 53% one
  while the route ran. Its ``scan_chains.json`` was taken again from the
  ``4_2_cts`` database of this run. The 45% placement has not been routed.
- Detailed routing took 72 minutes, about twice the time planned for a stage.
- The clock-tree stage does not finish on the 45% placement (``RSZ-0060``).
- Hold was repaired with the SS and FF libraries in one session and a single
  RC set. Sign-off times each corner alone.
- The fakeram macros have no layout, so their GDS cells are empty and DRC and
  LVS see only their LEF pins.
