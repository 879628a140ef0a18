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

The picture is the routed ECO top (M2 grey, M3 blue, M4 green, M5 orange,
M6 red, M7 purple), drawn from its GDS by `make doc/images/arb_top_route.png`:
the PHY in the south-west corner, the four decoders in two rows with their
SRAMs, and the 64 um spine between them, which carries the arbiters'
east-west wiring on M6. The routed decoder of the committed sources is in
doc/images/line_decoder_route.png, drawn from its GDS, and the placed top 81
(the sources of f0a4e46) in doc/images/arb_top_place.png, drawn from its DEF
by `make doc/images/arb_top_place.png`.

## Status

The committed sources pass every function check at both levels: the
testbench's twelve runs, coverage and the mutants check (figures below).
Since the RTL freeze (commit 5b6484e) the arbiter has been reworked for the
top's timing, and the decoder and arbiter defects that the testbench found
have been mended. Each change and its runs are recorded in runs/, starting
at the run table in runs/README.rst.

The decoder is laid out from synthesis with the committed sources and is
signed off. Its sign-off run (18:52 to 19:46 UTC on 2026-12-28, `make
signoff-line_decoder`) ended SIGNOFF PASS with 27 checks passed. Setup is
+7.7 ps at SS and hold +9.8 ps at FF (runs/25_report_queue.rst).

The top is not signed off, and no layout of the committed sources has
finished. The sources of f0a4e46, whose RTL the later commits keep, were
laid out from synthesis as "top 81" (runs/28_declared_gap_and_top_81.rst)
through placement, the scan stage and the clock tree stage, with the tree's
setup repair bounded to 600 iterations. Its global route stopped on 24
overflowed edges, and it has not been routed. The top's
stages up to its detailed route read views of the decoder's global-routed
database, so that the top's layout does not wait for the decoder's route,
and its ECO stage, final database and sign-off read the routed decoder's
views. The last top layout that finished, routed and taken through sign-off, is
the "ECO top", built from the sources of f8de8d4 with an earlier decoder
(runs/14_eco.rst). It holds none of the arbiter's and the top's later
mends. Its whole sign-off run (19:26 to 20:56 UTC on
2026-12-25) gave SIGNOFF OPEN with 23 checks passed and none failed. Its
databases no longer exist, and the rows of the table below that name it,
like the top's rows in signoff/pending, give its figures.

