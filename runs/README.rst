Runs
====

Each row is one run of the flow, decoder rows first. Timing is at SS with 5% derates (10% on
the SRAM arcs), ideal clocks and placement parasitics, so hold is not yet
meaningful. Every figure rests on the typical-only SRAM views and is an estimate.
Overflow is from ``global_route`` on the placed or clock-tree database. DRC
counts are the detailed router's. From the clock tree on, timing is with
propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
     - record
   * - 1
     - ``make place-line_decoder``, no ``repair_timing``
     - placement
     - -0.223
     - -20.18
     - +0.006
     - not measured
     - none
     - 8,110, 53%
     - 01_decoder_placement.rst
   * - 2
     - ``make place-line_decoder``
     - placement
     - -0.124
     - -6.28
     - +0.006
     - 0
     - none
     - 8,135, 53%
     - 01_decoder_placement.rst
   * - 3
     - ``make ci-flow``
     - placement, floorplan check
     - +0.003
     - 0.000
     - +0.006
     - 0
     - none
     - 8,168, 53%
     - 01_decoder_placement.rst
   * - 4
     - ``make ci-flow image-line_decoder``, run twice with the same figures
     - placement, floorplan check
     - +0.037
     - 0.000
     - +0.006
     - 0
     - none
     - 8,082, 53%
     - 01_decoder_placement.rst
   * - 5
     - ``make place-line_decoder`` with the five-cycle notice
     - placement
     - +0.011
     - 0.000
     - not measured
     - not measured
     - none
     - 35,989 cells, 53%
     - decoder_timing.rst
   * - top 1
     - ``make ir-phy``, first grid
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - PHY pins 13.4 mV of 12.6
     - top_pdn_phy_ir.rst
   * - top 2
     - ``make ir-phy``, wide M9 straps
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - PHY pins 9.61 and 10.70 mV
     - top_pdn_phy_ir.rst
   * - top 3
     - ``make place-arb_top``, timing-driven placement
     - global placement
     - -4.037
     - not recorded
     - not recorded
     - not routed
     - none
     - cell area +180% in the placer
     - top_place.rst
   * - top 4
     - ``make place-arb_top``, wire-length placement and repair_design
     - repair_design, legalization failed on 6 cells
     - -3.579
     - -11,618
     - +0.027
     - global placement 0.141
     - none
     - 90,169 cells, 12,668 um2, 45%
     - top_place.rst

   * - 6
     - decoder scan to GDS, then ``signoff run signoff/line_decoder.toml --record``
     - GDS, whole sign-off (OPEN)
     - -0.013
     - -0.065
     - -0.037 (shift, SS)
     - 0
     - 0
     - 45,059 cells, 62%
     - 03_decoder_route.rst
   * - 7
     - decoder outline at 45%, clock tree
     - clock tree stopped (``RSZ-0060``)
     - not recorded
     - not recorded
     - -0.012
     - not routed
     - none
     - 7,668 hold buffers
     - 03_decoder_route.rst
   * - top 5
     - 32 um spine, bounded global route of the placement
     - placement
     - -2.300
     - -10,049
     - +0.035
     - 38,379
     - none
     - 92,894 cells, 12,812 um2
     - 06_top_pass.rst
   * - top 6
     - 64 um spine, frozen RTL, routed decoder views
     - global route
     - -2.645
     - -8,631
     - -0.141
     - 0
     - not routed
     - 110,967 cells, 16,390 um2 after the tree
     - 06_top_pass.rst
   * - top 8
     - detailed route of top 6
     - stopped after the first round (``DRT-0206``), 679 pins off their tracks
     - -2.645 (global route)
     - -8,631
     - -0.141
     - 0
     - 25,293 after round 1
     - 110,967 cells
     - 06_top_pass.rst
   * - top 7
     - chains in location order, clock tree
     - hold repair stopped (``RSZ-0060``)
     - -2.172
     - -7,097
     - -0.167
     - not routed
     - none
     - 23,516 shift paths missing hold
     - 06_top_pass.rst
   * - top 9
     - top from the floorplan with pins on their tracks, detailed route, finish
     - final database and GDS, 0 router violations after 8 rounds
     - -3.101 (SS, extracted)
     - -9,326
     - -0.146
     - 0
     - 0
     - 111,065 cells before fill
     - 08_top_route.rst
   * - top 10
     - ``signoff run signoff/arb_top.toml --record`` on top 9
     - SIGNOFF FAIL, 16 checks pass
     - -3.101
     - -9,311
     - -0.146 (func), -0.292 (shift)
     - 0
     - clean (drc, lvs, routing)
     - 16,180 um2
     - 08_top_route.rst
   * - top 11
     - clock tree stage again with the mended chain regrouping
     - passes the functional fanout guard, not routed
     - -2.405
     - -7,071
     - -0.142
     - not routed
     - none
     - 111,065 cells
     - 08_top_route.rst
   * - top 12
     - global route of top 11 with a tie cell beside each load
     - global route, 0 overflow, not routed
     - -2.959
     - -8,951
     - -0.148
     - 0
     - not routed
     - 1,061 slew pins over on global routes
     - 09_top_tree_hold.rst
   * - top 13
     - detailed route of top 12, finish, GDS, whole sign-off run
     - routed clean in 8 rounds (1 h 59 min, 12 threads), sign-off
     - -3.199
     - -9,396
     - -0.144 (func), -0.292 (shift)
     - 0
     - clean (drc, lvs, routing)
     - 16,187 um2
     - 10_top_reroute.rst
   * - top 14
     - tree stage of top 11 with its hold repair called twice
     - clock tree, not routed
     - -2.405
     - -7,071
     - -0.003
     - not routed
     - none
     - 114,427 cells
     - 10_top_reroute.rst
   * - top 15
     - global route of top 14, the flow's tree stage from now on
     - global route, 0 overflow, not routed
     - -2.917
     - -8,889
     - +0.007 (FF -0.011)
     - 0
     - not routed
     - 947 slew pins over on global routes
     - 10_top_reroute.rst
   * - top 16
     - top 15 from the power grid on, with the register files' own M5, M6 and M7 straps
     - global route, 0 overflow
     - -2.898
     - -8,889
     - +0.007 (FF -0.023)
     - 0
     - not routed
     - 967 slew pins over on global routes
     - 11_top_register_file_grid.rst
   * - top 17
     - detailed route of top 16, finish, GDS, whole sign-off run
     - routed clean in 7 rounds (2 h 08 min, 12 threads), sign-off
     - -3.100
     - -9,248
     - -0.011 (func), -0.291 (shift)
     - 0
     - clean (drc, lvs, routing)
     - 16,432 um2, IR 1.77%
     - 11_top_register_file_grid.rst
   * - top 18
     - ``make synth-arb_top``, then floorplan to placement, with the arbiter's record store and early selects and the repeated reset stages
     - placement
     - -1.425
     - -3,604
     - +0.036
     - not measured
     - not routed
     - 12,430 um2
     - 12_arbiter_timing.rst
   * - top 19
     - top 18 through scan, tree and global route
     - global route, 0 overflow
     - -1.711
     - -4,117
     - +0.002 (FF -0.012)
     - 0
     - not routed
     - 591 slew pins over on global routes
     - 12_arbiter_timing.rst
   * - top 20
     - detailed route and finish of top 19, flat timing
     - routed clean in 8 rounds (2 h 22 min, 11 threads)
     - -1.772
     - -4,130
     - -0.041 (FF -0.044)
     - 0
     - clean (detailed router)
     - sign-off run: SIGNOFF OPEN, 23 checks pass, none fail
     - 12_arbiter_timing.rst
   * - top 21
     - ``make synth-arb_top``, then floorplan to placement, with setup repair at placement, the record store's read select per slice and ``op_seq_next`` held
     - placement
     - -0.555
     - -1,727
     - +0.038
     - not measured
     - not routed
     - 12,555 um2
     - 13_setup_repair.rst
   * - top 22
     - top 21 with the Kogge-Stone carry map, through scan, tree (with setup repair) and global route
     - placement; global route, 0 overflow
     - -0.455 placed; -0.611 (FF -0.263) global route
     - -1,388 placed; -1,648 global route
     - +0.011 (FF -0.016)
     - 0
     - not routed
     - 12,995 um2 placed; 539 slew pins over on global routes
     - 13_setup_repair.rst
   * - top 22 routed
     - detailed route and finish of top 22, flat timing, whole sign-off run
     - routed clean in 7 rounds (2 h 33 min, 11 threads)
     - -0.589 (FF -0.134 sign-off)
     - -1,607
     - +0.006 (FF -0.016)
     - 0
     - clean (detailed router, sign-off drc)
     - 16,835 um2, IR 1.77%; sign-off run: 23 checks pass, FAIL on a pending row that no longer fails (removed)
     - 13_setup_repair.rst
   * - 8
     - decoder ECO on the routed decoder
     - repair clears setup, hold and slew on the flow's timing, route not ended
     - +0.001 (repair step)
     - 0
     - +0.009
     - not measured
     - not routed
     - 8 buffers added
     - 07_decoder_eco.rst
   * - 9
     - ``eco-line_decoder`` steps on the routed decoder, route along the kept
       guides, then ``route-line_decoder`` finish and views
     - ECO routed, SIGNOFF PASS
     - +0.0056 (sign-off), +0.0081 (flow)
     - 0
     - +0.0094 (sign-off)
     - kept guides
     - 0 after 5 rounds
     - 6,080 um2, 831 cells added
     - 14_eco.rst
   * - 10
     - decoder laid out again from synthesis (report-order and frame-length
       fixes), ECO with the flow's own threshold swaps and delayed clock gate
       clocks, finish and views
     - ECO routed, SIGNOFF PASS
     - +0.0067 (sign-off), +0.0076 (flow); routed -0.0059
     - 0
     - +0.0088 (sign-off)
     - kept guides
     - 0
     - 6,012 um2, 888 cells added
     - 18_decoder_relayout.rst
   * - decoder 23
     - ``make views-routed-line_decoder`` on the sources of 3d1973d (report
       entries, frame results apart, 12-bit counts), 8 threads
     - ECO repair; its detailed route still running
     - -0.0037 (ECO repair, extracted)
     - -0.016
     - +0.012 (FF)
     - none
     - 0 after the first detailed route (2 h 0 min)
     - 36,262 cells synthesized
     - 23_frame_reports.rst
   * - decoder 24
     - ``make views-routed-line_decoder`` again on the same sources (ECO route
       run whole), 8 threads; sign-off run ``make signoff-line_decoder``
     - final database, views, sign-off (SIGNOFF FAIL, electrical: 15 pins over the slew limit at FF)
     - +0.0071 (sign-off)
     - 0
     - +0.0102 (FF, sign-off)
     - none
     - 0 after the ECO route along the kept guides (2 h 01 min)
     - 6,134 um2, 62.54%
     - 24_routed_decoder.rst
   * - decoder 25
     - ``make route-line_decoder views-routed-line_decoder`` (slew stage, whole
       block routed along the kept guides), 8 threads; ``make signoff-line_decoder``
     - final database, views, sign-off (SIGNOFF PASS, 27 checks)
     - +0.0077 (sign-off)
     - 0
     - +0.0098 (FF, sign-off)
     - none
     - 0 after the slew stage's route (1 h 25 min)
     - 6,135 um2, 62.54%
     - 25_report_queue.rst
   * - top ECO
     - ``eco-arb_top`` steps on top 22's routed database (polish replaced by
       ``keep``), finish, sign-off
     - ECO routed, SIGNOFF OPEN (23 pass)
     - -0.558 (sign-off, SS)
     - -1,512 (sign-off, SS)
     - -0.198 (shift, SS); func passes
     - kept guides
     - 0 after 7 rounds
     - 17,026 um2, 66%; 2,503 cells added
     - 14_eco.rst
   * - top 24
     - decision state candidates, bypass copies, drop counter; synthesis to placement
     - placement
     - -0.429
     - -1,259
     - +0.037
     - not measured
     - not routed
     - 85,700 cells synthesized
     - 15_decision_logic.rst
   * - top 25
     - top 24 with the one-hot state source and narrowed failed-frame arithmetic
     - placement
     - -0.358
     - -1,013
     - +0.039
     - not measured
     - not routed
     - 84,079 cells synthesized
     - 15_decision_logic.rst
   * - top 26
     - top 25 with the upper compares kept as nets
     - placement
     - -0.358
     - -999
     - +0.038
     - not measured
     - not routed
     - 83,404 cells synthesized
     - 15_decision_logic.rst
   * - top 27
     - top 26 without its last two changes
     - placement
     - -0.516
     - -1,270
     - +0.037
     - not measured
     - not routed
     - 83,864 cells synthesized
     - 15_decision_logic.rst
   * - top 28
     - top 26 with the Han-Carlson carry map
     - placement
     - -0.397
     - -1,138
     - +0.039
     - not measured
     - not routed
     - 82,460 cells synthesized
     - 15_decision_logic.rst
   * - top 29
     - top 26 with the withdrawal range and registered events (twice, 6 and 8 threads)
     - placement
     - -0.521
     - -1,268
     - +0.038
     - not measured
     - not routed
     - 85,606 cells synthesized
     - 15_decision_logic.rst
   * - top 30
     - top 29 with the Han-Carlson carry map
     - placement
     - -0.380
     - -970
     - +0.038
     - not measured
     - not routed
     - 84,056 cells synthesized
     - 15_decision_logic.rst
   * - top 31
     - top 29 with the pending table writes
     - placement
     - -0.364
     - -479
     - +0.038
     - not measured
     - not routed
     - 85,738 cells synthesized
     - 15_decision_logic.rst
   * - top 32
     - top 31, Han-Carlson, second repair pass at placement
     - placement; scan, tree and global route, 0 overflow
     - -0.398 placed; -0.404 (FF -0.224) global route
     - -442 placed; -603 global route
     - +0.038 placed; -0.064 (FF -0.047) global route
     - 0
     - not routed
     - 84,036 cells synthesized
     - 15_decision_logic.rst
   * - top 33
     - top 32 with the sums of ``op_seq`` in the decision (committed sources and flow)
     - placement
     - -0.358
     - -440
     - +0.038
     - not measured
     - not routed
     - 85,148 cells synthesized
     - 15_decision_logic.rst
   * - top 34
     - top 33 with the slew limit on every pin
     - placement
     - -0.318
     - -393
     - +0.038
     - not measured
     - not routed
     - 85,148 cells synthesized
     - 16_queues_and_placement.rst
   * - top 35
     - drained queue of eight, slew limit, wire-driven placement
     - placement
     - -0.565
     - -613
     - +0.037
     - not measured
     - not routed
     - 89,922 cells synthesized
     - 16_queues_and_placement.rst
   * - top 36
     - top 35 with timing-driven global placement
     - placement
     - -0.275
     - -329
     - +0.038
     - not measured
     - not routed
     - 89,922 cells synthesized
     - 16_queues_and_placement.rst
   * - top 37
     - report order, slew limit, wire-driven placement
     - placement
     - -0.657
     - -625
     - +0.038
     - not measured
     - not routed
     - 91,762 cells synthesized
     - 16_queues_and_placement.rst
   * - top 38
     - top 37 with timing-driven global placement
     - placement
     - -0.329
     - -407
     - +0.038
     - not measured
     - not routed
     - 91,762 cells synthesized
     - 16_queues_and_placement.rst
   * - top 38 global route
     - top 38 through scan, clock tree and global route
     - global route
     - -0.407 (FF -0.216)
     - -597
     - -0.125 (FF -0.094)
     - 0
     - not routed
     - 91,762 cells synthesized
     - 16_queues_and_placement.rst
   * - top 39
     - event counters (committed sources and flow)
     - placement
     - -0.314
     - -366
     - +0.038
     - not measured
     - not routed
     - 91,465 cells synthesized
     - 16_queues_and_placement.rst
   * - top 40
     - register file read on the falling edge, one registered word
     - placement
     - -0.328
     - -262
     - +0.038
     - not measured
     - not routed
     - 91,678 cells synthesized
     - 17_falling_edge_read.rst
   * - top 41
     - top 40 with the read address from a flat choice
     - placement
     - -0.275
     - -282
     - +0.039
     - not measured
     - not routed
     - 92,199 cells synthesized
     - 17_falling_edge_read.rst
   * - top 42
     - top 41 with the word in three copies (committed sources and flow)
     - placement
     - -0.255
     - -268
     - +0.038
     - not measured
     - not routed
     - 94,297 cells synthesized
     - 17_falling_edge_read.rst
   * - top 43
     - top 42 with one flop for each word-select bit and the register files halfway along the spine
     - placement
     - -0.253
     - -319
     - +0.039
     - not measured
     - not routed
     - 94,401 cells synthesized
     - 19_decision_fanout.rst
   * - top 44
     - 92f37d8: link header loaded every cycle, credit counts before ``emit``
     - placement
     - -0.222
     - -188
     - +0.038
     - not measured
     - not routed
     - 95,172 cells synthesized
     - 19_decision_fanout.rst
   * - top 45
     - 258fcf4: register file write registered
     - placement
     - -0.243
     - -142
     - +0.022
     - not measured
     - not routed
     - 95,671 cells synthesized
     - 19_decision_fanout.rst
   * - top 46
     - tables read in the decide stage, binary channel copies
     - placement
     - -0.238
     - -235
     - +0.020
     - not measured
     - not routed
     - 95,739 cells synthesized
     - 19_decision_fanout.rst
   * - top 47
     - withdrawn counts side by side, frame line copies, packed arrays
     - placement
     - -0.199
     - -178
     - +0.016
     - not measured
     - not routed
     - 100,324 cells synthesized
     - 19_decision_fanout.rst
   * - top 48
     - 5b8c0ae: queue head registers, line and credit copies
     - placement
     - -0.240
     - -384
     - +0.029
     - not measured
     - not routed
     - 101,351 cells synthesized
     - 19_decision_fanout.rst
   * - top 49
     - c3e4e83: head registers out, one-hot table read, record chosen after the link registers
     - placement
     - -0.199
     - -55
     - +0.023
     - not measured
     - not routed
     - 99,509 cells synthesized
     - 19_decision_fanout.rst
   * - top 50
     - 788b7ea: top 49 with the east decoders' scan ports on the east edge
     - placement
     - -0.135
     - -5.8
     - +0.019
     - not measured
     - not routed
     - 99,509 cells synthesized
     - 19_decision_fanout.rst
   * - top 51
     - f91fe55: top 50 with the record store packed (taken back)
     - placement
     - -0.200
     - -150
     - +0.033
     - not measured
     - not routed
     - 100,317 cells synthesized
     - 19_decision_fanout.rst
   * - top 52
     - 6012e39: top 50 with the queues' head channel registers (taken back)
     - placement
     - -0.241
     - -106
     - +0.025
     - not measured
     - not routed
     - 100,269 cells synthesized
     - 19_decision_fanout.rst
   * - top 53
     - top 50's sources and flow with ``RF_PLACE=west``
     - placement
     - -0.233
     - -6.9
     - +0.032
     - 1,481 edges with a 0.45 layer adjustment (top 50: 1,664; top 42: 1,407)
     - not routed
     - 99,509 cells synthesized
     - 19_decision_fanout.rst
   * - top 54
     - top 50 with the oldest report's readiness registered and the operation line's low, high and saved numbers in registers of their own, ``rst_ahb_n``'s bound counted after its budget (taken back)
     - placement
     - -0.153
     - -114
     - +0.027
     - not measured
     - not routed
     - 101,344 cells synthesized
     - 20_report_readiness.rst
   * - top 55
     - top 54 with the numbers read through one line copy for each byte in place of the registers, and an inverted line-status copy for the channel scan (taken back)
     - placement
     - -0.151
     - -110
     - +0.027
     - not measured
     - not routed
     - 96,927 cells synthesized
     - 20_report_readiness.rst
   * - top 56
     - top 55 with the byte selects written as conditionals (taken back)
     - placement
     - -0.139
     - -102
     - +0.024
     - not measured
     - not routed
     - 96,613 cells synthesized
     - 20_report_readiness.rst
   * - top 57
     - 2f2bbbf (top 50's sources) with ``rst_ahb_n``'s bound counted after its budget
     - placement
     - -0.135
     - -6.8
     - +0.019
     - not measured
     - not routed
     - 99,509 cells synthesized
     - 20_report_readiness.rst
   * - top 58
     - top 56 with synthesis's ``dnsize`` left out (not kept)
     - placement
     - -0.123
     - -98
     - +0.023
     - not measured
     - not routed
     - 96,613 cells synthesized
     - 20_report_readiness.rst
   * - top 59
     - top 57 with synthesis's ``dnsize`` left out (not kept)
     - placement
     - -0.161
     - -83
     - +0.025
     - not measured
     - not routed
     - 99,509 cells synthesized
     - 20_report_readiness.rst
   * - top 60
     - top 57 with the oldest report's readiness registered and the inverted line-status copy for the channel scan (committed sources, flow of record 20)
     - placement
     - -0.105
     - -11.6
     - +0.020
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 20_report_readiness.rst
   * - top 61
     - top 60 with each credit flag chosen after its flops by a register of the inverted ``emit`` (not kept)
     - placement
     - -0.099
     - -11.5
     - +0.022
     - not measured
     - not routed
     - 100,416 cells synthesized
     - 20_report_readiness.rst
   * - top 62
     - top 60's global placement, first repair pass with ``-phases "WNS TNS"`` (stopped after 30 minutes at -0.158 ns, inside the pass)
     - repair, stopped
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 63
     - top 60's global placement with a third repair pass
     - placement
     - -0.104
     - -1.5
     - +0.020
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 64
     - top 60's netlist, net weights set again at four overflows, up to 5
     - placement
     - -0.096
     - -4.7
     - +0.022
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 65
     - top 60 with whether a withdrawn range fits made for both lines and chosen at the end (not kept)
     - placement
     - -0.300
     - -245
     - +0.027
     - not measured
     - not routed
     - 100,156 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 66
     - top 64's global placement with a third repair pass (committed flow)
     - placement
     - -0.096
     - -1.8
     - +0.022
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 67
     - top 64 with each arbiter's credit flops as a placement cluster (stopped)
     - global placement
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 68
     - top 65 with the replacement range check made for both lines, committed flow (not kept)
     - placement
     - -0.165
     - -54.6
     - +0.018
     - not measured
     - not routed
     - 102,779 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 69
     - top 68 with both results and the credit compares kept as nets (not kept)
     - placement
     - -0.125
     - -3.8
     - +0.022
     - not measured
     - not routed
     - 106,090 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 70
     - top 69 with the credit count taking a sent record a cycle late (not kept)
     - placement
     - -0.125
     - -14.1
     - +0.022
     - not measured
     - not routed
     - 103,927 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 71
     - top 60's sources through the flow of top 66, from synthesis
     - placement
     - -0.096
     - -1.8
     - +0.022
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 72
     - top 60 with the credit compares kept as nets (not kept)
     - placement
     - -0.095
     - -1.4
     - +0.024
     - not measured
     - not routed
     - 100,003 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 73
     - top 71 with each arbiter's credit logic moved beside its flags' loads after global placement (committed sources and flow)
     - placement
     - -0.096
     - -1.2
     - +0.028
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 21_credits_and_net_weights.rst
   * - top 74
     - top 73's sources and flow with the scan ports' func-mode budget at 40% outside (committed sources, constraints and flow)
     - placement
     - -0.042
     - -0.7
     - +0.022
     - not measured
     - not routed
     - 99,300 cells synthesized
     - 22_scan_port_budget.rst
   * - top 74, scan
     - scan stage on top 74's placement: chains in stripes from west to east, no setup repair (flow of ddf1b09)
     - scan
     - -0.070 (func, ``scan_en`` low)
     - not read
     - not read
     - not measured
     - not routed
     - 106,327 cells placed
     - 22_scan_port_budget.rst
   * - top 74, scan again
     - scan stage on top 74's placement: chains in stripes from south to north, setup repair after the swap (committed flow)
     - scan
     - -0.014 (func, ``scan_en`` low; -0.014 with ``scan_en`` free)
     - -0.1 (``scan_en`` free)
     - +0.026
     - not measured
     - not routed
     - 106,551 cells placed, 16,749 um2
     - 22_scan_port_budget.rst
   * - top 74, tree
     - clock tree stage on top 74's scan stage (committed flow)
     - clock tree, setup and hold repair
     - -0.156
     - -107.6
     - +0.009
     - none before the tree; 201 edges after it (global route probes); the flow's global route stopped after 10 of 50 extra iterations
     - not routed
     - 133,580 cells placed, 19,376 um2
     - 22_scan_port_budget.rst
   * - top 75
     - the sources of 3d1973d placed with views of the new decoder's placement
       (committed stage scripts run by hand), 4 threads
     - placement
     - -0.120
     - -7.4
     - +0.021
     - not measured
     - not routed
     - 106,794 cells placed, 14,919 um2
     - 23_frame_reports.rst
   * - top 76
     - the committed sources laid out by ``make grt-arb_top`` with views of the
       decoder's global-routed database, 4 threads
     - scan; clock tree stage not finished
     - -0.111 (scan); -0.306 with the tree, before repair
     - -1.7 (scan)
     - +0.016 (scan)
     - not measured
     - not routed
     - 107,485 cells placed, 16,875 um2 (scan)
     - 24_routed_decoder.rst
   * - top 77
     - the committed sources (report queue of five entries) laid out by ``make
       grt-arb_top``, 4 threads
     - scan; clock tree stage in its setup repair
     - -0.145 (placement), -0.144 (scan); -0.320 with the tree, before repair
     - -72.4 (placement), -56.0 (scan)
     - +0.020 (scan)
     - not measured
     - not routed
     - 104,939 cells placed, 16,656 um2 (scan)
     - 25_report_queue.rst
   * - top 77 probes
     - clock gates split to at most 24 or 12 loads, or hung one or two tree
       levels higher, on top 77's scan and tree databases (probe scripts)
     - clock tree, before repair
     - -0.311 to -0.833 (top 77: -0.320)
     - -285.5 to -565.5
     - -0.140 to -0.190
     - not measured
     - not routed
     - 1,127 or 2,138 clock gates (split)
     - 26_gated_branch_probes.rst
   * - top 78
     - top 77 with the decision's registers ungated in synthesis (``dffunmap
       -ce-only``), the committed stage scripts run by hand, 8 threads
     - clock tree, before repair
     - -0.128 (placement), -0.120 (scan); -0.269 with the tree
     - -80.4 (placement), -87.7 (scan), -383.2 (tree)
     - +0.023 (scan)
     - not measured
     - not routed
     - 113,150 cells placed, 17,475 um2 (scan)
     - 26_gated_branch_probes.rst
   * - top 79
     - the committed sources laid out again on a new machine by ``make grt-arb_top``, 8 threads,
       with the tree stage's setup repair bounded
     - scan; the tree stage's bounded setup repair stopped after 2 h 35 min without an end
     - -0.145 (placement), -0.144 (scan); -0.320 with the tree, before repair
     - -72.4 (placement), -56.0 (scan)
     - +0.020 (scan)
     - not measured
     - not routed
     - 104,939 cells placed, 16,656 um2 (scan)
     - 27_mapping_and_rebuild.rst
   * - top 80
     - top 79 with the span's widths and counts made beside their compares (a probe), 8 threads
     - clock tree, before repair (stopped)
     - -0.302 (placement), -0.299 (scan); -0.411 with the tree
     - -265.4 (placement), -241.0 (scan), -478.0 (tree)
     - +0.026 (scan); -0.201 (tree)
     - not measured
     - not routed
     - 105,562 cells placed, 16,757 um2 (scan)
     - 27_mapping_and_rebuild.rst
   * - top 81
     - the sources of f0a4e46 from synthesis by make (``THREADS=8`` to the tree, 4 for its repair), the tree
       stage split in two and its setup repair bounded to 600 iterations
     - clock tree; global route stopped on overflow (GRT-0116)
     - -0.141 (placement), -0.140 (scan); -0.228 with the tree; -0.195 after the tree's repair
     - -5.0 (placement), -1.2 (scan), -167.2 (tree); -134.3 (tree, repaired)
     - +0.018 (scan); -0.199 (tree); +0.009 (tree, repaired)
     - 24 after 50 extra iterations (50 after 10 in a probe)
     - not routed
     - 108,721 cells placed, 17,029 um2 (scan); 136,607 cells, 19,714 um2 (tree)
     - 28_declared_gap_and_top_81.rst

The trial synthesis of the window depth is recorded in trial_synthesis.rst, and
the flow's own checks on bad inputs in 02_flow_checks.rst.
