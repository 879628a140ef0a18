source flow/common/openroad.tcl
source flow/arb_top/views.tcl
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/3_1_global.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Setup repair by sizing, threshold voltage, pin swaps, buffers and gate clones. On the first placements
# (WNS -3.6 ns) it ran over 12 minutes without an end; with the arbiter's record store and early selects it
# ends in about 6 minutes and takes the placed WNS from -1.43 to -0.56 ns (runs/13_setup_repair.rst).
estimate_parasitics -placement
repair_timing -setup -max_utilization 72
stage_report setup_repair

# Each pass starts from the one before. On top 60's netlist the second took the TNS from -138.6 to -10.3 ns
# and the third to -1.0 ns (741 to 58 failing endpoints), in about 11 minutes more.
repair_timing -setup -max_utilization 72
stage_report setup_repair_again
repair_timing -setup -max_utilization 72
stage_report setup_repair_third

# repair buffers on long nets stand over the decoders, up to 50 um from the nearest row
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
check_macros
stage_report detailed_placement
save_stage 3_place
write_def $results/3_place.def

# signals along the spine at the east column's edge, where both record links run
set block [ord::get_db_block]
set cut_x [[[$block findInst u_decoder_a1] getBBox] xMax]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $cut_x && [tcl::mathfunc::max {*}$xs] > $cut_x} {
    incr crossing
  }
}
puts [format "spine: %d signal nets cross x %.1f um" $crossing [ord::dbu_to_microns $cut_x]]

# keep-out contents for scripts/check_keepout.py
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set report [open $results/keepout.rpt w]
puts $report "layers $keepout_layers"
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts $report "routed_nets $routed"
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] x1 y1 x2 y2
  puts $report [format "keepout %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      puts $report "cell [$inst getName] [[$inst getMaster] getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      puts $report "row [$row getName]"
    }
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          if {[$layer getName] in $keepout_layers} {
            incr shapes
            if {[overlaps $box $x1 $y1 $x2 $y2]} {
              puts $report "shape [$net getName] [$layer getName] special"
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] in $keepout_layers} {
            incr shapes
            if {[overlaps $box $x1 $y1 $x2 $y2]} {
              puts $report "shape [$net getName] [[$box getTechLayer] getName] pin"
            }
          }
        }
      }
    }
  }
  puts $report "checked $cells instances $shapes shapes"
}
puts $report "end"
close $report

# routing demand, a few rounds only: this global route is a forecast, and the full one follows the tree
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $results/3_place_congestion.rpt

# reports at SS in functional mode
read_constraints $::env(SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_design_area
