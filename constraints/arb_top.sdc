source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]

# clk_ahb
create_clock -name clk_ahb -period 2000 [get_ports clk_ahb]

# receive clocks
# every lane word leaves the phy on the rising edge of its own rx_clk pin, so each receive clock starts at the macro pin
create_clock -name clk_rx0 -period 2482 [get_pins {u_phy/rx_clk[0]}]
create_clock -name clk_rx1 -period 2482 [get_pins {u_phy/rx_clk[1]}]
create_clock -name clk_rx2 -period 2482 [get_pins {u_phy/rx_clk[2]}]
create_clock -name clk_rx3 -period 2482 [get_pins {u_phy/rx_clk[3]}]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode low selects the functional clock roots and keeps the reset synchronizers in the path, scan_en low holds every chain in capture
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has only a typical view, so its own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# slew
# the specification's limit of 0.32 ns on every pin: the decoder and register file views carry no limit on
# their inputs, so without it the resizer left a 500 um port wire into a decoder at 1.6 ns
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ahb rst_core_n rst_ahb_n rst_phy_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rec0_credit rec1_credit}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_load 5 [all_outputs]

# record links, clk_core
set outside [at_mean_arrival clk_core]
set record_inputs [get_ports {rec0_credit rec1_credit}]
set record_outputs [get_ports {rec0_valid rec0_data[*] rec0_ready rec1_valid rec1_data[*] rec1_ready}]
set_input_delay {*}$outside -max 376 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 376 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# scan ports, clk_core
# idle in this mode, they keep the record links' budget (40% of the period outside) so that no path through them is left unbounded.
# The decoder gives the top 60% of the period outside its own scan pins, and the top spends part of that on the wire from
# a decoder's pin to its port on the west face, so the port cannot also give 60% to the chip.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 376 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 376 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ahb slave, clk_ahb
# rst_ahb_n is asserted and released in step with clk_ahb and is timed as one of the bus inputs
set outside [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_ahb_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 900 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# asynchronous resets
# rst_core_n and rst_phy_n are asserted at any time and released through a reset synchronizer in every domain, so only their wire to the synchronizers is bounded
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_phy_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_phy_n}]
# rst_ahb_n also clears the core side through its own reset synchronizer in clk_core, to which it is asynchronous.
# Its input delay already counts the 900 ps bus budget, so the same 941 ps bound on its wire to that synchronizer
# reads 900 + 941 ps from the clk_ahb edge. Its hold check there goes with the other clk_ahb to clk_core paths below.
set_max_delay -ignore_clock_latency 1841 -from [get_ports rst_ahb_n] -to [get_clocks clk_core]

# phy lock
# lock is asynchronous to every clock and passes a two-flop synchronizer in clk_core and in clk_ahb
set_max_delay -ignore_clock_latency 941 -from [get_pins {u_phy/lock[*]}] -to [get_clocks {clk_core clk_ahb}]
set_false_path -hold -from [get_pins {u_phy/lock[*]}] -to [get_clocks {clk_core clk_ahb}]

# lane fifos, clk_rx to clk_core
# write Gray pointers, the drop count and the reset request pass two-flop synchronizers, and storage is read only after its pointer
# has been seen, so a bound of one core period keeps the pointer bits within one cycle of each other
set_max_delay -ignore_clock_latency 941 -from [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}] -to [get_clocks clk_core]

# lane fifos, clk_core to clk_rx
# read Gray pointers and the reset acknowledge pass two-flop synchronizers in each receive clock, bounded like the write side
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]

# configuration bridge and top registers, clk_ahb to clk_core
# the bridge request and the truncation acknowledge pass two-flop synchronizers, and the request's address and data are held until it is seen
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# configuration bridge and top registers, clk_core to clk_ahb
# the bridge acknowledge, core ready and truncation requests pass two-flop synchronizers, and the read data is held until it is taken
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
