Top floorplan and placement
===========================

The top was taken through synthesis, floorplan, power grid and placement::

   make place-arb_top

Inputs of this run: ``rtl/arb_top.sv`` and its units, with a port-level model
of ``line_arbiter`` and ``rf_channel_state`` (registered inputs and outputs and
one 64x64 register file each, about 700 cells an arbiter), because the arbiter
RTL was not yet readable when the run started. The line_decoder abstract was an
estimate of 150 x 100 um with its pins on one face, since no placed decoder
existed. Timing is at SS with 5% derates (10% on the register file), ideal
clocks and placement parasitics, so every figure here is an estimate and will
move with the real arbiter and decoder views.

Floorplan
---------

Positions come from two constraint graphs. Left-of edges run PHY, keep-out
(15 um), a 5 um channel, decoder column, 12 um channel, decoder column, east
column (42 um). Below edges run south row, spine, north row. The longest paths
give x 110 and 272 for the decoder columns, y 132 for the north row and a die
of 464 x 232 um, snapped to 464.022 x 232.2 um (sites and rows) with the
decoders at x 110.16 and 272.16 and y 132.03 (0.432 um grid, M5 tracks on the
site grid). The floorplan prints::

   outline: top logic 2992 um2 (register files 468) in 40621 um2 outside the decoders, phy and keep-out: 7%
   spine: 666 M4 tracks
   spine: 500 M6 tracks
   spine: 1166 horizontal tracks on M4 and M6 in 32.0 um for about 550 signals (47%)

The outline is therefore set by the decoders, the PHY with its keep-out and the
spine's tracks, not by the top's area. A synthesis of the top with the arbiter
RTL as it now stands gave 77,497 cells and 11,090 um2 (18,018 flops, 6,300 in
each arbiter), which is 27% of the free area and still fits the outline, but
each arbiter's 150 x 32 um spine section (4,800 um2) can no longer hold its
logic at 60% density. This is a finding for the top's cell budget (16,500
planned, 33,000 locked).

Placement
---------

The first run used timing-driven global placement. Its virtual repair found
15,392 slew violations and buffered 55,248 times, and the placer inflated the
cell area by 180% (``Final placement area: 10289.29 (+180.13%)``). The sparse
top logic was spread away from its pins and the worst slack after placement
was -4.037 ns. Placement is now driven by wire length alone, and
``repair_design`` and ``repair_timing`` follow.

A second fault came from freeing ``test_mode`` for the resizer. The reset
synchronizers' test bypass then joins ``rst_ahb_n``, with its 900 ps input
budget, to core registers under the 941 ps crossing bound::

   Startpoint: rst_ahb_n (input port clocked by clk_ahb)
   Endpoint: u_arbiter1.cfg_valid$_SDFFE_PN0P_
       -863.7   slack (VIOLATED)

No functional path does this, so ``test_mode`` stays at 0 and only ``scan_en``
is freed.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - worst slack after placement (ns)
     - stage reached
   * - 1
     - timing-driven, 180% inflation
     - -4.037 (before repair)
     - stopped in ``repair_timing`` (4,276 failing endpoints)
   * - 2
     - wire length, ``test_mode`` free
     - -3.722 (before repair)
     - stopped, test bypass path found
   * - 3
     - wire length, ``test_mode`` at 0
     - -3.737 (before repair)
     - ``repair_design`` done (1,486 buffers), no result from ``repair_timing`` after 13 minutes

The slack before repair is set by nets whose synthesis buffers were removed and
not yet rebuilt, so it says little. No run reached detailed placement, so there
is no ``3_place.odb``, no keep-out report from a placed database, no WNS after
repair and no ``signoff run --early`` on the top yet. The regions were honoured
by the global placer (``Region 'bus_slave' placement finished``).
