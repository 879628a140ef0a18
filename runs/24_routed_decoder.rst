Routed decoder and the top on early decoder views
=================================================

The decoder of the frame report sources (runs/23_frame_reports.rst) was
taken through its ECO stage, its final database and its views, and through
a whole sign-off run. The top's flow now reads views of the decoder's
global-routed database up to its detailed route, and the committed sources
were laid out with it through placement and the scan stage ("top 76"); its clock tree stage was still running at the end. Figures rest on the
typical-only SRAM views and are estimates.

Decoder ECO
-----------

The ECO stage (``make views-routed-line_decoder``, 8 threads, beside the
top's placement) repeated its earlier repair exactly (907 cells added, 1,814
nets to route). Its detailed route along the kept guides, from 03:13 UTC,
took 2 h 01 min and ended with 0 violations, with the same counts per round
as the interrupted run (12,341, 1,855, 1,175). The stage then reported::

   eco: ss max worst -4.096 ps, total -15.110 ps
   eco: ff min worst 10.194 ps, total 0.000 ps
   eco: 15 slew, 0 capacitance violations
   swapped: ss max worst 8.059 ps, total 0.000 ps
   final: ss max worst 8.244 ps, total 0.000 ps

The threshold swaps took 85 cells to SLVT. The final database's mean clock
insertion is 0.3075 ns at SS.

Decoder sign-off
----------------

``signoff run signoff/line_decoder.toml --record -j 4`` (05:43 to 06:40 UTC)
ended SIGNOFF FAIL with 26 checks passed, failing electrical only::

   FAIL  electrical   11 of 13 items passed, 1146 s
         fail slew/func/FF: 15 pins over; worst u_frame_parser.word_err$_DFF_P_/SE 0.3263 ns (at most 0.32)

Setup is +7.1 ps at SS and hold +10.2 ps at FF. The 15 pins are the
``SE`` pins of one leaf of the ``scan_en`` tree, net ``net3733``, which a
BUFx24 (``load_slew3733``, RVT) drives into 76 loads. The slew is the
wire's: 21 ps at the buffer's output and 326 ps at the far pins at FF, so an
SLVT swap of the buffer gains only 2.5 ps (a probe on the polished database).

The flow's ECO stage had repaired slew on placement estimates for the nets
it changed, and routed the whole block again, which takes two hours here. A
new stage (``slew-line_decoder``, flow/line_decoder/eco_slew.tcl) runs
after it: ``repair_design`` with a 5% slew margin on the extracted
parasitics of the polished database, then a detailed route. The repair
inserted 2 buffers in 2 nets (4 nets to route) and left setup and hold as
they were. Its first route kept every other wire::

   [INFO DRT-0199]   Number of violations = 929.
   [INFO DRT-0199]   Number of violations = 856.
   [ERROR DRT-1231] Pin u_frame_parser.last_payload_word\[5\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin rec_data\[138\]$_DFFE_PP_/SI does not have access point

The rounds took 23 and 22 minutes, as long as those of a whole-block route,
and the error ended the stage at 07:12 UTC. The route step now removes every
signal wire first and routes along the kept guides, as the main ECO does.
That route, about two hours here, has not been run.

Top views during layout
-----------------------

The top's floorplan waited for the decoder's detailed route and ECO. Views
of the placed decoder have ideal clocks, and their clock-to-output reaches
434 ps at SS. Views written from the decoder's global-routed database with
propagated clocks (``layout-views-line_decoder``) reach 774 ps, and those of
the routed decoder 730 ps. The abstract written from the global-routed
database equals the routed decoder's byte for byte. The top's stages up to
its detailed route read these views. Its ECO stage, its final database and
its sign-off read the routed decoder's views, and the ECO stage first
compares the two abstracts.

Top 76
------

The committed sources, laid out by make from synthesis with these views
(4 threads), read::

   stage detailed_placement: wns -0.120 ns tns -4.0 ns hold 0.021 ns failing 316 slew 345 cap 0 cells 106886 area 14935 um2
   stage scan: wns -0.111 ns tns -1.7 ns hold 0.016 ns failing 86 slew 166 cap 0 cells 107485 area 16875 um2
   stage tree: wns -0.306 ns tns -177.4 ns hold -0.192 ns failing 2295 slew 238 cap 2 cells 113345 area 17927 um2

The worst placed endpoints are ``u_arbiter0``'s register file read address,
as in top 75. The path starts at a queue's record count
(``u_arbiter0.g_lines[0].u_queue.u_records.count[0]``) and passes seven
gates and three buffers of the head select before an AO22 and an AO221
(95 ps into 14.5 fF) reach ``raddr_in[0]`` at 512.6 ps, against 392.5 ps
required at the falling-edge read. The scan stage stitches four chains of
6,056 and 6,057 flops.

The clock tree stage started at 05:22 UTC and reported only its first line
(above, with the tree built) before these figures were taken at 08:15 UTC,
2 h 53 min in, still in its setup repair (top 74 read -0.201 ns at the same
point). Most of its hold misses are scan shift paths into the ``SI`` pins of
flops behind clock gates, clocked later than the previous flop of the chain,
for example::

   Endpoint: u_cfg_bridge.hold_target[2]$_DFFE_PP_
      0.052  295.106 v u_cfg_bridge.hold_target[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    -52.564   slack (VIOLATED)

Its data leaves ``ahb_hreadyout`` at 236 ps, and its capture clock comes
through a clock gate at 368 ps.

Bench
-----

The case ``line_bursts`` held ``clk_core`` while ten words reached a lane
FIFO of eight entries, so both FIFOs of the port cut frames with an error
end word (Walhalla-ARB interface, Top registers), while the bench's model
still counted those frames good. Traced in the simulation,
``u_lane_fifo0`` cut the frame of 40018 at a count of 7, and decoder b0 sent
40021 with its last field bytes as 0 from a frame that ``u_lane_fifo1`` had
cut, then reported it not ok and withdrew it. A hold of five words or more
cuts frames, four or fewer never. The hold now ends after three words and
six core cycles, and the case also checks ``LANE_DROPS`` of the twin lane.
It passes on the committed RTL and runs with the other cases of
``+test=decoder``, so the bench has no listed miss. It fails with 13 misses
when decoder a0 loses its forward from the write-back, a hand-made reading
of top mutant 4, while hand-made readings of 95, 17 and 99 pass, since no
write-back of that feed waits beside a busy one.

Not run
-------

- The slew ECO stage's whole-block route and everything after it at the
  decoder: final database, views and a second sign-off run.
- The top's clock tree stage to its end, its global and detailed route,
  its ECO, final database and sign-off, and flat timing of the two levels.
