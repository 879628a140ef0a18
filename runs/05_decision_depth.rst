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
not been shown to fail on a wrong copy either. The unit was taken into the
RTL anyway, because the top misses its clock by far more than the risk of an
unproven restructure is worth, and the proof stays open. Besides the bench and
the latency probe, the new unit is checked by a random co-simulation against
the previous sources (below). That is a simulation and not a proof, so a
difference in a state that its inputs never reach would not be seen.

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

Co-simulation against the previous sources
-------------------------------------------

``make check-decide-cosim`` builds the restructured ``line_arbiter_decide``
and the version before the restructure side by side in Verilator, single
threaded. The previous sources are read from git at ``5b6484e^`` and renamed
``line_arbiter_decide_previous`` at run time. Each unit has its own
``fakeregfile_64x64`` model, written by its own write port, so read data
returns one cycle after the read and a read of the word being written returns
the old word. The harness and the C++ driver are in
``tests/equivalence/decide_cosim``.

Both units get the same inputs in every cycle from a fixed seed (1), shaped as
the arbiter's queues give them:

* Each line sends frames of 1 to 20 consecutive numbers of one channel, each
  frame followed by its report. A live record or a report is held until it is
  taken, and a report is offered only once the records ahead of it are taken.
* Both lines follow one feed per channel at their own rates, with losses of
  1 to 4 numbers, of 5 to 304 numbers and of a random distance. Some frames
  start at an offset from E instead (0 to 6, -1, -2, -4, -5, -200, 254 to
  258, 300, 511, 512, 1000, 2^31 - 1 to 2^31 + 1, -256, 5 to 304 or random).
  Feeds start at random numbers, just below a multiple of 256, below 2^32
  or below 2^31.
* Half of the failed frames have their header number moved by 1 to 8 or to a
  random number.
* Drained records are the records that the previous unit's hold verdicts put
  into a model of each decoder's window. They return seven cycles after their
  run, one per cycle. A few drained records of numbers near E are added.
* Notices are sent five cycles ahead of their records, and a few carry E or
  a number just after it without a record.
* The credit rate, ``line_up``, ``channel_wait`` (0 to 5,000), the channels in
  use (1 to 64, now and then one that a single line carries) and the line
  rates change every 500 to 20,500 cycles. Resets occur at random, each
  followed by a new sweep.

Every output is compared in every cycle, reset and sweep included, and
``run_mask`` only while ``run_valid`` is high, as in the harness of the proof.
The check fails on the first difference, on a build error, when fewer cycles
are compared than asked for, when a branch of the table below is never taken,
or when the takes and verdicts of the previous unit stop matching the driver's
model of the queues and windows.

Results of ``make check-decide-cosim CHECK_THREADS=2``: 10,000,000 cycles with
every output equal, 19 resets, 17 s to build and 24 s to simulate. The counts
are taken on the previous unit.

.. list-table::
   :header-rows: 1

   * - branch
     - cycles taken
     - of them with a drain run
   * - equal to E, live or drained
     - 796,724
     - 5,975
   * - gap declared by a record
     - 190,284
     - 9,415
   * - gap of 256 or more
     - 26,269
     -
   * - held
     - 67,637
     - 138
   * - notice
     - 2,096
     - 2,096
   * - drained record ahead of E
     - 46,769
     -
   * - failed frame
     - 185,308
     - 740
   * - scan gap
     - 49,003
     - 13,246
   * - first copy
     - 1,396
     -
   * - squash
     - 3,317,038
     -
   * - replacement
     - 4,414
     -
   * - overload
     - 70,252
     -
   * - withdraw
     - 33,218
     -
   * - park
     - 3,899
     -

Seeds 2, 3 and 4 (``--seed`` of the driver) also gave 10,000,000 equal
cycles each.

The bad case ``tests/cases/decide_cosim_borrow.sed`` is applied to a copy of
the restructured unit by ``make check-decide-cosim-bad``. It turns the borrow
of the low byte (``op_seq[7:0] < current.expected[7:0]``) into ``<=``, so a
record exactly 256 beyond E counts as a short offset and its gap keeps marks
that it must clear. The check stops at cycle 19,176 on ``state_write_data``
and ``run_base``, and the target passes only on such a mismatch. Of eleven
one-line edits of the restructured logic that were tried, seven were found,
the last at cycle 251,231 (the run of a notice). The four that passed are
equivalent to the original. Two change which of two equal limits is picked,
one which of the record and an equal held offset is taken as nearest, and one
drops the wide flag from the marks, which are all zero whenever the gap is wide.

The check has these limits. A hold that extends a run in flight was reached in
only 138 cycles. Drained records return at a fixed time, not at the time that
``line_arbiter_commands`` and the decoders give. Registers without reset start
at zero in both units, so unknown values are left to the four-state check.
The inputs follow the previous unit, so the check finds differences between
the two versions and not errors that both share. It runs on its own, outside
``make signoff-checks`` and ``make check-bad-cases``.
