# The decision unit alone at SS: inputs come from registers (60 ps), and the register file's read data leaves
# the macro READ_DELAY_PS after the falling edge (240 ps in its typical-only view with the derate). The read
# ports need 50 ps of setup before the falling edge. The write goes to a register in rf_channel_state, so its
# outputs take the 25 ps of every other output.
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay 60 -clock clk $data_inputs
set_input_delay $::env(READ_DELAY_PS) -clock clk -clock_fall [get_ports state_read_data*]
set_output_delay 25 -clock clk [all_outputs]
set_output_delay 50 -clock clk -clock_fall [get_ports {state_read_address* state_read_enable}]
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $data_inputs
set_case_analysis 0 [get_ports scan_en]
