Trial synthesis of the decoder window depth
===========================================

The decoder was synthesized at ``WINDOW_DEPTH`` 2, 4 and 8 with the flow's own
script (SS Liberty, clock gates, scan-ready flops, no adder map, ABC mapping for
a 941 ps target). ``sram_window`` was kept as a black box at every depth, so the
window macros and their bank muxes are not counted. The context macro is in all
three rows. The counts are from Yosys ``stat`` on the mapped netlist::

   make trial-synth

which runs ``flow/common/synth.tcl`` once per depth with ``-G WINDOW_DEPTH=N``
and ``--blackboxed-module sram_window`` and writes
``build/line_decoder/trial_synthesis.txt``.

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - cells
     - logic cells
     - flops
     - clock gates
     - cell area (um2)
   * - 2
     - 35,083
     - 32,545
     - 6,708
     - 118
     - 5,173.8
   * - 4
     - 35,041
     - 32,562
     - 6,710
     - 118
     - 5,167.2
   * - 8
     - 34,832
     - 32,265
     - 6,712
     - 118
     - 5,140.8

Logic cells leave out buffers and tie cells. The cell area includes the context
macro (688 um2).

The value nearest the specification's estimate of 26,000 cells is
``WINDOW_DEPTH`` 8, not 4. The difference between the three depths is under 1%
of the count, because the depth only widens the window address and the slot
arithmetic. Depth 8 would double the window SRAMs and is not built. All three
counts lie about 34% above the estimate, so the planned size of the decoder is
to be corrected to about 35,000 cells rather than the depth changed. The locked
ceiling of 52,000 cells still holds.

The full synthesis at depth 4 with the window macros (``make synth-line_decoder``)
gives 34,829 cells, of which 3,223 (9.3%) are SLVT.

Not checked here: the counts rest on the RTL as it stood at this run, and the
RTL of the decoder was still changing.
