source flow/common/openroad.tcl
source flow/common/scan_stitch.tcl

read_kit
read_db $results/3_place.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# scan flops, SE on the net behind the scan_en input buffer with the clock gates
set scan_enable [port_load_net [$block findBTerm scan_en]]
set flops [swap_scan_flops $scan_enable]
puts "scan flops: [llength $flops] swapped, SE on [$scan_enable getName]"

# chains by location
set scan_ins [port_bterms scan_in*]
set scan_outs [port_bterms scan_out*]
set chains [order_scan_chains $flops [llength $scan_ins]]
set buffer BUFx2_ASAP7_75t_$primary_tag
set index 0
foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
  stitch_scan_chain $index $scan_in $scan_out $chain $buffer
  incr index
}

set traced [trace_scan_chains]
check_scan_chains $traced
foreach chain $chains record $traced {
  if {[lmap flop $chain {$flop getName}] ne [dict get $record flops]} {
    utl::error FLW 42 "[dict get $record scan_out] does not follow its stitched order"
  }
}
set file [open $results/scan_chains.json w]
puts -nonewline $file [scan_chains_json $level $traced]
close $file

# legalize the wider flops, then buffer scan_en and the chain wires
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage 4_1_scan

# reports at SS with ideal clocks, scan_en free
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/4_1_scan_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_1_scan_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
