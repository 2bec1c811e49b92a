name,figure,value
m2l,bench_cycles,38926
m2l,bench_step_cycles,974
m2l,cell_area_um2,6324.44
m2l,core_area_um2,19053
m2l,die_area_um2,19662.7
m2l,excepted_endpoints,208
m2l,exceptions,21
m2l,hold_slack_ns,0.009077
m2l,max_delays_ns,1
m2l,period_ns,1
m2l,power_mw,111.346
m2l,setup_slack_ns,0.045136
m2l,synth_cells,40439
m2l,timed_endpoints,23276
m2l,wire_length_um,249362
