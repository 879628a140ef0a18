create_clock -name clk_core -period 10000 [get_ports clk_core]
set_input_delay 1000 -clock clk_core [delete_from_list [all_inputs] [get_ports clk_core]]
set_output_delay 1000 -clock clk_core [all_outputs]
