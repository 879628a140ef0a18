source flow/common/openroad.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_stitch.tcl

read_kit_corners {SS FF}
read_db $results/5_5_slew.odb
set_corner_slow
set block [ord::get_db_block]

# every gap in the rows filled, with plain fillers only, since decaps can break spacing to routed wires.
# The placer wants fillers of each flavor, to match the implant of the cells beside a gap.
set fillers {}
foreach vt $vt_flavors {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set missing [count_unconnected_supplies]
if {$missing} {
  utl::error FLW 61 "$missing supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
compare_scan_chains $level $results/scan_chains.json

# database and DEF ahead of extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach master [concat $fillers [list $tap_cell]] {
  lappend physical $master
}
write_verilog -remove_cells $physical $results/final.v

write_parasitics $results/final.spef

# reports at SS and FF in functional mode with extracted parasitics
read_parasitics $results/final.spef
read_constraints_built $::env(SDC)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_electrical.rpt
report_corners final
report_clock_skew -digits 3
lassign [clock_insertion clk_core ss] insertion skew registers
puts [format "final: mean insertion %.4f ns, arrivals spread over %.4f ns at SS" $insertion $skew]
report_design_area
