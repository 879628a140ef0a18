source flow/common/openroad.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl

read_kit_corners {SS FF}
read_db $results/4_1_scan.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
unset_test_modes
set_routing_layers -signal M2-M6 -clock M4-M6

# register tree alone, on M5 wire figures
set detached [detach_macro_clocks]
set clock_buffers [lmap size {12 8} {string cat BUFx$size _ASAP7_75t_ $primary_tag}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_enable -balance_levels -repair_clock_nets
hang_macro_clocks $detached 2

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
read_constraints_built $::env(SDC)
unset_test_modes
report_corners tree
report_clock_skew -digits 3

# setup, then hold at both corners with a small margin for the top
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 72
detailed_placement
check_placement -verbose
save_stage 4_2_cts

# reports at SS and FF in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/4_2_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/4_2_cts_timing.rpt
report_corners cts
report_clock_skew -digits 3
write_clock_insertion clk_core ss $results/clock_insertion.json
report_design_area
