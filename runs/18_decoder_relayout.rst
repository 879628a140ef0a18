Decoder faults and new layout
=============================

Two decoder faults found by the testbench were fixed in the RTL, so the
decoder was laid out again from synthesis with the committed stage scripts
(``make route-line_decoder views-routed-line_decoder`` at 10 threads, the
ECO's polish step and the finish run again by hand after the ECO changes
below). Figures rest on the typical-only SRAM views and are estimates.

Faults
------

The pending buffer released a frame report whenever the head of its report
entries had no record ahead of it, and a record whenever the output queue
held one. With two reports ready, the head left in one cycle and the second
in the next, while the next frame's first record left beside the head. An
empty frame's report then reached the arbiter after a record of the next
frame, and a failing frame behind it was withdrawn from its second number
only. A queued record now waits while a second report has no record ahead
of it. The failures runs (both ports) now include these passes and pass.
With the earlier pop each fails with 24 misses, for example::

   MISS 58058168 report order, failing behind, line B trailing, pass 0, frame after the empty one: 4 records on port 0 channel 47, expected 5

The frame parser counted words in 13 bits, bytes in 16 bits and the payload
end in 16 bits, so a frame of 65,536 bytes or more was reported not ok and a
UDP length above 65,502 moved the payload end. It now counts in 14-bit words
and 18-bit bytes with a 17-bit payload end. The decode runs send frames of
65,535, 65,536 and 65,553 bytes, and with the earlier parser each fails with
15 misses.

ECO
---

The new placement routed 5.9 ps short of setup at SS (flow timing), on the
reset paths from ``rst_n`` into clock gate enables, as the first layout did.
Three problems of the ECO stage showed on it:

- ``repair_timing`` stopped with ``GRT-0703`` after its first buffer removal.
  The repair now keeps every buffer, and reached -9.3 ps.
- The resizer's ``vt_swap`` crashed on its first swap of the routed database
  (``GlobalRouter::addDirtyNet`` from ``swapMaster``, also with placement
  parasitics). The polish step now swaps each cell on a path under its
  margin to SLVT by its own loop: 18 cells, -5.9 to +0.6 ps.
- A first sign-off of that database read -0.08 ps on ``rst_n`` into
  ``_61924_/ENA``, whose cells were all SLVT. A clock gate whose enable still
  misses the margin now takes its clock from a tree buffer swapped to RVT,
  kept only if neither the worst setup nor the worst hold slack gets worse.
  Two such swaps gave +7.6 ps, hold unchanged at +8.8 ps at FF.

A repair that swapped the reset paths to SLVT before sizing reached -2.9 ps
before routing, but came back from routing at -8.8 ps with 10 slew pins
over, so it is not in the flow.

The same sign-off run also failed the gate-level bench on all 22 items: the
arbiter queues' assertions fired at time 0 on registers that start random.
They now wait for the unit's reset, and ``signoff run --only gatesim``
passes 22 of 22.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - result
   * - first layout, signed off on 2026-12-25
     - +5.6
     - +9.4
     - SIGNOFF PASS, 27 checks
   * - new layout, routed, flow timing
     - -5.9
     - +8.8
     -
   * - new layout, SLVT swaps, first sign-off (10:15 to 10:28 UTC)
     - -0.08
     - +8.8
     - SIGNOFF FAIL on slack and gatesim
   * - new layout, clock gate clocks delayed (11:19 to 11:32 UTC)
     - +6.7
     - +8.8
     - SIGNOFF PASS, 27 checks

The routed decoder has 35,408 cells synthesized, 44,924 placed, a cell area
of 6,012 um2 and a utilization of 62.10% (limit 53% +- 3, missed as before).
Its static IR drop is 0.53%. Coverage is 99.8% of lines and 99.2% of
branches, and the mutants check catches 29 of 30 and 18 of 20 in control.
