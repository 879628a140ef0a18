source flow/common/openroad.tcl

read_kit
read_db $results/2_pdn.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use

# the resizer skips nets under case analysis, so scan_en and test_mode stay free while repairing
unset_case_analysis [get_ports {scan_en test_mode}]

# M1 carries the cell pins and rails, so signals start on M2
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# synthesis buffers out, ports buffered at the pins
remove_buffers
buffer_ports

# a density of 0.62 leaves the placer some room over the 53% utilization
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 3

repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
save_stage 3_place

# routing demand
global_route -allow_congestion -verbose -congestion_report_file $results/3_place_congestion.rpt

# reports at SS in functional mode
read_constraints $::env(SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
