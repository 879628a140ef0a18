# Walhalla-ARB

Walhalla-ARB is the receive side of an options feed handler's A/B line
arbiter, in ASAP7 at 1.0625 GHz. A four-lane receive PHY macro delivers two
feed ports, each carried on two lines. Lane FIFOs move the frames into the core
clock, four copies of the hardened `line_decoder` partition strip the Ethernet,
IPv4 and UDP headers and normalize every message into a 256-bit record, and
two arbiters commit the first copy of each sequence number onto a credit link
to the trigger engine. Configuration and PHY control sit behind an AHB-Lite
slave. The specification is in doc/, starting at doc/index.rst.

![arb_top after routing](doc/images/arb_top_route.png)

The picture is the routed `arb_top` (M2 grey, M3 blue, M4 green, M5 orange,
M6 red, M7 purple), drawn from its GDS by `make doc/images/arb_top_route.png`: the PHY in the south-west corner, the four decoders in two
rows with their SRAMs, and the 64 um spine between them, which carries the
arbiters' east-west wiring on M6. The routed decoder is in
doc/images/line_decoder_route.png and the placed top of the committed
sources in doc/images/arb_top_place.png (top 74, drawn from its DEF by
flow/arb_top/place_image.py, the script of `make doc/images/arb_top_place.png`).

## Status

The RTL was frozen at commit 5b6484e (the plan, RTL freeze). Since then the
arbiter and the reset synchronizers have changed for the top's timing
(runs/12_arbiter_timing.rst): record payloads sit in a record store, the
select stage no longer waits for `replay`, table reads moved out of the
decision, and each unit gets its own copy of the last reset stage. The
arbiter's outputs match the frozen arbiter in a random co-simulation of 40
million cycles. Both levels are routed to GDS and have been through a whole
sign-off run. The decoder, with the ECO stage after routing
(runs/14_eco.rst), is signed off: SIGNOFF PASS with 27 checks passed
(16:49 to 17:05 UTC on 2026-12-25, `signoff run signoff/line_decoder.toml
--record -j 6`). The top with the changed arbiter ("top
20") ends SIGNOFF OPEN with 23 checks passed and none failed (09:56 UTC run
of `signoff run signoff/arb_top.toml --record`, 4,874 s at 8 jobs), among them
drc, lvs, routing, grid, ir, power, equivalence with synthesis, the rtl
proof, the gate-level bench, coverage and mutants; size, parasitics, slack,
clocks, electrical and levels stay open in signoff/pending. The top is not
signed off.

After top 20 the arbiter changed once more (the record store's read select
repeated for each 32-bit slice; `op_seq_next` held with `op_seq`), the
top's synthesis maps adders to a Kogge-Stone carry tree, and the flow
repairs setup at placement and after the tree (runs/13_setup_repair.rst).
This "top 22" is placed at -0.455 ns (top 20: -1.425 ns), routed clean in
7 rounds and timed flat at -0.589 ns SS and -0.329 ns FF (top 20: -1.772 ns,
-0.605 ns). Its whole sign-off run (13:07 to 14:43 UTC,
5,523 s at 13 jobs) passes 23 checks, among them drc, lvs, routing, equivalence, the
rtl proof, the gate-level bench, ir and power, and ends SIGNOFF FAIL only
because the pending row of a shift-mode output hold that now passes was still
listed; the row is removed, which leaves size, parasitics, slack, clocks,
electrical and levels open (runs/13_setup_repair.rst).

