Flow checks on bad inputs
=========================

The decoder flow stops on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro and an unconnected supply, and the floorplan check
rejects a report that breaks the floorplan. Each was run once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``read_constraints`` (flow/common/openroad.tcl)
     - the decoder constraints with ``set_false_path -from [get_ports lane_nothing]`` added
     - ``[ERROR FLW-0001] port 'lane_nothing' not found. (STA-366) in the constraints``, exit 1
   * - ``check_constraints``
     - the decoder constraints without the record output delays
     - the unconstrained ``rec_*`` outputs listed, then ``[ERROR FLW-0002] check_setup found problems in the constraints``, exit 1
   * - ``check_macros``
     - the floorplan database with the context macro moved onto the west window and left PLACED
     - ``FLW-0010`` not fixed, ``FLW-0013`` off the row grid, ``FLW-0014`` overlap, then ``[ERROR FLW-0015] 3 macro placement problems``, exit 1
   * - ``check_power_grid`` in pdn.tcl
     - an early floorplan with the core equal to the die, so the lowest VSS rail lay on the die edge
     - ``[ERROR PSM-0069] Check connectivity failed on VSS.``, exit 1
   * - ``scripts/check_floorplan.py``
     - tests/cases/floorplan_window_r0_bad.json, a placed report with the west window turned R0
     - two failures (orientation MY and pins on the east side), exit 1

The first three were run with ``flow/line_decoder/floorplan.tcl`` or a short
script on ``build/line_decoder/2_floorplan.odb`` and the constraints copied to a
scratch folder. The power grid failure came from the first floorplan of a
stand-in netlist, before the core margins were added. The last is repeated by
``make check-floorplan-cases``, which is part of ``make ci-flow`` and fails if
the check ever passes that report.

Not shown to fail: the supply pin count in pdn.tcl (``FLW-0020``), since every
cell got its supplies from ``global_connect`` in every run.
