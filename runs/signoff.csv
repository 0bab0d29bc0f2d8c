name,figure,value
engine,bench_chunk_cycles,1497
engine,cell_area_um2,5836.81
engine,core_area_um2,187935
engine,die_area_um2,189967
engine,excepted_endpoints,4780
engine,exceptions,13
engine,hold_slack_ns,0.004658
engine,max_delays_ns,11.111
engine,period_ns,1.111
engine,power_mw,165.129
engine,setup_slack_ns,0.008504
engine,synth_cells,35321
engine,timed_endpoints,27246
engine,wire_length_um,922594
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
