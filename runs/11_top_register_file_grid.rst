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

Detailed route, finish and sign-off
-----------------------------------

The global route of top 16 was routed by the flow's route stage at twelve
threads: clean after seven rounds (35,424, 4,711, 2,874, 112, 1, 1 and 0
violations) in 2 h 08 min (21:36 to 23:48 UTC), at a peak of 32.6 GB. The
finish took 9 minutes and the GDS half a minute. Then
``signoff run signoff/arb_top.toml --record --out build/arb_top/signoff -j 10``
ran whole from 23:58 UTC for 80 minutes, with flat timing and the project's
checks beside it::

   SIGNOFF FAIL arb_top (not signed off): 22 passed; failed: ir;
     open: size, parasitics, slack, clocks, electrical, levels

IR now passes, and fails only because its pending row is still listed
(``nothing fails under the pending row``); the row is removed. Every other
miss stands under its pending row.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top 13 (runs/10_top_reroute.rst)
     - this route
   * - IR drop, VDD / VSS, with the workload
     - 8.30% / 7.68% at a register file
     - 1.66% (11.6 mV) / 1.77% (12.4 mV), pass
   * - setup WNS SS / FF, func (ns)
     - -3.199 / -1.895
     - -3.100 / -1.779
   * - failing setup endpoints at SS, func
     - 6,975
     - 6,983
   * - hold SS, func (ns, endpoints)
     - -0.144 (247)
     - -0.011 (16)
   * - hold SS, shift (ns, endpoints)
     - -0.292 (437)
     - -0.291 (197)
   * - hold FF, func (ns)
     - -0.102
     - -0.010
   * - removal SS, shift (ns)
     - -0.083
     - -0.078
   * - slew pins over at SS, worst
     - 2,355, 1.354 ns
     - 2,333, 1.481 ns
   * - port skew at SS (ns), clock slew at TT (ps)
     - 0.108, 81.4
     - 0.112, 83.0
   * - power (estimate)
     - 73.2 mW
     - 73.4 mW

The func hold misses left are AHB write-data inputs into ``u_cfg_bridge``
(``ahb_hwdata[8]`` worst) at SS and arbiter queue paths at FF; the shift hold
worst is a scan path into a lane FIFO's storage. The worst slew is on the
enables of clock gate ``_143904_`` and its clone, whose driver ``_079728_``
carries 78.8 fF against 46.1 fF; no repair runs after routing.

Flat timing of both levels from the same database (``scripts/flat_timing.tcl``
in sta, each corner in its own session)::

   corner SS
   worst max slack -3099.484 ps, total -10188300.662 ps, failing endpoints 10326
   worst min slack -23.072 ps, total -161.843 ps, failing endpoints 17
   corner FF
   worst max slack -1779.236 ps, total -3763647.570 ps, failing endpoints 8199
   worst min slack -35.407 ps, total -821.218 ps, failing endpoints 192

Its worst FF hold is at the output ports ``rec1_ready`` and ``rec1_valid``
(-35.4 ps), where the sign-off run's output hold check passes; why the two
differ was not read. The project's own checks on the same database::

   PASS scan arb_top: 4 of 4 chains shift the pattern, 64 bits beyond each chain's length   (3,887 s)
   PASS phy_pins: 10 of 10 serial inputs overlap their PHY pin with no other load
   PASS slvt arb_top: SLVT share 7.2% of 107249 cells, limit 35%
   PASS keepout: 0 cells, rows and shapes inside the keep-outs, limit 0

The routed picture in the README was drawn again from this GDS.

Not done
--------

- No repair runs after routing, so the slew misses and the last hold misses
  stay; the clock-gate enable net above is the first to mend, at the tree
  stage with ``repair_design`` after the hold repair.
- Top size and setup are unchanged by this layout; they need the arbiters to
  keep only record headers, which changes the plan.
