source flow/common/openroad.tcl
source flow/arb_top/views.tcl
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/2_pdn.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use

# the resizer skips nets under case analysis, so scan_en stays free while repairing
# test_mode stays at 0: free, its reset bypass joins rst_ahb_n's 900 ps input budget to core registers (-864 ps)
unset_case_analysis [get_ports scan_en]

# M1 carries the cell pins and rails, M7 is the only signal layer over the decoders
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

remove_buffers

# the serial lane and reference clock inputs go straight to the phy, under whose rows no buffer can stand
set analog_nets [get_nets {phy_rx_p* phy_rx_n* phy_refclk_p phy_refclk_n}]
set_dont_touch $analog_nets
buffer_ports
unset_dont_touch $analog_nets
stage_report synthesis

# Timing-driven mode kept the buffers of its virtual repair (55,000 of them, the top logic inflated by
# 180%) and spread the cells away from their pins, so the virtual changes are dropped after each timing
# pass and only the net weights stay. The decision's outputs then stay near their registers (placed WNS
# -0.66 -> -0.33 ns on the same netlist).
# each arbiter synthesizes to about 4,500 um2, 5,400 with the padding; at 0.6 that needs 9,000 um2 against the
# 4,550 um2 of its spine section, so about half of it goes into the east column, the channels and the spine west
# of the decoders. The spine's through signals already take half of its M4 and M6 tracks, which argues against
# packing it tighter.
# The net weights are set again at four overflows instead of the two by default, with the most critical
# nets weighted up to five times instead of 1.9. On top 60's netlist this took the placed TNS from -11.6 to
# -4.7 ns and the WNS from -0.105 to -0.096 ns (runs/21_credits_and_net_weights.rst).
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {64 49 35 20} -timing_driven_net_weight_max 5
stage_report global_placement

repair_design
stage_report repair_design
save_stage 3_1_global
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint -format end \
  -digits 3 > $results/3_1_global_ends.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap} -digits 3 > $results/3_1_global_paths.rpt
