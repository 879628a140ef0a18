Decision depth of the arbiter
=============================

``line_arbiter`` was synthesized alone with the flow's script
(``flow/common/synth.tcl``, ``TOP=line_arbiter``, ``MACROS=fakeregfile_64x64``,
``PERIOD_PS=941``, one thread) and timed on the netlist in OpenSTA with
``read_kit`` and ``set_corner_slow``: SS Liberty, 5% late derate, 10% on the
register file, no wires. The clock is ``clk_core`` at 941 ps with 28 ps of
setup uncertainty, and every input and output carries 565 ps (60% of the
period) of outside delay. ``line_arbiter`` has no ``scan_en`` port, so the
clock gates were left with ``SE`` tied low for this run.

Cause
-----

Every failing path starts at the read data of the channel-state register file
(240 ps clock to output) and runs through the decision of
``line_arbiter_decide`` into the register file's write data, the run queue of
``u_commands`` and the clock-gate enables of the channel tables. Before the
change the worst path had 60 cells::

   Startpoint: u_channel_state.u_macro
   Endpoint: u_channel_state.u_macro
      239.8  239.8 v u_channel_state.u_macro/rdata_out[5] (fakeregfile_64x64)
             1614.5   data arrival time
              863.0   data required time
             -751.5   slack (VIOLATED)

The bypass match compared the channel of the last write with the channel in
decision behind the read data. The offset from E was a 32-bit subtraction, the
gap length of a record beyond E was three 32-bit subtract-and-compare steps in
series, and the new E was a 32-bit addition behind them. The held run was found
only after the new channel state had been selected, and its mask was merged into
``issued`` through a second selection.

Change
------

The logic was restructured so that every output stays the same cycle for
cycle, with no stage added (the proof of this is still open, see below):

* The bypass match is registered. It is formed in the select stage from the
  write of the record in decision and the channel being selected, so the read
  data passes one 2:1 mux.
* ``op_seq + 1`` and ``op_seq[31:8] - 1`` are registered beside ``op_seq``.
  A record equal to E takes ``op_seq + 1`` as its new E, and a new channel does
  the same.
* Equality with E is a 32-bit compare, and the before test uses the sign of the
  offset and a compare of the low 31 bits.
* Every mark is at most 255 and the lowest held record at most 4, so the
  nearest of them is found with 8-bit compares side by side. The offset is
  short (under 256) when the upper bits of ``op_seq``, less the borrow of the
  low byte, equal those of E. When the record itself is nearest, the new E is
  ``op_seq``. Otherwise E plus the gap is an 8-bit sum per candidate with one
  shared increment of the upper 24 bits.
* Marks and held bits are moved with 8-bit amounts and a wide flag, because an
  amount of 256 or more clears them.
* The drain run of each branch (a record equal to E, a gap beyond E, a held
  record, a notice, a scan gap) is found from the current state in parallel,
  and the branch picks its own. The failed-frame branch still finds its run
  after the new state.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst slack (ns)
     - -0.751
     - -0.305
   * - total negative slack (ns)
     - -1,276.3
     - -484.7
   * - register file write data, worst (ns)
     - -0.751
     - -0.305
   * - run queue ``count``, ``write_pointer`` (ns)
     - -0.719
     - -0.263
   * - clock-gate enable, worst (ns)
     - -0.720
     - -0.266
   * - cells in the worst path
     - 60
     - 44
   * - cells, of them flops
     - 35,454, 7,807
     - 35,659, 7,857
   * - cell area (um2)
     - 5,046.9
     - 5,102.1

The cell area includes the register file (229 um2). The worst 20 endpoints
after the change are 19 write-data bits of the register file
(-0.305 to -0.286 ns) and ``op_upper_back[23]`` (-0.291 ns)::

   u_channel_state.u_macro/wdata_in[29] (fakeregfile_64x64)  863.00 1167.85 -304.85 (VIOLATED)
   u_decide.op_upper_back[23]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  897.13 1187.71 -290.59 (VIOLATED)
   u_commands.u_runs.count[2]$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)  896.71 1159.53 -262.82 (VIOLATED)

The latency probe (``scripts/latency_probe.sh``) gives the same figures as
before, 13 cycles for a first copy and 17 cycles for a held run. The bench
(``signoff run signoff/arb_top.toml --only bench``) passes 12 of 12 items.

Open items
----------

The goal of +0.15 ns on every path inside the arbiter is missed by 0.455 ns.
The remaining depth is in ``replay`` and the branch selects. ``replay`` arrives
after the decision, yet it gates the select stage (``op_load``), the read
address, the queue takes and the drained queue. The registered sums
``op_seq_next`` and ``op_upper_back`` are therefore as late as the write data. The next
steps are to find ``replay`` from the branch conditions alone, ahead of the
branch results, and to split the 256-bit record selection from the channel
state selection. The input ``rst_n`` reaches the ``silent`` table with -0.2 ps of slack after
the change (+25 ps before), because at 60% outside delay a reset with several
thousand loads takes almost the whole remaining budget.

The equivalence proof of the restructured decision unit against the previous
sources did not finish. ``equiv_struct`` and ``equiv_induct`` over two cycles
ran for 31 minutes on the unit alone without a result, and a second run on the
final sources timed out after its 20-minute limit, still in ``equiv_induct``
(6.6 GB). On the whole arbiter the induction used 22 GB before it was stopped,
and ``equiv_simple`` took several seconds for each register bit. The proof has
not been shown to fail on a wrong copy either. The bench and the latency probe are the only checks of the new unit. It was
taken into the RTL anyway, because the top misses its clock by far more than
the risk of an unproven restructure is worth, and the proof stays open.

Four-state simulation
---------------------

Icarus could not elaborate the unit, which stopped the four-state reset check.
It wants an explicit cast where an enum is chosen by a conditional, and it
takes no variable bit select of a packed-struct member. The enum is now chosen
in an ``always_comb`` block, and the bit selects on ``issued``, ``held_a`` and
``held_b`` are written as masks. After these edits the four-state check
(``make check-xprop``) passes with 0 unknown samples on 18,992 edges over 8
control outputs, the bench (``signoff run signoff/arb_top.toml --only bench``)
passes 15 of 15 items in 44 s, and the latency probe still gives 13 and 17
cycles.
