Project checks
==============

The project's own checks measure what the ``signoff`` command does not. Each
is a make target in ``flow/checks.mk``, reads the build results, prints one
``PASS`` or ``FAIL`` line with its figure and limit, and exits non-zero on a
failure. A missing or unreadable input fails the check by name.
``make signoff-checks`` runs all twelve and lists the failures at the end, and
``make check-bad-cases`` runs every bad input in tests/cases and requires each
to be rejected with a ``FAIL`` line. ``OUT`` names the results folder
(``build/checks`` by default), and each input can be named on the command line
(for example ``SLVT_LD_NETLIST=build/line_decoder/synth.v``).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - limit, from
     - bad input
   * - ``check-latency``
     - RTL, by the latency probe (Verilator)
     - 17 cycles for first copies and held runs, the plan, Latency
     - latency_held_run_over.log, a held run of 18 cycles
   * - ``check-scan-line_decoder``, ``check-scan-arb_top``
     - final netlist and the chain file of the scan stage, simulated in
       Icarus with the kit's cell models at the 10 ns shift period
     - every chain shifts its length plus 64 bits with its stated inversions,
       the plan, Scan
     - a chain file with a chain one flop short, one with an even inversion
       count on an odd chain, and a netlist with a broken chain
   * - ``check-xprop``
     - RTL of ``arb_top`` in Icarus with every register unknown, resets of
       the plan's minimum lengths
     - no unknown control output at any edge after the first reset, the
       plan, Verification
     - a copy of ``line_arbiter_fifo`` whose count is left out of reset
   * - ``check-slvt-line_decoder``, ``check-slvt-arb_top``
     - final netlist, instances by name suffix
     - SLVT at most 35% of standard cells, the plan, Threshold voltages
     - slvt_share_high.v, 2 of 4 cells SLVT with taps, fill and decap beside
       them
   * - ``check-utilization``
     - final decoder database, areas by class
     - 53% with the tolerance of 3% in the decoder targets, the plan,
       Decoder outline
     - utilization_high.json, 58.1%
   * - ``check-channels``
     - DEF written from the top database, sizes from the PHY and decoder LEF
     - channels between facing partitions at most 12 um, the plan, Floorplan
     - channels_wide.def, two channels of 14 um
   * - ``check-keepout-routed``
     - report of scripts/keepout_report.tcl on the routed top
     - nothing inside either PLL keep-out on M1 to M7, the plan, PHY and
       keep-out
     - keepout_routed_wire.rpt, a routed wire and via inside
   * - ``check-phy-ir``
     - report of the PHY-pin IR script
     - 12.6 mV (2% of 0.63 V) with 50 mA, the plan, Power and IR drop
     - phy_ir_over_limit.rpt, 13.40 mV
   * - ``check-phy-views``
     - PHY LEF and Liberty views
     - clock-to-out 40 to 180 ps, the plan, Verification
     - rx_phy_ss_200ps.lib
   * - ``check-clock-trees``
     - clock-tree database of each level, at SS with propagated clocks, and
       the decoder's insertion delay
     - none in the plan, figures only
     - clock_tree_decoder_unclocked.rpt, a decoder pin with no clock

Every bad input was rejected on the last run of ``make check-bad-cases``
(2.5 s). The scan shift and four-state checks also run a control that must
pass: tests/scan/scan_case.v, whose two chains hold flops of all three
flavors, an inverter in the chain and a clock gate that is closed in
function, and the unaltered ``line_arbiter_fifo`` in the same harness as its
bad copy.

Scan shift
~~~~~~~~~~

The script drives ``test_mode`` and ``scan_en`` high, holds every reset
input inactive, shifts random bits into each ``scan_in`` for twice the longest
chain plus 64 cycles and samples each ``scan_out`` before every rising edge.
A chain passes when every bit after the first ``length`` cycles equals the bit
shifted in ``length`` cycles earlier, inverted when the chain's inversion count
is odd, so a chain one flop short or long fails on every bit. When a chain
fails, the shift and polarity that fit best are reported. The kit's cell
models are for RVT only, so the LVT and SLVT models are copies with the name
changed. The kit's fakeram models are read without their timing checks.

Icarus is used because Verilator 5.046 compiles the kit's flop primitives but
loses their order. In a two-flop shift register the second flop took the first
flop's new value::

    Icarus      2000 si 0 q1 0 q2 0      3000 si 1 q1 1 q2 1
    Verilator   2000 si 0 q1 0 q2 1      3000 si 1 q1 1 q2 0

Four-state run
~~~~~~~~~~~~~~

The harness tests/xprop/xprop_tb.sv applies all three resets together at
their minimum lengths (``rst_core_n`` and ``rst_phy_n`` 14 ns,
``rst_ahb_n`` six ``clk_ahb`` cycles), then each reset alone, with about 700
core cycles of lane traffic, AHB transfers and credits after each. From the
first release it samples ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` at every
``clk_ahb`` edge, ``rec0_valid``, ``rec1_valid``, ``rec0_ready`` and
``rec1_ready`` at every ``clk_core`` edge, and the PHY's ``lane_en``. The PHY
model of the testbench uses queues of class handles, which Icarus does not
support, so the harness has its own PHY model that plays lane words built by
the reference model.

Icarus 13 cannot elaborate ``line_arbiter_decide``, so the run stops before
simulation and the check fails::

    rtl/line_arbiter_decide.sv:434: error: This assignment requires an explicit cast.
    rtl/line_arbiter_decide.sv:440: error: A reference to a net or variable (`j') is not allowed in a constant expression.
    rtl/line_arbiter_decide.sv:567: assert: ../elab_lval.cc:1406: failed assertion rc

