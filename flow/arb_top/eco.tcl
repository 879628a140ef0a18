source flow/common/openroad.tcl
source flow/arb_top/views.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
fconfigure stdout -buffering line

# ECO on the routed top, each step in a session of its own, in this order:
#   extract  5_2_route.odb -> 5_2_route.spef
#   func     repairs in the functional constraints with scan_en free -> 5_3_eco_func.odb
#   shift    scan_en tree, hold of the scan paths in the shift constraints -> 5_3_eco_repaired.odb
#   route    every signal net routed again along its guide -> 5_3_eco.odb
#   report   extraction and reports of 5_3_eco.odb -> 5_3_eco.spef
#   keep     5_3_eco.odb written as 5_4_polish.odb (the flow's step; polish stopped at the top, see below)
#   polish   threshold swaps on 5_3_eco.odb, wires unchanged -> 5_4_polish.odb
set step $::env(ECO_STEP)

proc read_routed {db} {
  global dont_use
  read_kit_corners {SS FF}
  read_top_views_corners {SS FF}
  read_db $db
  set_corner_slow
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */SDFH*]
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# scan_en free with the shift mode's minimum delay. test_mode stays at 0: left free, it clocks the lane
# and bus registers from clk_core through the clock muxes, and setup repair took on paths of the test
# mode's capture at the mission clock (-0.925 ns into ahb_hrdata), which the shift mode times at its own
# 10 ns clock.
proc free_scan_enable {} {
  unset_test_modes
  set_case_analysis 0 [get_ports test_mode]
}

proc report_electrical {stage} {
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# The routed top drove scan_en's 20,000 SE pins through a chain of about fifty BUFx24 in series, which
# the scan stage's repair_design had strung along the net: 7 ns from the port to the last SE pin, 3.3 ns
# over the shift mode's budget, and slew to 0.51 ns. Here the buffers behind the port go, and a tree takes
# their place: the loads are split in halves across the longer side of their box until a group has at
# most leaf_size of them, each group gets a buffer at its centre, and the buffers are grouped the same
# way, branch_size at a time, until one buffer is left for the port. repair_design then buffers the long
# branches near the root.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rebuild_scan_enable_tree {{leaf_size 24} {branch_size 12}} {
  global primary_tag
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]

  # the buffers behind the port, and the pins that they feed
  set buffers {}
  set nets {}
  set sinks {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  puts "scan_en: [llength $buffers] buffers and [llength $nets] nets removed, [llength $sinks] loads"

  set items {}
  foreach iterm $sinks {
    lappend items [list {*}[iterm_place $iterm] $iterm]
    $iterm disconnect
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_tag]
  set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
  set level 0
  set size $leaf_size
  set master $leaf_master
  set count 0
  while {1} {
    set groups [split_groups $items $size]
    if {[llength $groups] == 1 && $level > 0} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set name scan_en_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr count
    }
    puts "scan_en: level $level, [llength $groups] buffers"
    set items $next
    set size $branch_size
    set master $branch_master
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $port_net
  }
  global_connect
  puts "scan_en: $count buffers in $level levels"
}

# worst hold slack in ps of the paths from a port at one corner, read from the full report
proc port_hold_slack {port corner} {
  sta::redirect_string_begin
  report_checks -path_delay min -from [get_ports $port] -corner $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} {
    utl::error FLW 75 "no hold path from $port at $corner"
  }
  return $slack
}

# The tree brings scan_en to the SE pins about 7 ns sooner than the chain did, and the shift mode's hold
# toward them, from the port's minimum delay of 0, then needs delay where the tree starts: buffers in series
# between the port and the tree, one at a time, until hold from the port holds its margin at SS and FF.
proc delay_scan_enable_root {margin {limit 40}} {
  global primary_tag
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set count 0} {$count < $limit} {incr count} {
    set slacks [lmap corner {ss ff} {port_hold_slack scan_en $corner}]
    puts "scan_en: $count root buffers, hold from the port [join $slacks { ps at SS, }] ps at FF"
    if {[tcl::mathfunc::min {*}$slacks] >= $margin} {
      return $count
    }
    set inst [odb::dbInst_create $block $master scan_en_delay_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_delay_${count}_net]
    set loads {}
    foreach iterm [$port_net getITerms] {
      lappend loads $iterm
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  }
  utl::error FLW 76 "hold from scan_en still short of $margin ps after $limit root buffers"
}

