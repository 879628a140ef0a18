source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# test mode
# test_mode high with scan_en left free, so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the context and window srams have only a typical view, so their own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in[*] lane_* rec_ready win_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]

# every port, clk_shift
# the tester drives and samples all ports on the shift clock, with 60% of the period outside as in the functional mode
set outside [at_mean_arrival clk_shift]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
