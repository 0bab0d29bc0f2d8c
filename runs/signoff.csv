name,figure,value
engine,bench_chunk_cycles,1346
engine,cell_area_um2,6198.69
engine,core_area_um2,187935
engine,die_area_um2,189967
engine,excepted_endpoints,4808
engine,exceptions,13
engine,hold_slack_ns,0.000164
engine,max_delays_ns,11.111
engine,period_ns,1.111
engine,power_mw,168.897
engine,setup_slack_ns,-0.005735
engine,synth_cells,35581
engine,timed_endpoints,27302
engine,wire_length_um,929009
tile,bench_chunk_cycles,1346
tile,cell_area_um2,4388.94
tile,core_area_um2,7558.56
tile,die_area_um2,7938.81
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.009479
tile,period_ns,1.111
tile,power_mw,4.04959
tile,setup_slack_ns,0.007322
tile,synth_cells,33559
tile,timed_endpoints,7910
tile,wire_length_um,166942
