source flow/common/openroad.tcl
source flow/arb_top/views.tcl

read_kit
read_top_views SS
read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 to M7 for the top logic, M8 and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
# M9 carries the phy's current from its bumps down to its M8 straps: as wide as the 1 um spacing rule for wide M9 allows
add_pdn_stripe -grid core -layer M9 -width 2.8 -spacing 1.0 -pitch 7.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing, and its V8 arrays the wire rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# decoders: their M6 straps meet the M7 straps that cross them
define_pdn_grid -name decoders -macro -cells line_decoder -voltage_domains CORE
add_pdn_connect -grid decoders -layers {M6 M7} -cut_pitch {0.34 0.08}

# phy: its M8 straps meet the M9 straps that cross it
define_pdn_grid -name phy -macro -cells rx_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

# register files: each draws about 12 mA from its M4 rails, too much for the one core M5 stripe per net
# that would cross its 8.36 um width. Its own grid lays fine M5 straps over the rails, M6 straps over those,
# and M7 straps up to the core M8 straps, so the current rises beside the macro instead of along one M5 stripe.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.4 -pitch 4.0 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# supply pins at the bump sites: each pad joins the M9 straps of its net under it
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bump_file [open flow/arb_top/bumps.json]
set bump_text [read $bump_file]
close $bump_file
set pad [regexp -inline {"pad_um": *([0-9.]+)} $bump_text]
set half [ord::microns_to_dbu [expr {[lindex $pad 1] / 2}]]
set m9 [$tech findLayer M9]
set pin_count [dict create VDD 0 VSS 0]
foreach {all net x y} [regexp -all -inline {"net": *"(\w+)", *"x": *([0-9.]+), *"y": *([0-9.]+)} $bump_text] {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setSigType [$supply getSigType]
    $bterm setIoType INOUT
  }
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set under 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} {
        continue
      }
      set x1 [expr {max([$box xMin], $cx - $half)}]
      set x2 [expr {min([$box xMax], $cx + $half)}]
      set y1 [expr {max([$box yMin], $cy - $half)}]
      set y2 [expr {min([$box yMax], $cy + $half)}]
      if {$x1 < $x2 && $y1 < $y2} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr under
      }
    }
  }
  if {$under == 0} {
    utl::error FLW 40 "bump $net at ($x $y) lies on no M9 strap of its net"
  }
  dict incr pin_count $net
}
puts "bumps: [dict get $pin_count VDD] VDD and [dict get $pin_count VSS] VSS sites on M9"

set missing [count_unconnected_supplies]
if {$missing} {
  utl::error FLW 20 "$missing supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