| target (specification) | limit | measured | run |
|---|---|---|---|
| decoder sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | decoder sign-off run, 18:52 to 19:46 UTC on 2026-12-28 (runs/signoff.csv) |
| top sign-off | SIGNOFF PASS | ECO top: SIGNOFF OPEN, 23 checks pass, none fail; the committed sources not yet routed | top sign-off run of the ECO top (runs/14_eco.rst) |
| decoder setup, routed, SS | 0 | +7.7 ps | decoder sign-off run |
| decoder hold, routed, all modes | 0 | +9.8 ps at FF | decoder sign-off run |
| decoder slew | 0.32 ns | no pin over at SS, TT or FF | decoder sign-off run |
| decoder DRC, LVS, equivalence, IR | clean, 1.0% | clean, clean, pass, at most 0.53% (estimate) | decoder sign-off run |
| decoder power, workload | none set | 29.1 mW at TT (estimate) | decoder sign-off run |
| decoder utilization, routed | 53% +- 3 | 62.54%, missed | `make check-utilization` on the decoder of 2026-12-28 |
| decoder cells | planned 26,000, ceiling 52,000 | 36,262 synthesized | `make synth-line_decoder` |
| top cells of its own | planned 16,500, ceiling 33,000 | 101,526 synthesized (top 81); ECO top 81,832 counted by its sign-off run; missed | `make synth-arb_top` of f0a4e46, top sign-off run |
| top setup, placed, SS | at least -0.047 ns | top 81: -0.141 ns into `u_arbiter0`'s register file read address (TNS -5.0 ns over 311 endpoints); -0.140 ns after the scan stage (TNS -1.2 ns, 80 endpoints); missed | placement and scan stages of top 81 |
| top setup after the clock tree, SS | 0 | top 81: -0.228 ns with the tree built, before its repair (TNS -167.2 ns over 2,370 endpoints, hold -0.199 ns); -0.195 ns after the stage's bounded setup repair and its hold repair (TNS -134.3 ns over 2,247 endpoints, the worst two at scan outputs and the worst register path -0.149 ns), hold in func mode +16.8 ps at SS and +9.4 ps at FF; missed | tree and clock tree stages of top 81 |
| top global route | no overflow | top 81 after its tree: 24 overflowed edges after 50 extra iterations, all just south of `u_arbiter0`'s register file on the line of its west edge; the stage stopped on the overflow (GRT-0116); missed | global route stage of top 81 (runs/28_declared_gap_and_top_81.rst) |
| top setup, routed | 0 | ECO top: -0.558 ns SS, -0.228 ns TT, -0.152 ns FF in func, shift passes; missed | top sign-off run of the ECO top |
| top hold, routed | 0 | ECO top: func passes at every corner; shift -0.198 ns SS on 120 capture paths into the lane FIFOs' synchronizers; missed | top sign-off run of the ECO top |
| top slew | 0.32 ns | ECO top: 33 pins over at SS, worst 1.016 ns at the `scan_en` tree's top buffers; missed | top sign-off run of the ECO top |
| top flat timing, both netlists, SS and FF | 0 | ECO top, func: setup -0.558 / -0.350 ns, hold -0.013 / -0.025 ns (1 and 22 endpoints, inside the decoders); shift not timed flat; missed | `make flat-timing` on the ECO top (before the script gave a verdict) |
| top detailed route | 0 violations | ECO top: 0 after 7 rounds (2 h 12 min, 11 threads) | runs/14_eco.rst |
| top DRC, LVS, routing | clean | ECO top: clean, clean, clean | top sign-off run of the ECO top |
| top equivalence with its synthesis, rtl proof | equal | ECO top: equal, proved | top sign-off run of the ECO top |
| top gate-level bench | every run passes | ECO top: passes, 22 items | top sign-off run of the ECO top |
| top static IR, with the workload | at most 2% | ECO top: VDD 1.59%, VSS 1.77% (estimate) | top sign-off run of the ECO top |
| top power, workload | none set | ECO top: 75.1 mW at TT (estimate) | top sign-off run of the ECO top |
| scan chains | at most 1,600 flops | decoder 1,722 and 1,723, top 6,124 and 6,125 (top 81's scan stage); missed | `make check-scan-line_decoder` (4 of 4 chains shift), scan stage of top 81 |
| top scan shift | every chain shifts | ECO top: 4 of 4 | `make check-scan-arb_top` |
| SLVT share | at most 35% | decoder 9.3%, ECO top 11.9% | `make check-slvt-line_decoder check-slvt-arb_top` |
| static IR at the PHY supply pins, 50 mA, bare grid | at most 2% (12.6 mV) | VDD 9.62 mV, VSS 10.68 mV | `make check-phy-ir` (runs/top_pdn_phy_ir.rst) |
| PLL keep-out on M1 to M7, routed | empty | ECO top: empty | `make check-keepout-routed` |
| channels between partitions | at most 12 um | 11.826 um | `make check-channels` (runs/04_project_checks.rst) |
| PHY clock-to-out in its views | 40 to 180 ps | 40 (FF) to 180 (SS) ps | `make check-phy-views` |
| latency, first copy | at most 17 cycles | 13 | `make check-latency` |
| latency, first held record after its filler | at most 17 cycles | 17 | `make check-latency` |
| no unknown control output after reset | 0 | 0 of 18,992 edges | `make check-xprop` |
| drain rate of held runs | 1,000 records per kcycle | 1,000 | bench run `+test=workload` |
| testbench | every run passes | 12 of 12 runs at both levels, 16 items at the top and 15 at the decoder (CI run of f0a4e46, from 16:47 UTC on 2026-12-30) | `signoff run signoff/arb_top.toml --only bench` |
| coverage | 90% of lines and branches | top 98.2% and 97.5%, decoder 98.6% and 98.2% (same run) | `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20, decoder 29 of 30 and 20 of 20 (same run) | `--only mutants` |

Figures rest on the typical-only SRAM views and are estimates. Misses stand
in signoff/pending.

## Open items

- The top misses its clock. The ECO top misses setup by 0.558 ns at SS
  after routing. Top 81 (the sources of f0a4e46) places at -0.141 ns, with
  its worst path from `u_arbiter0.frame_count` into its register file's
  half-cycle read address, and reads -0.228 ns once its clock tree is
  built (TNS -167.2 ns over 2,370 endpoints). The worst of those are the
  scan outputs, which are timed in the tree stage with `scan_en` free and
  whose last flops sit behind clock gates, then `cfg_valid` and the decide
  stage's registers and gate enables. With the tree built, the worst
  register paths start at flops behind clock gates, whose clock comes up to
  180 ps after the register leaves that hold the gates themselves. The
  tree's setup repair gained about 1.5 ns of TNS per 100 iterations after
  its first 500 here, and the stage now stops it at 600. It took the tree
  from -0.228 to -0.195 ns and from -167.2 to -129.7 ns of TNS, and hold
  repair then added 21,973 cells. Between netlists of nearly the same
  sources a family's worst endpoint moves by up to 0.1 ns on paths that a change does not touch, so one placement is not
  a bound. The synthesis script's ABC step recovers area on every path up
  to one required time for the whole top, and maps counters far from a
  change as ripple carries that miss once wired
  (runs/27_mapping_and_rebuild.rst); a change is therefore first ranked by
  `make synth-timing-arb_top` (top 81: -0.155 ns, 14 failing endpoints
  with no wires). The changes tried on the decision's paths and taken back
  are listed in runs/README.rst. Split clock gates, gates hung higher in
  the tree and a decision without clock gates were probed at the tree stage
  (runs/26_gated_branch_probes.rst). The last brings the worst register
  endpoint of top 77 from -0.320 to -0.202 ns for 5% more area, and none
  closes the decision's paths, whose logic and wire after the
  clock-to-output take about 150 ps more than a clean clock leaves.
- Global routing after the tree has not converged on recent sources. Top
  74's global route stage was stopped after 10 of its 50 extra iterations,
  and a short probe left 201 overflowed edges, most beside `u_arbiter0`'s
  register file, with 20,853 cells of hold repair from the tree stage. The
  tree stage's hold misses are mostly scan shift paths into the `SI` pins
  of flops behind clock gates, whose clock comes later than that of the
  chain's previous flop (for example -52.6 ps into
  `u_cfg_bridge.hold_target[2]` on top 76). Top 81's global route stage
  left 24 overflowed edges after its 50 extra iterations and stopped on
  them, so top 81 has not been routed. All 12 places lie at x 183 to
  185 um and y 104 to 119 um, just south of `u_arbiter0`'s register file
  (placed at 183.6, 121.0 um) on the line of its west edge. Its pins all
  lie on the east side as placed, so wiring from the west may pass round
  its south end. That cause is read from the abstract and the placement
  only, not from the congestion map.
- The top's own cells (101,526 synthesized in top 81) stay far above their ceiling of
  33,000. The arbiters keep 256-bit records in flops.
- Scan chains are longer than 1,600 flops at both levels (decoder 1,723,
  top 6,125), since each level has four scan ports.
- The routed decoder's utilization (62.54%) misses the plan's 53% +- 3.
- Flat timing of the ECO top missed func setup by 0.558 ns at SS and func
  hold by 0.025 ns at FF on 22 endpoints inside the decoders, which neither
  level's own sign-off sees. The shift mode has not been timed flat.
- ECO top, hold and slew: shift hold misses by 0.198 ns at SS on 120 capture
  paths from each lane FIFO's `read_acknowledge` into its synchronizer's
  first stage, and 33 pins miss the slew limit, worst at the `scan_en`
  tree's top buffers. The top's threshold swap step stopped on its own
  footprint check (`FLW-0073` at `_082612_`) for a reason not yet read, so
  the top keeps its routed ECO database without swaps.
- A start of frame that cuts off a frame whose last byte began a message
  makes the walker read the new word's byte 0 as that message's length, and
  a header error is counted for the walk of the cut frame. Nothing is sent
  for it. Found by reading the RTL and not tested.
- The bound probe that filled every report entry in the failures runs
  (sources of 3d1973d, four entries) has not been repeated with the five
  entries of the committed queue.
- Mutant survivors of the CI run of f0a4e46. Top 95 (the write-back's
  waiting word taken as free) and 16 and 99 (every write-back, or every
  frame whose last message ends at its payload end, written as four words)
  need a decoder inside the block fed back to back beside a busy
  write-back. The case `line_bursts` feeds every lane in bursts within the
  lane FIFO's depth, but no write-back of that feed waits beside a busy
  one, and hand-made readings of these three passed it on earlier sources.
  Top 108 loads the decoder's report channel register in every cycle. It
  differs from the design only in cycles after one without `report_fire`,
  in which `rec_frame_valid` is low, and the arbiter writes the channel
  only with that valid. Top 23 holds one line's `ready_delayed_twice` in
  the arbiter at 0, so that `rec_ready` counts one record fewer in flight.
  It passes the case `stall_record_burst`, in which an eight-record frame
  waits behind a stalled report with four records in the line's queue and
  four in the decoder, and every other run. Each queued live record holds
  one of its decoder's four pending entries until its verdict, so the line
  queue and the input register never hold more than four records, however
  `rec_ready` counts. Top 6 holds bit 0 of a decoder report entry's count of
  records ahead at 1, and has not been read. Top 90 inverts the reset
  value of a line queue's report entry counts of records ahead. By reading
  the RTL it cannot change an output, since a count is read only while its
  entry's report is pending, and each report's arrival loads it first. No
  proof was run. Decoder 6 changes the
  aligner's template choice only in the cycle of the context lookup, in
  which the normalizer takes no byte. No test was written for these.
- A failed frame with an overload gap between two of its commits, whose
  range the overload gap withholds, has no testbench case of its own. The
  block "declared gap of a failed frame" spends the last credit before its
  failing frame, because with a credit left the frame meets this case
  instead and passes on earlier sources too.
- The held-run latency meets 17 cycles with no margin.
- The decoder's ECO stage routes the repaired placement again along the
  routed database's guides. Sign-off reads the reset paths into clock gate
  enables about 1 to 3 ps worse than the flow, so the stage's threshold
  swaps aim at 8 ps.
- The decoders' registers are clocked after the top's mean clock arrival
  (0.216 ns on the ECO top), since the top's tree takes their clock pins as
  plain sinks.
- The serial PHY inputs carry no parasitics, since they meet the PHY's pins
  by overlap at the die edge. Sign-off's parasitics check fails them, and
  `make check-phy-pins` shows each overlap in its place.
- The platform has no fakeram layout, so the SRAMs are empty cells in the GDS.
- The changed arbiter is checked against earlier sources by random
  co-simulation (`make check-arb-cosim` against the frozen arbiter, 40
  million cycles, and `make check-decide-cosim` for the decision unit).
  Neither is a proof.
- The bench holds `clk_core` in `line_bursts` to make a lane FIFO backlog.
  The integration chapter gives `clk_core` as a free-running clock, so the
  hold stands in for a core that falls behind its lanes for a few cycles.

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
`make ir-phy`, `make decide-timing`, which times the arbiter's decision
unit alone, and `make synth-timing-arb_top`, which times the synthesized top
with no wires, so that a change to the RTL is ranked before it is laid out.

build/ is a link to a folder outside the repository and starts empty in CI.
