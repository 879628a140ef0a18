source flow/common/openroad.tcl
source flow/arb_top/views.tcl
source flow/common/scan_stitch.tcl
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/3_place.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# scan flops, SE on the net behind the scan_en input buffer with the clock gates
set scan_enable [port_load_net [$block findBTerm scan_en]]
set flops [swap_scan_flops $scan_enable]
puts "scan flops: [llength $flops] swapped, SE on [$scan_enable getName]"

# the top's own chains on ports 0 to 3, the decoders' on 4 to 19 pass through the netlist
set scan_ins [lrange [port_bterms scan_in*] 0 3]
set scan_outs [lrange [port_bterms scan_out*] 0 3]
set chains [order_scan_chains $flops [llength $scan_ins]]
set buffer BUFx2_ASAP7_75t_$primary_tag
set index 0
foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
  stitch_scan_chain $index $scan_in $scan_out $chain $buffer
  incr index
}

set traced [lrange [trace_scan_chains] 0 3]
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
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 200}
check_placement -verbose
stage_report scan
save_stage 4_1_scan
