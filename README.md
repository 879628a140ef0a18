# Walhalla-ARB

Walhalla-ARB is the receive side of an options feed handler's A/B line
arbiter, in ASAP7 at 1.0625 GHz. A four-lane receive PHY macro delivers two
feed ports, each carried on two lines. Lane FIFOs move the frames into the core
clock, four copies of the hardened `line_decoder` partition strip the Ethernet,
IPv4 and UDP headers and normalize every message into a 256-bit record, and
two arbiters commit the first copy of each sequence number onto a credit link
to the trigger engine. Configuration and PHY control sit behind an AHB-Lite
slave. The specification is in doc/, starting at doc/index.rst.

![arb_top after global placement](doc/images/arb_top_place.png)

The picture is `arb_top` after global placement and design repair: the PHY
in the south-west corner with its keep-out (red), the four decoders in two
rows, the spine with the arbiters and their register files between them, the
lane FIFOs and AHB logic in the west column and the link stages in the east.
The placed decoder is in doc/images/line_decoder_place.png.

## Status

Both levels are synthesized, the decoder is placed and meets timing there, and
the top is floorplanned with its power grid and globally placed. Nothing is
routed. The design is not signed off.

| target (specification) | limit | measured | run |
|---|---|---|---|
| decoder setup at placement, SS, 5% OCV | WNS at least -0.047 ns | +0.011 ns, TNS 0 | `make place-line_decoder` (runs/decoder_timing.rst) |
| decoder utilization | 53% | 53%, core 151.5 x 101.5 um | `make check-line_decoder` |
| decoder cells | planned 26,000, ceiling 52,000 | 35,989 | `make synth-line_decoder` |
| top cells of its own | planned 16,500, ceiling 33,000 | 84,383, missed | `make synth-arb_top` (runs/top_place.rst) |
| top setup at placement | WNS at least -0.047 ns | -3.579 ns after design repair, missed | runs/top_place.rst |
| SLVT share | at most 35% | decoder 13.1% | `make synth-line_decoder` |
| static IR at the PHY supply pins, 50 mA, bare grid | at most 2% (12.6 mV) | VDD 9.61 mV, VSS 10.70 mV | `make ir-phy` (runs/top_pdn_phy_ir.rst) |
| PHY clock-to-out in its views | 40 to 180 ps | 40 (FF) to 180 (SS) ps | `python3 scripts/check_phy_views.py` |
| latency, first copy | at most 17 cycles | 13 | `make latency` (runs/latency_probe.rst) |
| latency, first held record after its filler | at most 17 cycles | 17 | `make latency` (runs/latency_probe.rst) |
| drain rate of held runs | 1,000 records per kcycle | 1,000 | bench run `+test=workload` |
| testbench | every run passes | 8 of 8 | `signoff run signoff/arb_top.toml --only design,bench` |
| mutants caught | 85% of 30, 70% of 20 in control | top 21 of 30 and 12 of 20, decoder 25 of 30 (open) | `signoff run ... --only mutants` |
| record link and AHB port budgets | 376 ps, 900 ps | written in the constraints, timed only at placement | constraints/arb_top.sdc |

Figures from placement rest on the typical-only SRAM views and are
estimates. Misses stand in signoff/pending.

## Open items

The arbiter queues whole 256-bit records at its inputs and in its drained
queue, which makes the top about 20,000 flops and 5 times its planned size.
With that logic the top's placement misses timing by 3.6 ns before timing
repair, which did not finish in 12 minutes, and six port buffers still fail
legalization. Keeping only record headers in the arbiter, with the data left
in the decoders' pending buffers, changes the plan and is the next step.

Mutant survivors at both levels need better bench cases. The held-run latency
meets 17 cycles with no margin.

## Building and testing

The tools needed are `signoff` (the project's sign-off command), Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with pytest, and rumur for the Murphi models. The ASAP7 platform files are used
in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make test

It runs the reference-model tests, the PHY view check, `signoff lock`,
`signoff run --only lock,design,bench,mutants` at both levels, the decoder flow
through placement with its floorplan check, and `signoff run --early` on the
placed decoder and on the synthesized top.

Other targets: `make model` (Murphi models), `make latency`, `make trial-synth`,
`make place-line_decoder`, `make ir-phy`, `make place-arb_top`.

build/ is a link to a folder outside the repository and starts empty in CI.
