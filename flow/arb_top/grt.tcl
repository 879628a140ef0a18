source flow/common/openroad.tcl
source flow/arb_top/views.tcl
fconfigure stdout -buffering line
source flow/common/extract.tcl

read_kit_corners {SS FF}
read_top_views_corners {SS FF}
read_db $results/4_2_cts.odb
set_corner_slow
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement
read_constraints_built $::env(SDC)
unset_case_analysis [get_ports scan_en]

# synthesis leaves one tie cell of each kind for the whole block: the routed top had a TIEHI wired to
# 37 reset synchronizer pins across the die (2.1 ns of slew); a tie cell beside each load instead
foreach tie [list $tie_hi $tie_lo] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1000 200}

# without -allow_congestion the router stops on any overflow
global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose

# repair_design here stops with EST-0104 (inconsistent parasitics state), with or without pin_access first,
# so slew is only counted on the global routes
estimate_parasitics -global_routing
puts "global routes: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
report_corners routed

# the ASAP7 technology LEF has no antenna rules, so both find nothing here
repair_antennas
check_antennas -report_file $results/5_1_grt_antennas.rpt

# No hold repair here. Hold repair on global-route parasitics ran over an hour, legalizing after every few
# buffers, without ending; the hold misses left after the tree stand in the sign-off run instead.
save_stage 5_1_grt

# reports at SS and FF in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/5_1_grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_1_grt_electrical.rpt
report_corners grt
report_design_area
