Integration
===========

Walhalla-ARB is delivered as one hard block, ``arb_top``, 464 x 232 um, with
its four ``line_decoder`` partitions and the receive PHY macro inside. The
chip places it four times, once per feed group. The block's floorplan, pins
and budgets are derived in Plan.

Hand-off views
--------------

Every view is built by make from a clean checkout with the installed tools,
as far as the layout has gone in the release.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - in this release
   * - GDS
     - ``arb_top`` with the four decoders merged in, PHY and SRAMs as
       references to their own views
     - not yet, built after routing
   * - LEF
     - outline, pins, routing obstructions on M1 to M7, supply straps on M8
       and M9
     - from the placed database, obstructions final after routing
   * - Liberty
     - timing model of ``arb_top`` at SS, TT and FF
     - not yet, built from the routed database
   * - netlist
     - Verilog of ``arb_top`` and ``line_decoder``
     - placed netlist
   * - SPEF
     - parasitics of both levels
     - not yet, built after routing
   * - SDC
     - constraints of ``arb_top`` in modes ``func`` and ``shift``
     - yes
   * - PHY views
     - LEF, Liberty at SS, TT and FF, Verilog stub and bench model of
       ``rx_phy``, written from the PHY's requirements and used unchanged
     - yes

Placement and pins
------------------

The views are for orientation R0. The block must stand with its south edge on
the die edge, because the PHY's serial pins (``phy_rx_p``, ``phy_rx_n``,
``phy_refclk_p``, ``phy_refclk_n``) leave under the PHY in the south-west
corner toward the package. The record links leave on the east edge toward the
trigger engine, the AHB-Lite slave on the north edge over the west column, and
clocks other than ``clk_ahb``, resets other than ``rst_ahb_n``, and the test
ports on the west edge. The full pin list by side is in Plan (Pins).

Supply and bumps
----------------

The block takes VDD and VSS from straps on M8 and M9. A VDD and a VSS bump
must stand directly over the PHY, west of its PLL, because its 50 mA cannot
meet 2% at its pins from farther away. The rest of the block is fed from bump
pairs at the centres of eight 116 x 116 um tiles of the outline (x = 58, 174,
290, 406 um, y = 58, 174 um). The IR budget of the block (3% per rail, 1.0% in
the decoders and 2.0% in the top) holds only with these sites, so chip
integration confirms them or gives the block its real sites.

Ports
-----

The ports are specified in Walhalla-ARB interface (Block ports, Record link).
The chip must meet the block's port budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - the chip's share of the period
   * - ``rec0_*``, ``rec1_*``
     - ``clk_core``
     - 376 ps for output delay and for the credit input delay
   * - ``ahb_*``
     - ``clk_ahb``
     - 900 ps for input and output delay
   * - ``scan_in``, ``scan_out``, functional use
     - ``clk_core``
     - 376 ps for input and output delay; the ports are idle
   * - every port, ``test_mode`` and ``scan_en`` set
     - shift clock, 10 ns
     - 6 ns for input and output delay

Budgets count from the mean clock arrival at the block's port registers, and
the minimum delays are 0. The block is timed with a BUFx2 driving each input
and 5 fF on each output.

The trigger engine grants credits. After a core reset and the arbiter's sweep
``recN_ready`` rises with a credit count of 0, and the engine then sends one
``recN_credit`` pulse for each record it can take. A falling ``recN_ready``
means the link has restarted and every credit granted before it is void.

PHY parallel side
-----------------

The PHY macro's parallel side feeds the lane FIFOs. A testbench of the block
drives it in place of the serial pins, through the PHY's bench model. Each
lane n has the pins below.

.. list-table::
   :header-rows: 1

   * - pin of ``u_phy``
     - dir
     - function
   * - ``rx_clk[n]``
     - out
     - lane receive clock, 2.482 ns, kept running through lane reset and
       loss of lock
   * - ``rx_valid[n]``, ``rx_sof[n]``, ``rx_eof[n]``, ``rx_err[n]``
     - out
     - lane word qualifiers
   * - ``rx_bytes[3n+2:3n]``
     - out
     - valid bytes in an end word, 0 means 8
   * - ``rx_data[64n+63:64n]``
     - out
     - lane word, one per ``rx_clk`` cycle, as in Walhalla-ARB interface
       (Frames)
   * - ``lock[n]``
     - out
     - high while the lane is locked
   * - ``rst_n``
     - in
     - parallel-side reset, from ``rst_phy_n``
   * - ``lane_en[n]``
     - in
     - lane enable, from ``PHY_CTRL``

The bench model (``tb/rx_phy_model.sv``) takes frames from one queue per lane
in ``phy_bench_pkg``, which the testbench fills with ``send_frame``. Each
frame gives its bytes, the idle ``rx_clk`` cycles before it and the index of
a word to send with ``rx_err``. The lane locks after 16 ``rx_clk`` cycles
with ``rst_n`` high and the serial pairs and the reference clock driven
differentially. The model then sends each frame one word per cycle, with the
bytes past the end of the frame at 0. A reset or a loss of lock cuts the
frame in flight, and a frame taken from the queue while ``lane_en[n]`` is
low is discarded.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - to provide
   * - ``clk_core``
     - 1.0625 GHz (0.941 ns) in ``func``, 100 MHz in ``shift``
   * - ``clk_ahb``
     - 500 MHz, the AHB fabric clock, asynchronous to ``clk_core``
   * - ``phy_refclk_p``, ``phy_refclk_n``
     - the PHY's reference clock, per the PHY's own requirements
   * - ``rst_core_n``
     - asynchronous, active low, at least 14 ns
   * - ``rst_phy_n``
     - asynchronous, active low, at least 14 ns after the PHY's PLL is
       locked
   * - ``rst_ahb_n``
     - the AHB fabric's reset, asserted and released in step with
       ``clk_ahb``, at least 6 ``clk_ahb`` cycles

Each reset alone leaves the logic of the other domains running (Plan, Each
reset alone). After ``rst_core_n`` is released, ``recN_ready`` rises once
the arbiter's 64-cycle sweep and its register stages have passed, about 71
cycles (67 ns). ``STATUS`` bit 0 rises once every decoder's 256-cycle sweep
is done and a few synchronizer cycles have passed, about 250 ns.

Test mode
---------

``test_mode`` is a static 1 in every test mode and 0 in functional use. With
it set, every internal clock root selects ``clk_core`` and the reset
synchronizers pass the reset ports straight through. ``scan_en`` selects
shift. The 20 chains run from ``scan_in[19:0]`` to ``scan_out[19:0]`` at
10 ns. Chains 0 to 3 are in the top, and chains 4 + 4d to 7 + 4d in decoder d.
The PHY macro is not scanned.

Status of this release
----------------------

Layout stops at placement in this release. Clock tree synthesis, routing,
extraction and sign-off come later, so the block is not signed off. Timing,
IR drop and the SLVT share are known only as the estimates of Plan until the
runs listed in Plan (To be measured) have been made.