# extraction rewrites the wires in memory and drops the router's patches, so it never shares a session
# with a database that is written afterwards
if {$step eq "extract"} {
  read_kit
  read_top_views SS
  read_db $results/5_2_route.odb
  write_parasitics $results/5_2_route.spef
  exit
}

if {$step eq "func"} {
  read_routed $results/5_2_route.odb
  read_parasitics $results/5_2_route.spef
  read_constraints_built $::env(SDC)
  # scan_en free with the shift mode's minimum delay, so that its tree gets slew repair (held by case
  # analysis, its net was never repaired: 0.51 ns at SE pins and 3.3 ns of shift setup on the routed top)
  free_scan_enable
  report_corners routed
  report_electrical routed
  eco_begin
  repair_design -slew_margin 10 -max_utilization 76
  report_corners design
  report_electrical design
  # buffer removal joins two nets, and the incremental global route then stopped with GRT-0703 (a guide
  # read back from the database reaches no pin of the joined net)
  repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -max_utilization 76
  report_corners setup
  repair_timing -hold -hold_margin 10 -max_utilization 78
  report_corners hold
  report_electrical hold
  eco_end 5_3_eco_func
  exit
}

# The shift constraints put every register on clk_shift through the clock muxes, where the lane
# registers' later clock misses hold on scan paths from the core's registers (-0.307 ns at SS on the
# routed top). The functional session cannot see these, since the lanes run on their own clocks there.
# Only the scan inputs (SI), scan enables (SE) and the reset synchronizers' reset pins are repaired here: the other
# endpoints of the shift mode are functional paths, whose hold the functional session repaired and whose
# setup this mode's 10 ns clock would not guard. The restriction is this session's alone; the shift
# constraints are unchanged.
if {$step eq "shift"} {
  read_routed $results/5_3_eco_func.odb
  # the nets that the functional session added have no extracted parasitics; they are estimated from
  # placement below, as the repair changes them, and read with pin loads only until then
  read_parasitics $results/5_2_route.spef
  read_constraints_built $::env(SHIFT_SDC)
  report_corners shift_routed
  eco_begin
  rebuild_scan_enable_tree
  repair_design -slew_margin 10 -max_utilization 78
  report_corners scan_enable_tree
  report_electrical scan_enable_tree
  delay_scan_enable_root 15
  global_connect
  set kept 0
  set held 0
  foreach name [endpoints_under min 10] {
    if {[regexp {/(SI|SE|RESETN)$} $name]} {
      incr kept
    } else {
      set_false_path -hold -to [get_pins $name]
      incr held
    }
  }
  puts "shift: $kept scan and reset pins to repair, $held other endpoints left to the functional repair"
  repair_timing -hold -hold_margin 10 -max_utilization 78 -verbose
  report_corners shift_hold
  report_electrical shift_hold
  eco_end 5_3_eco_repaired
  exit
}

# the router alone, without libraries or parasitics, to keep its memory down
if {$step eq "route"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  read_lef $::env(PHY_VIEWS)/rx_phy.lef
  read_lef $::env(DECODER_VIEWS)/line_decoder.lef
  read_db $results/5_3_eco_repaired.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  eco_clear_wires
  detailed_route -output_drc $results/5_3_eco_drc.rpt -droute_end_iter 15 -drc_report_iter_step 10 -verbose 1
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
  free_scan_enable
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
  free_scan_enable
  report_corners routed
  eco_threshold_swaps $results/5_4_polish_swaps.txt
  report_corners swapped
  write_db $results/5_4_polish.odb
  exit
}

# The top's threshold swaps (polish) stopped with FLW-0073 at _082612_, an INVx2 in SLVT that the swap
# step gave another footprint or place, after 1,789 swaps had taken setup from -0.558 to -0.540 ns; the
# cause is not read yet. Until it is, the top's flow keeps the routed ECO database as it is.
if {$step eq "keep"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  read_lef $::env(PHY_VIEWS)/rx_phy.lef
  read_lef $::env(DECODER_VIEWS)/line_decoder.lef
  read_db $results/5_3_eco.odb
  write_db $results/5_4_polish.odb
  exit
}

utl::error FLW 71 "unknown ECO step $step"
