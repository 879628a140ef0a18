Top from synthesis to routing
=============================

The top was taken from the frozen RTL through synthesis, floorplan, power
grid, placement, scan, the clock tree and global routing, with the routed
decoder's views (152.766 x 103.950 um abstract, SS, TT and FF models each
written in a session of its own). Timing is at SS with 5% derates (10% on the
register files), and from the clock tree on at SS and FF with propagated
clocks. Every figure rests on the typical-only SRAM views and is an estimate.
The stages ran by hand with the commands of flow/arb_top/rules.mk and eight
threads, because the decoder's make stamps had been replaced by a placement of
another outline.

Spine
-----

The first placement had the 32 um spine of the plan. A global route of that
placement, bounded to three rounds, overflowed 38,379 times. Summed over
25 x 20 um tiles, the overflow lay where the spine meets the west column
(x 100 to 125 um, 24,000) and in the channel between the decoder columns
(x 275 to 300 um, 12,000), while M5 and M7 were 7% and 0.7% used::

   M2   1193586   502850   42.13%    9 /  1 / 16877
   M4   1185944   359306   30.30%   11 /  1 / 13463
   M7    768882     5114    0.67%    0 /  5 /   220

The arbiters hold about twice their spine section, so their parts spread into
the west column and the east, and every east-west wire between those parts
must pass the spine, since only M7 crosses the decoders. The spine is now
64 um (2,333 M4 and M6 tracks). With it, the placement's global route and the
full global route after the clock tree ended without overflow.

Two further faults of the first runs were mended. The serial PHY inputs got
port buffers that could stand in no row under the PHY (``DPL-0036`` on
``input58`` to ``input64``); they are now left unbuffered. The lane FIFO
region's group admitted none of the neighbours' logic that the global placer
put inside it (``DPL-0036`` on 279 cells, then ``DPL-0008`` on 66 members), so
the top has no placement regions. Repair buffers over the decoders stand up to
50 um from the nearest row, so legalization may move cells that far.

Clock tree and scan
-------------------

The tree builder first read the decoders' clock arcs as insertion delay and put
60 delay buffers (1.4 ns) ahead of the register tree, which gave hold misses
of 913 ps into the decoders. The decoder pins are now plain sinks
(``-no_insertion_delay``), and the register files' clock pins are hung on the
register tree after it is built.

The four top chains hold 5,112 or 5,113 flops each, over the 1,600 of the
plan, since the top has four scan ports for its 20,450 flops. Stitched in
location order, 23,516 shift paths missed hold across the tree's skew and hold
repair stopped at its buffer limit (``RSZ-0060``). The chains are now
regrouped after the tree so that each visits its flops leaf net by leaf net.
That left 11,824 endpoints to repair, and the repair ended with -136 ps
(``RSZ-0064``) after adding 13,297 buffers.

After the global route, hold repair on its parasitics found 1,817 endpoints
and ran over an hour, legalizing after every few buffers, without ending. It
was stopped, and the stage now saves the database after the global route
with no repair.

There is no setup repair. On the first floorplan ``repair_timing`` ran 15
minutes over a tenth of 8,816 failing endpoints without ending, and the misses
come from the arbiter's decision logic (runs/05_decision_depth.rst), which
sizing cannot recover.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - failing endpoints
     - overflow
     - cells
     - cell area (um2)
   * - synthesis, buffers removed
     - -7.110
     - -31,597
     - +0.004
     - 9,191
     -
     - 87,540
     - 11,672
   * - global placement and design repair
     - -2.226
     - -7,096
     - +0.035
     - 6,894
     -
     - 91,650
     - 12,724
   * - detailed placement
     - -2.207
     - -7,089
     - +0.035
     - 6,929
     - 0 (5 rounds)
     - 91,650
     - 12,724
   * - scan
     - -2.251
     - -7,496
     - +0.039
     - 7,258
     -
     - 91,999
     - 14,349
   * - clock tree
     - -2.172
     - -7,097
     - -0.167
     - 7,002
     -
     - 97,670
     - 15,421
   * - hold repair
     - -2.172
     - -7,090
     - -0.136
     - 7,002
     -
     - 110,967
     - 16,390
   * - global route, SS
     - -2.645
     - -8,631
     - -0.141
     -
     - 0
     -
     -
   * - global route, FF
     - -1.415
     - -2,979
     - -0.101
     -
     - 0
     -
     -

Detailed routing
----------------

Detailed routing ran at twelve threads from the global route. Its first round
took 28 minutes and ended with 25,293 violations (29.6 GB at its peak), and
the router then stopped in post-processing::

   Completing 100% with 25293 violations.
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

Its pin access had warned on 679 top-level ports, every one placed by the
floorplan's pin spreader (``DRT-0422 No routing tracks pass through the center
of Term``). The spreader put pin centers on multiples of 48 nm, while the M4
and M5 tracks lie at 12 nm plus multiples of 48 nm, so every bus, link and test
pin sat a quarter pitch off its track (``ahb_haddr[0]`` centered at x 4.272 um,
the nearest M5 track at 4.284 um). The spreader now takes the offset and pitch
from the layer's track grid.

With the pins on their tracks the top was taken again from the floorplan
through the global route: WNS -2.366 ns after placement, -2.405 ns and hold
-0.142 ns after the tree and its hold repair, no global-route overflow, and
-2.912 ns SS, -1.598 ns FF at the global route. The detailed router's pin
access then gave no ``DRT-0422`` warning. That detailed route was still in its
first round when this record was written.

The worst setup paths start in the arbiter's decision and end at the enables
of the 256-bit operation and park registers, behind buffer trees that span the
spine. Not done in this record: a clean detailed route, the final database, the GDS,
flat timing and the top's sign-off run.
