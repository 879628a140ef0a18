Register-file power grid, and the top laid out again
=====================================================

The first top sign-off run with a workload missed static IR at the two
channel-state register files, 8.3% on VDD and 7.7% on VSS against 2%
(runs/10_top_reroute.rst). This record gives the cause, the register-file grid
that the power-grid stage now draws, and the top laid out again with it from
the power grid on, with the tree stage's two hold repair calls. Every figure
rests on the typical-only SRAM views and is an estimate.

Cause
-----

The power list of that sign-off IR run gives each register file 8.36 mW, about
12 mA at 0.7 V; the plan's macro table had estimated 2.5 mW. The macro's supply
pins are 18 M4 rails per net, 8.17 um long. The core grid's M5 stripes have a
10.8 um pitch, so one 0.12 um stripe per net crosses the 8.36 um wide macro.
The currents that the sign-off IR run writes for each wire show all of the
macro's current rising through that one stripe: 3.8 mA through a single M5 to
M6 via at one M6 stripe, and 1.7 mA along that M6 stripe to the next M7 stripe
10.8 um away.

Register-file grid, judged on the bare grid
-------------------------------------------

The register-file grid in flow/arb_top/pdn.tcl was tried in five forms on the
floorplan database (20:50 to 21:00 UTC). Each form ran the power-grid stage and
then OpenROAD's ``analyze_power_grid`` by hand with only the two register files
drawing, 8.36 mW each, and with the layer and via resistances that the sign-off
IR run sets (read from its run script). Drop is the worst on the net:

.. list-table::
   :header-rows: 1

   * - register-file grid
     - VDD drop
     - VSS drop
   * - none of its own (the grid of runs/10): core M5 stripes, M4 to M5 vias
     - 8.23%
     - 7.63%
   * - M5 straps at 1.08 um pitch, M5 to M6 vias
     - 5.37%
     - 5.39%
   * - M5 straps at 1.08 um, M7 straps at 4.0 um
     - 2.15%
     - 1.92%
   * - M5 straps at 1.08 um, M7 straps at 2.0 um
     - 1.67%
     - 1.40%
   * - M5 straps at 1.08 um, M6 straps at 2.7 um, M7 straps at 4.0 um (taken)
     - 0.94%
     - 0.81%
   * - M5 straps at 1.08 um, M6 straps at 2.7 um, M7 straps at 2.0 um
     - 0.80%
     - 0.65%

The first row comes within 0.1% of the sign-off run's 8.30%, so the bare-grid
figures can rank the forms. The taken form has its own M6 straps, since the
core's M6 stripes (10.8 um pitch, two per net over the macro) and the M6 to M7
step were the second bottleneck, and M7 straps every 4.0 um up to the core's
M8 straps at 6.4 um. The wider M7 pitch of the two forms with M6 straps leaves
more M7 free over the macro for 0.14% more drop. pdngen draws the straps inside
the macro's outline and cuts the core's M5 and M6 stripes over the macro and
its 2 um halo; the core's M6 stripes then end at the M7 stripes on either side.

The top laid out again
----------------------

With the new grid, the top's stages from the power grid to global route ran
from the same floorplan database with the flow's scripts as committed, at 14
threads (21:09 to 21:34 UTC). The straps take no placement sites, and
placement, scan and the tree come out as in top 14 and 15: the tree stage
ends at setup -2.405 ns and hold -0.003 ns at SS on placement parasitics, with
13,363 and then 3,362 hold buffers from its two repair calls.

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS SS (ns)
     - hold SS (ns)
     - hold FF (ns)
     - slew pins over
     - overflow
   * - top 15, grid of runs/10
     - -2.917
     - +0.007
     - -0.011
     - 947
     - 0
   * - top 16, register-file grid
     - -2.898
     - +0.007
     - -0.023
     - 967
     - 0

M5 use over the core falls from 7.55% to 7.52%, M6 from 21.7% to 21.1%, and
M7 rises from 0.37% to 0.44%. The PHY-pin check on the bare grid is unchanged
(``make check-phy-ir``: 9.62 mV VDD, 10.68 mV VSS against 12.6 mV).

The same by-hand ``analyze_power_grid``, with every instance of the
global-route database set to its power from the sign-off workload of
runs/10 (103,725 of the names match, 73.2 mW), gives 1.59% (11.1 mV) on VDD
and 1.77% (12.4 mV) on VSS, both now worst at the PHY's own supply pins; the
register files fall to 6.4 and 6.6 mV. Run the same way on the tree database
of top 15 it gives 8.25%, against the sign-off run's 8.30%.