Top 22 then went through the new ECO stage after routing (runs/14_eco.rst):
repair in the functional constraints with `scan_en` free, a buffer tree for
`scan_en` in place of the serial chain that the scan stage had strung (7 ns
from the port to the last `SE` pin), hold repair of the scan paths in the
shift constraints, and a new detailed route of every net along the kept
guides (clean after 7 rounds, 2 h 12 min). Its whole sign-off run (19:26 to
20:56 UTC, `signoff run signoff/arb_top.toml --record -j 12`) gives
SIGNOFF OPEN with 23 checks passed and none failed; open are size,
parasitics ('tool:'), slack, clocks, electrical and levels. Levels was
open only because the top's configuration did not name the decoder's own
run; with it named (`report` under the decoder's `[[macro]]`), `signoff run
--only levels` passes (21:01 UTC); no whole run has been made since. Shift
setup (was -3.260 ns) and func hold (was -0.016 ns at FF) now pass; slew misses fell from 1,463 pins to 33 and setup from
-0.589 to -0.558 ns at SS. The routed and sign-off figures below are those of
this "ECO top" unless marked.

Since the ECO top, the arbiter's decision has been rewritten for speed
(runs/15_decision_logic.rst): the new state word is one AND-OR select among
candidates made beside the decision, a failed frame's arithmetic is narrowed
to bytes and compares, the tables take a decision's write a cycle later from
a pending entry, the event counters and the lane FIFOs' drop counters add a
registered event, and the top's synthesis uses the Han-Carlson carry map.
Three arbiter defects found by the bench were then fixed
(runs/16_queues_and_placement.rst): the drained queue overran when a
decision waited for a credit, a record beside a frame report was decided
ahead of it, and two event counters counted overload gaps differently from
the reference model. A decoder fault in the order of frame reports found on
the way is listed, not fixed (Open items). The top's func constraints now set the slew limit on
every pin, and its global placement is timing-driven. The committed sources
place at -0.314 ns (TNS -366 ns, top 39) with 91,465 cells synthesized,
against -0.358 ns and 85,148 cells for top 33 and -0.455 ns for top 22, and
reach -0.407 ns at SS and -0.216 ns at FF after global route (top 38, the
sources before the counter change). The
arbiter's outputs equal those of f8de8d4, with the same fixes applied to it,
in every compared cycle of the co-simulation.

Two decoder faults were then fixed, and the decoder was laid out again from
synthesis: its pending buffer sent an empty frame's report after the next
frame's first record when two reports were ready, and its frame parser
wrapped on frames of 65,536 bytes or more (Open items, runs/18_decoder_relayout.rst). The new decoder
is signed off: SIGNOFF PASS with 27 checks passed (11:19 to 11:32 UTC,
`signoff run signoff/line_decoder.toml --record -j 8`), after two changes
to the ECO stage's threshold swaps: the flow's own loop takes the place of
the resizer's, which crashed, and a clock gate whose enable still misses
the margin takes its clock from a slower tree buffer. The arbiter now reads its register file on the falling
edge of the select cycle and registers the word in three copies
(runs/17_falling_edge_read.rst). The committed sources place at -0.255 ns
(TNS -268 ns, top 42) with 94,297 cells synthesized. Through the tree stage
top 42 reads -0.392 ns at SS, but its global route did not clear its
overflow in 50 extra iterations and was stopped after 1 h 50 min (top 38
routed globally with none). A short global route of the same database left
83 overflowed edges, all beside `u_arbiter0`'s register file. These
sources have not been routed, so the routed and sign-off figures of the top
below still come from f8de8d4 and the earlier decoder.

The placed top's misses were then read path by path (runs/19_decision_fanout.rst):
most of the decision's failing paths spent 180 to 330 ps in the buffer tree
of their start register before the first gate, which the decision probe,
with no wires, does not see. Synthesis had shrunk the 24 word-select
registers to one flop, made unnamed address registers for the arbiter's small
arrays, and the tables' channel, op_line, the credit flag and the frame line
each drove a few hundred selects. The decision now keeps one-bit select
registers, copies of the line, credit and frame registers, reads its tables
in the decide stage through a one-hot copy of the channel, chooses the sent
record after the link registers, and makes a failed frame's counts as single
sums side by side; the register file's write waits a cycle in a register,
and the record store's write enables are registers of their own. The
register files stand halfway along their arbiter's spine section, and the
east decoders' scan ports are on the east edge. The committed sources
(those of 788b7ea) place at -0.135 ns, total -5.8 ns over 428 endpoints (top 50),
with 99,509 cells synthesized. The arbiter's outputs equal those of ed55bb7
in the co-simulation (seeds 1 and 11, 20 million cycles each).

Next, the register file's read address and `rst_ahb_n` were taken on
(runs/20_report_readiness.rst). Each queue's readiness of its oldest frame
report is now a register, whose next value is chosen by the decision's late
takes at the end. The channel scan reads the line status from a copy of its
own. `rst_ahb_n`'s bound into the core side's reset synchronizer now counts
after its 900 ps bus budget. The committed sources place at -0.105 ns, total
-11.6 ns over 792 endpoints (top 60), with 99,300 cells synthesized. The read
address now misses by 0.045 ns (top 50: 0.135 ns), and the `rst_ahb_n` path
no longer fails.

Two other changes placed at a total of about -100 ns and were taken back:
registers for the operation line's low, high and saved numbers (top 54), and
a line copy for each byte of them (tops 55 and 56). Netlists from one
synthesis to the next differ by up to 0.1 ns on paths that a change does not
touch, so one placement is not a bound. The arbiter's outputs again equal
those of ed55bb7 (seeds 1 and 11, 20 million cycles each).

Then `u_arbiter0`'s credit flags were taken on
(runs/21_credits_and_net_weights.rst). Their count and final select were
placed 130 um east of the decision whose late `emit` they take, beside the
registered credit return. Timing-driven global placement now sets its net
weights at four overflows, up to five times a plain net's, and setup repair
makes a third pass. With the same sources, these took the placed TNS from
-11.6 to -1.8 ns over 129 endpoints and the WNS from -0.105 to -0.096 ns
(top 71). Five source changes for the credit flags and the end of `emit`
(tops 65, 68, 69, 70 and 72) were not kept. In tops 69 and 70 the credit
flags came within 0.005 ns, but the built link header then missed by
0.125 ns, and a kept compare alone (top 72) left the flags' select beside
the count. The global placement script now moves each arbiter's credit
logic beside its flags' loads, and the flags meet with +0.010 ns (top 73).
The worst endpoint is then the output port `scan_out[10]` in func mode, at
-0.096 ns, which was also top 71's worst. The committed sources and flow
place at -0.096 ns, with a total of -1.2 ns over 169 endpoints (top 73).

That port's path was then read (runs/22_scan_port_budget.rst): 182 ps from
the decoder's clock pin to its `scan_out` pin, then 262 ps of top wire to
the port on the west face. The func constraints had given the idle scan
ports the decoder's own 60% budget outside, which leaves nothing for the
top's wire that the decoder's budget already counts. They now take the
record links' 40% (376 ps), in the constraints and in the port entry of the
sign-off configuration; the decoder's budgets and the shift mode's do not
change. The committed sources and flow place at -0.042 ns, with a total of
-0.7 ns over 144 endpoints (top 74), within the specification's 5% of the
period. The worst endpoint is `u_arbiter0`'s register file read address.
With the scan flops swapped in and the chains stitched, the scan stage's
database read -0.070 ns in func mode at `scan_out[3]`, the end of the top's
fourth chain on a record link register near the east edge. The top's chains
now run in stripes from south to north, east and back west, so that both
ends of each lie at the west face of its ports, and the scan stage repairs
setup once after the swap, as placement does. The scan stage then reads
-0.014 ns in func mode, at the same read address. Through the clock tree
stage, with propagated clocks and hold repaired to +0.009 ns, top 74 reads
-0.156 ns (top 42: -0.392 ns), worst at clock gate enables whose gates are
clocked 175 ps ahead of their launching flops.

The decoder's frame reports were then mended, with the report count and the
arbiter's credit intake (runs/23_frame_reports.rst). A frame reserves one of
four report entries when it passes its header checks and is dropped whole
when none is free, each frame's results stay apart until its report, the
report's first number and 12-bit count span the first to the last record
sent, and a credit counts only while `recN_ready` is high at the pins
(Walhalla-ARB interface, Records and notices, and Record link). The bench's
twelfth run, `+test=decoder`, drives a decoder of its own at its pins and
the block at its ports through fifteen cases, fourteen of which fail on the
earlier RTL. Frames shorter than 40 bytes are now dropped at the header
checks by the specification and the reference model alike, so the bench
has no listed miss left. These sources synthesize to 36,262 decoder cells
and 100,336 top cells. The decoder is being laid out again from synthesis
(routed clean, its ECO stage's route not finished), the top is placed at
-0.120 ns with views of the new decoder's placement (top 75), and neither
level has been signed off with them yet.

| target (specification) | limit | measured | run |
|---|---|---|---|
| decoder sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (sources of 5d50c96, laid out again; 11:19 to 11:32 UTC on 2026-12-26) | `signoff run signoff/line_decoder.toml --record -j 8` (runs/18_decoder_relayout.rst, runs/signoff.csv) |
| top sign-off | SIGNOFF PASS | ECO top: SIGNOFF OPEN, 23 checks pass, none fail, levels passes once the decoder's run is named (`--only levels`); top 22: SIGNOFF FAIL, 23 checks pass, only on a pending row that no longer failed; top 20: SIGNOFF OPEN, 23 pass | `make signoff-arb_top` (runs/14_eco.rst, runs/signoff.csv) |
| decoder setup, routed, SS | 0 | +6.7 ps (routed -5.9 ps on the flow's timing; a first sign-off of the ECO database read -0.08 ps) | decoder sign-off run |
| decoder hold, routed, all modes | 0 | +8.8 ps at FF | decoder sign-off run |
| decoder slew | 0.32 ns | 0 pins over, worst 0.314 ns at FF | decoder sign-off run |
| decoder DRC, LVS, equivalence, IR | clean, 1.0% | clean, clean, pass, 0.53% (estimate) | decoder sign-off run |
| decoder utilization, routed | 53% +- 3 | 62.10%, missed | `scripts/check_utilization.py` on the new routed decoder |
| decoder cells | planned 26,000, ceiling 52,000 | 36,262 synthesized (35,408 before the report entries) | `make synth-line_decoder` |
| top cells of its own | planned 16,500, ceiling 33,000 | 100,336 synthesized (current sources; 99,300 for top 60; 99,509 for top 50, 94,297 for top 42, 91,465 for top 39, 85,148 for top 33); 87,251 synthesized and 81,832 counted by the sign-off run (top 22); frozen RTL 85,206 synthesized; missed | `make synth-arb_top`, top sign-off run |
| top setup, routed (frozen RTL) | 0 | -3.100 ns SS, -1.779 ns FF, missed | runs/11_top_register_file_grid.rst |
| top setup, routed | 0 | ECO top: -0.558 ns SS, -0.228 ns TT, -0.152 ns FF in func (4,945 endpoints at SS), shift passes; top 22: -0.589 ns SS, shift -3.260 ns; missed | top sign-off run, runs/14_eco.rst |
| top hold, routed | 0 | ECO top: func passes at every corner; shift -0.198 ns SS on 120 capture paths into the lane FIFOs' synchronizers; top 22: func -0.016 ns FF, shift -0.307 ns SS; missed | top sign-off run |
| top slew | 0.32 ns | ECO top: 33 pins over at SS, worst 1.016 ns at the `scan_en` tree's top buffers; top 22: 1,463 pins, 0.511 ns; missed | top sign-off run |
| top flat timing, both netlists, SS and FF | 0 | ECO top, func: setup -0.558 / -0.350 ns, hold -0.013 / -0.025 ns (1 and 22 endpoints, inside the decoders), missed; shift not timed flat then; the script now gives the verdict | `make flat-timing` (20:00 UTC run, before the verdict) |
| top setup, placed, SS | at least -0.047 ns | -0.042 ns at `u_arbiter0`'s read address (top 74, TNS -0.7 ns over 144 endpoints), met; with the scan flops swapped in, the chains stitched and setup repaired (scan stage) -0.014 ns at the same read address in func mode (TNS -0.1 ns over 18 endpoints with `scan_en` free), met; the earlier scan stage, without the repair and with chains in stripes from west to east, -0.070 ns at `scan_out[3]`; top 73 -0.096 ns at `scan_out[10]` under the earlier scan port budget (TNS -1.2 ns over 169 endpoints; top 71 -0.096 ns, -1.8 ns; top 60 -0.105 ns, top 50 -0.135 ns, top 42 -0.255 ns, top 39 -0.314 ns, top 22 -0.455 ns, frozen RTL -2.366 ns) | placement and scan stages (top 74), runs/22_scan_port_budget.rst |
| top setup, global route | 0 | -0.407 ns SS, -0.216 ns FF (top 38; top 32 -0.404 ns, -0.224 ns; top 22 -0.611 ns, -0.263 ns), missed | global route stage (top 38), runs/16_queues_and_placement.rst |
| top detailed route | 0 violations | 0 after 7 rounds (ECO route along the kept guides, 2 h 12 min, 11 threads; top 22 2 h 33 min) | runs/14_eco.rst |
| top DRC, LVS, routing | clean | clean, clean, clean (ECO top) | top sign-off run |
| top equivalence with its synthesis, rtl proof | equal | equal, proved (ECO top) | top sign-off run |
| top gate-level bench | every run passes | passes, 22 items (ECO top) | top sign-off run |
| top static IR, with the workload | at most 2% | VDD 1.59%, VSS 1.77% (estimate, ECO top) | top sign-off run |
| top power, workload | none set | 75.1 mW at TT (estimate, ECO top) | top sign-off run |
| scan chains | at most 1,600 flops | decoder 1,692, top 5,113, missed | scan stages, `make check-scan-line_decoder` |
| top scan shift | every chain shifts | 4 of 4 (ECO top, 3,721 s) | `make check-scan-arb_top` |
| SLVT share | at most 35% | decoder 10.5%, top 11.9% routed (ECO) | `make check-slvt-line_decoder check-slvt-arb_top` |
| static IR at the PHY supply pins, 50 mA, bare grid | at most 2% (12.6 mV) | VDD 9.62 mV, VSS 10.68 mV | `make check-phy-ir` (runs/top_pdn_phy_ir.rst) |
| PLL keep-out on M1 to M7, routed | empty | empty | `make check-keepout-routed` |
| channels between partitions | at most 12 um | 11.826 um | `make check-channels` (runs/04_project_checks.rst) |
| PHY clock-to-out in its views | 40 to 180 ps | 40 (FF) to 180 (SS) ps | `make check-phy-views` |
| latency, first copy | at most 17 cycles | 13 | `make check-latency` |
| latency, first held record after its filler | at most 17 cycles | 17 | `make check-latency` |
| no unknown control output after reset | 0 | 0 of 18,992 edges | `make check-xprop` |
| drain rate of held runs | 1,000 records per kcycle | 1,000 | bench run `+test=workload` |
| testbench | every run passes | 12 of 12, 16 items, 23 s of simulation (top run of 22:48 UTC on 2026-12-27, the sources of 3d1973d) | `signoff run signoff/arb_top.toml --only bench` |
| coverage | 90% of lines and branches | top 98.2% and 97.5%, decoder 98.6% and 98.2% (runs of 22:48 UTC on 2026-12-27, the sources of 3d1973d) | `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20, decoder 29 of 30 and 20 of 20 (CI run of 682caf1) | `--only mutants` |

Figures rest on the typical-only SRAM views and are estimates. Misses stand
in signoff/pending.

## Open items

- The top misses its clock by 0.558 ns after routing (ECO top, built from
  f8de8d4). The committed sources and flow place at -0.042 ns (top 74,
  runs/22_scan_port_budget.rst), within the 5% target, and read -0.014 ns
  after the scan stage; neither has been through the clock tree and
  routing yet. Both misses are at `u_arbiter0`'s register file read
  address, a half-cycle path into the falling-edge read. Choosing the credit flags after their flops (top 61,
  -0.099 ns) moved the worst path to the read address and was not kept. Between netlists of nearly the same sources a
  family's worst endpoint moved by up to 0.1 ns on paths that the change did
  not touch, so a figure of one placement is not a bound. Five changes were
  taken back because their placements got worse: a head register in every
  arbiter queue (top 48, -0.240 ns and -384 ns, since the late pops then
  chose between 40-bit words), packed record store entries (top 51,
  -0.200 ns), a register for the channel of the queues' head entry (top 52,
  -0.241 ns), registers for the operation line's low, high and saved numbers
  (top 54, -0.153 ns and -114 ns) and a line copy for each byte of those
  numbers (tops 55 and 56, about -100 ns of TNS). The one-cycle compare and
  update (Walhalla-ARB arbitration, Pipeline) is kept. The top's cell count
  (99,300 synthesized) stays far above its ceiling. The register files'
  place, halfway along their spine sections, does not clear the global-route
  overflow of top 42: the overflow follows the macro, which leaves only M6
  for east-west wires over 28 um of the spine (1,664 edges for top 50 and
  1,481 with the files at the west ends, in a global route of the placed
  top with a 0.45 layer adjustment). The middle place is kept because top 50
  placed best there (top 53, the west ends: -0.233 ns). A global route of
  top 74's scan-stage database, before its clock tree, at the flow's 0.25
  adjustment ended with no overflow, but after the tree the flow's global
  route did not converge and was stopped, and a short global route leaves
  201 overflowed edges, 143 of the 182 regions beside `u_arbiter0`'s
  register file (runs/22_scan_port_budget.rst). The changed arbiter is checked against
  earlier sources by random co-simulation (`make check-arb-cosim` against
  the frozen arbiter, 40 million cycles, and runs against ed55bb7) and the
  earlier decision restructure by `make check-decide-cosim`. Neither is a
  proof.
