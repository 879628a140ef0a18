# shared steps of the ECO on a routed database: the places and connections of every cell are recorded,
# the repairs run on extracted parasitics with changed nets estimated from placement, only new and
# resized cells are legalized, and a net whose pins changed or moved loses its wire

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

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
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

# fillers out, the present state recorded, incremental global routing started. Changed nets are then
# estimated from placement and the others keep their extracted parasitics; the guides read back from
# the database miss pins on some nets, so the resizer cannot estimate from global routes here.
proc eco_begin {} {
  global eco_places eco_pins eco_cells
  remove_fillers
  set eco_places [cell_places]
  set eco_pins [net_pins]
  set eco_cells [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  est::set_parasitics_src placement
}

# only new and resized cells may move; nets whose pins changed or moved lose their wires, and the
# incremental global route gives them new guides, while every other net keeps its guide
proc eco_end {name} {
  global eco_places eco_pins eco_cells results
  set block [ord::get_db_block]
  set statuses {}
  set moving 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $eco_places $inst_name] && [dict get $eco_places $inst_name] eq \
        [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set statuses $inst_name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      incr moving
    }
  }
  puts "eco: $moving new or resized cells to legalize"
  detailed_placement
  dict for {inst_name status} $statuses {
    [$block findInst $inst_name] setPlacementStatus $status
  }
  check_placement -verbose

  set rerouted 0
  dict for {net_name terms} [net_pins] {
    if {[dict exists $eco_pins $net_name] && [dict get $eco_pins $net_name] eq $terms} {
      continue
    }
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set cells [llength [$block getInsts]]
  puts "eco: $rerouted nets to route, [expr {$cells - $eco_cells}] cells added"
  global_route -end_incremental -congestion_report_file $results/${name}_congestion.rpt
  write_db $results/$name.odb
}

# every signal wire removed, so that the router routes the whole block again along the guides that
# the database keeps (the original ones, and new ones for the nets that the repair changed). Started
# from the old wires instead, the decoder's router stopped 47 minutes in with DRT-1231 on a pin of a net
# that the repair had not touched, and a new global route undid the repair.
proc eco_clear_wires {} {
  set guided 0
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]]} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  puts "eco: $guided nets routed along their guides, $unguided connected nets without a guide"
  if {$unguided} {
    utl::error FLW 74 "$unguided connected nets have no guide"
  }
}

# threshold swaps only: the flavors share one layout, so the wires stay as routed, and the step stops
# if any cell changes its footprint or place, or is added or removed. The clock gates may change flavor
# here: on the routed decoder the last setup misses ran from rst_n into clock gate enables through cells
# that were all SLVT already, and sign-off read them 3.2 ps worse than this session (hence the margin).
proc eco_threshold_swaps {swaps_file {margin 8}} {
  set places_before [cell_places]
  set masters_before [cell_masters]
  swap_paths_to_slvt $margin
  # the resizer leaves clock gates alone, since they drive clock nets: a clock gate whose enable still
  # misses the margin takes the SLVT flavor of its footprint
  set block [ord::get_db_block]
  foreach name [endpoints_under max $margin] {
    if {![regexp {^(.+)/ENA$} $name -> gate]} {
      continue
    }
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set faster [[ord::get_db] findMaster [footprint [$inst getMaster]]_ASAP7_75t_SL]
    if {$faster ne "NULL" && [$faster getName] ne [[$inst getMaster] getName]} {
      $inst swapMaster $faster
      puts "polish: $gate to [$faster getName]"
    }
  }
  delay_gate_clocks $margin
  # a bad input for the check below: ECO_CASE_RESIZE names a cell to be given another footprint
  if {[info exists ::env(ECO_CASE_RESIZE)]} {
    set inst [$block findInst $::env(ECO_CASE_RESIZE)]
    set master [$inst getMaster]
    set other [[ord::get_db] findMaster [string map {BUFx2_ BUFx4_ INVx1_ INVx2_ NAND2x1_ NAND2x2_} [$master getName]]]
    $inst swapMaster $other
  }
  set places_after [cell_places]
  if {[dict size $places_after] != [dict size $places_before]} {
    utl::error FLW 72 "the threshold swaps added or removed cells"
  }
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      utl::error FLW 73 "$name changed its footprint or place in a threshold swap"
    }
  }
  set swapped 0
  set out [open $swaps_file w]
  dict for {name master} [cell_masters] {
    if {[dict get $masters_before $name] ne $master} {
      puts $out "$name [dict get $masters_before $name] $master"
      incr swapped
    }
  }
  close $out
  puts "polish: $swapped cells changed threshold"
}

# The resizer's own threshold swap crashed on its first swap of a routed decoder (GlobalRouter::addDirtyNet),
# so each cell on a path under the margin takes the SLVT flavor of its footprint, worst paths first, until
# no path under the margin has a cell left to swap.
proc swap_paths_to_slvt {margin} {
  set block [ord::get_db_block]
  set total 0
  while 1 {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach point [get_property $path_end points] {
        if {![regsub {/[^/]+$} [get_full_name [get_property $point pin]] {} inst_name]} {
          continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set faster [[ord::get_db] findMaster [footprint [$inst getMaster]]_ASAP7_75t_SL]
        if {$faster ne "NULL" && [$faster getName] ne [[$inst getMaster] getName]} {
          $inst swapMaster $faster
          incr swapped
        }
      }
    }
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  puts "polish: $total cells on paths under $margin ps to SLVT"
}

# A clock gate whose enable still misses the margin, all its cells SLVT, takes its clock a little later: the
# tree buffer that drives its clock pin takes the RVT flavor, which is kept only if neither the worst setup
# nor the worst hold slack gets worse. On the routed decoder the reset paths into clock gate enables ended
# there, 0.8 ps over in this session and 0.08 ps under in sign-off.
proc delay_gate_clocks {margin} {
  set block [ord::get_db_block]
  foreach name [endpoints_under max $margin] {
    if {![regexp {^(.+)/ENA$} $name -> gate]} {
      continue
    }
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set driver "NULL"
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set master [$driver getMaster]
    set slower [[ord::get_db] findMaster [footprint $master]_ASAP7_75t_R]
    if {$slower eq "NULL" || [$slower getName] eq [$master getName]} {
      continue
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    $driver swapMaster $slower
    if {[sta::worst_slack_cmd max] < $setup || [sta::worst_slack_cmd min] < $hold} {
      $driver swapMaster $master
    } else {
      puts "polish: [$driver getName], the clock of $gate, to [$slower getName]"
    }
  }
}

# endpoints whose slack on one side (max or min) is under the limit (in ps, the libraries' unit), read
# from the end-format report
proc endpoints_under {side limit} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
    -format end -digits 4
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# violations left by the router, from its report
proc count_route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  return $violations
}
