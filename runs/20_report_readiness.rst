Report readiness, the scan's line copy and the netlist's share of the misses
============================================================================

Top 50 placed at -0.135 ns with a total of -5.8 ns. Its worst paths were the
register file's half-cycle read address (-0.135 ns) and enable (-0.094 ns),
``rst_ahb_n`` into the core side's reset synchronizer (-0.082 ns) and the end
of ``emit`` (credit flag -0.085 ns). This record follows the changes made
for them and what the placements said. All figures are from the committed
stage scripts through placement (``flow/arb_top/*.tcl``, 4 threads, SS, func,
ideal clocks, placement parasitics) and rest on the typical-only SRAM and
register-file views, so they are estimates.

Reading the paths
-----------------

- **Read address.** Top 50's read address began at a register that
  synthesis had made as a copy of the queue's ``report_read`` for its array
  read. From there the path ran through the head entry's select and the read
  choice's priority chain, 13 gates and four buffers. The address arrived at
  527 ps against 392 ps. The head report's readiness both opens the report
  and holds the line's live records back, so it enters the choice twice.
- **Read data.** The other half of the cycle has little to give: the
  register file's read data reaches the three word copies with +59 ps in
  top 50, and the forwarding compare reaches them with -7 ps. A later read
  clock would only move the miss.
- **End of ``emit``.** The credit flag, ``link_valid``, the link header and
  the frame flags all began at the frame line copy that selects the line's
  high number. Its two buffers took 166 ps before the first gate.
- **``rst_ahb_n``.** The port's input delay (900 ps, its ``clk_ahb`` bus
  budget) counted inside the 941 ps bound of the ``clk_ahb`` to ``clk_core``
  crossing. So the port's wire to the ``clk_core`` synchronizer had 57 ps,
  and it took 139 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 50
     - 788b7ea
     - -0.135
     - -5.8
     - 428
     - 99,509
   * - top 54
     - top 50, with the oldest report's readiness a register; the line's low,
       high and saved numbers in registers of their own, loaded on the
       selected line; ``rst_ahb_n``'s bound counted after its budget
     - -0.153
     - -114
     - 2,305
     - 101,344
   * - top 55
     - top 54, with the numbers read through a line copy for each byte in
       place of their registers, and an inverted line-status copy for the
       channel scan
     - -0.151
     - -110
     - 2,147
     - 96,927
   * - top 56
     - top 55 with the byte selects written as conditionals, which Icarus
       accepts
     - -0.139
     - -102
     - 2,018
     - 96,613
   * - top 57
     - top 50's sources (2f2bbbf) with ``rst_ahb_n``'s bound counted after
       its budget
     - -0.135
     - -6.8
     - 385
     - 99,509
   * - top 60
     - top 57 with the oldest report's readiness a register and the inverted
       line-status copy for the scan (the committed sources)
     - -0.105
     - -11.6
     - 792
     - 99,300
   * - top 61
     - top 60 with each credit flag chosen after its flops by a register of
       the inverted ``emit``
     - -0.099
     - -11.5
     - 692
     - 100,416

Landed:

- **Report readiness** (``line_arbiter_queue``). ``report_valid`` is a
  register. Its next value is made beside the report entries for each of
  the four pairs of take values, and ``report_take`` and ``live_take``,
  which come late from the decision, pick one at the end. An assertion
  compares it with ``report_pending[report_read] && report_ahead[report_read]
  == 0`` in every simulated cycle. Swapping the two takes in the final select
  stopped every bench run at that assertion.
- **Line-status copy for the scan** (``line_arbiter_registers``). The
  channel scan reads whether each line is down from a copy of its own. In
  top 54 the read address's worst path began at ``line_up`` and crossed a
  28 fF wire (96 ps at one gate) into the event flag. The copy loads the
  inverse of ``line_up``'s next value, and the two stay separate flops in
  top 60's netlist. An
  assertion holds it equal to ``~line_up`` after reset; a copy reset to
  ``2'b00`` stopped every bench run at it.
- **``rst_ahb_n`` into the core side's synchronizer**: ``set_max_delay
  1841`` from the port to ``clk_core``, that is, the same 941 ps bound on the
  wire as ``rst_core_n`` and ``rst_phy_n``, after the 900 ps input budget.
  In top 57 the worst path under a delay bound is a lane FIFO word with
  +0.491 ns, and no path from ``rst_ahb_n`` fails (top 50: -0.082 ns). The
  routed top has not been timed with it.

Top 60's worst families:

.. list-table::
   :header-rows: 1

   * - family
     - worst slack (ns)
   * - ``credit_available`` and ``credit_scan_copy`` of ``u_arbiter0``
     - -0.105
   * - ``u_arbiter0.drained_fill``
     - -0.055
   * - ``u_arbiter0`` read address
     - -0.045 (top 50: -0.135)
   * - ``u_arbiter1`` read address
     - -0.040
   * - every other family
     - -0.046 to 0

The credit flag's path reaches ``emit`` at 772 ps and the flop 225 ps
later, through two gates, two buffers and 38 ps of wire at the flop's pin.

Taken back:

- **The numbers' registers** (top 54). Their loads follow the selected line
  and ``op_load``, which settle late and then drove 96 selects. The copies
  became a family of their own at -0.111 ns.
- **The byte selects** (tops 55 and 56). The start of the numbers' paths
  fell from 166 to 68 ps, yet both placements ended near -100 ns of TNS.
- **Credit flags chosen after their flops** (top 61, not committed). Each
  flag became a select, after the flops, between a registered "credit left
  after a sent record", a registered "credit left without one" and a
  register of the inverted ``emit``. An assertion held the flags equal to
  ``credit_count != 0``; swapping the select's inputs stopped every bench
  run at it. The co-simulation against ed55bb7 passed for seeds 1 and 11,
  and the four-state check too. The credit family left the failing list,
  but the read address fell to -0.099 ns: its path now began at
  ``scan_overload_set`` and crossed a 27 fF wire (96 ps at the next gate)
  into the event flag. With -0.099 against -0.105 ns, and -11.5
  against -11.6 ns, the change is within the spread of one netlist to the
  next, so it was not kept.

The netlist's share
-------------------

The same change gave very different totals from one synthesized netlist to
the next:

- Top 57, top 50's netlist with the one constraint change, repeated its
  WNS to the picosecond and its TNS within 1.0 ns. A flow run is close to
  repeatable for a given netlist.
- Tops 54 to 56 missed by about 0.1 ns on paths that none of their changes
  touched. The lane FIFO's ``fifo_data`` missed by 0.103 ns in top 55, and
  by 0.014 ns in top 50. A line quiet counter missed by 0.091 ns in top 55;
  in top 50 the worst one missed by 0.016 ns.
- In top 55 these paths still carried many RVT and LVT cells after the two
  rounds of setup repair, together with an unbuffered 31-load AND3x1
  (134 ps). The second round's log ends its count of iterations at 4,900,
  where top 50's reached 6,300.
- A third round on top 55's database took it from -0.151 to -0.143 ns and
  from -110 to -96 ns of TNS.
- Swapping the 5,766 cells of its failing paths to SLVT (SLVT from 10.2% to
  15.8% of cells), followed by one round, gave -0.144 ns and -70 ns.
- The netlists already differ after synthesis. ABC times the mapped top at
  802 ps after buffering and sizing, with no wires, and ``dnsize`` trades
  speed for area on the paths below that. The share of SLVT cells after
  synthesis was 14.5% for top 50 and 10.1% to 12.9% for tops 54 to 56.
- A target passed to ``map``, ``upsize`` and ``dnsize`` (791 and 650 ps,
  two synthesis runs of top 56's sources) gave a netlist identical to top
  56's, byte for byte. A script without ``dnsize`` (tops 58 and 59) made both
  netlists worse after placement, top 50's sources too (-0.161 ns, -83 ns).
  Neither is kept.

Between any two netlists, a family's worst endpoint can therefore move by
0.1 ns for reasons outside the change under test. Top 60 is one placement
of one netlist: it is the committed result, not a bound.

The parasitics row
------------------

``signoff run signoff/arb_top.toml --only parasitics`` was run again on the
routed ECO top (19:25 UTC, signoff 1.6d): the same ten serial PHY nets are
reported, so the 'tool:' row stays.

Checks on the committed sources
-------------------------------

- Arbiter co-simulation against ed55bb7: every output equal for seeds 1 and
  11, 20 million cycles each.
- Top bench built with assertions on (Verilator ``--assert``): 11 of 11
  runs pass.
- Four-state check (``scripts/xprop_run.sh``): 0 unknown of 18,992 edges.
- Latency (``scripts/latency_probe.sh``): 13 and 17 cycles.
- ``signoff run signoff/arb_top.toml --only lock,design,bench,coverage,mutants
  -j 3`` (22:17 to 22:35 UTC on 2026-12-26): lock, design, bench (15 of
  15 items), coverage and mutants pass; mutants 29 of 30 and 17 of 20 in
  control, with the same four survivors as before.
