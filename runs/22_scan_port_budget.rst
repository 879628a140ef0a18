Scan port budget in the functional mode
========================================

In top 73 the worst placed endpoint was the output port ``scan_out[10]`` in
func mode, at -0.096 ns, followed by five more ``scan_out`` ports. This
record reads those paths, states the budget that the top's scan ports now
take in func mode, and follows the placement made with it through the scan
and clock tree stages. Figures are at SS in func mode with placement
parasitics, with ideal clocks up to the scan stage and propagated clocks
from the tree on. They rest on the typical-only SRAM and register-file
views, so they are estimates.

Reading the path
----------------

The worst path of top 73, timed again on its placed database::

   Startpoint: u_decoder_b0 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[10] (output port clocked by clk_core)
        0.0    0.0 ^ u_decoder_b0/clk_core (line_decoder)
      181.6  181.6 v u_decoder_b0/scan_out[2] (line_decoder)
       32.3  213.9 v wire76533/Y (BUFx16f_ASAP7_75t_SL)
       54.3  268.2 v wire76532/Y (BUFx16f_ASAP7_75t_SL)
       61.5  329.7 v wire76531/Y (BUFx16f_ASAP7_75t_SL)
      113.5  443.2 v output627/Y (BUFx6f_ASAP7_75t_SL)
        0.3  443.5 v scan_out[10] (out)
                     443.5   data arrival time
                     348.0   required (941 - 565 output delay - 28 uncertainty)

The decoder's view gives 181.6 ps from its clock pin to its ``scan_out[2]``
pin, well inside the 348 ps that the decoder keeps for itself. The rest,
262 ps, is the top's wire: decoder b0's pin lies 239 um east and 137 um
south of the port on the west face, and the repair already drove it with
three 16x buffers.

The func constraints gave the idle scan ports the decoder's own budget, 60%
of the period outside (565 ps), "so that no path through them is left
unbounded". That budget is what the decoder leaves the top outside its
pins, and the top's wire from a decoder's pin to its port is part of it. A
top port with the same 60% outside leaves nothing for that wire, so the
budget did not fit the two levels together. The scan ports carry no data in
func mode; their budget there is the project's own (Walhalla-ARB plan,
Port budgets), and in shift mode they keep 6 ns of the 10 ns shift clock.

Change
------

The top's scan ports take the record links' budget in func mode, 40% of the
period outside (376 ps), in constraints/arb_top.sdc and in the port entry of
signoff/arb_top.toml. The decoder's budgets, and the shift mode's, do not
change. The paths stay bounded: an output port path now has
941 - 376 - 28 = 537 ps from the clock edge.

Timed on top 73's placed database with the new constraints (the placement
itself made with the old ones), the worst endpoint is ``u_arbiter0``'s run
queue count at -0.040 ns, then the register file's read address at
-0.036 ns; no scan port fails.

``signoff run signoff/arb_top.toml --early`` on top 74's global placement
with the new constraints passes its sdc (21 items), constrained (19) and
exceptions (3) checks (06:31 to 06:35 UTC).

Top 74
------

Top 74 is the committed sources and flow of this record from synthesis (the
netlist of tops 71 and 73, 99,300 cells), placed with the new constraints.

Its placement log, stage by stage::

   stage setup_repair: wns -0.072 ns tns -63.1 ns hold 0.029 ns failing 1790 ... cells 104912
   stage setup_repair_again: wns -0.042 ns tns -0.4 ns hold 0.022 ns failing 34 ... cells 105972
   stage setup_repair_third: wns -0.041 ns tns -0.3 ns hold 0.022 ns failing 23 ... cells 105992
   stage detailed_placement: wns -0.042 ns tns -0.7 ns hold 0.022 ns failing 144 ... cells 105992

.. list-table::
   :header-rows: 1

   * - endpoint
     - top 73 (ns)
     - top 74 (ns)
   * - worst, WNS
     - -0.096 (``scan_out[10]``)
     - -0.042 (``u_arbiter0`` read address bit 5)
   * - ``scan_out`` ports
     - -0.096 to -0.033
     - pass
   * - ``u_arbiter0`` read address
     - -0.036
     - -0.042
   * - ``u_arbiter0.u_commands.u_runs``
     - -0.040 (count)
     - -0.015 (storage)
   * - TNS, failing endpoints
     - -1.2 ns, 169
     - -0.7 ns, 144
   * - hold
     - +0.028
     - +0.022

With the scan ports' paths bounded within their new budget, the first
repair pass no longer spends its effort on them: it ends at -0.072 ns
against -0.150 ns in top 73. The worst path is now the read address of
``u_arbiter0``'s register file, a half-cycle path into the falling-edge
read: 78 ps from the select register, 114 ps of buffers to reach its
loads, and seven gates of the address select, arriving at 434 ps against
392.5 ps required. ``u_arbiter1``'s read address misses by 0.5 ps, and the
worst ``scan_out`` port passes with +17.9 ps.

