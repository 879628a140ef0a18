source flow/common/openroad.tcl
source flow/arb_top/views.tcl

read_kit
read_top_views SS
read_verilog $results/synth.v
link_design arb_top
read_constraints $::env(SDC)
set_corner_slow

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# blocks by master
set decoder_names {u_decoder_a0 u_decoder_a1 u_decoder_b0 u_decoder_b1}
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend register_files [$inst getName]
  }
}
set register_files [lsort $register_files]
if {[llength $register_files] != 2} {
  utl::error FLW 30 "expected two fakeregfile_64x64 instances, found $register_files"
}
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size u_phy] phy_width phy_height
lassign [master_size u_decoder_a0] decoder_width decoder_height
lassign [master_size [lindex $register_files 0]] rf_width rf_height

# top logic area
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_area [expr {$top_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set rf_area [expr {2 * $rf_width * $rf_height}]

# spine height: half of the M4 and M6 tracks carry the signals along it
set spine_signals 550
set spine_tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set spine_need [expr {$spine_signals / (0.5 * $spine_tracks_per_um)}]
# At 32 um the first global route overflowed 38,000 times, nearly all where the spine meets the west column
# and the channel between the decoder columns: the arbiters spill beyond the spine, and every east-west wire
# between their parts squeezes through it, since only M7 crosses the decoders. Doubling it doubles those tracks.
set spine_height 64.0
if {$spine_height < $spine_need} {
  utl::error FLW 33 [format "spine of %.1f um is under the %.1f um that %d signals need" $spine_height $spine_need $spine_signals]
}

# sizes and gaps for the constraint graphs
set keepout 15.0
set west_channel 5.0
set channel 12.0
set east_width 42.0
set sizes [dict create \
  phy [list $phy_width $phy_height] keepout [list $keepout [expr {$phy_height + $keepout}]] \
  west_channel [list $west_channel 0] column0 [list $decoder_width $decoder_height] \
  channel [list $channel 0] column1 [list $decoder_width $decoder_height] east [list $east_width 0] \
  south_row [list 0 $decoder_height] spine [list 0 $spine_height] north_row [list 0 $decoder_height]]

# longest path through a chain of left-of or below edges gives each position and the die size
proc longest_path {edges sizes axis} {
  set position [dict create]
  set end 0.0
  foreach {from to} $edges {
    if {![dict exists $position $from]} {
      dict set position $from 0.0
    }
    set reach [expr {[dict get $position $from] + [lindex [dict get $sizes $from] $axis]}]
    if {![dict exists $position $to] || [dict get $position $to] < $reach} {
      dict set position $to $reach
    }
    set end [expr {max($end, [dict get $position $to] + [lindex [dict get $sizes $to] $axis])}]
  }
  return [list $position $end]
}
set horizontal {phy keepout keepout west_channel west_channel column0 column0 channel channel column1 column1 east}
set vertical {south_row spine spine north_row}
lassign [longest_path $horizontal $sizes 0] x_of die_width
lassign [longest_path $vertical $sizes 1] y_of die_height

# blocks snap to the site and M5 track grid (0.432 um) and to the rows (0.27 um), the die to whole sites and rows
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set spine_y [dict get $y_of spine]
set north_y [snap [dict get $y_of north_row] 0.27]
set column_x [list [snap [dict get $x_of column0] 0.432] [snap [dict get $x_of column1] 0.432]]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]

set die_area [expr {$die_width * $die_height}]
set free_area [expr {$die_area - 4 * $decoder_width * $decoder_height - $phy_width * $phy_height \
  - 2 * $channel * $decoder_height - 35.0 * 15.0 - 15.0 * 40.0}]
puts [format "outline: %.1f x %.1f um, spine %.2f um tall" $die_width $die_height $spine_height]
puts [format "outline: top logic %.0f um2 and register files %.0f um2 in %.0f um2 outside the decoders, phy and keep-out: %.0f%%" \
  $top_area $rf_area $free_area [expr {100 * $top_area / $free_area}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# spine tracks by query
set spine_low [ord::microns_to_dbu $spine_y]
set spine_high [ord::microns_to_dbu [expr {$spine_y + $spine_height}]]
set spine_tracks 0
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $spine_low && $y < $spine_high} {
      incr count
    }
  }
  puts "spine: $count $layer tracks"
  incr spine_tracks $count
}
puts [format "spine: %d horizontal tracks on M4 and M6 in %.1f um for about %d signals (%.0f%%)" \
  $spine_tracks $spine_height $spine_signals [expr {100.0 * $spine_signals / $spine_tracks}]]

# phy in the south-west corner, serial side on the die edge
place_macro -macro_name u_phy -location {0 0} -orientation R0 -exact

# decoders, pin face toward the spine
foreach name $decoder_names {
  set column [string index $name end]
  set x [lindex $column_x $column]
  if {[string match *_a* $name]} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
  }
}

