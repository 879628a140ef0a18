source flow/common/openroad.tcl
source flow/arb_top/views.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_stitch.tcl
fconfigure stdout -buffering line

read_kit_corners {SS FF}
read_top_views_corners {SS FF}
read_db $results/4_1_scan.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use
unset_dont_use [get_lib_cells */SDFH*]
# test_mode stays at 0, since its reset bypass would join rst_ahb_n's bus budget to core registers
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

set fanout_before [functional_fanout]

# Synthesis merges the register files' read clock inverters into one, whose output would run between the two
# files. Each read clock pin gets an inverter of its own beside it, and the merged one goes once unloaded.
set block [ord::get_db_block]
set read_inverters 0
foreach iterm [macro_clock_iterms] {
  if {[[[$iterm getInst] getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set driver [first_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set merged [$driver getInst]
  set merged_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set inverter [odb::dbInst_create $block [$merged getMaster] read_clock_inverter_$read_inverters]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block read_clock_$read_inverters]
  $net setSigType CLOCK
  [buffer_input_iterm $inverter] connect [[buffer_input_iterm $merged] getNet]
  [first_output_of $inverter] connect $net
  $iterm disconnect
  $iterm connect $net
  if {[llength [$merged_net getITerms]] == 1} {
    odb::dbInst_destroy $merged
    odb::dbNet_destroy $merged_net
  }
  incr read_inverters
}
puts "clock tree: $read_inverters read clock inverters beside their register files"

# register files off the tree until it stands; the decoders stay on it as macro sinks
set detached {}
foreach iterm [macro_clock_iterms] {
  if {[[[$iterm getInst] getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  # the read clock's inverter stands in for the read clock pin, so that it hangs on the register tree
  set driver [first_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
    set iterm [buffer_input_iterm [$driver getInst]]
  }
  lappend detached [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock tree: [llength $detached] register file clock pins held off"

set clock_buffers [lmap size {12 8} {string cat BUFx$size _ASAP7_75t_ $primary_tag}]
# the builder read the decoders' clock arcs as insertion delay and put 60 delay buffers (1.4 ns) ahead of
# the register tree to match them, so the decoder pins are taken as plain sinks
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_enable -balance_levels -repair_clock_nets -no_insertion_delay
hang_macro_clocks $detached

# chains regrouped by leaf net: in location order 23,516 shift paths missed hold across the tree's skew,
# more than hold repair could buffer (RSZ-0060)
set chains [regroup_scan_chains [lrange [trace_scan_chains] 0 3]]
set traced [lrange [trace_scan_chains] 0 3]
check_scan_chains $traced
foreach chain $chains record $traced {
  if {[dict get $chain flops] ne [dict get $record flops]} {
    utl::error FLW 44 "[dict get $record scan_out] does not follow its regrouped order"
  }
}
set file [open $results/scan_chains.json w]
puts -nonewline $file [scan_chains_json $level $traced]
close $file

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
read_constraints_built $::env(SDC)
unset_case_analysis [get_ports scan_en]
stage_report tree
report_clock_skew -digits 3

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $results/4_2_cts_tree_hold.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 3 >> $results/4_2_cts_tree_hold.rpt

# the chains moved, but every flop must still reach the same functional loads
set changed [compare_functional_fanout $fanout_before [functional_fanout]]
if {[llength $changed]} {
  utl::error FLW 45 "[llength $changed] flops reach other functional loads than before the tree: [lrange $changed 0 4]"
}
save_stage 4_2_tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/4_2_tree_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $results/4_2_tree_setup.rpt