The constructs are a conditional of two ``op_kind_t`` values assigned to an
enum without a cast (line 434), and a variable bit select of a member of the
packed struct ``channel_state_t``, read at line 440 and written at line 567,
where Icarus aborts. The same selects stand at lines 634, 636, 637, 726, 728,
757 and 759, which Icarus does not reach. Every other RTL file elaborates
alone. Verilator is not a fallback because it models two states only.

A run of the same harness on the RTL as elaborated by Yosys (read_slang,
proc) did simulate, but it is not a four-state model of the RTL.
``lane_fifo``'s write-side state has no reset and leaves an unknown state by
its case default in RTL simulation. Yosys drops that default because the four
states cover every encoding, so the state stayed unknown, reached
``drop_request`` and kept ``ahb_irq`` unknown once ``IRQ_ENABLE`` was
written. That run is not part of the check.

Results
-------

The runs below used 3 threads. The final netlists and databases do not exist
yet, so the checks that need them were run on the latest stage that does,
by naming it on the command line.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - figure
     - result
     - time
   * - latency
     - RTL
     - first copy 13, held run 17 cycles
     - PASS
     - 22 s
   * - scan, decoder
     - netlist of 4_1_scan.odb
     - 4 chains of 1,691, 1,691, 1,691 and 1,692 flops
     - PASS
     - 287 s
   * - scan, decoder
     - netlist of 4_2_cts.odb
     - the same chains
     - PASS
     - 318 s
   * - scan, top
     - none
     - no stitched top netlist
     - FAIL
     -
   * - four-state
     - RTL
     - Icarus cannot elaborate line_arbiter_decide
     - FAIL
     - 1 s
   * - SLVT, decoder
     - synth.v
     - 5,906 of 35,411 cells, 16.7%
     - PASS
     - 1 s
   * - SLVT, decoder
     - netlist of 4_2_cts.odb
     - 4,516 of 44,543 cells, 10.1%, 1,822 taps left out
     - PASS
     - 1 s
   * - SLVT, top
     - synth.v
     - 8,956 of 85,396 cells, 10.5%
     - PASS
     - 1 s
   * - utilization
     - 3_place.odb
     - 52.66%
     - PASS
     - 1 s
   * - utilization
     - 4_1_scan.odb
     - 56.12%
     - FAIL
     - 1 s
   * - utilization
     - 4_2_cts.odb
     - 61.88%
     - FAIL
     - 1 s
   * - utilization
     - 5_1_grt.odb
     - 62.14%
     - FAIL
     - 1 s
   * - channels
     - top 2_pdn.odb
     - 11.826 um between the decoders of each row, 5.160 um from the PHY's
       keep-out to ``u_decoder_b0``
     - PASS
     - 1 s
   * - keep-out
     - top 2_pdn.odb, not routed
     - nothing inside, 91,355 instances and 113,321 shapes searched
     - PASS
     - 4 s
   * - PHY IR
     - none
     - no report of the PHY-pin IR script in the build
     - FAIL
     -
   * - PHY views
     - views
     - 180, 110 and 40 ps at SS, TT and FF
     - PASS
     - 1 s
   * - clock trees, decoder
     - 4_2_cts.odb, placement parasitics
     - 6,765 registers, mean 0.3440 ns, 0.3188 to 0.3665 ns, skew 0.0477 ns
     - PASS
     - 14 s
   * - clock trees, top
     - none
     - no clock-tree database of the top
     - FAIL
     -

The utilization of 3_place.odb equals that of the floorplan check's report
(52.66%). Scan insertion adds 534 um2 and clock-tree synthesis with timing
repair another 888 um2 of cells, so the decoder stands at 62% against
53 +- 3%::

    core 15421.1 um2: cells 5978.6, taps 53.1, macros 3511.2, fill and decap 0.0 um2 (not counted)
    FAIL utilization line_decoder: 61.88% of the core, limit 53 +- 3%

The decoder's clock figures equal those that the clock-tree stage wrote to
clock_insertion.json (0.3440 ns, spread 0.0477 ns). Arrivals are taken
midway between early and late at the rising edge, and each register counts
under the one clock that reaches it under the mode's case analysis.

Weaknesses and what was not checked
-----------------------------------

- The top's clock-tree report ran only on the top's placed database before
  its tree was built (3_place_repair_design.odb). The code path for the
  decoder pins and the cross-level figure worked, but with no skew limit the
  check printed ``PASS`` for a clk_core skew of 65.6 ns, so an unbuilt tree
  passes it.
- The utilization counts taps, as the plan defines it. Without taps each
  figure is 0.34 points lower.
- The keep-out report's tracing of signal wires and vias was run only on a
  small routed case (tests/cases/keepout_routed_case.tcl, 32 nets), where it
  found the wires and vias that cross a placement blockage. Its run time on
  the routed top is not known.
- The channel check counts the PHY together with its keep-out, as the plan's
  west column does. The spine between the decoder rows is reported, not
  judged.
- The scan check has not run on a top netlist, and the top's chains through
  the four decoders would simulate about 250,000 cells. The shift check
  holds every reset input inactive and checks shift only, not capture.
- The four-state check has not run on the RTL of ``arb_top``.
