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

# The top's scan ports are on its west face. One stripe of the core for each chain, south to north,
# equal in flops: each chain runs east along the south half of its stripe and comes back west along
# the north half, so both its ends lie at the west edge. Stripes from west to east, as the decoder has
# them for its south face, left the east chain's last flop 439 um east of its port (run record "Scan port
# budget in the functional mode", After the scan stage).
proc order_west_scan_chains {flops count} {
  set located [lmap inst $flops {
    lassign [instance_center $inst] x y
    list $inst $y $x
  }]
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    # with x and y exchanged, serpentine's climb runs east and its descent runs west
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $stripe $half end] 0]]

    # swap a synchronizer's first stage away from the end
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![end_excluded [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 77 "chain $chain holds only flops that may not end a chain"
    }
    if {$index != $end} {
      set kept [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $kept
    }
    lappend chains $order
  }
  return $chains
}

# the top's own chains on ports 0 to 3, the decoders' on 4 to 19 pass through the netlist
set scan_ins [lrange [port_bterms scan_in*] 0 3]
set scan_outs [lrange [port_bterms scan_out*] 0 3]
set chains [order_west_scan_chains $flops [llength $scan_ins]]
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

# Each chain hop loads its flop's output, and a scan flop's setup is longer than the plain flop's, so the
# functional paths are repaired again, as at placement (test_mode low, scan_en free)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -max_utilization 72
detailed_placement -max_displacement {1000 200}
check_placement -verbose
stage_report scan
save_stage 4_1_scan
