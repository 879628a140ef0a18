source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# test mode
# test_mode high puts every register on clk_core through the clock muxes and bypasses the reset synchronizers, scan_en stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# receive clocks
# the clock muxes take every lane register off rx_clk in test mode, so the phy's receive clocks are held still here
set_case_analysis 0 [get_pins {u_phy/rx_clk[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has only a typical view, so its own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set test_inputs [get_ports {rst_core_n rst_ahb_n rst_phy_n scan_en scan_in[*]}]
set link_inputs [get_ports {rec0_credit rec1_credit}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ahb test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 5 [all_outputs]

# every port, clk_shift
# the tester drives and samples all ports on the shift clock, with 60% of the period outside as at the decoder
set outside [at_mean_arrival clk_shift]
foreach inputs [list $test_inputs $link_inputs $ahb_inputs] {
  set_input_delay {*}$outside -max 6000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
}
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
