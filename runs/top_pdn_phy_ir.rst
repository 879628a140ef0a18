Top power grid and PHY-pin IR drop
==================================

The top grid has M1 and M2 rails, M5 and M6 straps for the top logic, M7 straps
that also cross the decoders to meet their M6 supply pins, and M8 and M9 for
power alone. The PHY's M8 straps meet the M9 straps above them. The block's
supply pins are the bump pads of ``flow/arb_top/bumps.json``: a VDD and VSS pair
over the PHY at (31.5, 20) and (58.5, 20), and 125 other bumps on a 29 um grid,
VDD and VSS alternating, so that each rail has a bump within 41 um. Each 16 um
pad becomes pin shapes on the M9 straps of its net under it.

The drop at the PHY pins is checked on the bare grid: no Liberty is read for
the cells, so the PHY's 50 mA (31.5 mW at 0.63 V, the SS supply) is the only
load. M8 and M9 get 8.4e-3 and 8.9e-3 ohm/um by ``set_layer_rc`` (0.34 and 0.36
ohm a square). The limit is 2% of 0.63 V, 12.6 mV::

   make ir-phy

The floorplan was ``make floorplan-arb_top`` with the line_decoder abstract
estimated at 150 x 100 um (pins on one face, M6 supply straps), because no
placed decoder database existed yet. The grid itself does not depend on the
top's netlist.

First grid
----------

With M9 straps 1.6 um wide on a 6.4 um pitch, the solver read::

   Net              : VDD
   Worstcase IR drop: 1.34e-02 V
   Percentage drop  : 2.12 %
   u_phy,VDD,M1,45.0000,18.0000,0.616615

VSS read 12.5 mV (1.98%). M9 is vertical and the PHY's own M8 straps run east
to west under it, so current reaches the far end of the PHY only down the M9
straps that cross it. Only a quarter of M9 carried each net. Moving the PHY pads
to cover three straps each instead of two made VSS worse (15.6 mV), which points
at the strap resistance, not at the pads.

Fix
---

M9 straps were widened. The technology LEF asks 1.0 um of spacing between M9
wires wider than 1 um over a run of 1.8 um, so narrow gaps are not allowed. At
2.8 um with 1.0 um spacing (7.6 um pitch) each net has 37% of M9, against 25%
before. A 2.0 um strap at 6.0 um pitch (33%) read 10.3 and 12.9 mV, and was not
taken.

.. list-table::
   :header-rows: 1

   * - M9 straps
     - VDD drop at the PHY (mV)
     - VSS rise at the PHY (mV)
     - verdict (12.6 mV)
   * - 1.6 um, 6.4 um pitch
     - 13.4 (2.12%)
     - 12.5 (1.98%)
     - fail
   * - 2.0 um, 6.0 um pitch
     - 10.3 (1.64%)
     - 12.9 (2.05%)
     - fail
   * - 2.8 um, 7.6 um pitch
     - 9.62 (1.53%)
     - 10.73 (1.70%)
     - pass

``scripts/check_phy_ir.py build/arb_top/ir_phy.rpt`` passes on the last grid and
fails on ``tests/cases/phy_ir_over_limit.rpt``, which holds the first grid's
figures.

Two faults were met on the way. Rows and taps were left under the PLL keep-out
(PSM-0069, the taps at x 99.8 um unconnected), since ``cut_rows`` cuts rows
only around macros, so the floorplan now cuts the keep-out's rows itself. The
rail on the die's south edge lost its vias (PDN-0195 at y 0.001 um) and left
the east column's first row floating, so that row is left empty.

Not checked: the drop of the whole block at its workload's power (the ``ir``
check of the sign-off run), the grid's DRC (the V6 and V8 cut pitches follow the
kit's known rules but no GDS was made), and the margin on the real PHY views if
their straps change.
