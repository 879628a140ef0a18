set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty views/rx_phy_ss.lib
read_verilog tests/cases/phy_clock_case.v
link_design phy_clock_case

create_clock -name clk_rx0 -period 2482 [get_pins u_phy/rx_clk[0]]
set_load 1.0 [get_ports word_bit]

report_checks -path_delay max -to [get_pins u_word/D] -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -to [get_pins u_word/D] -digits 1

# a path that is not timed has no launching clock, so fail rather than report nothing
set paths [find_timing_paths -path_delay max -to [get_pins u_word/D]]
if {![llength $paths] || [get_property [lindex $paths 0] startpoint_clock] eq ""} {
  puts "FAIL: no clocked path from u_phy/rx_clk\[0\] to u_word/D"
  exit 1
}
set launch [get_property [lindex $paths 0] startpoint_clock]
puts "PASS: [get_full_name [get_property [lindex $paths 0] startpoint]] launched by [get_name $launch]"
exit 0
