name,figure,value
dcmp_lane,bench_bytes_per_kcycle,1352
dcmp_lane,cell_area_um2,4017.99
dcmp_lane,core_area_um2,11761.8
dcmp_lane,die_area_um2,12013.9
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,2
dcmp_lane,hold_slack_ns,0.005717
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,22.1287
dcmp_lane,setup_slack_ns,0.044364
dcmp_lane,synth_cells,24262
dcmp_lane,timed_endpoints,21710
dcmp_lane,wire_length_um,218598
