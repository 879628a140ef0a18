Declared gap of a failed frame, and top 81
==========================================

The arbiter's frame state left gapped clear when a frame's valid saved
number was cleared, and the sources with that mend were laid out from
synthesis as "top 81". Figures are at SS with 5% derates and rest on the
typical-only SRAM and register-file views, so they are estimates.

Saved number cleared without gapped
-----------------------------------

A frame whose own record declared a gap while the twin line was down set
saved and left gapped clear, since its failure could still restore E. A
later number that went into the overload count cleared saved, but gapped
was set there only for a gap of the channel scan. The failed report then
found the frame neither synchronized nor gapped and set a replacement range
across the declared gap, so the twin's late copies of the gapped numbers
left as replacements after their gap record. The same held for every other
way of clearing saved: a twin commit, a replacement, an overload gap that
leaves, and the repeated decision that sends the channel's overload gap.

``line_arbiter_decide`` now sets gapped wherever a valid saved number is
cleared, in both branches. The failures task gained the block "declared gap
of a failed frame" (channel 27, a failing frame of 400 with the trailing
line disabled, the channel synchronized with the last credit in hand):

.. list-table::
   :header-rows: 1

   * - run
     - sources of 06b1798
     - with the mend (f0a4e46)
   * - ``+test=failures``
     - 32 misses
     - 0 misses
   * - ``+test=failures +port=1 +lead=1``
     - 32 misses
     - 0 misses
   * - ``signoff run --only bench``
     - 14 of 16 items
     - 16 of 16 items

The misses on the old RTL include::

   MISS 83747468 declared gap of a failed frame: 28 numbers of gap (27281, 28) left after it, the first 27281
   MISS 83747468 declared gap of a failed frame: 67 replacement records after the withdraw
   MISS 83770300 declared gap of a failed frame: REPLACEMENTS rose by 67, expected 0

With one credit still in hand as the failing frame starts, E commits with
it and the first overload gap lies between two of the frame's commits,
which withholds the range under the earlier rule. That version of the
block passed on both sources, so the block spends the last credit on the
synchronizing frame. The case of an overload gap between two commits of a
failed frame, which the earlier rule covers, has no block of its own.

The frozen arbiter's co-simulation fixes took the same rule. ``make
check-arb-cosim`` compared 39,999,995 cycles and ``make check-decide-cosim``
10 million cycles, every output equal. The CI run of f0a4e46 (from 16:47 UTC
on 2026-12-30) passed the bench, coverage (top 98.2% of lines, 97.5% of
branches) and mutants (top 27 of 30 and 16 of 20 in control).

Top 81
------

The build folder was lost with its machine again. ``make THREADS=8
layout-views-line_decoder`` rebuilt the decoder to its global route and
wrote its layout views (15:24 to 15:40 UTC), and the top was laid out from
synthesis with the committed scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - top 79 (sources of 7aa89bc)
     - top 81 (sources of f0a4e46)
   * - synthesized cells, area (um2)
     - 98,363, 14,191
     - 101,526, 14,513
   * - no wires: WNS (ns), TNS (ns), failing
     - -0.159, -2.2, 64
     - -0.155, -1.3, 14
   * - placed: WNS, TNS, failing
     - -0.145, -72.4, 1,830
     - -0.141, -5.0, 311
   * - scan stage
     - -0.144, -56.0, 1,709
     - -0.140, -1.2, 80
   * - with the tree, before repair
     - -0.320, -291.3, 2,883 (hold -0.205)
     - -0.228, -167.2, 2,370 (hold -0.199)
   * - cells, area (um2) with the tree
     - 110,829, 17,716
     - 114,649, 18,094

The placed stage log read::

   stage setup_repair: wns -0.141 ns tns -152.1 ns hold 0.023 ns failing 2427 slew 324 cap 0 cells 106734 area 14905 um2
   stage setup_repair_again: wns -0.141 ns tns -9.0 ns hold 0.021 ns failing 675 slew 327 cap 0 cells 108022 area 15049 um2
   stage setup_repair_third: wns -0.141 ns tns -4.4 ns hold 0.021 ns failing 223 slew 327 cap 0 cells 108150 area 15067 um2
   stage detailed_placement: wns -0.141 ns tns -5.0 ns hold 0.021 ns failing 311 slew 327 cap 0 cells 108150 area 15067 um2

The worst placed path runs from ``u_arbiter0.frame_count[0][0]`` into the
half-cycle read address of ``u_arbiter0``'s register file (-0.141 ns).
Again the mapper, not the change, moved the figures: the mend adds a few
gates to two enables of the frame state, and the netlist as a whole came
out faster. The scan stage gave four chains of 6,124 and 6,125 flops.

