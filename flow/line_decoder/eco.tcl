source flow/common/openroad.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
fconfigure stdout -buffering line

# ECO on the routed decoder, each step in a session of its own, in this order:
#   extract  5_2_route.odb -> 5_2_route.spef
#   repair   slew, setup and hold with scan_en free -> 5_3_eco_repaired.odb
#   route    every signal net routed again along its guide -> 5_3_eco.odb
#   report   extraction and reports of 5_3_eco.odb -> 5_3_eco.spef
#   polish   threshold swaps on 5_3_eco.odb, wires unchanged -> 5_4_polish.odb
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

# extraction rewrites the wires in memory and drops the router's patches, so it never shares a session
# with a database that is written afterwards
if {$step eq "extract"} {
  read_kit
  read_db $results/5_2_route.odb
  write_parasitics $results/5_2_route.spef
  exit
}

# scan_en has the shift mode's minimum delay here, and hold toward the SE pins is repaired in both modes
# at once. The margins allow for the routing that follows: a first ECO with 5 ps of each came back from
# a new global route and detailed route 15 ps short of setup and 8 ps short of hold at FF.
if {$step eq "repair"} {
  read_routed $results/5_2_route.odb
  read_parasitics $results/5_2_route.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners routed
  report_electrical routed
  eco_begin
  report_corners incremental
  repair_design -slew_margin 10 -max_utilization 74
  report_corners design
  # buffer removal reconnects nets whose routes the incremental global route cannot follow (GRT-0703)
  repair_timing -setup -setup_margin 10 -max_utilization 74 -skip_buffer_removal
  report_corners setup
  repair_timing -hold -hold_margin 12 -max_utilization 76
  report_corners hold
  report_electrical repaired
  eco_end 5_3_eco_repaired
  exit
}

# the router alone, without libraries or parasitics, to keep its memory down
if {$step eq "route"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  read_db $results/5_3_eco_repaired.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
  eco_clear_wires
  detailed_route -output_drc $results/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  save_stage 5_3_eco
  puts "detailed route: [count_route_violations $results/5_3_eco_drc.rpt] violations"
  exit
}

# reports at SS and FF with extracted parasitics, scan_en free and then in functional mode
if {$step eq "report"} {
  read_routed $results/5_3_eco.odb
  write_parasitics $results/5_3_eco.spef
  read_parasitics $results/5_3_eco.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners eco
  report_electrical eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_3_eco_electrical.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $results/5_3_eco_timing.rpt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $results/5_3_eco_timing.rpt
  report_corners func
  report_design_area
  exit
}

if {$step eq "polish"} {
  read_routed $results/5_3_eco.odb
  read_parasitics $results/5_3_eco.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners routed
  eco_threshold_swaps $results/5_4_polish_swaps.txt
  report_corners swapped
  report_electrical swapped
  write_db $results/5_4_polish.odb
  exit
}

utl::error FLW 71 "unknown ECO step $step"