- Fixed: drained records that came back while a decision repeated for want
  of a credit overran the drained queue of four. The bench's arbitration runs
  (drains behind a full overload count) lost one of five and sent another
  twice with six or seven. The queue holds eight and the drain commands wait
  for room (Walhalla-ARB arbitration, Window commands and drains), and
  every arbiter queue stops the simulation on a push into a full queue.
- A bench case in which the trailing line sends its copies after a failed
  frame whose report first sent a pending overload gap sees those copies
  squashed, not sent as replacements, so two numbers are neither delivered
  nor reported in a gap. The reference model sends them as replacements.
  The arbiter marks every open frame of the channel as gapped when a
  repeated decision sends a record, which here includes the failing frame's
  own overload gap. Whether an overload gap counts as a declared gap
  (Walhalla-ARB arbitration, Failed frames) is not settled in
  the specification, and the case is not in the bench.
- Fixed: the arbiter counted an overload gap record in `GAPS` and a gap
  declared without a credit as one `OVERLOADS` event. The interface now
  defines each event counter (Walhalla-ARB interface, Arbiter registers), as
  the reference model counts them: `GAPS` counts declared gaps, whether sent
  or taken into the overload count, and `OVERLOADS` counts the numbers that
  commit without a credit. The co-simulation applies the same change to the
  earlier decision before it compares counter reads.