The top's placed setup, -0.042 ns, is within the specification's 5% of the
period (at least -0.047 ns). It is one placement: between netlists of
nearly the same sources a family's worst endpoint has moved by up to
0.1 ns ("Report readiness, the scan's line copy and the netlist's share of
the misses"). The decoder's placement of its signed-off layout
("Decoder faults and new layout") has +0.019 ns with no failing endpoint.

These figures are before the scan stage, which swaps in the scan flops and
stitches the chains after placement (the netlist is scan-ready, and the
sign-off configuration lists the scan ports as inserted at layout).

After the scan stage
--------------------

The scan stage of the flow of this record (8 threads, 2 minutes) swaps
24,139 flops and stitches four chains of 6,034 and 6,035 flops. Timed in
func mode on its database, with the same placement parasitics, the worst
endpoints are::

   scan_out[3] (output)                                   537.000  606.670  -69.670
   u_arbiter1.u_commands.u_runs.storage[3][11]$_DFFE_PP_/D  873.248  927.793  -54.545
   u_arbiter1.u_decide.bypass_valid_copy[18]$_DFF_P_/D      889.639  940.066  -50.427

``scan_out[3]`` is the end of the top's fourth chain. Its stripe is the
easternmost of four, west to east, as the decoder has them for its south
face, and the chain ends on ``rec1_data[94]`` near the east edge, 439 um east and
175 um south of its port on the west face; four 16x buffers and the port buffer take 530 ps
along it. The
arbiter endpoints lose about 40 ps to the scan flop's longer setup and to
the chain hop on each flop's output. The stage did not repair setup; the
clock tree stage after it does, with propagated clocks.

Chains that end at the west face, and a repair after the swap
-------------------------------------------------------------

Two changes to the top's scan stage follow:

- The top's chains are ordered in stripes from south to north, equal in
  flops. Each runs east along the south half of its stripe and back west
  along the north half, so both its ends lie at the west edge, the face of
  its ports. The decoder keeps its own order, for its south face.
- After the swap, the stitch and the buffering of ``scan_en``, setup is
  repaired once in the func constraints with ``scan_en`` free, as at
  placement.

The new order alone (the stage without the repair, run on top 74's placed
database) moves ``scan_out[3]`` to pass, but the chain hops then land on
other flops of the arbiters' late paths: the worst func endpoint became
``u_arbiter0``'s run queue storage at -0.140 ns, whose start flop drives
20 fF (154 ps) through its hop. With the repair added, the stage (4
threads, 27 minutes, of which about 25 are the repair) reports::

   scan chains: lengths 6034 6035 6035 6035, inversions 6034 6035 6035 6035
   stage scan: wns -0.014 ns tns -0.1 ns hold 0.026 ns failing 18 slew 166 cap 0 cells 106551 area 16749 um2

Timed in func mode with ``scan_en`` low on that database, the worst
endpoint is ``u_arbiter0``'s read address at -0.014 ns, and ``scan_out[0]``
to ``[3]`` pass with +283 to +379 ps.

Clock tree stage
----------------

The flow's clock tree stage on that scan-stage database (8 threads, 07:49
to 09:28 UTC, most of it in setup repair) reports, with
propagated clocks::

   stage tree: wns -0.201 ns tns -168.4 ns hold -0.198 ns failing 2386 ... cells 112423
   stage setup_repair: wns -0.156 ns tns -110.4 ns hold -0.198 ns failing 2125 ... cells 112727
   stage hold_repair_first: wns -0.156 ns tns -109.6 ns hold -0.160 ns failing 2115 ... cells 127055
   stage hold_repair: wns -0.156 ns tns -107.6 ns hold 0.009 ns failing 2093 ... cells 133580

Top 42 read -0.392 ns at the same stage, and top 22 -0.492 ns. The worst
clk_core paths of the stage's report end on clock gate enables: from
``u_arbiter0.u_decide.offset_ran[8]`` into the enable of a gate whose clock
pin is reached 175 ps before the launching flop's (379 against 554 ps), so
the enable has that much less than a period. In the path delay group,
``scan_in[0]`` misses by 0.120 ns into the scan input of a lane FIFO word
clocked by ``clk_rx0``, the first flop of chain 0: the bound of one core
period from ``clk_core`` to the receive clocks also counts the port's input
delay, which after the tree counts from a reference register's clock
arrival (593 ps) plus the 376 ps budget. Hold repair added 20,853 cells. These are open.

Global route probe
------------------

A global route of that scan-stage database, before the clock tree, with
the flow's layer adjustment of 0.25 on M2 to M7 and congestion allowed
(4 threads, 2 min 16 s), ran five extra iterations and ended with no
overflow::

   M2   1510765   454670   30.10%   0 / 0 / 0
   M4   1591808   403268   25.33%   0 / 0 / 0
   M6   1035846   187063   18.06%   0 / 0 / 0
   Total          1631939  18.46%   0 / 0 / 0

Top 42's database after its clock tree, in a global route with three
congestion iterations, had kept 83 overflowed edges beside ``u_arbiter0``'s
register file ("Falling-edge register file read").
This probe has no clock tree yet, so it does not show that the flow's own
global route of these sources will end without overflow.

After the clock tree it does not. The flow's global route stage on the
tree stage's database (8 threads, from 09:32 UTC) had run 10 of its 50
extra iterations after 17 minutes and was stopped, as top 42's had been
after 1 h 50 min. The same probe on that database with three congestion
iterations (4 threads, 2 min 17 s) ends with 201 overflowed edges::

   M2   1510918   511630   33.86%   2 / 0 / 33
   M3   2106452   596832   28.33%   0 / 2 / 4
   M4   1591808   500560   31.45%   2 / 0 / 59
   M6   1035846   212450   20.51%   2 / 0 / 104
   Total          1950758  22.07%   6 / 3 / 201

Of its 182 congested regions, 143 lie within x 180 to 200 um and y 100 to
180 um, over and beside ``u_arbiter0``'s register file (placed at x 181.4,
y 121.0), and 38 within x 340 to 360 um beside ``u_arbiter1``'s (x 347.8).
The global route now carries the tree's 3,788 clock nets and the 20,853
cells of hold repair, and the overflow again follows the macros. It is
open.

The committed sources are those of "Report readiness, the scan's line copy
and the netlist's share of the misses", so their checks there stand.
