source flow/common/platform.tcl

set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set results $::env(RESULTS)
set macros $::env(MACROS)

proc read_kit {} {
  global tech_lef cell_lefs macros
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs SS] [macro_libs $macros]] {
    read_liberty $lib
  }
}

# a pattern in the constraints that matches nothing stops the run
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
      utl::error FLW 1 "$message (STA-$id) in the constraints"
    }
    ::sta::sta_warn_kept $id $message
  }
  set status [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kept ::sta::sta_warn
  if {$status} {
    error $message
  }
}

# derates ahead of the constraints, which may set their own
proc set_corner_slow {} {
  global platform_dir macros
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach type {-cell_delay -net_delay} {
    set_timing_derate $type -early 0.95
    set_timing_derate $type -late 1.05
  }
  # the fakeram views are typical only
  foreach macro $macros {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
}

proc check_constraints {} {
  set report [sta::redirect_string_begin]
  set status [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks]
  set report [sta::redirect_string_end]
  puts $report
  if {[string trim $report] ne ""} {
    utl::error FLW 2 "check_setup found problems in the constraints"
  }
}

proc count_unconnected_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing
      }
    }
  }
  return $missing
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# every macro placed, inside the core, on the manufacturing and row grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_origin [$row getOrigin]
  set boxes {}
  set problems 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 10 "$name is [$inst getPlacementStatus], not fixed"
      incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 11 "$name lies outside the core"
      incr problems
    }
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 12 "$name is off the manufacturing grid"
      incr problems
    }
    if {([$box xMin] - [lindex $row_origin 0]) % [$site getWidth] || ([$box yMin] - [lindex $row_origin 1]) % [$site getHeight]} {
      utl::warn FLW 13 "$name is off the row grid"
      incr problems
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::warn FLW 14 "$name overlaps $other"
        incr problems
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$problems} {
    utl::error FLW 15 "$problems macro placement problems"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# one line of figures after a step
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