- The interface stated that a drained record reaches the decoder's pins
  four cycles after its drain command; the decoder RTL (pin register, command
  stage, window read, read register, record register) and the arbitration
  section's cycle counts give five, and the interface now says five.
- Hold and slew at the top after the ECO stage (runs/14_eco.rst): func hold
  passes; shift hold misses by 0.198 ns at SS on 120 capture paths from each
  lane FIFO's `read_acknowledge` into its synchronizer's first stage, which
  the ECO's shift-mode repair left out because that mode's 10 ns clock does
  not guard their setup in the mission mode; 33 pins miss the slew limit,
  worst at the `scan_en` tree's top buffers, whose root delay was added after
  `repair_design`. The top's threshold swap step stopped on its own
  footprint check (`FLW-0073` at `_082612_`) for a reason not yet read, so
  the top keeps its routed ECO database without swaps.
- Fixed: a frame of 65,536 bytes or more was reported not ok, because the
  parser's 16-bit frame length wrapped, and a UDP length above 65,502 wrapped
  its payload end. The parser counts in 14-bit words and 18-bit bytes, and
  the decode runs send frames of 65,535, 65,536 and 65,553 bytes (the
  largest IPv4 datagram). With the earlier parser each decode run fails
  with 15 misses.
- A frame of 40 to 45 bytes ends inside its SPH number and is reported not
  ok with count 0. Its report then carries a stale first number from the
  parser's registers, where the reference model reads the missing bytes as
  0. The bench does not check the first number of such a report, so this is
  not tested (found by reading the RTL).
