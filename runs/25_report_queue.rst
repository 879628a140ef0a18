Report queue, decoder sign-off and the top's gated branches
==========================================================

The arbiter's report queue was mended, the decoder's slew ECO stage ran to
the end and the decoder was signed off, and the committed sources were laid
out at the top as far as the clock tree ("top 77"). Figures rest on the
typical-only SRAM views and are estimates.

Report queue
------------

While a failed frame report repeated its decision for want of a credit,
reports of frames without records kept arriving, since reports do not wait
for ``rec_ready``, and ``line_arbiter_queue`` wrote each one at
``report_write`` without a check. A later failed frame's report was then
overwritten and its frame never withdrawn. A report of count 0 now takes no
entry, because its frame sent no live record and its decision would change
nothing, and each line keeps five entries: the oldest report and one for
each of the four live records that ``rec_ready`` admits behind it. Three
new cases of ``+test=decoder`` were run on the sources before and after the
change:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - ``stall_empty_reports``
     - assertion "frame report into a full set of 4 report entries"
     - passes, both withdraws sent
   * - ``padded_report_stall``
     - the same assertion
     - passes
   * - ``stall_record_reports``
     - passes
     - passes

The third case passes before the change because a report whose decision
repeats has already left its entry, so only four reports wait. Five are
reached in ``padded_report_stall``, where line A's report waits with no
record ahead while line B's failed report repeats. All twelve bench runs
pass after the change, and the arbiter co-simulation, with the count-0 rule
applied to its earlier sources, compares 40 million cycles equal.

Decoder slew ECO and sign-off
-----------------------------

The slew stage (``make route-line_decoder views-routed-line_decoder``, 8
threads, from 15:31 UTC) inserted 2 buffers in 2 nets, removed every signal
wire and routed the block along the kept guides in 1 h 25 min::

   [INFO DRT-0199]   Number of violations = 12659.
   [INFO DRT-0199]   Number of violations = 1684.
   [INFO DRT-0199]   Number of violations = 1333.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

A first sign-off run of the new database passed every item of electrical
and only reported that the pending slew row no longer had a miss. With the
row removed, ``make signoff-line_decoder`` (18:52 to 19:46 UTC) ended::

   SIGNOFF PASS line_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - decoder 24
     - decoder 25
   * - setup, SS
     - +7.1 ps
     - +7.7 ps
   * - hold, FF
     - +10.2 ps
     - +9.8 ps
   * - slew pins over 0.32 ns
     - 15 at FF
     - 0
   * - IR drop, worst rail
     - 0.53%
     - 0.53%
   * - power, TT
     - 29.1 mW
     - 29.1 mW
   * - cell area
     - 6,134.2 um2
     - 6,135.1 um2

Utilization stays at 62.54% (``make check-utilization``), the four chains
shift (``make check-scan-line_decoder``) and SLVT is 9.3% of 45,924 cells.

Top 77
------

``make grt-arb_top`` (4 threads) on the committed sources read::

   stage detailed_placement: wns -0.145 ns tns -72.4 ns hold 0.021 ns failing 1830 slew 330 cap 0 cells 104217 area 14674 um2
   stage scan: wns -0.144 ns tns -56.0 ns hold 0.020 ns failing 1709 slew 166 cap 0 cells 104939 area 16656 um2
   stage tree: wns -0.320 ns tns -291.3 ns hold -0.205 ns failing 2883 slew 181 cap 0 cells 110829 area 17716 um2

Synthesis gave 98,363 cells, and the scan stage four chains of 6,123 and
6,124 flops. The tree stage's setup and hold repair was still running when
these figures were taken.

The tree stage's worst paths were read on a copy of the stage stopped after
the tree (same script, 4 threads). The worst clk_core path ends on a clock
gate's enable, from ``u_arbiter1.u_decide.op_first[27]``::

   535.965 ^ _166865_/GCLK (ICGx1_ASAP7_75t_L)
   626.383 ^ u_arbiter1.u_decide.op_first[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  1674.017 ^ _166858_/ENA (ICGx1_ASAP7_75t_L)
  1387.619 ^ _166858_/CLK (ICGx1_ASAP7_75t_L)
  -319.687   slack (VIOLATED)

The launching flop sits behind a clock gate and two more buffer levels, so
its clock comes 180 ps after the capturing gate's, which the tree builder
places among the register leaves (446 ps). Of the 401 failing endpoints in its report, 72
are ``u_arbiter1``'s ``link_built`` flops and 57 ``u_arbiter0``'s
``last_write_copy``, whose paths start at gated flops of the decide stage in
the same way. The same late gated branches give the scan shift hold misses
into flops behind clock gates.

A second copy built the tree without ``-no_insertion_delay``, with the
decoders' clock pins held off the tree and hung on register leaves
afterwards. The builder then gave the registers a tree of their own behind
four delay buffers (flops at about 608 ps) and left the clock gates on the
first tree (gate clocks at about 380 ps), so the enables lost time instead::

   stage tree: wns -0.409 ns tns -245.2 ns hold -0.246 ns failing 3265 slew 181 cap 0 cells 110942 area 17735 um2

Its worst clk_core paths are a decoder's ``scan_out`` into a top port
(-0.409 ns) and gate enables from ``u_arbiter0.store_drained_write[0]``
(-0.354 ns). The flow keeps ``-no_insertion_delay``. Late enables of the
decide stage's gated registers, or a tree that hangs each gate higher than
the register leaves, are the causes left to work on. Neither was run.
