# flat timing of the top with its four decoders, one corner a session
source flow/common/platform.tcl
set corner $::env(CORNER)
set top_dir $::env(TOP_RESULTS)
set decoder_dir $::env(DECODER_RESULTS)
set report $::env(REPORT)

foreach lib [concat [cell_libs $corner] [macro_libs {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}]] {
  read_liberty $lib
}
read_liberty $::env(PHY_VIEWS)/rx_phy_[string tolower $corner].lib

# the decoder's netlist gives the module that the top's netlist only names
read_verilog $decoder_dir/final.v
read_verilog $top_dir/final.v
link_design arb_top

read_spef $top_dir/final.spef
foreach copy {u_decoder_a0 u_decoder_a1 u_decoder_b0 u_decoder_b1} {
  read_spef -path $copy $decoder_dir/final.spef
}

# the top's constraints with the tree built, functional mode
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate $type -early 0.95
  set_timing_derate $type -late 1.05
}
# the memories' views are typical only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "corner $corner"
foreach side {max min} {
  puts $out [format "worst %s slack %.3f ps, total %.3f ps, failing endpoints %d" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report

# paths that cross a decoder's pins, in and out
report_checks -path_delay min -through [get_pins u_decoder_*/*] -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -through [get_pins u_decoder_*/*] -group_path_count 3 -digits 3 >> $report
