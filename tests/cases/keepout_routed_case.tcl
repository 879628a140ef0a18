source flow/common/openroad.tcl

read_kit
read_verilog tests/scan/scan_case.v
link_design scan_case
read_sdc tests/cases/keepout_routed_case.sdc

# a placement blockage across the middle with no routing obstruction, so that routes cross it
initialize_floorplan -die_area {0 0 40.824 32.4} -core_area {2.16 2.16 38.664 30.24} -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
odb::dbBlockage_create $block [ord::microns_to_dbu 15.12] [ord::microns_to_dbu 2.16] \
  [ord::microns_to_dbu 25.92] [ord::microns_to_dbu 30.24]
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.2
detailed_placement

source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R
detailed_placement
write_db $results/small_cts.odb

set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -droute_end_iter 4 -verbose 0
write_db $results/small_routed.odb
