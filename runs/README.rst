Runs
====

Each row is one run of the decoder flow. Timing is at SS with 5% derates (10% on
the SRAM arcs), ideal clocks and placement parasitics, so hold is not yet
meaningful. Every figure rests on the typical-only SRAM views and is an estimate.
Overflow is from ``global_route -allow_congestion`` on the placed database. No
run has been routed in detail yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
     - record
   * - 1
     - ``make place-line_decoder``, no ``repair_timing``
     - placement
     - -0.223
     - -20.18
     - +0.006
     - not measured
     - none
     - 8,110, 53%
     - 01_decoder_placement.rst
   * - 2
     - ``make place-line_decoder``
     - placement
     - -0.124
     - -6.28
     - +0.006
     - 0
     - none
     - 8,135, 53%
     - 01_decoder_placement.rst
   * - 3
     - ``make ci-flow``
     - placement, floorplan check
     - +0.003
     - 0.000
     - +0.006
     - 0
     - none
     - 8,168, 53%
     - 01_decoder_placement.rst
   * - 4
     - ``make ci-flow image-line_decoder``, run twice with the same figures
     - placement, floorplan check
     - +0.037
     - 0.000
     - +0.006
     - 0
     - none
     - 8,082, 53%
     - 01_decoder_placement.rst

The trial synthesis of the window depth is recorded in trial_synthesis.rst, and
the flow's own checks on bad inputs in 02_flow_checks.rst.