Tree and its repair
-------------------

The tree stage is now split in two. ``tree-arb_top`` builds the tree and
saves ``4_2_tree.odb``, and ``cts-arb_top`` repairs setup and hold on it.
With the tree, the worst endpoints were::

   scan_out[9] (output)                                        -228.277
   cfg_valid[3]$_SDFFE_PN0P_/D                                 -218.406
   u_arbiter1.u_decide.pending_age_clear$_SDFF_PN0_/D          -183.106
   _173195_/ENA (ICGx1_ASAP7_75t_L)                            -176.793

The scan outputs are timed in this stage because ``scan_en`` is left free
for repair, and their last flops sit behind clock gates. Two setup repairs
were run on copies of the tree database at 4 threads, with ``-verbose``, to
find how fast the repair moves:

.. list-table::
   :header-rows: 1

   * - moves
     - iterations in the first 9 minutes
     - TNS after 160 iterations (ns)
   * - default, with buffering
     - about 170
     - -155.7
   * - buffer removal, sizing and swaps only
     - about 160
     - -155.9

Both started from -167.1 ns. The second, left to run, reached -144.3 ns
after 490 iterations and -142.8 ns after 640, with 2,368 failing endpoints
throughout and the worst at ``scan_out[9]`` (-0.219 ns), and it was stopped
there. The two sets of moves gain about the same per iteration and per minute, and the
second inserts no cells ahead of hold repair and global routing. The
stage's setup repair therefore stops after 600 iterations with the second
set, where its gains had flattened, and leaves the rest to the routed ECO.

``make THREADS=4 cts-arb_top`` (18:23 to 19:40 UTC) repeated the probe's
iterations exactly up to 600. Past the bound the repair made one move on
each of its remaining endpoints, ended after 952 iterations with a
threshold swap of 465 cells, and the two hold repairs followed::

   stage setup_repair: wns -0.195 ns tns -129.7 ns hold -0.199 ns failing 2210 slew 178 cap 1 cells 114634 area 18112 um2
   stage hold_repair_first: wns -0.195 ns tns -134.5 ns hold -0.166 ns failing 2253 slew 176 cap 1 cells 129529 area 19198 um2
   stage hold_repair: wns -0.195 ns tns -134.3 ns hold 0.009 ns failing 2247 slew 176 cap 1 cells 136607 area 19714 um2
   cts: ss max worst -195.375 ps, total -134253.796 ps
   cts: ss min worst 16.813 ps, total 0.000 ps
   cts: ff max worst 36.099 ps, total 0.000 ps
   cts: ff min worst 9.439 ps, total 0.000 ps

The two worst setup endpoints are ``scan_out[8]`` and ``scan_out[9]``,
reached from a decoder's scan output pin. The worst register path runs from
``u_arbiter0.u_commands`` verdict data into ``u_decide.bypass_valid_copy``
(-0.149 ns). Hold repair inserted 14,895 and then 7,078 buffers, and the
worst endpoint that each pass left was a scan input (``u_arbiter0.u_store.live[1][267]``
at -166 ps after the first, ``u_lane_fifo3.storage[0][17]`` at its 10 ps
margin after the second). How many of the buffers sit on scan paths was
not counted.

Global route
------------

``make THREADS=8 grt-arb_top`` started from the repaired tree at 19:40 UTC.
A probe of the same steps on a copy, with ``-allow_congestion`` and 10
extra iterations in place of the stage's 50 (4 threads, 7 min 32 s of
global routing), ended with::

   Total          8859009       2061195           23.27%             6 /  1 / 50

37 places overflow, at x 183.5 to 191 um and y 107 to 167 um, that is at
and beside the west edge of ``u_arbiter0``'s register file (placed at
183.6, 121.0 um), with the queue's and the decision's nets among their
sources. Top 74's probe had left 201 edges in the same place.

The stage itself ran its 50 extra iterations in 68 minutes (19:41 to 20:49
UTC) and stopped::

   Total          8859009       2073377           23.40%             4 /  0 / 24
   [ERROR GRT-0116] Global routing finished with congestion.

Its 12 places of overflow lie at x 183 to 185 um and y 104 to 119 um, just
south of ``u_arbiter0``'s register file on the line of its west edge, on
M2, M4 and M5. The stage saves no database on overflow, so top 81 has not
been routed. The register file's 210 pins all lie on one edge of its
abstract (x = 0), which its FN orientation puts on its east side, so nets
from the cells west of it may pass round its south end to reach them. That
reading comes from the abstract and the placement alone; the congestion map
and the routes of the overflowed nets have not been read.
