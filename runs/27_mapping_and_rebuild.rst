Rebuild, span counts and the mapper's required time
===================================================

The build folder was lost with its machine, so every result of this record
was made again from the committed files. A change to the decision's span
counts was laid out as a probe, and the top's synthesis was read to find why
small changes to the RTL move the placed timing so far. Figures are at SS
with 5% derates and rest on the typical-only SRAM and register-file views,
so they are estimates.

Rebuild from the committed files
--------------------------------

``make THREADS=8 grt-line_decoder`` took the decoder from synthesis to its
global route in 6 minutes (15:16 to 15:22 UTC on 2026-12-29), and
``make layout-views-line_decoder`` wrote its views for the top. The top's
synthesis gave 98,363 cells and 14,191 um2, as for top 77. Its placement
("top 79", ``make THREADS=8 place-arb_top``) read::

   stage setup_repair: wns -0.164 ns tns -247.4 ns hold 0.021 ns failing 3021 slew 330 cap 0 cells 103029 area 14533 um2
   stage setup_repair_again: wns -0.143 ns tns -82.2 ns hold 0.021 ns failing 1844 slew 330 cap 0 cells 104084 area 14657 um2
   stage setup_repair_third: wns -0.142 ns tns -69.2 ns hold 0.021 ns failing 1786 slew 330 cap 0 cells 104217 area 14674 um2
   stage detailed_placement: wns -0.145 ns tns -72.4 ns hold 0.021 ns failing 1830 slew 330 cap 0 cells 104217 area 14674 um2

These are top 77's figures to the last digit, although top 77 ran at 4
threads: the top's placement repeats across machines and between 4 and 8
threads.

Families of top 79's 1,830 failing endpoints, by start register (indices
taken off), read with ``find_timing_paths`` on the placed database:

.. list-table::
   :header-rows: 1

   * - start registers
     - failing endpoints
     - worst (ns)
   * - ``u_arbiter0.u_decide.hold_valid_copy``
     - 411
     - -0.081
   * - ``u_arbiter0.u_decide.table_entry_copy``
     - 266
     - -0.071
   * - ``u_arbiter1.u_decide.hold_valid_copy``
     - 209
     - -0.071
   * - ``u_arbiter1.u_decide.bypass_valid_copy``
     - 119
     - -0.062
   * - ``u_arbiter1.u_decide.table_entry_copy``
     - 116
     - -0.067
   * - ``u_arbiter1.u_decide.frame_x_high``
     - 94
     - -0.145
   * - ``u_arbiter0.u_registers.quiet``
     - 62
     - not among the 20 worst
   * - ``u_arbiter0.u_decide.frame_line_copy``
     - 20
     - -0.141

Span counts (not taken)
-----------------------

On top 77's tree the worst register path ran from ``op_first`` through the
compare ``first_later``, the select of the span's width and then
``span_count = span_width + 1`` into ``link_built``'s count field, two carry
chains after the compare. A probe made the four widths and the four counts
(``b - a + 1`` as one carry chain after a carry-save step) beside the
compares, so that these only select ("top 80"). The arbiter co-simulation (40 M cycles,
every case seen), the decision co-simulation (10 M cycles, the withdraw
branch taken 33,218 times) and the top bench (16 of 16 items) passed on it.
Laid out with the committed scripts at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - committed sources (top 79)
     - span counts (top 80)
   * - synthesized cells, area (um2)
     - 98,363, 14,191
     - 99,498, 14,328
   * - synthesized netlist, no wires: WNS (ns), TNS (ns), failing
     - -0.159, -2.2, 64
     - -0.209, -60.0, 1,485
   * - placed: WNS, TNS, failing
     - -0.145, -72.4, 1,830
     - -0.302, -265.4, 2,837
   * - scan stage
     - see below
     - -0.299, -241.0, 2,820
   * - with the tree, before repair
     - see below
     - -0.411, -478.0, 3,403

