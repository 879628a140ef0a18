Arbiter queues, slew limit and timing-driven placement
======================================================

Testbench cases that failed on the arbiter changed its queues and two of its
event counters, and two flow changes moved the placed top. Every figure
rests on the typical-only SRAM and register-file views and is an estimate.
Trials ran with the committed stage scripts through placement at 4 or 5
threads, SS, func, ideal clocks.

Queues
------

Drained records that come back while a commit into a full overload count
repeats are not taken, so all of them land in the drained queue. With four
to seven due, the bench's arbitration runs lost one record and, from six on,
sent another twice with a wrong payload (``+test=arbitration``, both ports,
34 misses each on f9ea222). The drained queue now holds eight headers and the
drained store nine payloads, and a drain command waits while the commands of
the last seven cycles and the queued records number eight. A second case
brings eleven drains due behind a replay, and a copy of the arbiter that
counts each drain for six cycles instead of seven stops on the queue's
assertion::

   %Error: line_arbiter_fifo.sv:52: Assertion failed in arb_top_tb.dut.u_arbiter0.u_decide.u_drained:
   ... push into a full queue of 8

A failing frame whose report followed a frame without records was never
withdrawn (``+test=failures +failing_behind``, a listed miss). Three reports
in three cycles overran the two report entries, and with four entries the
case still failed: a live record of the next frame beside a report was
decided ahead of it, so the good report closed the next frame and the failed
report found none open. The decoder sends a report in the cycle after its
frame's last record at the earliest. Live records now wait while the line's
oldest report has no record ahead of it, and each line keeps four report
entries. The drain cases pass, and the report case came off the known
misses. It went back on once the case let the records on either side of the
empty frame leave the decoder in consecutive cycles (needed to reach every
report entry of every decoder): the decoder then sends the empty frame's
report a cycle after the next frame's first record whenever an earlier
report leaves in between, which the arbiter cannot tell from a record ahead
of the report. That is a decoder fault and is not fixed here.

The co-simulation against the earlier sources resets both units where the
revised arbiter holds back a drain (1 to 8 times in 20 to 40 million
cycles), and applies the report-order fix to the earlier queue before it
compares. It passed for seeds 1, 4, 7 and 11 at drain latencies 4 to 6
(20 million cycles each, against f8de8d4) and for 40 million cycles against
the frozen arbiter.

Event counters
--------------

The arbiter counted an overload gap record in ``GAPS`` and a gap declared
without a credit as one ``OVERLOADS`` event, where the reference model counts
the declared gap in ``GAPS`` and only numbers that commit without a credit in
``OVERLOADS``. The interface now defines every counter. The bench reads both
counters around a gap declared without a credit (``+test=arbitration``) and
exactly around an overload gap record (``+test=failures``), and four runs
failed on df45471 (for example ``GAPS rose by 0, expected 1``). The
co-simulation applies the same change to the earlier decision; without it
the two units part at a counter read in cycle 37,911.

Slew limit
----------

The worst placed path of top 33 was a ``scan_in`` port's 500 um wire into
decoder b1 with no buffer, 543 ps of wire and a 1.6 ns slew at the
decoder's pin. The decoder and register file views set no limit on their
inputs, so ``repair_design`` never saw it. The top's func constraints now
set the specification's 0.32 ns on every pin. Top 34 buffers the wire, and
its worst path is the arbiter's again. At placement the limit also counts
the register files' ``wmask_in`` pins on the one tie cell and the unstitched
``scan_out`` ties, which the global route stage's ``repair_tie_fanout`` and
the scan stage take up.

Timing-driven placement
-----------------------

With the larger drained store, the wire-driven placement put the link
output registers about 150 um from the decision that loads them (three
``BUFx16f`` wire buffers on the worst path of top 35, about 155 ps). Global
placement now runs timing-driven and drops the virtual repair after each
timing pass (``-keep_resize_below_overflow 0``), so that only the net
weights stay and the netlist is not inflated as in the first top runs.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - global placement
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 33
     - 49772f8
     - wire-driven
     - -0.358
     - -440
     - 2,502
     - 85,148
   * - top 34
     - 49772f8, slew limit
     - wire-driven
     - -0.318
     - -393
     - 2,390
     - 85,148
   * - top 35
     - 9560f6d (drained queue), slew limit
     - wire-driven
     - -0.565
     - -613
     - 2,610
     - 89,922
   * - top 36
     - as top 35
     - timing-driven
     - -0.275
     - -329
     - 2,040
     - 89,922
   * - top 37
     - 0a99245 (report order), slew limit
     - wire-driven
     - -0.657
     - -625
     - 2,665
     - 91,762
   * - top 38
     - as top 37
     - timing-driven
     - -0.329
     - -407
     - 2,602
     - 91,762
   * - top 39
     - 8f22d07 (event counters, committed sources and flow)
     - timing-driven
     - -0.314
     - -366
     - 2,153
     - 91,465

The worst paths of tops 38 and 39 start at the register file's read data and
end in the decision's outputs, as before. Top 38 went on through scan, the
clock tree and global route (8 threads, 04:47 to 05:47 UTC) with no
overflow: setup -0.407 ns at SS (TNS -597 ns) and -0.216 ns at FF, against
-0.404 and -0.224 ns for top 32. Hold at that stage misses by 0.125 ns at SS
and 0.094 ns at FF on scan paths into the link output registers, whose gated
clock branch is about 200 ps later than the launching one; the ECO stage's
shift-mode repair takes such paths.

Not done
--------

The queues cost about 6,600 cells (85,148 to 91,762), mostly the three
added drained slots of 256 bits in each arbiter, so the cell count moves
further from its ceiling. Neither top 38 nor top 39 was routed. The Murphi pipeline model has no drained queue and no
credits, so the drain wait is not in it.
