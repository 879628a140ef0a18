name,figure,value
arb_top,bench_cycles,13979
arb_top,bench_drain_records_per_kcycle,1000
arb_top,cell_area_um2,17026.1
arb_top,core_area_um2,127802
arb_top,die_area_um2,127802
arb_top,excepted_endpoints,1034
arb_top,exceptions,16
arb_top,hold_slack_ns,-0.197968
arb_top,max_delays_ns,0.941
arb_top,period_ns,0.941
arb_top,power_mw,75.052
arb_top,setup_slack_ns,-0.558332
arb_top,synth_cells,87251
arb_top,timed_endpoints,106346
arb_top,wire_length_um,964911
line_decoder,bench_cycles,13979
line_decoder,bench_drain_records_per_kcycle,1000
line_decoder,cell_area_um2,6135.09
line_decoder,core_area_um2,15508.8
line_decoder,die_area_um2,15969.8
line_decoder,excepted_endpoints,0
line_decoder,exceptions,3
line_decoder,hold_slack_ns,0.009821
line_decoder,period_ns,0.941
line_decoder,power_mw,29.0909
line_decoder,setup_slack_ns,0.007683
line_decoder,synth_cells,36262
line_decoder,timed_endpoints,36274
line_decoder,wire_length_um,256934
