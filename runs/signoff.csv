name,figure,value
dcmp_decoder,bench_bytes_per_kcycle,1352
dcmp_decoder,cell_area_um2,3615.4
dcmp_decoder,core_area_um2,12307.3
dcmp_decoder,die_area_um2,12602.3
dcmp_decoder,excepted_endpoints,0
dcmp_decoder,exceptions,1
dcmp_decoder,hold_slack_ns,0.006564
dcmp_decoder,period_ns,1.111
dcmp_decoder,power_mw,34.3725
dcmp_decoder,setup_slack_ns,0.023949
dcmp_decoder,synth_cells,23802
dcmp_decoder,timed_endpoints,23097
dcmp_decoder,wire_length_um,189054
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
