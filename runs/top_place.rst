Top floorplan and placement
===========================

The top is taken through synthesis, floorplan, power grid and placement with
the arbiter RTL and the placed line_decoder's own views::

   make THREADS=6 views-line_decoder
   make THREADS=6 ir-phy place-arb_top

The arbiter RTL changed twice during the session, so the run synthesized a
copy of ``rtl/`` taken at 18:46 UTC (``line_arbiter_decide.sv`` as saved at
18:45), given to make as ``arb_top_RTL``. The decoder views come from
``build/line_decoder/3_place.odb``, with the abstract at 152.388 x 103.95 um
and SS, TT and FF models each written in a session of its own.

Synthesis
---------

The decoder is a black box in the top, but its sources now hold the full RTL.
Two faults followed. Slang stopped on the decoder's SRAM wrappers
(``unknown module 'fakeram_256x64'``), so the decoder's macro libraries are
read at the top's synthesis too. The black-box instances then came out with the
decoder's default parameters written on them, which the netlist reader refuses
(``STA-0171 ... syntax error`` at ``line_decoder #(``), so they are taken off
after synthesis. The block is hardened with the same defaults. The result::

   cells    84383
   flops    20218
   area     12176.2

Floorplan
---------

The outline grows with the real abstract to 468.8 x 240.0 um, with the
decoders at x 110.16 and 274.32 and the north row at y 136.08::

   outline: top logic 11718 um2 and register files 468 um2 in 41950 um2 outside the decoders, phy and keep-out: 28%

The arbiters lost their regions. Each synthesizes to about 4,500 um2 (5,400
with the placement padding) against the 4,550 um2 of its 152 x 32 um spine
section, so at a density of 0.6 each needs about twice its section. The rest
of its logic now goes where wire length takes it: the east column, the
channels and the spine west of the decoders. A region in OpenROAD is closed to
every other cell, which rules out two measures that look harmless.

* The link output stages had the whole east column as their two regions. Cut
  to a 5.4 um strip along their pins, the strips stayed at an overflow of 2.3
  until the placer stopped with ``GPL-0307 RePlAce divergence detected``. They
  now have no region.
* The bus region covered the whole north-west corner above the PHY,
  11,450 um2 for 40 um2 of named registers. With it, the top level had
  23,050 um2 free for 14,370 um2 of padded cells (``Utilization: 62.320 %``,
  ``GPL-0302 Target density 0.6000 is too low``) and the placer diverged at an
  overflow of 0.81. It is now a 24 um band along the bus pins, in the same
  corner, and the top level reads ``Utilization: 45.380 %``.

The lane FIFO region, the keep-out, the PHY and the pins are unchanged. The
power grid was rebuilt for the new outline and the PHY-pin drop still passes::

   ok phy_ir VDD: 9.61 mV (1.52%) at (45.0000 18.0000), limit 12.6 mV at 0.63 V
   ok phy_ir VSS: 10.70 mV (1.70%) at (45.0000 23.0000), limit 12.6 mV at 0.63 V

Placement
---------

Global placement is driven by wire length at a density of 0.6, as argued
above. It reached an overflow of 0.20, diverged once in the last iterations and
went back to its best snapshot (``Revert to iter: 344 overflow: 0.141``).
``repair_design`` took about two minutes and left::

   stage repair_design: wns -3.579 ns tns -11617.8 ns hold 0.027 ns failing 7220 slew 92 cap 0 cells 90169 area 12668 um2

``repair_timing``, bounded to 1,000 path repairs of at most five passes, had
not ended after 12 minutes and was stopped, so the flow now leaves it out. The
placement was resumed from the database saved after ``repair_design``
(``3_place_repair_design.odb``).

Detailed placement then failed (``DPL-0036``) on 279 cells at x 0 to 50 um,
y 40 to 80 um, inside the lane FIFO region. A region's group holds only the
registers whose names match, but the global placer puts their logic inside it
too, and the legalizer admits no cell from outside the group there. Those
cells now join the group before legalization, which left six failing cells,
the input buffers ``input58`` to ``input64`` of the west-edge ports beside that
region. That is where the session ended.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - failing endpoints
     - overflow
     - cell area (um2)
   * - synthesis, buffers removed
     - -11.107
     - -39374
     - 0.004
     - 9145
     - 
     - 11532
   * - global placement
     - not recorded
     - 
     - 
     - 
     - 0.141
     - 
   * - ``repair_design``
     - -3.579
     - -11618
     - 0.027
     - 7220
     - 
     - 12668

Timing is at SS with 5% OCV, ideal clocks, placement parasitics and the SDC's
uncertainty. The global placement line was lost in Tcl's output buffer when
the run was stopped. The flow now sets the output to line buffering.

Not done: ``3_place.odb``, the keep-out check on a placed database, the early
sign-off run, the picture, the worst paths by group and the congestion of the
placed design. At -3.6 ns and 7,220 failing endpoints after ``repair_design``
the WNS goal of -0.047 ns is far off. The worst paths have not been read yet,
so it is not known whether the cause is RTL depth, distance across the die or a
constraint.