The change shortens the path that it was made for and makes the netlist
worse as a whole. Its worst placed paths (``frame_line_copy`` into
``credit_count``, -0.302 ns) run through other logic of the decision. The
change is not taken, and the tree stage of the probe was stopped.

Why a local change moves the whole netlist
------------------------------------------

The no-wire timing above shows the loss already in the synthesized
netlist, before placement. Two placed paths of the probe::

   u_arbiter0.u_registers.quiet[1][1] -> quiet[1][16]: 14 NOR2/NAND2 pairs of a ripple carry,
     then the count's compare, 1,062 ps at placement, -0.168 ns
   u_lane_fifo3.drop_add[0] -> drop_count[127]: an OR3 chain of the carry, 1,082 ps, -0.185 ns

Both are counters far from the change. The synthesis script's ABC step
(``dch; map -B 0.9`` with sizing) maps for the least delay and then recovers
area on every path up to one required time for the whole flattened top, the
latest arrival of the mapped network. Any path shorter than that, such as a
counter, may be mapped as a ripple carry, which meets its period with no
wires and misses with them. A change anywhere that moves the latest arrival,
or the choices along the way, can therefore move paths all over the top.
Where the mapper's latest arrival lies was not read (ABC prints its timing
only before buffering, 5,914 ps for the committed top and 5,866 ps for the
span counts). Three syntheses of the span-count sources, timed with no
wires, tested the mechanism:

Three syntheses of the span-count sources, timed with no wires, tested this:

.. list-table::
   :header-rows: 1

   * - ABC step
     - cells, area (um2)
     - no wires: WNS (ns), TNS (ns), failing
   * - as committed
     - 99,498, 14,328
     - -0.209, -60.0, 1,485
   * - a required time of 600 ps given to ``map``, ``upsize`` and ``dnsize``
     - the same netlist
     - the same
   * - no area recovery (``map -r``)
     - 170,216, 22,333
     - -0.144, -1.7, 14

The target changed nothing, as in an earlier trial (runs/20_report_readiness.rst),
so the mapper does not take a required time below the delay that it reaches
(read from the unchanged netlists, not from ABC's source). Without area
recovery the netlist nearly meets its paths with no wires, but with 73% more
cells and 56% more area, where the top's own cells already miss their
ceiling (98,363 against 33,000). A
fourth synthesis kept the hierarchy through ABC (``read_slang
--keep-hierarchy``, flattened after ABC), so that each module has its own
bound: 104,127 cells, 15,040 um2, 24.3% SLVT, 115 more flops (no constants
cross a module edge before the flatten), and -0.196 ns, -31.2 ns, 835
failing with no wires, worse than the flat netlist of the same sources. None
of these synthesis changes is taken. What follows for the flow: a change to
the RTL is first judged by the top's no-wire timing after synthesis, which
took minutes here and ranked the two netlists as their placements did.

Clock tree stage with a bounded repair
--------------------------------------

The tree stage's setup repair now works on the worst 20% of the failing
endpoints and leaves out the last pass of sizing over all of them
(``-repair_tns 20 -skip_last_gasp``). Unbounded, it ran over 5 hours at 4
threads on top 77's tree without an end.

Top 79's scan stage and tree repeat top 77's figures::

   stage scan: wns -0.144 ns tns -56.0 ns hold 0.020 ns failing 1709 slew 166 cap 0 cells 104939 area 16656 um2
   stage tree: wns -0.320 ns tns -291.3 ns hold -0.205 ns failing 2883 slew 181 cap 0 cells 110829 area 17716 um2

The bounded setup repair started at 18:03 UTC. It printed nothing more and
was stopped at 20:38 UTC, 2 h 35 min in, without an end, so the stage left
no database and no figures after repair. The bound does not bring the
repair within a working session on this netlist. The tree takes the
failing endpoints from 1,709 to 2,883, the worst of them behind the
clock gates (runs/26_gated_branch_probes.rst), so the tree has to start
nearer to timing before its repair can be expected to end. The bound stays
in the flow; it limits what the repair attempts and takes nothing from the
checks.
