name,figure,value
m2l,bench_cycles,38926
m2l,bench_step_cycles,974
m2l,cell_area_um2,6171.64
m2l,core_area_um2,19053
m2l,die_area_um2,19662.7
m2l,excepted_endpoints,208
m2l,exceptions,21
m2l,hold_slack_ns,0.006881
m2l,max_delays_ns,1
m2l,period_ns,1
m2l,power_mw,110.757
m2l,setup_slack_ns,0.052222
m2l,synth_cells,39976
m2l,timed_endpoints,21966
m2l,wire_length_um,248739
m2l_1100,bench_cycles,38926
m2l_1100,bench_step_cycles,974
m2l_1100,cell_area_um2,6221.3
m2l_1100,core_area_um2,19053
m2l_1100,die_area_um2,19662.7
m2l_1100,excepted_endpoints,216
m2l_1100,exceptions,21
m2l_1100,hold_slack_ns,0.006736
m2l_1100,max_delays_ns,0.909
m2l_1100,period_ns,0.909
m2l_1100,power_mw,62.9037
m2l_1100,setup_slack_ns,0.012366
m2l_1100,synth_cells,40240
m2l_1100,timed_endpoints,22141
m2l_1100,wire_length_um,256255
m2l_eco1,bench_cycles,38926
m2l_eco1,bench_step_cycles,974
m2l_eco1,cell_area_um2,6221.3
m2l_eco1,core_area_um2,19053
m2l_eco1,die_area_um2,19662.7
m2l_eco1,excepted_endpoints,216
m2l_eco1,exceptions,21
m2l_eco1,hold_slack_ns,0.006736
m2l_eco1,max_delays_ns,1
m2l_eco1,period_ns,1
m2l_eco1,power_mw,110.789
m2l_eco1,setup_slack_ns,0.049835
m2l_eco1,synth_cells,40240
m2l_eco1,timed_endpoints,22141
m2l_eco1,wire_length_um,256255
