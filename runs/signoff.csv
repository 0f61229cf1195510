name,figure,value
dcmp_decoder,bench_bytes_per_kcycle,1352
dcmp_decoder,cell_area_um2,3615.4
dcmp_decoder,core_area_um2,12307.3
dcmp_decoder,die_area_um2,12602.3
dcmp_decoder,excepted_endpoints,0
dcmp_decoder,exceptions,1
dcmp_decoder,hold_slack_ns,0.00942
dcmp_decoder,period_ns,1.111
dcmp_decoder,power_mw,34.3741
dcmp_decoder,setup_slack_ns,0.02057
dcmp_decoder,synth_cells,23802
dcmp_decoder,timed_endpoints,23097
dcmp_decoder,wire_length_um,189060
dcmp_engine,bench_bytes_per_kcycle,1352
dcmp_engine,cell_area_um2,3976.24
dcmp_engine,core_area_um2,80887.4
dcmp_engine,die_area_um2,81578
dcmp_engine,die_aspect,1.48985
dcmp_engine,excepted_endpoints,8
dcmp_engine,exceptions,9
dcmp_engine,hold_slack_ns,0.003988
dcmp_engine,max_delays_ns,1
dcmp_engine,period_ns,1.111
dcmp_engine,power_mw,131.4
dcmp_engine,setup_slack_ns,0.03127
dcmp_engine,synth_cells,22102
dcmp_engine,timed_endpoints,31073
dcmp_engine,wire_length_um,294157
dcmp_engine_b,bench_bytes_per_kcycle,1352
dcmp_engine_b,cell_area_um2,3976.24
dcmp_engine_b,core_area_um2,80887.4
dcmp_engine_b,die_area_um2,81578
dcmp_engine_b,die_aspect,1.48985
dcmp_engine_b,excepted_endpoints,8
dcmp_engine_b,exceptions,9
dcmp_engine_b,hold_slack_ns,0.003988
dcmp_engine_b,max_delays_ns,1
dcmp_engine_b,period_ns,1.111
dcmp_engine_b,power_mw,131.439
dcmp_engine_b,setup_slack_ns,0.03127
dcmp_engine_b,synth_cells,22102
dcmp_engine_b,timed_endpoints,31073
dcmp_engine_b,wire_length_um,294157
dcmp_lane,bench_bytes_per_kcycle,1352
dcmp_lane,cell_area_um2,4040.29
dcmp_lane,core_area_um2,11770.4
dcmp_lane,die_area_um2,12026.9
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,1
dcmp_lane,hold_slack_ns,0.010044
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,22.075
dcmp_lane,setup_slack_ns,0.048238
dcmp_lane,synth_cells,24262
dcmp_lane,timed_endpoints,26921
dcmp_lane,wire_length_um,214477
dcmp_lane_b,bench_bytes_per_kcycle,1352
dcmp_lane_b,cell_area_um2,4051.46
dcmp_lane_b,core_area_um2,11770.4
dcmp_lane_b,die_area_um2,12026.9
dcmp_lane_b,eco_cells,240
dcmp_lane_b,excepted_endpoints,0
dcmp_lane_b,exceptions,1
dcmp_lane_b,hold_slack_ns,0.010276
dcmp_lane_b,period_ns,1.111
dcmp_lane_b,power_mw,22.0847
dcmp_lane_b,setup_slack_ns,0.005722
dcmp_lane_b,synth_cells,24136
dcmp_lane_b,timed_endpoints,26926
dcmp_lane_b,wire_length_um,218106
