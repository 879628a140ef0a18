source flow/common/openroad.tcl
source flow/arb_top/views.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_stitch.tcl
fconfigure stdout -buffering line

read_kit_corners {SS FF}
read_top_views_corners {SS FF}
read_db $results/4_2_tree.odb
set_corner_slow
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
read_constraints_built $::env(SDC)
unset_case_analysis [get_ports scan_en]
set fanout_before [functional_fanout]

# Setup repair on the propagated clocks, before hold repair. Gate clones and pin swaps are left out, since the
# fanout check below takes a cloned gate or a swapped input pin for a changed functional load (FLW-0045 named
# 13 flops after a repair with pin swaps). Unbounded, the repair ran over 5 hours on top 77's tree without an
# end, and bounded to the worst 20% of the failing endpoints for over 2.5 hours. On top 81's tree it took about 20
# iterations a minute and had flattened by 600. Past that bound it makes one move on each of its remaining
# endpoints and ends with a threshold swap (952 iterations and 465 swaps there). Buffer removal, sizing and
# swaps gained as much per iteration as the default moves and insert no cells. The routed ECO repairs the rest.
repair_timing -setup -max_utilization 72 -skip_gate_cloning -skip_pin_swap -repair_tns 20 -skip_last_gasp \
  -sequence unbuffer,sizeup,swap -max_iterations 600 -verbose
detailed_placement -max_displacement {1000 200}
stage_report setup_repair
# one call makes a single pass over the failing endpoints and leaves about 140 ps behind the gated
# branches (RSZ-0064), so it is called twice; a third call adds nothing
repair_timing -hold -hold_margin 10 -max_utilization 72
detailed_placement -max_displacement {1000 200}
stage_report hold_repair_first
repair_timing -hold -hold_margin 10 -max_utilization 72
detailed_placement -max_displacement {1000 200}
check_placement -verbose
stage_report hold_repair

# the chains moved and buffers were added, but every flop must still reach the same functional loads
set changed [compare_functional_fanout $fanout_before [functional_fanout]]
if {[llength $changed]} {
  utl::error FLW 45 "[llength $changed] flops reach other functional loads than before the tree: [lrange $changed 0 4]"
}
save_stage 4_2_cts

# reports at SS and FF in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $results/4_2_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/4_2_cts_timing.rpt
report_corners cts
report_clock_skew -digits 3
report_design_area
