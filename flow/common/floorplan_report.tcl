set_thread_count 1
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box {rect} {
  return "\[[microns [$rect xMin]], [microns [$rect yMin]], [microns [$rect xMax]], [microns [$rect yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc layer_name {number} {
  global tech
  if {$number <= 0} {
    return null
  }
  return [quoted [[$tech findRoutingLayer $number] getName]]
}

# side of an instance that its signal pins sit on
proc pin_side {inst} {
  set box [$inst getBBox]
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      W [expr {abs([$pin xMin] - [$box xMin])}] E [expr {abs([$box xMax] - [$pin xMax])}] \
      S [expr {abs([$pin yMin] - [$box yMin])}] N [expr {abs([$box yMax] - [$pin yMax])}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return $best
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# instances
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "    {\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
\"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]],\
\"pin_side\": \"[pin_side $inst]\"}"
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match SDF* $name]} {
      incr scan_flops
      incr flops
    } elseif {[string match DFF* $name]} {
      incr flops
    }
  }
}

# ports
set pins {}
set supplies [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict incr supplies "[$bterm getName] [[$shape getTechLayer] getName]"
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
        S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      lappend pins "    {\"name\": [quoted [$bterm getName]], \"side\": \"$side\",\
\"layer\": [quoted [[$shape getTechLayer] getName]], \"x\": [microns $x], \"y\": [microns $y]}"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend pins "    {\"name\": [quoted [$bterm getName]], \"side\": null, \"layer\": null, \"x\": null, \"y\": null}"
  }
}

# scan chains, followed from each scan_in port through SI and QN
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end null
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr length
        set next [[[$iterm getInst] findITerm QN] getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      foreach out [$net getBTerms] {
        if {[string match scan_out* [$out getName]]} {
          set end [quoted [$out getName]]
        }
      }
      break
    }
    set net $next
  }
  lappend chains "    {\"from\": [quoted [$bterm getName]], \"to\": $end, \"flops\": $length}"
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "    {\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
}

# keep-outs named in the level's targets: cells, macros and rows that reach into them
set keepouts {}
set targets flow/$::env(LEVEL)/targets.json
if {[file exists $targets]} {
  set file [open $targets]
  set text [read $file]
  close $file
  if {[regexp {"keepouts"\s*:\s*\{([^\}]*)\}} $text -> entries]} {
    foreach {-> name numbers} [regexp -all -inline {"([^"]+)"\s*:\s*\[([^\]]*)\]} $entries] {
      lassign [lmap value [split $numbers ,] {ord::microns_to_dbu [string trim $value]}] x0 y0 x1 y1
      set counts [dict create cells 0 macros 0 rows 0]
      foreach inst [$block getInsts] {
        set area [$inst getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
          dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
        }
      }
      foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
          dict incr counts rows
        }
      }
      lappend keepouts "    {\"name\": [quoted $name], \"cells\": [dict get $counts cells],\
\"macros\": [dict get $counts macros], \"rows\": [dict get $counts rows]}"
    }
  }
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set file [open $::env(REPORT) w]
puts $file "{"
puts $file "  \"level\": [quoted $::env(LEVEL)],"
puts $file "  \"database\": [quoted $::env(DB)],"
puts $file "  \"die\": [box $die],"
puts $file "  \"core\": [box $core],"
puts $file [format "  \"core_area_um2\": %.3f, \"cell_area_um2\": %.3f, \"tap_area_um2\": %.3f, \"macro_area_um2\": %.3f," \
  $core_area $cell_area $tap_area $macro_area]
puts $file [format "  \"utilization_pct\": %.2f, \"unplaced\": %d," $utilization $unplaced]
puts $file "  \"min_routing_layer\": [layer_name [$block getMinRoutingLayer]],"
puts $file "  \"max_routing_layer\": [layer_name [$block getMaxRoutingLayer]],"
puts $file "  \"flops\": $flops, \"scan_flops\": $scan_flops,"
puts $file "  \"scan_chains\": \[\n[join $chains ",\n"]\n  \],"
puts $file "  \"macros\": \[\n[join $macros ",\n"]\n  \],"
puts $file "  \"keepouts\": \[\n[join $keepouts ",\n"]\n  \],"
puts $file "  \"blockages\": \[\n[join $blockages ",\n"]\n  \],"
set supply_list {}
dict for {key count} $supplies {
  lassign $key net layer
  lappend supply_list "    {\"net\": [quoted $net], \"layer\": [quoted $layer], \"shapes\": $count}"
}
puts $file "  \"supply_pins\": \[\n[join $supply_list ",\n"]\n  \],"
puts $file "  \"pins\": \[\n[join $pins ",\n"]\n  \]"
puts $file "}"
close $file
puts "wrote $::env(REPORT)"
