# flat timing of the top with its four decoders, one mode and corner a session
source flow/common/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session "flat-timing $mode $corner"

# inputs
foreach name {TOP_NETLIST TOP_SPEF DECODER_NETLIST DECODER_SPEF SDC} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![file readable $path]} {
    puts "FAIL $session: $name ($path) cannot be read"
    exit 1
  }
}

foreach lib [concat [cell_libs $corner] [macro_libs {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}]] {
  read_liberty $lib
}
read_liberty $::env(PHY_VIEWS)/rx_phy_[string tolower $corner].lib

# the decoder's netlist gives the module that the top's netlist only names
read_verilog $::env(DECODER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design arb_top

read_spef $::env(TOP_SPEF)
foreach copy {u_decoder_a0 u_decoder_a1 u_decoder_b0 u_decoder_b1} {
  read_spef -path $copy $::env(DECODER_SPEF)
}

# the mode's constraints with the tree built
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

# reports
set report $::env(REPORT)
set out [open $report w]
puts $out "mode $mode, corner $corner"
foreach side {max min} {
  puts $out [format "worst %s slack %.3f ps, total %.3f ps, failing endpoints %d" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report

# paths that cross a decoder's pins, in and out
set decoder_pins [get_pins u_decoder_*/*]
report_checks -path_delay min -through $decoder_pins -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -through $decoder_pins -group_path_count 3 -digits 3 >> $report

# verdict
# The limit is zero slack for setup and hold. A side with no timed path fails, because every mode of the
# top has register paths on both sides and an empty set means that the link or the constraints went wrong.
# The endpoint's name is taken at once, since a later search frees the path ends that OpenSTA returned.
set failed 0
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set endpoint [expr {[llength $paths] ? [get_full_name [[lindex $paths 0] pin]] : ""}]
  set worst [sta::worst_slack_cmd $side]
  if {$endpoint eq "" || ![string is double -strict $worst] || abs($worst) > 1e-3} {
    puts "FAIL $session $check: no path is timed"
    set failed 1
    continue
  }
  set worst_ns [expr {$worst * 1e9}]
  set missing [sta::endpoint_violation_count $side]
  set total_ns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  if {$worst < 0} {
    puts [format "FAIL %s %s: worst slack %.3f ns at %s, %d endpoints miss, %.3f ns in all" $session $check \
      $worst_ns $endpoint $missing $total_ns]
    set failed 1
  } else {
    puts [format "PASS %s %s: worst slack %.3f ns at %s" $session $check $worst_ns $endpoint]
  }
}
if {![llength [find_timing_paths -path_delay max -through $decoder_pins]]} {
  puts "FAIL $session: no path crosses a decoder's pins"
  set failed 1
}
exit $failed
