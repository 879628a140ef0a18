source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# test_mode low and scan_en low hold every chain in capture
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the context and window srams have only a typical view, so their own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set lane_inputs [get_ports {lane_valid lane_sof lane_eof lane_bytes[*] lane_err lane_data[*]}]
set record_inputs [get_ports {rec_ready win_valid win_op[*] win_tag[*] win_addr[*]}]
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_inputs [get_ports {rst_n scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core test_mode scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $record_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $config_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $control_inputs
set_load 5 [all_outputs]

# port budget
# every port is registered next to its pin and the top keeps 60% of the period outside it, so 0.6 x 941 = 565 ps
# holds in all four placements, whichever face the copy turns to the spine
set outside [at_mean_arrival clk_core]
set budget 565

# lane input
set_input_delay {*}$outside -max $budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $budget [get_ports lane_ready]
set_output_delay {*}$outside -min 0 [get_ports lane_ready]

# records, notices, frame reports and window commands
set record_outputs [get_ports {rec_notice_* rec_valid rec_data[*] rec_tag[*] rec_drained rec_frame_*}]
set_input_delay {*}$outside -max $budget $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max $budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# configuration
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# reset and scan
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
