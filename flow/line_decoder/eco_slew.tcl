source flow/common/openroad.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
fconfigure stdout -buffering line

# Slew repair on the routed and polished decoder, after the main ECO, each step in a session of its own:
#   repair   buffers where an extracted slew misses the limit -> 5_5_slew_repaired.odb
#   route    every signal net routed again along its guide -> 5_5_slew.odb
#   report   extraction and reports of 5_5_slew.odb -> 5_5_slew.spef
set step $::env(ECO_STEP)

proc read_routed {db} {
  global dont_use
  read_kit_corners {SS FF}
  read_db $db
  set_corner_slow
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */SDFH*]
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}

proc report_electrical {stage} {
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# the threshold swaps of the polish step leave the wires as routed, so the main ECO's extraction holds
if {$step eq "repair"} {
  read_routed $results/5_4_polish.odb
  read_parasitics $results/5_3_eco.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners polished
  report_electrical polished
  report_check_types -max_slew -violators > $results/5_5_slew_before.rpt
  eco_begin
  repair_design -slew_margin 5 -max_utilization 76
  report_corners repaired
  report_electrical repaired
  eco_end 5_5_slew_repaired
  exit
}

# Every signal wire is removed and the block routed again along the kept guides, as in the main ECO.
# Started from the kept wires, the router stood at 856 violations after two rounds of 22 minutes and
# then stopped with DRT-1231 on the SI pins of two flops that the repair had not touched.
if {$step eq "route"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  read_db $results/5_5_slew_repaired.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
  eco_clear_wires
  detailed_route -output_drc $results/5_5_slew_drc.rpt -drc_report_iter_step 10 -verbose 1
  save_stage 5_5_slew
  puts "detailed route: [count_route_violations $results/5_5_slew_drc.rpt] violations"
  exit
}

if {$step eq "report"} {
  read_routed $results/5_5_slew.odb
  write_parasitics $results/5_5_slew.spef
  read_parasitics $results/5_5_slew.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners slew
  report_electrical slew
  report_check_types -max_slew -max_capacitance -violators > $results/5_5_slew_electrical.rpt
  exit
}

utl::error FLW 75 "unknown slew ECO step $step"