- A start of frame that cuts off a frame whose last byte began a message
  makes the walker read the new word's byte 0 as that message's length, and
  a header error is counted for the walk of the cut frame. Nothing is sent
  for it. Found by reading the RTL and not tested.
- The listed miss `line_bursts` (`+test=decoder +case=line_bursts`) feeds
  every lane in bursts, holding the core clock while ten words reach the
  lane FIFO, with the twin line 24 words behind. On the current sources port
  0 loses numbers from 40018 on channel 40, and one record there reads its
  last field bytes as 0. Whether the bench's feed or the RTL is at fault has
  not been settled, so the case runs only when named and stands in
  tests/known_misses.txt.
- Four report entries leave no margin in the bench: the failures runs on
  both ports reach all four without dropping a frame (a bound probe on the
  sources of 3d1973d).
- Fixed: a failing frame whose report followed a frame without records,
  both released back to back after a stall, was not fully withdrawn. Two
  arbiter causes were fixed first: three reports in three cycles overran its
  two report entries, and a live record of the next frame beside a report
  was decided ahead of it. The arbiter keeps four report entries, and live
  records wait while the line's oldest report has no record ahead of it
  (Walhalla-ARB arbitration, Input queues and rec_ready). The decoder cause
  was that its pending buffer sent the empty frame's report a cycle after the
  next frame's first record whenever an earlier report left in between. A
  queued record now waits while a second report has no record ahead of it.
  The failures runs on both ports now include these passes, and with the
  decoder's earlier pop each fails with 24 misses. The co-simulation carries
  the arbiter's two-line fix into the earlier arbiter's queue
  (tests/equivalence/arb_cosim/previous_fixes/), and its decoder models never
  send a report beside its own last record.
