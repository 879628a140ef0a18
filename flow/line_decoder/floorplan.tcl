source flow/common/openroad.tcl

read_kit
read_verilog $results/synth.v
link_design line_decoder
set_corner_slow
read_constraints $::env(SDC)
check_constraints

# outline from the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect 1.5
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$core_area / $width}]

# taps: one every 25 um in each row and one at each row end
set tap_area [expr {($height / $row_height) * ($width / 25.0 + 2) * $site_width * $row_height}]
set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$core_area / $width}]
puts [format "outline: cells %.1f + taps %.1f + macros %.1f um2 at %.0f%% = %.1f um2, %.2f x %.2f um at %.1f:1" \
  $cell_area $tap_area $macro_area [expr {100 * $utilization}] $core_area $width $height $aspect]

# the window macros set the height: their bottom on a row and on an M4 track (2.16 um grid),
# their top one row fraction (0.24 um) under the north face, which is as close as the row grid allows
set window_height 84.0
set window_width 16.72
set macro_grid 2.16
set window_y [expr {max(1, round(($height - $window_height - 0.24) / $macro_grid)) * $macro_grid}]
set height [expr {$window_y + $window_height + 0.24}]
set width [expr {round($width / $site_width) * $site_width}]
set east_x [expr {floor(($width - $window_width) / $site_width) * $site_width}]
puts [format "outline: %.3f x %.3f um (%d rows) after snapping the windows to the row and track grid" \
  $width $height [expr {round($height / $row_height)}]]

# the margins keep the outer rails inside the die, and the 2.16 um south margin keeps rows and M4 tracks in step
set margin_south 2.16
set margin_north 0.27
set margin_side 0.432
set core [list $margin_side $margin_south [expr {$margin_side + $width}] [expr {$margin_south + $height}]]
set die [list 0 0 [expr {2 * $margin_side + $width}] [expr {$margin_south + $height + $margin_north}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros on the far face, pins toward the logic
set windows {}
set contexts {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend windows [$inst getName] }
    fakeram_256x64 { lappend contexts [$inst getName] }
  }
}
set windows [lsort $windows]
if {[llength $windows] != 2 || [llength $contexts] != 1} {
  utl::error FLW 3 "expected two window macros and one context macro, found $windows $contexts"
}

# the context macro stays on the 2.16 um grid too, 1.2 um under the north face.
# Its 20 um channel to the west window leaves 16 um of rows between the halos, enough for taps.
set context_height 42.0
set context_y [expr {floor(($height - $context_height) / $macro_grid) * $macro_grid}]
set context_channel 20.0
set context_x [expr {round(($window_width + $context_channel) / $site_width) * $site_width}]
lassign $core core_x core_y
place_macro -macro_name [lindex $windows 0] -location [list $core_x [expr {$core_y + $window_y}]] -orientation MY -exact
place_macro -macro_name [lindex $windows 1] -location [list [expr {$core_x + $east_x}] [expr {$core_y + $window_y}]] \
  -orientation R0 -exact
place_macro -macro_name [lindex $contexts 0] -location [list [expr {$core_x + $context_x}] [expr {$core_y + $context_y}]] \
  -orientation MY -exact
foreach name [concat $windows $contexts] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# rows cut 2 um around the macros, and rows too short for a tap removed
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# pins on the south face, in data-flow order from the west
set pin_layer M5
set pin_groups {lane_* rec_* win_* cfg_* clk_core rst_n test_mode scan_en scan_in* scan_out*}
set pins {}
foreach pattern $pin_groups {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  foreach port [lsort -dictionary $names] {
    if {$port ni $pins} {
      lappend pins $port
    }
  }
}
if {[llength $pins] != [llength [get_ports *]]} {
  utl::error FLW 4 "pin order covers [llength $pins] of [llength [get_ports *]] ports"
}
set track_pitch 0.048
set track_offset 0.012
set margin [expr {round(4.0 / $track_pitch) * $track_pitch}]
set step [expr {int(([lindex $die 2] - 2 * $margin) / ([llength $pins] - 1) / $track_pitch) * $track_pitch}]
set x [expr {$margin + $track_offset}]
set pin_length 0.192
foreach port $pins {
  place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $step}]
}
puts [format "pins: %d on %s, %.3f um apart, from x %.3f to %.3f" [llength $pins] $pin_layer $step \
  [expr {$margin + $track_offset}] [expr {$x - $step}]]

check_macros
report_design_area
save_stage 2_floorplan