# Register files in the spine, halfway along their arbiter's section, pins facing east; RF_PLACE=west puts
# them at the west end of the section. The macro blocks M2 and M4 over 28 um of the spine, and a global
# route of the placed top with a 0.45 layer adjustment overflows over it wherever it stands: 1,481 edges
# with the files at the west end (top 53, 896 regions at the mouth of the first section) and 1,664
# halfway (top 50, 1,018 regions at the two files). Halfway is kept because top 50 placed best there.
# 2.16 um keeps them on the row and M4 track grid.
set macro_grid 2.16
set rf_place [expr {[info exists ::env(RF_PLACE)] ? $::env(RF_PLACE) : "middle"}]
set rf_y [expr {round(($spine_y + ($spine_height - $rf_height) / 2) / $macro_grid) * $macro_grid}]
foreach name $register_files {
  set column [string index [lindex [split $name ./] 0] end]
  switch $rf_place {
    west { set x [expr {ceil(([lindex $column_x $column] + 2.0) / $macro_grid) * $macro_grid}] }
    middle { set x [expr {round(([lindex $column_x $column] + ($decoder_width - $rf_width) / 2) / $macro_grid) * $macro_grid}] }
    default { utl::error FLW 34 "RF_PLACE is west or middle, not $rf_place" }
  }
  place_macro -macro_name $name -location [list $x $rf_y] -orientation MY -exact
}

set blocks [concat u_phy $decoder_names $register_files]
foreach name $blocks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# pll keep-out: no cells, no rows and no signal routing below M8
set keepout_boxes [list \
  [list [expr {$phy_width - 20.0}] $phy_height [expr {$phy_width + $keepout}] [expr {$phy_height + $keepout}]] \
  [list $phy_width 0 [expr {$phy_width + $keepout}] [expr {$phy_height + $keepout}]]]
foreach box $keepout_boxes {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "keep-out: $box"
}

set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# cut_rows leaves rows under a placement blockage, so the keep-out takes its rows out here
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $keepout_boxes {
    lassign [lmap value $cut {ord::microns_to_dbu $value}] x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x1 || $left >= $x2} {
        lappend kept $piece
        continue
      }
      if {$left < $x1} {
        lappend kept [list $left $x1]
      }
      if {$right > $x2} {
        lappend kept [list $x2 $right]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site_row [$row getSite]
  set site_width [$site_row getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {(($left + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($right - $left) / $site_width}]
    if {$sites * $site_width >= [ord::microns_to_dbu 14]} {
      odb::dbRow_create $block ${name}_$index $site_row $left $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
# the rail on the die's south edge would hang its vias off the die, so the first row stays empty
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# No placement regions. A region's group admits no other cell in the legalizer, yet the global placer fills
# it with the neighbours' logic: the lane fifo region left 279 foreign cells and then 66 members outside
# it (DPL-0036, DPL-0008). The lane fifos and the bus slave sit by their pins through wire length alone.
# The arbiters spread beyond the spine anyway, since each holds about twice its spine section.

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}
proc spread_pins {names layer side from to} {
  global die_width die_height
  # pin centers on the layer's tracks, or the router finds no access to them (DRT-0422, then DRT-0206)
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$side eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set offset [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
  set position [expr {round(($from + $step / 2 - $offset) / $pitch) * $pitch + $offset}]
  foreach name $names {
    switch $side {
      north { place_pin -pin_name $name -layer $layer -location [list $position $die_height] -pin_size {0.024 0.192} }
      east { place_pin -pin_name $name -layer $layer -location [list $die_width $position] -pin_size {0.192 0.024} }
      west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} }
    }
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge (%s) from %.1f to %.1f um, %.3f um apart" [llength $names] $side $layer $from $to $step]
}
set bus_ports [ports_matching {clk_ahb rst_ahb_n ahb_*}]
spread_pins $bus_ports M5 north 2.0 [expr {[lindex $column_x 0] - 2.0}]
# The chains of the decoders in the east column (a1 on scan_in and scan_out 15:12, b1 on 19:16) leave on
# the east edge beside the spine, each decoder's on its own side of it. From the west edge, b1's scan_out
# took 366 ps of wire across the die in top 49 and missed its budget by 0.198 ns.
set spine_middle [expr {$spine_y + $spine_height / 2}]
set east_scan_a [ports_matching {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set east_scan_b [ports_matching {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
spread_pins [ports_matching {rec0_*}] M4 east [expr {$spine_middle + 10.0}] [expr {$die_height - 2.0}]
spread_pins $east_scan_a M4 east [expr {$spine_middle + 1.0}] [expr {$spine_middle + 9.0}]
spread_pins $east_scan_b M4 east [expr {$spine_middle - 9.0}] [expr {$spine_middle - 1.0}]
spread_pins [ports_matching {rec1_*}] M4 east 2.0 [expr {$spine_middle - 10.0}]
spread_pins clk_core M4 west [expr {$spine_middle - 1}] [expr {$spine_middle + 1}]
set test_ports {}
foreach port [ports_matching {rst_core_n rst_phy_n test_mode scan_en scan_in* scan_out*}] {
  if {$port ni $east_scan_a && $port ni $east_scan_b} {
    lappend test_ports $port
  }
}
# above the spine, clear of the lane fifos at the phy
spread_pins $test_ports M4 west [expr {$spine_y + $spine_height + 2.0}] [expr {$die_height - 26.0}]

# serial ports straight under the macro's own pins
set phy [$block findInst u_phy]
foreach port [ports_matching {phy_rx_p* phy_rx_n* phy_refclk_p phy_refclk_n}] {
  set pin [string range $port 4 end]
  set iterm [$phy findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 31 "u_phy has no pin $pin for $port"
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set width [ord::dbu_to_microns [expr {[$shape xMax] - [$shape xMin]}]]
  set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size [list $width 0.192]
}
puts "pins: [llength [ports_matching {phy_rx_p* phy_rx_n* phy_refclk_p phy_refclk_n}]] serial ports under u_phy"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 32 "ports without a pin: $unplaced"
}

check_macros
report_design_area
save_stage 2_floorplan
