name,figure,value
txf,bench_lanes,8
txf,bench_symbol_cycles,24
txf,cell_area_um2,13923.2
txf,core_area_um2,38027.9
txf,die_area_um2,40307.1
txf,excepted_endpoints,31250
txf,exceptions,16
txf,hold_slack_ns,0.012969
txf,max_delays_ns,18.5715
txf,period_ns,0.7143
txf,power_mw,78.1215
txf,setup_slack_ns,0.025532
txf,symbol_cycles_x_lanes,192
txf,synth_cells,78888
txf,timed_endpoints,65945
txf,wire_length_um,599065
txf-eco,bench_lanes,8
txf-eco,bench_symbol_cycles,24
txf-eco,cell_area_um2,13776.8
txf-eco,core_area_um2,38027.9
txf-eco,die_area_um2,40307.1
txf-eco,excepted_endpoints,31208
txf-eco,exceptions,16
txf-eco,hold_slack_ns,0.012985
txf-eco,max_delays_ns,18.5715
txf-eco,period_ns,0.7143
txf-eco,power_mw,145.599
txf-eco,setup_slack_ns,0.033889
txf-eco,symbol_cycles_x_lanes,192
txf-eco,synth_cells,79257
txf-eco,timed_endpoints,65854
txf-eco,wire_length_um,567765
