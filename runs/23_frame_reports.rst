Frame reports, report counts and credits at the pins
=====================================================

A set of decoder and arbiter faults, found in simulation at the decoder's
own pins and at the block's ports, was mended in the RTL, with a bench case
for each, and the decoder was laid out again from synthesis. Figures rest on
the typical-only SRAM views and are estimates.

Faults and fixes
----------------

The decoder's pending buffer wrote each frame report into the next of its
four report entries without checking that the entry was free. Frames keep
ending while ``rec_ready`` is low or every pending entry is taken, so a
fifth waiting report overwrote the oldest, and the head was then left not
ready behind a ready second entry, which blocked the pop for good. At the
block a credit stall reached this: the report queues of two decoders were
overwritten again and again, and a record of a frame with a bad FCS stayed
on the link without a withdraw. A frame now reserves an entry when it passes
its header checks (judged at word 4) and frees it when its report is at the
pins. A frame that passes with every entry reserved is dropped whole and
counted in ``DROPS``.

The frame close held the header, end, FCS and walk results of one frame.
Results of the next frame that came before the earlier frame closed joined
or overwrote its own: a one-word frame right behind a good frame turned the
good frame's report into a header error, two cut headers counted one error,
and record-less frames back to back lost their reports. Four causes lay
behind it. Frames cut before word 4 made header and end pulses of their own.
A frame ending in word 4 had its header checks replaced by the next frame's
first words before its checksum was done. An abort and a one-word frame in
the same cycle counted once. The close could wait on the context write-back
long enough for the next frame's context read to pass it. Frames cut before
word 4 now make no result and are counted at once, the checks are kept when
the checksum is done, the read of a frame that ends before word 6 is cut
short, and the write-back keeps a waiting word beside its entry. A model of
the SRAM schedule, exhaustive over five-frame sequences and random over
40,000 more, found no close later than the next frame's context read with
these changes, and assertions in the frame close and the pending buffer stop
a simulation that breaks that bound.

The report count was 8 bits from the normalizer to the arbiter's discard
test, so a failed frame of 300 records was withdrawn with a count of 44. It
is 12 bits throughout, and the arbiter's byte-wide discard test is now a
12-bit compare (a Yosys SAT proof against the 32-bit rule for every count).
The count also covered only the records sent, so a failed frame whose middle
records were dropped at a full output queue was withdrawn short. First and
count now span the first to the last record sent. A frame that sent none
reports its own SPH number.

The other faults: a continuation that ends in its word took the word's one
template lookup from the message after it, a frame cut to 33 to 39 bytes was
judged on bytes past ``lane_bytes``, a UDP port below ``PORT_BASE`` mapped to
a channel, and ``link_out`` counted credit pulses in the three cycles before
``recN_ready`` was high at the pin.

Bench cases
-----------

The twelfth bench run, ``+test=decoder``, drives a decoder of the bench's
own at its pins and the block at its ports. On the earlier RTL fourteen of
its fifteen cases fail, for example::

   MISS 907004 report_entries: report of 5 later frames, frame 5 (channel 9, sph 104) is ok 1 channel 9 first 107 count 0, expected ok 1 channel 9 first 104 count 1
   port 0 channel 50 number 50342 from line 0 left as a message of a failed frame and was never withdrawn

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - earlier RTL
   * - ``report_entries``, ``credit_stall``
     - report entries overwritten
     - fail
   * - ``close_ends``, ``header_error_pair``, ``empty_frames``, ``runt_behind``
     - results of two frames joined
     - fail
   * - ``long_frame``, ``long_withdraw``
     - 8-bit count
     - fail
   * - ``continuation_templates``
     - template after a skipped continuation
     - fail
   * - ``dropped_range``
     - count of a frame with dropped records
     - fail
   * - ``dropped_withdraw``
     - the same at the block
     - pass (the restore already withdraws the range)
   * - ``empty_first``, ``stale_tail``, ``port_below_base``
     - first number, cut header, low port
     - fail
   * - ``ready_credits``
     - credits before ``recN_ready``
     - fail

On the sources of 3d1973d every run passes at both levels, in 23 s of
simulation at the top (22:48 UTC). Coverage is 98.2% of lines and 97.5% of
branches at the top, 98.6% and 98.2% at the decoder. The mutants check
catches 27 of 30 and 16 of 20 in control at the top and 28 of 30 and 20 of
20 at the decoder, above the bars, with new survivors in the context
write-back's waiting word and the report entries.

Two cases were added for survivors of that draw. ``split_forwarding``
completes a split message zero to three idle words behind its first part,
at the bench's own decoder, and fails with 14 misses with the context
port's forward hit inverted (decoder mutant 7). ``line_bursts`` feeds every
lane of the block in bursts from a held core clock, for the survivors in the
block's decoders (top 4, 17, 95 and 99). It fails without any mutant: port 0
loses numbers from 40018 on channel 40 and one record reads its last field
bytes as 0. The cause, in the bench's feed or in the RTL, was not found, so
the case runs only when named and stands as a listed miss.

Decoder layout
--------------

The decoder grew from 35,408 to 36,262 cells synthesized. Its global route
stage's setup repair stopped with ``GRT-0229`` (an edge usage of 65535) after
its first buffer removal, on 561 failing endpoints at -34.7 ps. The repair now
keeps every buffer and reached -17.2 ps.

The decoder's first detailed route (8 threads, beside the function checks
and a top placement) ended with no violations after 2 h 0 min. The ECO
stage's repair on its extracted parasitics reached -3.7 ps of setup at SS
(TNS -16.2 ps) with hold +12.0 ps at FF. Its detailed route along the kept
guides was still running when these figures were taken, so the new decoder
has no routed timing, views or sign-off yet.

Top placement
-------------

The committed sources of 3d1973d were placed with views of the new decoder's
placed database ("top 75", 4 threads, the committed floorplan, power grid and
placement scripts run by hand outside make, since the routed decoder's views
did not exist yet). After three setup repair passes and legalization::

   stage detailed_placement: wns -0.120 ns tns -7.4 ns hold 0.021 ns failing 597 slew 362 cap 0 cells 106794 area 14919 um2

The worst endpoints are ``u_arbiter0``'s register file read address
(-0.120 ns) and the credit flags of both arbiters (-0.068 ns), the families
that top 74 missed by -0.042 ns. The top was not taken further.

