name,figure,value
txf,bench_lanes,8
txf,bench_symbol_cycles,24
txf,cell_area_um2,14189.4
txf,core_area_um2,38027.9
txf,die_area_um2,40307.1
txf,excepted_endpoints,31252
txf,exceptions,16
txf,hold_slack_ns,0.012849
txf,max_delays_ns,18.5715
txf,period_ns,0.7143
txf,power_mw,77.6841
txf,setup_slack_ns,0.07212
txf,symbol_cycles_x_lanes,192
txf,synth_cells,81578
txf,timed_endpoints,65949
txf,wire_length_um,603101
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
txf_1600,bench_lanes,8
txf_1600,bench_symbol_cycles,24
txf_1600,cell_area_um2,14189.4
txf_1600,core_area_um2,38027.9
txf_1600,die_area_um2,40307.1
txf_1600,excepted_endpoints,31252
txf_1600,exceptions,16
txf_1600,hold_slack_ns,0.012849
txf_1600,max_delays_ns,18.4822
txf_1600,period_ns,0.625
txf_1600,power_mw,81.2311
txf_1600,setup_slack_ns,0.025714
txf_1600,symbol_cycles_x_lanes,192
txf_1600,synth_cells,81578
txf_1600,timed_endpoints,65949
txf_1600,wire_length_um,603101
txf_compact,bench_lanes,8
txf_compact,bench_symbol_cycles,24
txf_compact,cell_area_um2,14052.4
txf_compact,core_area_um2,33802.6
txf_compact,die_area_um2,35506.7
txf_compact,excepted_endpoints,31252
txf_compact,exceptions,16
txf_compact,hold_slack_ns,0.012951
txf_compact,max_delays_ns,18.5715
txf_compact,period_ns,0.7143
txf_compact,power_mw,77.3346
txf_compact,setup_slack_ns,0.068073
txf_compact,symbol_cycles_x_lanes,192
txf_compact,synth_cells,81578
txf_compact,timed_endpoints,65949
txf_compact,wire_length_um,553095
txf_compact_1600,bench_lanes,8
txf_compact_1600,bench_symbol_cycles,24
txf_compact_1600,cell_area_um2,14052.4
txf_compact_1600,core_area_um2,33802.6
txf_compact_1600,die_area_um2,35506.7
txf_compact_1600,excepted_endpoints,31252
txf_compact_1600,exceptions,16
txf_compact_1600,hold_slack_ns,0.012951
txf_compact_1600,max_delays_ns,18.4822
txf_compact_1600,period_ns,0.625
txf_compact_1600,power_mw,80.8413
txf_compact_1600,setup_slack_ns,0.024758
txf_compact_1600,symbol_cycles_x_lanes,192
txf_compact_1600,synth_cells,81578
txf_compact_1600,timed_endpoints,65949
txf_compact_1600,wire_length_um,553095