- Mutant survivors under the bars. On the sources of 3d1973d (runs of 22:48
  UTC on 2026-12-27) the top catches 27 of 30 and 16 of 20 in control, and
  the decoder 28 of 30 and 20 of 20. Decoder 7 (the context port's forward
  hit inverted) now has a case, `split_forwarding`, which completes a split
  message zero to three idle words behind its first part and fails with 14
  misses under that mutant. In the CI run of 682caf1 the decoder then
  catches 29 of 30 and 20 of 20, and the top the same 27 of 30 and 16 of
  20. Top 4
  (the same forward select in decoder a0), 95 (the write-back's waiting
  word taken as free) and 17 and 99 (every write-back, or every frame whose
  last message ends at its payload end, written as four words) need a
  decoder inside the block fed back to back from a lane FIFO's backlog. The
  case `line_bursts` was written for them and fails on the current sources
  (tests/known_misses.txt), so they stand without a test. Top 6 inverts the
  zero test of report entry 3's count of records ahead. By reading the RTL
  it cannot be seen at the ports: such an entry either leaves in that cycle
  as the head or, as the second entry, blocks the pop, and a later entry
  never has fewer records ahead than the one before it. Top 108 loads the
  decoder's report channel register in every cycle. It differs from the
  design only in cycles after one without `report_fire`, in which
  `rec_frame_valid` is low, and the arbiter writes the channel only with
  that valid. Top 90, the reset value of a report entry's count in the
  arbiter, cannot be seen since an entry's count is written whenever the
  entry is filled. Decoder 6 changes the aligner's template choice only in
  the cycle of the context lookup, in which the normalizer takes no byte.
  No test was written for these four.
