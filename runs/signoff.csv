name,figure,value
market_pag,bench_cycles,43577
market_pag,bench_passthrough_latency_cycles,2
market_pag,bench_points_per_cycle,1
market_pag,cell_area_um2,13396.4
market_pag,core_area_um2,28797.5
market_pag,die_area_um2,30288.3
market_pag,excepted_endpoints,0
market_pag,exceptions,1
market_pag,hold_slack_ns,-0.006956
market_pag,outline_aspect,1.19356
market_pag,period_ns,1
market_pag,power_mw,113.679
market_pag,setup_slack_ns,0.025326
market_pag,synth_cells,76232
market_pag,timed_endpoints,88842
market_pag,wire_length_um,610109
market_pag_eco,bench_cycles,43577
market_pag_eco,bench_passthrough_latency_cycles,2
market_pag_eco,bench_points_per_cycle,1
market_pag_eco,cell_area_um2,13396.4
market_pag_eco,core_area_um2,28797.5
market_pag_eco,die_area_um2,30288.3
market_pag_eco,excepted_endpoints,0
market_pag_eco,exceptions,1
market_pag_eco,hold_slack_ns,0.00887
market_pag_eco,outline_aspect,1.19356
market_pag_eco,period_ns,1
market_pag_eco,power_mw,113.682
market_pag_eco,setup_slack_ns,0.025326
market_pag_eco,synth_cells,76238
market_pag_eco,timed_endpoints,88848
market_pag_eco,wire_length_um,610642
