Gated branches at the top's clock tree
=====================================

With its tree built, top 77 reads -0.320 ns at SS (TNS -291.3 ns over
2,883 endpoints), against -0.145 ns placed with ideal clocks. The probes
below start from top 77's databases and ask how much of that loss is the
tree's and what the flow can win back. Figures are at SS in func mode with
placement parasitics and propagated clocks. They rest on the typical-only
SRAM and register-file views, so they are estimates.

Reading the path
----------------

The worst register endpoint on top 77's tree database, timed again::

   Startpoint: u_arbiter1.u_decide.op_first[27]$_DFFE_PP_
   Endpoint: u_arbiter1.u_decide.link_built[166]$_SDFF_PN0_
     463.4 ^ clkbuf_6_46__f_clk_core/Y (BUFx12_ASAP7_75t_L)
     513.1 ^ clkbuf_leaf_469_clk_core/Y (BUFx12_ASAP7_75t_L)
     536.0 ^ _166865_/GCLK (ICGx1_ASAP7_75t_L)
     574.3 ^ clkbuf_0__092993_/Y (BUFx12_ASAP7_75t_L)
     624.9 ^ clkbuf_3_0_0__092993_/Y (BUFx8_ASAP7_75t_L)
     626.4 ^ u_arbiter1.u_decide.op_first[27]$_DFFE_PP_/CLK
     745.4 ^ u_arbiter1.u_decide.op_first[27]$_DFFE_PP_/QN
    1667.8 ^ u_arbiter1.u_decide.link_built[166]$_SDFF_PN0_/D
    1380.8 ^ u_arbiter1.u_decide.link_built[166]$_SDFF_PN0_/CLK (next edge at 941.0)
    -297.2   slack (VIOLATED)

The launching register sits behind a clock gate whose own branch (the gate
and two buffer levels) adds 113 ps after its leaf, and that leaf comes
74 ps after the capturing register's leaf, at the late and early derates.
Less 41.7 ps of common path, the launch is 145 ps late. The logic after
the clock-to-output takes 922 ps, while a clean clock would leave it
770 ps (941 ps less 28 ps of uncertainty, 24 ps of setup and 119 ps of
clock-to-output). The path therefore misses by about 150 ps before any
skew, as the placed -0.145 ns says. Timed with no wire parasitics at all,
clock wires included, the same endpoint reads -27.7 ps, so the wires
between the decision's parts carry much of its delay.

The two worst endpoints are clock gate enables (``_166858_`` and
``_166859_``, -0.320 ns) reached from the same ``op_first`` registers
through about 40 levels of the decision.

Split clock gates
-----------------

Each clock gate with more than N loads was split into gates of at most N,
placed at the centre of their loads, before the tree, on top 77's scan
database (``split_clock_gates`` in scripts/clock_gate_probes.tcl, 4 threads):

.. list-table::
   :header-rows: 1

   * - probe
     - gates
     - WNS (ns)
     - TNS (ns)
     - failing
     - slew pins over
   * - top 77 as built
     - 290
     - -0.320
     - -291.3
     - 2,883
     - 181
   * - N = 24
     - 1,127
     - -0.633
     - -378.6
     - 3,253
     - 1,537
   * - N = 12
     - 2,138
     - -0.833
     - -565.5
     - 4,138
     - 3,233
   * - N = 24, repair_design after the split
     - 1,127
     - -0.338
     - -330.6
     - 3,173
     - 173

The tree builder still gave each split gate its own two buffer levels, so
its registers came 85 ps after its leaf, against 113 ps before. Each
enable now drives up to 16 gates spread over its register group, and that
net costs more than the split saves. The split is not taken.

Clock gates hung higher
-----------------------

Every gate's clock pin was moved from its leaf net to the net one or two
tree levels above it, so that its registers are clocked earlier, on top
77's tree database (``hang_clock_gates`` in the same script):

