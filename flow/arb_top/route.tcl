source flow/common/openroad.tcl
source flow/arb_top/views.tcl
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# at most 15 rounds, so that a route that does not converge stops with its count (the decoder took eight)
detailed_route -output_drc $results/5_2_route_drc.rpt -droute_end_iter 15 \
  -drc_report_iter_step 10 -verbose 1
save_stage 5_2_route

# violations left by the router, judged again at sign-off
set violations 0
if {[file exists $results/5_2_route_drc.rpt]} {
  set file [open $results/5_2_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "detailed route: $violations violations"
