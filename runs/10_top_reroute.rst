Top routed again from the mended tree, and its second sign-off run
==================================================================

The top was routed again from the global route of the mended tree stage with a
tie cell beside each load (runs/09_top_tree_hold.rst, top 12), finished,
streamed to GDS and put through a whole sign-off run. The stages ran by hand
with the commands of flow/arb_top/rules.mk on commit fee2eca, detailed routing
at twelve threads. The bench figures come from the bench of the commit that
adds this record. Every figure rests on the typical-only SRAM views and is an
estimate.

Detailed route and timing
-------------------------

The router ended clean after eight rounds in 1 h 59 min (15:33 to 17:36 UTC),
at a peak of 33.4 GB::

   [INFO DRT-0199]   Number of violations = 34302.
   [INFO DRT-0199]   Number of violations = 4661.
   [INFO DRT-0199]   Number of violations = 2648.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:29:22, elapsed time = 01:59:21, memory = 28328.27 (MB), peak = 33365.32 (MB)

Three middle rounds (9, 6 and 6 violations) are left out above. The finish took
10 minutes and the GDS half a minute.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ns)
     - hold SS (ns)
     - setup WNS FF (ns)
     - hold FF (ns)
     - failing setup endpoints SS
   * - first routed top, sign-off (runs/08_top_route.rst)
     - -3.101
     - -0.146
     - -1.794
     - -0.103
     - 6,985
   * - this route, final stage (flow, extracted)
     - -3.199
     - -0.144
     - -1.895
     - -0.102
     - not counted
   * - this route, flat timing, both levels extracted
     - -3.199
     - -0.144
     - -1.895
     - -0.102
     - 10,320
   * - this route, sign-off
     - -3.199
     - -0.144
     - -1.895
     - -0.102
     - 6,975

The worst path is the same as before, from a decision register of
``u_arbiter1`` to ``op_seq_next[23]``. Setup is 0.1 ns worse than on the first
route, and the global route of top 12 was already 46 ps worse than that of
top 11.

Sign-off run
------------

``signoff run signoff/arb_top.toml --record --out build/arb_top/signoff -j 10``
ran whole from 17:47 UTC for 74 minutes, with flat timing, the scan shift
check and the layout checks beside it::

   SIGNOFF FAIL arb_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir, slack;
     open: size, parasitics, clocks, electrical, levels

The chain regrouping fault is gone. Equivalence with synthesis, the gate-level
bench, power and the rtl proof now pass, and fail only because their pending
rows are still listed (``nothing fails under the pending row``). Output hold
in ``shift`` passes as well. Those six rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - first routed top
     - this route
   * - equiv
     - 9 registers differ
     - pass
   * - gatesim
     - every record test fails
     - pass (22 items)
   * - rtl
     - 15,478 of 19,899 registers unproved
     - pass
   * - power
     - no workload
     - pass, 73.2 mW (estimate)
   * - ir
     - no workload
     - 8.3% VDD, 7.7% VSS against 2%, missed
   * - electrical, slew pins over at SS
     - 2,258, worst 2.08 ns (tie net)
     - 2,355, worst 1.354 ns (clock gate enable)
   * - clocks, port skew at SS
     - 0.111 ns
     - 0.108 ns
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench
     - 11 of 11 runs
     - 11 of 11 runs, 15 items

The project's own checks on the same database::

   PASS scan arb_top: 4 of 4 chains shift the pattern, 64 bits beyond each chain's length   (3,964 s)
   PASS phy_pins: 10 of 10 serial inputs overlap their PHY pin with no other load
   PASS slvt arb_top: SLVT share 7.4% of 103887 cells, limit 35%
   PASS keepout: 0 cells, rows and shapes inside the keep-outs, limit 0

IR drop at the register files
-----------------------------

With a workload at last, the IR check finds the drop at the two channel-state
register files::

   fail drop/VDD: 8.3026 % (at most 2), 58.1 mV at u_arbiter0.u_channel_state.u_macro (116.5, 134.88)
   fail drop/VSS: 7.6769 % (at most 2), 53.7 mV at u_arbiter0.u_channel_state.u_macro (116.5, 134.88)

The mean drop is 1.2 mV, and the cells next to the register file sit about
13 mV down. The register file (``fakeregfile_64x64``, 8.36 x 28.0 um) has its
supply pins on M4, and the power grid joins them only where a core M5 stripe
crosses. At a pitch of 10.8 um one M5 stripe of 0.12 um per net falls on the
macro, with 18 M4 to M5 vias and two M5 to M6 vias inside its outline, read
from the routed database. The 8.4 mW that the sign-off workload gives each
register file (the plan's table estimated 2.5 mW) goes through that
one strap. The register-file grid needs its own M5 straps at a fine pitch and
more M5 to M6 vias, which waits for the next layout.

Hold repair in the tree stage
-----------------------------

The tree stage's hold repair was run again on the tree database beside the
sign-off run, at three threads, to find why it stops at -142 ps:

.. list-table::
   :header-rows: 1

   * - variant of the tree stage's hold repair
     - hold SS (ns)
     - hold buffers
   * - as in the flow, one call
     - -0.142
     - 13,441
   * - one call with ``-allow_setup_violations``
     - -0.142
     - 13,441
   * - a second call, ``-max_passes 5 -verbose``
     - -0.095
     - 2,285 more
   * - a second call as in the flow, then three more
     - -0.003
     - 3,362 more, none from the third call on

With ``-verbose`` the first call shows one iteration for each of the 11,763
failing endpoints and then ``RSZ-0064``. It gives the worst endpoint, a scan
input of ``u_link_out0`` behind a clock gate, one ``BUFx2`` and never comes
back to it. Setup is not what stops it. A second call of the same command
reaches -3 ps at SS on placement parasitics, with setup unchanged at
-2.405 ns, for 3,362 more buffers (2.9% of the cells).

The tree stage now calls the repair twice. The stage with that change was run
from the same scan database and taken through the global-route stage
(19:14 to 19:25 UTC, six threads), where it is judged against top 12:

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS SS (ns)
     - hold SS (ns)
     - hold FF (ns)
     - slew pins over
   * - top 12, one hold repair call
     - -2.959
     - -0.148
     - -0.104
     - 1,061
   * - top 15, two calls
     - -2.917
     - +0.007
     - -0.011 (TNS -0.036 ns)
     - 947

It was not routed here, so the routed top of this record keeps its hold
misses, and its figures come from the flow before this change.

Not done
--------

The decoder was not changed and keeps its own misses. Setup, slew, port skew
and size stay open for the reasons in runs/08_top_route.rst. The rtl proof
passed on this netlist without the synthesis change of runs/09, so that change
stays out of the flow.