- The held-run latency meets 17 cycles with no margin.
- The decoder's ECO stage routes the repaired placement again along the
  routed database's guides (runs/14_eco.rst); a first ECO that took a new
  global route lost its repair (runs/07_decoder_eco.rst). Sign-off reads
  the reset paths into clock gate enables about 1 to 3 ps worse than the
  flow, so the stage's threshold swaps aim at 8 ps. On the new decoder the
  repair reached only -9.3 ps (it may not remove buffers, which stopped it
  with GRT-0703), the route -5.9 ps, and the last ps came from delaying two
  clock gates' clocks by a threshold swap of their tree buffers; the decoder
  passes with +6.7 ps of setup and +8.8 ps of hold. A repair that made the
  reset paths SLVT before sizing came back from routing worse (-8.8 ps),
  and is not in the flow.
- The decoders' registers are clocked 0.216 ns after the top's mean clock
  arrival, since the top's tree takes their clock pins as plain sinks.
- The serial PHY inputs carry no parasitics, since they meet the PHY's pins
  by overlap at the die edge. Sign-off's parasitics check fails them, and
  `make check-phy-pins` shows each overlap in its place.
- The platform has no fakeram layout, so the SRAMs are empty cells in the GDS.

## Building and testing

The tools needed are `signoff` (the project's sign-off command), Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with pytest, and rumur for the Murphi models. The ASAP7 platform files are used
in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make test

It runs the reference-model tests, the PHY view check, `signoff lock`,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
decoder flow through placement with its floorplan check, `signoff run --early`
on the placed decoder and on the synthesized top, every project check's bad
input (`make check-bad-cases`), the listed misses (`make check-known-misses`)
the co-simulation of the arbiter's decision unit against its previous
sources (`make check-decide-cosim`) and that of the whole arbiter against the
frozen arbiter (`make check-arb-cosim`).

`make signoff` rebuilds both levels to GDS, runs `signoff run --record` on
each and the project checks (`make signoff-checks`, flow/checks.mk), flat
timing among them (func and shift at SS and FF, each judged at 0 ns of setup
and hold). It runs every part even when one fails, and fails unless both
levels read SIGNOFF PASS in a report of that run and every check passes. The
listed misses check passes on an empty list once the bench builds. Other targets: `make model` (Murphi models), `make latency`,
`make trial-synth`, `make route-line_decoder`, `make route-arb_top`,
`make ir-phy`, and `make decide-timing`, which times the arbiter's decision
unit alone.

build/ is a link to a folder outside the repository and starts empty in CI.
