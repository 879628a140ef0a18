read_db $::env(DB)
set block [ord::get_db_block]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

proc overlaps {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  return [expr {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top}]
}

proc rect {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# shapes on the keep-out layers: special wires, pins and routed signal wires and their vias
set shapes {}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getName] in $keepout_layers} {
          lappend shapes [list $name [$layer getName] special [rect $box]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $keepout_layers} {
          lappend shapes [list $name [[$box getTechLayer] getName] pin [rect $box]]
        }
      }
    }
  }
}

set routed 0
set traced 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set kind via
      } else {
        set layers [list [$shape getTechLayer]]
        set kind wire
      }
      foreach layer $layers {
        if {[$layer getName] in $keepout_layers} {
          lappend shapes [list [$net getName] [$layer getName] $kind [rect $shape]]
        }
      }
    }
  }
  incr traced
}

# one section per keep-out, in the format of the placement report
set report [open $::env(REPORT) w]
puts $report "layers $keepout_layers"
puts $report "routed_nets $routed"
puts $report "traced_nets $traced"
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  lassign [rect $area] x1 y1 x2 y2
  puts $report [format "keepout %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    if {[overlaps $x1 $y1 $x2 $y2 [rect [$inst getBBox]]]} {
      puts $report "cell [$inst getName] [[$inst getMaster] getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $x1 $y1 $x2 $y2 [rect [$row getBBox]]]} {
      puts $report "row [$row getName]"
    }
  }
  foreach shape $shapes {
    lassign $shape net layer kind box
    if {[overlaps $x1 $y1 $x2 $y2 $box]} {
      puts $report "shape $net $layer $kind"
    }
  }
  puts $report "checked $cells instances [llength $shapes] shapes"
}
puts $report "end"
close $report
puts "wrote $::env(REPORT): $routed routed nets traced, [llength $shapes] shapes on $keepout_layers"
