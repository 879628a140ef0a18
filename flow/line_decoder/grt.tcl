source flow/common/openroad.tcl
source flow/common/extract.tcl

read_kit_corners {SS FF}
read_db $results/4_2_cts.odb
set_corner_slow
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
estimate_parasitics -placement
read_constraints_built $::env(SDC)
unset_test_modes

# without -allow_congestion the router stops on any overflow
global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# the ASAP7 technology LEF has no antenna rules, so both find nothing here
repair_antennas
check_antennas -report_file $results/5_1_grt_antennas.rpt

# repair on global-route parasitics, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -max_utilization 72 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 74
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/5_1_grt_congestion_repair.rpt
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
