# timing of the synthesized decision unit at SS, 5% late derate, no wires
source flow/common/platform.tcl
foreach lib [cell_libs SS] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design decide_timing_top
foreach type {-cell_delay -net_delay} {
  set_timing_derate $type -late 1.05
}
read_sdc scripts/decide_timing/decide_timing.sdc
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -to [get_ports state_write_data*] -fields {fanout} -digits 1
report_checks -path_delay max -fields {fanout} -digits 1
