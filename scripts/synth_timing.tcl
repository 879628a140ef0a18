# timing of the top's synthesized netlist at SS with no wires, a probe and not a check: it ranks two
# netlists before either is laid out (runs/27_mapping_and_rebuild.rst)
source flow/common/openroad.tcl
source flow/arb_top/views.tcl
read_kit
read_top_views SS
read_verilog $::env(NETLIST)
link_design arb_top
set_corner_slow
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
puts [format "synth-timing: wns %.3f ns tns %.1f ns failing %d" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORT)
