read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# instances by class: filler and decap cells are both CORE SPACER in the kit
set areas [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
set counts [dict create cell 0 tap 0 fill 0 macro 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set class tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class fill
  } else {
    set class cell
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  dict incr counts $class
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

set file [open $::env(REPORT) w]
puts $file "{"
puts $file "  \"level\": \"$::env(LEVEL)\", \"database\": \"$::env(DB)\","
puts $file [format "  \"core_area_um2\": %.3f, \"unplaced\": %d," $core_area $unplaced]
foreach class {cell tap fill macro} {
  puts $file [format "  \"%s_area_um2\": %.3f, \"%s_count\": %d," $class [dict get $areas $class] $class [dict get $counts $class]]
}
puts $file "  \"end\": true"
puts $file "}"
close $file
puts "wrote $::env(REPORT)"
