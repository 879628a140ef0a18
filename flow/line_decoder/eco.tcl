source flow/common/openroad.tcl
source flow/common/extract.tcl

# each step runs in a session of its own: extract, repair, route, report
set step $::env(ECO_STEP)

# extraction rewrites the wires in memory and drops the router's patches, so it never shares a session
# with a database that is written afterwards
if {$step eq "extract"} {
  read_kit
  read_db $results/5_2_route.odb
  write_parasitics $results/5_2_route.spef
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
  set_global_routing_layer_adjustment M2-M6 0.25

  # Started from the old wires, the router stopped 47 minutes in with DRT-1231 on a pin of a net that the
  # repair had not touched. Every signal wire is therefore routed again from a new global route.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $results/5_3_eco_congestion_route.rpt
  detailed_route -output_drc $results/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  save_stage 5_3_eco
  puts "detailed route: $violations violations"
  exit
}

# reports at SS and FF with extracted parasitics, scan_en free and then in functional mode
if {$step eq "report"} {
  read_kit_corners {SS FF}
  read_db $results/5_3_eco.odb
  set_corner_slow
  write_parasitics $results/5_3_eco.spef
  read_parasitics $results/5_3_eco.spef
  read_constraints_built $::env(SDC)
  unset_test_modes
  report_corners eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_3_eco_electrical.rpt
  puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $results/5_3_eco_timing.rpt

  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $results/5_3_eco_timing.rpt
  report_corners func
  report_design_area
  exit
}

if {$step ne "repair"} {
  utl::error FLW 71 "unknown ECO step $step"
}

read_kit_corners {SS FF}
read_db $results/5_2_route.odb
set_corner_slow
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set block [ord::get_db_block]

read_parasitics $results/5_2_route.spef
read_constraints_built $::env(SDC)
unset_test_modes
report_corners routed
puts "routed: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# the flavors share one layout, so a swap between them leaves the pins where they were
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# changed nets are estimated from placement, the others keep their extracted parasitics. The guides read
# back from the database miss pins on some nets, so the resizer cannot estimate from global routes here.
global_route -start_incremental
est::set_parasitics_src placement
report_corners incremental

repair_design -slew_margin 5 -max_utilization 74
report_corners design
repair_timing -setup -setup_margin 5 -max_utilization 74
report_corners setup

# scan_en has the shift mode's minimum delay here, and hold toward the SE pins is repaired in both modes at once
repair_timing -hold -hold_margin 5 -max_utilization 76
report_corners hold
puts "repaired: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# only new and resized cells may move
set statuses {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    incr moving
  }
}
puts "eco: $moving new or resized cells to legalize"
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# a net whose pins changed or moved is routed again
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set cells_after [llength [$block getInsts]]
puts "eco: $rerouted nets to route, [expr {$cells_after - $cells_before}] cells added"

global_route -end_incremental -congestion_report_file $results/5_3_eco_congestion.rpt

write_db $results/5_3_eco_repaired.odb
