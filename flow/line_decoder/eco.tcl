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
  read_db $results/5_3_eco_lent.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M6 -clock M4-M6

  detailed_route -output_drc $results/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # lent nets back, each with exactly the wire it had
  set lent [open $results/5_3_eco_lent.txt]
  set changed 0
  set count 0
  foreach line [split [string trim [read $lent]] \n] {
    lassign $line name length
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
      incr changed
    }
    incr count
  }
  close $lent
  if {$changed} {
    utl::error FLW 70 "$changed lent nets came back from the router with other wiring"
  }
  puts "eco: $count lent nets given back"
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

# Given the whole block, the router routes every net again. Every routed net is therefore lent to it as a
# special net, its segments, vias and patches copied into special wiring, so that only the changed nets and
# those with a shape near a new or moved cell are routed, and every other wire stays exactly as it was.
proc lend_wire {net zones} {
  set wire [$net getWire]
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      foreach zone $zones {
        lassign $zone x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          odb::dbSWire_destroy $swire
          return 0
        }
      }
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # the path iterator skips patches, which the router writes as a path of their own: layer, x, y, rect
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    set start [expr {$index - 3}]
    if {$start < 0 || [lmap offset {0 1 2} {expr {[$wire getOpcode [expr {$start + $offset}]] & 31}}] ne {0 4 5}} {
      odb::dbSWire_destroy $swire
      return 0
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $start]]
    set x [$wire getData [expr {$start + 1}]]
    set y [$wire getData [expr {$start + 2}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
    odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
  }
  return 1
}

set margin [ord::microns_to_dbu 0.5]
set zones {}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set lent [open $results/5_3_eco_lent.txt w]
set count 0
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[lend_wire $net $zones]} {
    puts $lent "[$net getName] [[$net getWire] length]"
    $net clearGuides
    $net setSpecial
    incr count
  } else {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
close $lent
puts "eco: $count nets lent to the router as special nets, $released more to route"
write_db $results/5_3_eco_lent.odb