.. list-table::
   :header-rows: 1

   * - probe
     - WNS (ns)
     - TNS (ns)
     - failing
     - hold (ns)
   * - top 77 as built
     - -0.320
     - -291.3
     - 2,883
     - -0.205
   * - one level up
     - -0.325
     - -285.5
     - 2,938
     - -0.190
   * - two levels up
     - -0.311
     - -285.5
     - 3,253
     - -0.179

``link_built[166]`` improves from -0.297 to -0.260 ns one level up, while
the enables lose what the registers gain (``_166858_/ENA`` -0.325 ns), so
balancing the gated branches moves the misses and does not remove them.
Not taken.

Decision registers without clock gates
--------------------------------------

Top 78 is this probe.

Synthesis was given ``dffunmap -ce-only`` on the registers of both
arbiters' ``u_decide`` ahead of ``clockgate``, so that those registers take
their enables as a multiplexer at the data pin and are clocked from the
free tree. The probe ran from synthesis through placement, the scan stage
and the tree (8 threads, 00:58 to 03:25 UTC), with the flow's other scripts
unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - top 77
     - decision without gates
   * - synthesized cells, clock gates
     - 98,363, 290
     - 106,261, 240
   * - synthesized area (um2)
     - 14,191
     - 14,909
   * - placed WNS, TNS (ns), failing
     - -0.145, -72.4, 1,830
     - -0.128, -80.4, 1,907
   * - after the scan stage
     - -0.144, -56.0, 1,709
     - -0.120, -87.7, 2,439
   * - with the tree built
     - -0.320, -291.3, 2,883
     - -0.269, -383.2, 4,147
   * - worst register endpoint with the tree
     - -0.320 (a gate enable)
     - -0.202 (``u_arbiter1.payload_drained[5]``)
   * - gate enables among the 400 worst
     - 33
     - 10

The worst register endpoint gains 118 ps, since the decision's registers
no longer launch 113 ps late behind their gates and no longer end on
enables. The total grows, because each formerly gated register now ends a
path of its own where one enable stood for its whole group, and the
synthesized area grows by 5%. The worst endpoint of the probe,
``scan_out[8]`` at -0.269 ns, is the same in top 77 (-0.270 ns): decoder
b0's ``scan_out[0]`` arrives 593 ps after its clock pin by its view and
crosses 330 ps of buffered wire to the port, against the port's func-mode
budget. The change is not taken into the flow yet, since the decision's
paths still miss by 0.2 ns and the added registers' paths raise the
repair's work after the tree.

Bench
-----

The case ``stall_record_burst`` of ``+test=decoder`` sends an eight-record
frame behind a report that waits for a credit, so that four records fill
line A's queue and four wait in the decoder. It passes on the committed
sources, and the whole run passes (21 cases). It was written for top
mutant 23, which holds one line's ``ready_delayed_twice`` at 0, and it
passes with that mutant made by hand as well. Each queued live record
holds one of the decoder's four pending entries until its verdict, so the
queue and the input register never hold more than four records, and a
probe with monitors on the queue saw four at most with and without the
mutant. The probe also showed that a live record reaches the queue three
cycles after ``rec_ready`` is high, while the count behind ``rec_ready``
takes two of the three cycles in flight. The four-record bound therefore
rests on the decoder's pending entries. This is listed in the README and
the RTL is unchanged.

What is open
------------

- The decision's paths from ``op_first`` to the built record and to the
  gate enables are about 150 ps longer than a clean clock allows, much of
  it in wire. No probe of the tree closes them, and the flow's repair after
  the tree won only 45 ps on top 74 (runs/22_scan_port_budget.rst). On top
  77's placement the named registers of each decision (2,981) span 170 um
  east to west and 45 um north to south between their 10th and 90th
  percentiles, along the spine between the decoder rows.
- ``scan_out[8]`` misses its func-mode budget by 0.27 ns on the long wire
  from decoder b0's pin to the port, in top 77 and top 78 alike.
- Top 77's clock tree stage was run again with the committed flow from its
  scan database (``make cts-arb_top``, 4 threads, from 01:00 UTC). It built
  the tree by 01:07 UTC (the same first report as before) and was still
  in its setup repair at 06:15 UTC, when it was stopped for the end of the
  session. Its global route has not been run.
