source flow/common/openroad.tcl
source flow/arb_top/views.tcl
set_thread_count 6
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/2_pdn.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use

# the resizer skips nets under case analysis, so scan_en stays free while repairing
# test_mode stays at 0: free, its reset bypass joins rst_ahb_n's 900 ps input budget to core registers (-864 ps)
unset_case_analysis [get_ports scan_en]

# M1 carries the cell pins and rails, M7 is the only signal layer over the decoders
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc stage_report {stage} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set area [expr {$area / 1e6}]
  puts [format "stage %s: wns %.3f ns tns %.1f ns hold %.3f ns failing %d slew %d cap %d cells %d area %.0f um2" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [$block getInsts]] $area]
}

remove_buffers

# the serial lane and reference clock inputs go straight to the phy, under whose rows no buffer can stand
set analog_nets [get_nets {phy_rx_p* phy_rx_n* phy_refclk_p phy_refclk_n}]
set_dont_touch $analog_nets
buffer_ports
unset_dont_touch $analog_nets
stage_report synthesis

# timing-driven mode buffered its virtual netlist 55,000 times and inflated the top logic by 180%,
# which spread the cells away from their pins, so the placement is wire-driven and repair follows
# each arbiter synthesizes to about 4,500 um2, 5,400 with the padding; at 0.6 that needs 9,000 um2 against the
# 4,550 um2 of its spine section, so about half of it goes into the east column, the channels and the spine west
# of the decoders. The spine's through signals already take half of its M4 and M6 tracks, which argues against
# packing it tighter.
global_placement -density 0.6 -pad_left 1 -pad_right 1
stage_report global_placement

repair_design
stage_report repair_design
save_stage 3_place_repair_design
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint -format end \
  -digits 3 > $results/3_place_repair_ends.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap} -digits 3 > $results/3_place_repair_paths.rpt

# no repair_timing: bounded to 1,000 path repairs it still ran over 12 minutes on 86,000 cells without an end,
# so the placement is reported as repair_design leaves it

# a region's group holds only the named registers, but the placer puts their logic inside it too, where the
# legalizer admits no cell from outside the group (DPL-0036 on 279 lane fifo cells), so those cells join the group
foreach region [[ord::get_db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"
        && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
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

# routing demand
global_route -allow_congestion -congestion_report_file $results/3_place_congestion.rpt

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
